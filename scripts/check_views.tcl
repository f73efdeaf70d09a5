# ==============================================================================
# check_views.tcl  --  hand-off LEF and Liberty against the routed layout
# ==============================================================================

source flow/lib/common.tcl
source scripts/check_common.tcl

set views_dir  [env_setting VIEWS_DIR]
set views_part [env_setting VIEWS_PART]
set lef_file   $views_dir/$::flow_level.lef

# Agreement of a Liberty figure with the level's own timing, in ps and as a
# share of the figure. The view keeps two decimals, and the top interpolates
# its tables linearly between load points, where delay is not quite linear.
set tolerance_ps    [check_setting VIEWS_TOLERANCE_PS 2.0]
set tolerance_share [check_setting VIEWS_TOLERANCE_SHARE 0.01]

# Output load of the level's own constraints, in fF
set nominal_load 3.0

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

# {size {width height} pins {name {direction D use U shapes {{layer x0 y0 x1 y1} ...}}}}
# with coordinates in database units
proc read_lef_macro {file name dbu} {
    set handle [open [require_file $file LEF]]
    set text [read $handle]
    close $handle
    set macro {}
    set pins {}
    set inside 0
    set section ""
    set layer ""
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        set key [lindex $words 0]
        if {!$inside} {
            if {$key eq "MACRO" && [lindex $words 1] eq $name} {
                set inside 1
            }
            continue
        }
        switch -- $key {
            SIZE {
                dict set macro size [list [expr {round([lindex $words 1] * $dbu)}] \
                    [expr {round([lindex $words 3] * $dbu)}]]
            }
            PIN {
                set section pin
                set pin [lindex $words 1]
                dict set pins $pin {direction "" use SIGNAL shapes {}}
            }
            OBS {
                set section obs
            }
            DIRECTION - USE {
                if {$section eq "pin"} {
                    dict set pins $pin [string tolower $key] [string trimright [lindex $words 1] ";"]
                }
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$section eq "pin"} {
                    set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
                    dict with pins $pin {
                        lappend shapes [list $layer {*}$box]
                    }
                }
            }
            POLYGON {
                if {$section eq "pin"} {
                    error "LEF pin $pin has a polygon, which this check does not compare"
                }
            }
            END {
                set ended [lindex $words 1]
                if {$ended eq $name} {
                    dict set macro pins $pins
                    return $macro
                }
                if {$section eq "pin" && $ended eq $pin} {
                    set section ""
                } elseif {$section eq "obs" && $ended eq ""} {
                    set section ""
                }
            }
        }
    }
    error "LEF $file has no complete MACRO $name"
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Bracketing points and weight of x on an axis, extrapolated at the ends
proc axis_position {axis x} {
    set count [llength $axis]
    if {$count == 1} {
        return [list 0 0 0.0]
    }
    set upper 1
    while {$upper < $count - 1 && [lindex $axis $upper] < $x} {
        incr upper
    }
    set lower [expr {$upper - 1}]
    set low [lindex $axis $lower]
    set high [lindex $axis $upper]
    return [list $lower $upper [expr {($x - $low) / double($high - $low)}]]
}

# A table at zero transitions and a load
proc table_value {variables axes rows load} {
    set point {}
    foreach variable $variables {
        lappend point [expr {$variable eq "total_output_net_capacitance" ? $load : 0.0}]
    }
    set grid [lmap row $rows {split $row ","}]
    if {[llength $variables] == 0} {
        return [lindex $grid 0 0]
    }
    lassign [axis_position [lindex $axes 0] [lindex $point 0]] i0 i1 w0
    if {[llength $variables] == 1} {
        set values [expr {[llength $grid] == 1 ? [lindex $grid 0] : [lmap row $grid {lindex $row 0}]}]
        return [expr {[lindex $values $i0] * (1.0 - $w0) + [lindex $values $i1] * $w0}]
    }
    lassign [axis_position [lindex $axes 1] [lindex $point 1]] j0 j1 w1
    set near [expr {[lindex $grid $i0 $j0] * (1.0 - $w1) + [lindex $grid $i0 $j1] * $w1}]
    set far  [expr {[lindex $grid $i1 $j0] * (1.0 - $w1) + [lindex $grid $i1 $j1] * $w1}]
    return [expr {$near * (1.0 - $w0) + $far * $w0}]
}

# Pins and arcs of one cell. Each arc is {pin related type early table value},
# where early marks the groups with an sdf_cond, which hold the early times.
# The load axis of an output counts the pin's own capacitance, which holds
# the wire inside the level, so the nominal load is added to it.
proc read_liberty_view {file cell_name} {
    set handle [open [require_file $file Liberty]]
    set text [string map {"\\\n" ""} [read $handle]]
    close $handle
    set templates {}
    set pins {}
    set arcs {}
    set stack {}
    set found_cell 0
    set in_cell 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "/\\**" $line]} {
            continue
        }
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
            lappend stack $group
            switch -- $group {
                lu_table_template {
                    set template $argument
                    dict set templates $template {variables {} axes {}}
                }
                cell {
                    set in_cell [expr {$argument eq $cell_name}]
                    incr found_cell $in_cell
                }
                pin {
                    set pin $argument
                    set pin_capacitance 0.0
                    if {$in_cell} {
                        dict set pins $pin ""
                    }
                }
                pg_pin {
                    if {$in_cell} {
                        dict set pins $argument supply
                    }
                }
                timing {
                    set timing [dict create related "" type combinational early 0]
                }
                cell_rise - cell_fall - rise_constraint - fall_constraint {
                    set table [dict create kind $group template $argument axes {} rows {}]
                }
            }
            continue
        }
        if {$line eq "\}"} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[lsearch -exact {cell_rise cell_fall rise_constraint fall_constraint} $group] >= 0 \
                    && [lindex $stack end] eq "timing" && $in_cell} {
                set template [dict get $table template]
                if {$template eq "scalar"} {
                    set variables {}
                    set axes {}
                } else {
                    if {![dict exists $templates $template]} {
                        error "Liberty table of $pin uses an unknown template $template"
                    }
                    set variables [dict get $templates $template variables]
                    set axes [dict get $table axes]
                    if {[llength $axes] == 0} {
                        set axes [dict get $templates $template axes]
                    }
                }
                if {[llength [dict get $table rows]] == 0} {
                    error "Liberty table $group of $pin has no values"
                }
                lappend arcs [list $pin [dict get $timing related] [dict get $timing type] \
                    [dict get $timing early] $group \
                    [table_value $variables $axes [dict get $table rows] [expr {$pin_capacitance + $::nominal_load}]]]
            }
            continue
        }
        set group [lindex $stack end]
        if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> name value]} {
            switch -- $group/$name {
                lu_table_template/variable_1 - lu_table_template/variable_2 {
                    dict with templates $template {
                        lappend variables $value
                    }
                }
                pin/direction {
                    if {$in_cell} {
                        dict set pins $pin $value
                    }
                }
                pin/capacitance {
                    set pin_capacitance $value
                }
                timing/related_pin {
                    dict set timing related $value
                }
                timing/timing_type {
                    dict set timing type $value
                }
                timing/sdf_cond {
                    dict set timing early 1
                }
            }
            continue
        }
        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name argument]} {
            set quoted [regexp -all -inline {"[^"]*"} $argument]
            set rows [lmap item $quoted {string trim $item "\""}]
            switch -- $group/$name {
                lu_table_template/index_1 - lu_table_template/index_2 {
                    dict with templates $template {
                        lappend axes [split [lindex $rows 0] ","]
                    }
                }
                cell_rise/index_1 - cell_rise/index_2 - cell_fall/index_1 - cell_fall/index_2 -
                rise_constraint/index_1 - rise_constraint/index_2 -
                fall_constraint/index_1 - fall_constraint/index_2 {
                    dict lappend table axes [split [lindex $rows 0] ","]
                }
                cell_rise/values - cell_fall/values - rise_constraint/values - fall_constraint/values {
                    dict set table rows $rows
                }
            }
        }
    }
    if {$found_cell != 1} {
        error "Liberty $file has $found_cell cells named $cell_name"
    }
    if {[llength $stack] != 0} {
        error "Liberty $file ends inside a [lindex $stack end] group"
    }
    return [list $pins $arcs]
}

# ------------------------------------------------------------------------------
# Own timing
# ------------------------------------------------------------------------------

proc seconds_to_ps {value} {
    return [expr {$value * 1e12}]
}

proc clock_of_port {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} {
                return [get_name $clock]
            }
        }
    }
    return ""
}

# Setup or hold requirement at an input against the clock edge at the clock
# port: data delay less capture clock latency plus the check's margin (setup),
# or the reverse (hold), without uncertainty, as a view holds it. The data
# delay counts from the port's own arrival, so the input delay drops out.
proc input_requirement {port clock check data_edge clock_edge} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set query [list find_timing_paths -from [get_clocks $clock] -${data_edge}_through [get_ports $port] \
        -${clock_edge}_to [get_clocks $clock] -path_delay $min_max -group_path_count 50 -endpoint_path_count 1]
    set ends [{*}$query]
    if {[llength [lsearch -all -inline -not [lmap path_end $ends {$path_end is_output_delay}] 1]] == 0} {
        # Test pins carry no input delay in the level's constraints
        set_input_delay 0.0 -clock $clock -add_delay [get_ports $port]
        set ends [{*}$query]
    }
    set worst ""
    set worst_end ""
    foreach path_end $ends {
        if {[$path_end is_output_delay]} {
            continue
        }
        set first [lindex [get_property $path_end points] 0]
        set data [expr {[seconds_to_ps [$path_end data_arrival_time]] - [get_property $first arrival]}]
        set latency [seconds_to_ps [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]]
        set margin [seconds_to_ps [$path_end margin]]
        set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
            set worst_end "at [get_full_name [get_property $path_end endpoint]], [$path_end check_role]"
        }
    }
    return [list $worst $worst_end]
}

# Latest or earliest arrival at an output from one clock edge at its port
proc output_arrival {port clock clock_edge data_edge early} {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] end]
    set mark [expr {$clock_edge eq "rise" ? "^" : "v"}]
    set paths [$vertex path_iterator $data_edge [expr {$early ? "min" : "max"}]]
    set found ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> tag_clock tag_mark]} {
            continue
        }
        if {$tag_clock ne $clock || $tag_mark ne $mark} {
            continue
        }
        set time [expr {[sta::time_sta_ui [$path arrival]] \
            - [sta::time_sta_ui [[sta::find_clock $clock] time $clock_edge]]}]
        if {$found eq "" || ($early && $time < $found) || (!$early && $time > $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# Clock insertion from a clock port to the level's registers
proc clock_insertion {clock edge early} {
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set found ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge [expr {$early ? "min" : "max"}]]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> tag_clock tag_mark]} {
                continue
            }
            if {$tag_clock ne $clock || $tag_mark ne $mark} {
                continue
            }
            set time [expr {[sta::time_sta_ui [$path arrival]] \
                - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
            if {$found eq "" || ($early && $time < $found) || (!$early && $time > $found)} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set ::arc_groups {}
set ::arcs_done {}

# The level cuts the hold of its raw reset inputs with -to exceptions into
# the synchronizers' first stages, which the view writer leaves out, so the
# view keeps hold arcs there that the level has no path for. The top's
# constraints cut the hold of the same resets at its own ports.
set ::cut_hold_inputs {core_rst_n rx_rst_n_*}

proc compare_arc {group arc own {detail ""}} {
    lassign $arc pin related type early table value
    lappend ::arcs_done [join [lrange $arc 0 4] "|"]
    set label "$pin $table from $related ($type[expr {$early ? ", early" : ""}])"
    if {$own eq "" && [string match hold_* $type]} {
        foreach pattern $::cut_hold_inputs {
            if {[string match $pattern $pin]} {
                dict lappend ::arc_groups "$group, cut in the level" [list ok 0.0]
                return
            }
        }
    }
    if {$own eq ""} {
        dict lappend ::arc_groups $group [list missing 0.0]
        note "no own path for $label, untimed or waived in the level's constraints"
        return
    }
    set difference [expr {$value - $own}]
    set allowed [expr {max($::tolerance_ps, $::tolerance_share * abs($own)) * $::check_scale}]
    dict lappend ::arc_groups $group [list [expr {abs($difference) <= $allowed ? "ok" : "off"}] $difference]
    if {abs($difference) > $allowed} {
        note [format "%s: view %.1f ps, own %.1f ps %s" $label $value $own $detail]
    }
}

proc report_arc_groups {} {
    dict for {group results} $::arc_groups {
        set count 0
        set worst 0.0
        set bad 0
        foreach result $results {
            lassign $result status difference
            incr count
            if {$status ne "ok"} {
                incr bad
            }
            if {abs($difference) > abs($worst)} {
                set worst $difference
            }
        }
        incr ::check_items
        if {$bad > 0} {
            incr ::check_failures
        }
        puts [format "%-4s  %-40s %9.1f %9s   %d arcs, %d off" [expr {$bad ? "FAIL" : "pass"}] \
            $group $worst [format "%.1f/%g%%" $::tolerance_ps [expr {$::tolerance_share * 100}]] $count $bad]
    }
}

# ------------------------------------------------------------------------------
# Abstract against the database
# ------------------------------------------------------------------------------

proc check_layout {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macro [read_lef_macro $::lef_file $::flow_level $dbu]
    if {![dict exists $macro size]} {
        error "LEF $::lef_file has no SIZE"
    }
    set lef_pins [dict get $macro pins]
    if {[dict size $lef_pins] == 0} {
        error "LEF $::lef_file has no PIN"
    }

    set die [$block getDieArea]
    lassign [dict get $macro size] width height
    check_at_most "LEF size against die (nm)" \
        [expr {max(abs($width - [$die dx]), abs($height - [$die dy])) * 1000.0 / $dbu}] 0.0

    set missing 0
    set extra 0
    set moved 0
    set direction 0
    set shapes 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $lef_pins $name]} {
            incr missing
            note "$name is in the database but not in the LEF"
            continue
        }
        set layout {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layout [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set abstract [dict get $lef_pins $name shapes]
        incr shapes [llength $abstract]
        if {[lsort $layout] ne [lsort $abstract]} {
            incr moved
            note "$name: LEF [lindex [lsort $abstract] 0], database [lindex [lsort $layout] 0]"
        }
        if {[dict get $lef_pins $name direction] ne [$bterm getIoType]} {
            incr direction
            note "$name: LEF [dict get $lef_pins $name direction], database [$bterm getIoType]"
        }
        dict unset lef_pins $name
    }
    foreach name [dict keys $lef_pins] {
        incr extra
        note "$name is in the LEF but not in the database"
    }
    note "[llength [$block getBTerms]] database pins, $shapes LEF pin rectangles"
    check_at_most "LEF pins not in the database" $extra 0
    check_at_most "database pins not in the LEF" $missing 0
    check_at_most "LEF pins with other shapes" $moved 0
    check_at_most "LEF pins with other direction" $direction 0
}

# ------------------------------------------------------------------------------
# Timing view against the level's own timing
# ------------------------------------------------------------------------------

proc check_timing {} {
    set corner $::flow_corner
    set mode [env_setting VIEWS_MODE]
    set modes [env_setting VIEWS_MODES]
    set work [env_setting VIEWS_WORK]
    lassign [read_liberty_view $::views_dir/$::flow_level\_$corner.lib $::flow_level] lib_pins arcs
    if {[llength $arcs] == 0} {
        error "the Liberty view of $corner has no arcs"
    }

    set ::timing_views 1
    read_constraints $mode
    read_spef [require_file $::views_dir/$::flow_level.spef SPEF]
    parasitics_cover "the hand-off SPEF"
    time_unit_valid

    # A test pin that the view gives arcs was left free when it was written
    foreach port $::level(test_inputs) {
        foreach arc $arcs {
            if {[lindex $arc 0] eq $port || [lindex $arc 1] eq $port} {
                unset_case_analysis [get_ports $port]
                break
            }
        }
    }

    # Ports against the view's pins, in the first mode
    if {$mode eq [lindex $modes 0]} {
        set absent 0
        foreach port [get_ports *] {
            set name [get_full_name $port]
            if {![dict exists $lib_pins $name]} {
                incr absent
                note "$name has no pin in the view"
                continue
            }
            set direction [get_property $port direction]
            set signal [[[ord::get_db_block] findBTerm $name] getSigType]
            if {[dict get $lib_pins $name] eq "supply" && $signal in {POWER GROUND}} {
                set direction supply
            }
            if {[dict get $lib_pins $name] ne $direction} {
                incr absent
                note "$name: view [dict get $lib_pins $name], database $direction"
            }
            dict unset lib_pins $name
        }
        foreach name [dict keys $lib_pins] {
            incr absent
            note "$name is in the view but not a port"
        }
        check_at_most "$corner view pins unlike the ports" $absent 0
    }

    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] [get_name $clock]
        }
    }

    # Every port that the level's own timing reaches from or to a clock of
    # this mode must have an arc on that clock
    set named {}
    foreach arc $arcs {
        dict set named [lindex $arc 0]|[lindex $arc 1] 1
    }
    set lacking 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $clocks $name] || [get_property $port direction] eq "inout"} {
            continue
        }
        dict for {source clock} $clocks {
            if {[get_property $port direction] eq "input"} {
                set ends [find_timing_paths -through $port -to [get_clocks $clock] -group_path_count 1]
            } else {
                set ends [find_timing_paths -from [get_clocks $clock] -through $port -group_path_count 1]
            }
            if {[llength $ends] > 0 && ![dict exists $named $name|$source]} {
                incr lacking
                note "$name is timed on $clock but has no arc on $source"
            }
        }
    }
    check_at_most "$corner $mode timed ports without arcs" $lacking 0

    # Checks carry the level's derates. Delays carry none, since the top
    # applies its own, so they follow after the derates are removed.
    set later {}
    set clock_checks {}
    foreach arc $arcs {
        lassign $arc pin related type early table value
        set data_edge [expr {[string match rise* $table] ? "rise" : "fall"}]
        set clock [expr {[dict exists $clocks $related] ? [dict get $clocks $related] : ""}]
        switch -glob -- $type {
            setup_* - hold_* {
                if {$clock eq ""} {
                    continue
                }
                lassign [split $type "_"] check clock_edge
                set clock_edge [string map {rising rise falling fall} $clock_edge]
                compare_arc "$corner $mode $check" $arc \
                    {*}[input_requirement $pin $clock $check $data_edge $clock_edge]
            }
            minimum_period - min_pulse_width {
                # Only their presence on every clock pin is checked
                if {[dict exists $clocks $pin]} {
                    lappend ::arcs_done [join [lrange $arc 0 4] "|"]
                    dict set clock_checks $pin|$type 1
                }
            }
            rising_edge - falling_edge - combinational - min_clock_tree_path - max_clock_tree_path {
                lappend later $arc
            }
            default {
                error "the view has an arc of type $type, which this check does not compare"
            }
        }
    }
    set unchecked 0
    dict for {source clock} $clocks {
        foreach type {minimum_period min_pulse_width} {
            if {![dict exists $clock_checks $source|$type]} {
                incr unchecked
                note "$source has no $type in the view"
            }
        }
    }
    check_at_most "$corner $mode clock pins lacking checks" $unchecked 0

    unset_timing_derate

    # Port to port, timed from a virtual clock at 0 ps, in the first mode
    if {$mode eq [lindex $modes 0]} {
        create_clock -name views_virtual -period 100000.0
        foreach arc $later {
            lassign $arc pin related type early table value
            if {$type eq "combinational"} {
                set data_edge [expr {[string match *rise $table] ? "rise" : "fall"}]
                set_input_delay 0.0 -clock views_virtual -add_delay [get_ports $related]
                compare_arc "$corner $mode combinational" $arc \
                    [output_arrival $pin views_virtual rise $data_edge $early]
            }
        }
    }

    # From the clock pins alone. The inputs' arrivals would reach the
    # outputs through the scan_en gates.
    foreach port [all_inputs] {
        if {![dict exists $clocks [get_full_name $port]]} {
            set_disable_timing $port
        }
    }
    foreach arc $later {
        lassign $arc pin related type early table value
        set data_edge [expr {[string match *rise $table] ? "rise" : "fall"}]
        if {[string match *_clock_tree_path $type]} {
            if {[dict exists $clocks $pin]} {
                compare_arc "$corner $mode clock insertion" $arc \
                    [clock_insertion [dict get $clocks $pin] $data_edge [string match min_* $type]]
            }
        } elseif {$type ne "combinational" && [dict exists $clocks $related]} {
            set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
            compare_arc "$corner $mode clock to output" $arc \
                [output_arrival $pin [dict get $clocks $related] $clock_edge $data_edge $early]
        }
    }

    report_arc_groups

    # The last mode finds the arcs that no mode compared
    set done_file $work/$::flow_level\_$corner\_$mode.arcs
    set handle [open $done_file w]
    puts $handle [join $::arcs_done "\n"]
    close $handle
    if {$mode eq [lindex $modes end]} {
        set done {}
        foreach other $modes {
            set handle [open [require_file $work/$::flow_level\_$corner\_$other.arcs "arc list of the $other mode"]]
            foreach key [split [read $handle] "\n"] {
                dict set done $key 1
            }
            close $handle
        }
        set left 0
        foreach arc $arcs {
            if {![dict exists $done [join [lrange $arc 0 4] "|"]]} {
                incr left
                note "not compared in any mode: [lrange $arc 0 4]"
            }
        }
        check_at_most "$corner view arcs compared in no mode" $left 0
    }
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

puts "check_views: $::flow_level $views_part $::flow_corner [check_setting VIEWS_MODE ""]"
set failed [catch {
    check_scale_valid
    read_stage final
    set ::clock_tree_built 1
    if {$views_part eq "layout"} {
        check_layout
    } else {
        check_timing
    }
} message]
finish check_views [expr {$failed ? $message : ""}]
