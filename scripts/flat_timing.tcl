# ==============================================================================
# flat_timing.tcl  --  slack and core_clk tree across the whole hierarchy
# ==============================================================================

source flow/lib/common.tcl
source scripts/check_common.tcl

# The partition's constraints hold its own exceptions (crossings, reset
# synchronizers). They are read in the scope of each instance with every
# command that sets clocks, modes, derates, limits or port budgets turned
# off, because the top's constraints set those for the flat design. Clock
# groups are refused: the partition's clocks have other names at the top.
proc read_partition_exceptions {file instance} {
    set turned_off {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_case_analysis set_timing_derate
        set_driving_cell set_load set_input_delay set_output_delay set_input_transition
        set_max_transition set_max_capacitance set_max_fanout
        at_mean_arrival mean_clock_arrival source set_clock_groups
    }
    foreach command $turned_off {
        if {[info commands ::$command] ne ""} {
            rename ::$command ::flat_off_$command
        }
        proc ::$command args {}
    }
    proc ::set_clock_groups args {
        error "set_clock_groups can't be carried onto the top's clocks"
    }
    current_instance $instance
    set status [catch {uplevel #0 [list ::flat_off_source $file]} message]
    current_instance
    foreach command $turned_off {
        rename ::$command {}
        if {[info commands ::flat_off_$command] ne ""} {
            rename ::flat_off_$command ::$command
        }
    }
    if {$status} {
        error "$file in $instance: $message"
    }
}

proc slack_summary {clock delay} {
    set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    if {[llength $worst] == 0} {
        return {}
    }
    set failing [find_timing_paths -path_group $clock -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path_end $failing {
        set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
    }
    return [list [sta::time_sta_ui [[lindex $worst 0] slack]] $total [llength $failing]]
}

set status [catch {

    check_scale_valid
    if {$::flow_corner ni {slow fast}} {
        error "corner '$::flow_corner' is neither slow nor fast"
    }
    set mode [check_setting CHECK_MODE func]
    if {$mode ni {func shift}} {
        error "CHECK_MODE must be func or shift, not '$mode'"
    }
    if {![info exists ::level(partition)]} {
        error "$::flow_level has no hardened partition"
    }
    set partition $::level(partition)
    set partition_build [file join [file dirname $::flow_build] $partition]

    # --------------------------------------------------------------------------
    # Netlists and parasitics
    # --------------------------------------------------------------------------

    # The clock stage is for development before routing: its netlists and
    # placement estimates come from clock_stage_views.tcl
    set stage [check_setting CHECK_STAGE final]
    switch -- $stage {
        final   { set base final }
        clock   { set base clock }
        default { error "CHECK_STAGE must be final or clock, not '$stage'" }
    }
    set top_netlist       [require_file [check_setting CHECK_NETLIST $::flow_build/$base.v] "top netlist"]
    set top_spef          [require_file [check_setting CHECK_SPEF $::flow_build/$base.spef] "top SPEF"]
    set partition_netlist [require_file [check_setting CHECK_PARTITION_NETLIST $partition_build/$base.v] "partition netlist"]
    set partition_spef    [require_file [check_setting CHECK_PARTITION_SPEF $partition_build/$base.spef] "partition SPEF"]
    set top_sdc           [require_file constraints/$::flow_level.$mode.sdc "top constraints"]
    set partition_sdc     [require_file constraints/$partition.$mode.sdc "partition constraints"]

    puts "flat_timing: $::flow_level with $partition, stage $stage, corner $::flow_corner, mode $mode"
    puts "flat_timing: netlists $top_netlist $partition_netlist"
    puts "flat_timing: SPEF $top_spef, $partition_spef per instance"

    set ::check_liberty_files [env_setting FLOW_LIBERTY_[string toupper $::flow_corner]]
    foreach lib $::check_liberty_files {
        read_liberty $lib
    }
    if {[llength [get_lib_cells -quiet */$partition]] > 0} {
        error "a Liberty view of $partition is read, so the partition would be a black box"
    }
    time_unit_valid
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design -hier $::flow_level

    set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
    if {[llength $instances] == 0} {
        error "$::flow_level has no instance of $partition"
    }
    set registers [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
    foreach instance $instances {
        set inside [llength [lsearch -all -glob $registers "$instance/*"]]
        if {$inside == 0} {
            error "$instance holds no register, so it is not linked from its netlist"
        }
        note "$instance: $partition linked from its netlist, $inside registers"
    }

    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $partition_spef
    }
    parasitics_cover "the SPEF files"

    # --------------------------------------------------------------------------
    # Constraints
    # --------------------------------------------------------------------------

    set ::clock_tree_built 1
    read_sdc $top_sdc
    foreach instance $instances {
        read_partition_exceptions $partition_sdc $instance
    }
    set_propagated_clock [all_clocks]

    # --------------------------------------------------------------------------
    # Slack by clock
    # --------------------------------------------------------------------------

    set clock_names [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]]
    foreach clock $clock_names {
        foreach {delay check} {max setup min hold} {
            set summary [slack_summary $clock $delay]
            if {[llength $summary] == 0} {
                note "$clock: no $check path"
                continue
            }
            lassign $summary worst total failing
            note [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock $check $worst $total $failing]
            check_at_least "$clock.${check}_wns" $worst $::limit(slack)
        }
    }

    # Exceptions and unclocked paths fall outside the clocks' groups
    foreach {delay check} {max setup min hold} {
        check_at_least "design.${check}_wns" [sta::time_sta_ui [sta::worst_slack_cmd $delay]] $::limit(slack)
    }

    set paths_report [check_setting CHECK_PATHS ""]
    if {$paths_report ne ""} {
        report_to $paths_report {
            report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap}
            report_checks -path_delay min -group_path_count 5 -fields {fanout slew cap}
        }
        note "worst paths in $paths_report"
    }

    # --------------------------------------------------------------------------
    # Clock trees across the hierarchy
    # --------------------------------------------------------------------------

    # The shift mode has no insertion or skew target, but its port budgets
    # count from the mean of every register, so the means of the top's own
    # registers and of each partition's are shown
    if {$mode eq "shift"} {
        set sinks [clock_sinks scan_clk [macro_cells] {}]
        foreach group [concat [list top] $instances] {
            if {$group eq "top"} {
                set members $sinks
                foreach instance $instances {
                    set members [lsearch -all -inline -not -glob -index 0 $members "$instance/*"]
                }
            } else {
                set members [lsearch -all -inline -glob -index 0 $sinks "$group/*"]
            }
            if {[llength $members] == 0} {
                error "scan_clk reaches no register of $group"
            }
            set total 0.0
            foreach sink $members {
                set total [expr {$total + [lindex $sink 1]}]
            }
            note [format "scan_clk mean at %s: %.1f ps over %d registers" $group \
                [expr {$total / [llength $members]}] [llength $members]]
        }
    }

    if {$mode eq "func"} {
        set macros [macro_cells]
        set core_sinks [clock_sinks core_clk $macros {}]
        check_tree core_clk $core_sinks $::limit(core_insertion) $::limit(core_skew_hierarchy)
        foreach instance $instances {
            set inside [lsearch -all -inline -glob -index 0 $core_sinks "$instance/*"]
            check_tree $instance.core_clk $inside $::limit(core_insertion) $::limit(core_skew_partition)
        }
        foreach clock [lsearch -all -inline -regexp $clock_names {^rx_clk_[0-9]+$}] {
            check_tree $clock [clock_sinks $clock $macros {}] $::limit(rx_insertion) $::limit(rx_skew)
        }
    }

} message]

finish FLAT [expr {$status ? $message : ""}]
