# ==============================================================================
# check_clocks.tcl  --  clock trees, Gray buses and SLVT share of a level
# ==============================================================================

source flow/lib/common.tcl
source scripts/check_common.tcl

set status [catch {

    check_scale_valid
    if {$::flow_corner ni {slow fast}} {
        error "corner '$::flow_corner' is neither slow nor fast"
    }

    # --------------------------------------------------------------------------
    # Layout and parasitics
    # --------------------------------------------------------------------------

    # The clock stage is for development before routing: placement estimates
    # stand in for the SPEF there
    set stage [check_setting CHECK_STAGE final]
    switch -- $stage {
        final {
            set database   [require_file [check_setting CHECK_DB $::flow_build/final.odb] "database"]
            set parasitics [require_file [check_setting CHECK_SPEF $::flow_build/final.spef] "SPEF"]
        }
        clock {
            set database   [require_file [check_setting CHECK_DB $::flow_build/clock.odb] "database"]
            set parasitics "placement estimates"
        }
        default {
            error "CHECK_STAGE must be final or clock, not '$stage'"
        }
    }
    set constraints [require_file [check_setting CHECK_SDC constraints/$::flow_level.func.sdc] "constraints"]

    puts "check_clocks: $::flow_level, stage $stage, corner $::flow_corner, mode func"
    puts "check_clocks: database $database, parasitics $parasitics"

    read_views
    set ::check_liberty_files [env_setting FLOW_LIBERTY_[string toupper $::flow_corner]]
    read_db $database
    time_unit_valid
    source $::platform_dir/setRC.tcl
    if {$stage eq "final"} {
        read_spef $parasitics
    }

    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    if {$stage eq "clock"} {
        estimate_parasitics -placement
    }
    parasitics_cover $parasitics

    # --------------------------------------------------------------------------
    # Clock trees
    # --------------------------------------------------------------------------

    set clock_names [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]]
    set lane_clocks [lsearch -all -inline -regexp $clock_names {^rx_clk_[0-9]+$}]
    if {"core_clk" ni $clock_names} {
        error "the constraints define no core_clk"
    }
    if {[llength $lane_clocks] == 0} {
        error "the constraints define no rx_clk"
    }

    # At the top, core_clk is measured against the partitions' views; the
    # flat timing run gives the figures across the hierarchy
    set hardened {}
    set core_skew_limit $::limit(core_skew_partition)
    if {[info exists ::level(partition)]} {
        set hardened [list $::level(partition)]
        set core_skew_limit $::limit(core_skew_hierarchy)
    }
    set macros [macro_cells]

    check_tree core_clk [clock_sinks core_clk $macros $hardened] $::limit(core_insertion) $core_skew_limit
    foreach clock $lane_clocks {
        check_tree $clock [clock_sinks $clock $macros $hardened] $::limit(rx_insertion) $::limit(rx_skew)
    }

    # --------------------------------------------------------------------------
    # Gray pointer buses
    # --------------------------------------------------------------------------

    # Each bus is a pointer register and the first stage of its synchronizer.
    # Arrivals at the first stage count from each bit's own clock edge, so the
    # skew between bits includes the skew of the launching clock.
    if {![info exists ::level(partition)]} {
        set buses {}
        set first_stages [get_cells -quiet -regexp {u_ebuf[0-9]+\.u_(write|read)_gray_sync\.stage\[0\]\[[0-9]+\].*}]
        foreach cell $first_stages {
            regexp {^u_ebuf([0-9]+)\.u_(write|read)_gray_sync\.stage\[0\]\[([0-9]+)\]} [get_full_name $cell] -> lane pointer bit
            dict lappend buses u_ebuf$lane.${pointer}_gray $bit $cell
        }
        set expected [expr {2 * $::level(lanes)}]
        if {[dict size $buses] != $expected} {
            error "found [dict size $buses] Gray buses, expected $expected"
        }

        foreach bus [lsort -dictionary [dict keys $buses]] {
            set arrivals {}
            set worst_delay ""
            set clocks {}
            foreach {bit cell} [dict get $buses $bus] {
                set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
                if {[llength $data] != 1} {
                    error "[get_full_name $cell] has no single D pin"
                }
                set path_end [lindex [find_timing_paths -to $data -path_delay max] 0]
                if {$path_end eq ""} {
                    error "no timed path reaches [get_full_name $data]"
                }
                set launch [[$path_end startpoint] instance]
                if {![string match "$bus\\\[$bit\\\]*" [get_full_name $launch]]} {
                    error "[get_full_name $data] is launched from [get_full_name $launch], not from $bus\[$bit\]"
                }
                set launch_clock_pin [get_pins -of_objects $launch -filter "is_clock == 1"]
                set launch_clocks [late_arrivals $launch_clock_pin rise 1]
                if {[dict size $launch_clocks] != 1} {
                    error "[get_full_name $launch_clock_pin] is reached by [dict size $launch_clocks] clocks, expected 1"
                }
                lassign $launch_clocks clock launch_time
                set data_arrivals [late_arrivals $data {rise fall} 0]
                if {![dict exists $data_arrivals $clock]} {
                    error "$clock has no arrival at [get_full_name $data]"
                }
                set arrival [dict get $data_arrivals $clock]
                set delay [expr {$arrival - $launch_time}]
                lappend arrivals $arrival
                if {$worst_delay eq "" || $delay > $worst_delay} {
                    set worst_delay $delay
                    set worst_bit $bit
                }
                lappend clocks $clock
            }
            if {[llength $arrivals] != 7} {
                error "$bus has [llength $arrivals] bits, expected 7"
            }
            set capture [lindex [dict keys [late_arrivals [get_pins -of_objects $cell -filter "is_clock == 1"] rise 1]] 0]
            set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            note [format "%s: %s to %s, arrival %.1f to %.1f ps, launch to D worst %.1f ps (bit %s)" \
                $bus [lindex [lsort -unique $clocks] 0] $capture [tcl::mathfunc::min {*}$arrivals] \
                [tcl::mathfunc::max {*}$arrivals] $worst_delay $worst_bit]
            check_at_most "$bus.skew" $skew $::limit(gray_skew)
            check_at_most "$bus.launch_to_d" $worst_delay $::limit(gray_launch_to_d)
        }
    }

    # --------------------------------------------------------------------------
    # Threshold voltage mix
    # --------------------------------------------------------------------------

    # Cells of the netlist are those with a Liberty view; taps and fillers
    # have none, and macros do not count
    set logic_cells {}
    foreach lib_cell [get_lib_cells */*] {
        dict set logic_cells [get_name $lib_cell] 1
    }
    foreach name [macro_lib_cells] {
        dict unset logic_cells $name
    }
    set total 0
    set slvt  0
    foreach cell [get_cells -hierarchical *] {
        set ref [get_property $cell ref_name]
        if {![dict exists $logic_cells $ref]} {
            continue
        }
        incr total
        if {[string match *_SL $ref]} {
            incr slvt
        }
    }
    if {$total == 0} {
        error "the netlist has no cells"
    }
    note "cells $total, SLVT $slvt"
    check_at_most slvt_share [expr {100.0 * $slvt / $total}] $::limit(slvt_share)

} message]

finish CLOCKS [expr {$status ? $message : ""}]
