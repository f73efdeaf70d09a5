# ==============================================================================
# check_common.tcl  --  limits, verdicts and clock arrivals of layout checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Times in ps, shares in percent
array set ::limit {
    core_insertion        640.0
    core_skew_hierarchy   120.0
    core_skew_partition    60.0
    rx_insertion          380.0
    rx_skew                60.0
    gray_skew              80.0
    gray_launch_to_d      600.0
    slvt_share             35.0
    slack                   0.0
}

proc check_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc require_file {path what} {
    if {![file exists $path]} {
        error "no $what at $path"
    }
    return $path
}

# CHECK_SCALE multiplies every upper limit, so that a run with a small value
# shows that each item can fail
set ::check_scale    [check_setting CHECK_SCALE 1.0]
set ::check_failures 0
set ::check_items    0
set ::check_start    [clock seconds]

proc check_scale_valid {} {
    if {![string is double -strict $::check_scale] || $::check_scale <= 0.0} {
        error "CHECK_SCALE must be a positive number, not '$::check_scale'"
    }
}

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

proc verdict {passed item value limit} {
    incr ::check_items
    if {!$passed} {
        incr ::check_failures
    }
    puts [format "%-4s  %-40s %9.1f %9.1f" [expr {$passed ? "pass" : "FAIL"}] $item $value $limit]
}

proc check_at_most {item value limit} {
    set limit [expr {$limit * $::check_scale}]
    verdict [expr {$value <= $limit}] $item $value $limit
}

proc check_at_least {item value limit} {
    verdict [expr {$value >= $limit}] $item $value $limit
}

proc note {text} {
    puts "      $text"
}

# The last line of every check, and its exit code: 0 pass, 1 fail, 2 no result
proc finish {name message} {
    note "run time [expr {[clock seconds] - $::check_start}] s"
    if {$message ne ""} {
        puts "error: $message"
        puts "$name FAIL"
        exit 2
    }
    if {$::check_items == 0} {
        puts "error: no item was checked"
        puts "$name FAIL"
        exit 2
    }
    if {$::check_failures > 0} {
        puts "$name FAIL"
        exit 1
    }
    puts "$name PASS"
    exit 0
}

proc time_unit_valid {} {
    if {[sta::unit_scale time] != 1e-12} {
        error "the session's time unit is not 1 ps"
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Nets without a load, constants and some clock-gate outputs may have no
# parasitics. Most nets without them means that the SPEF does not belong to
# the netlist, which would otherwise be timed with ideal wires.
proc parasitics_cover {source} {
    with_output_to_variable text report_parasitic_annotation
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> missing]} {
        error "no count in the parasitics annotation report"
    }
    set nets [llength [get_nets -hierarchical *]]
    note "parasitics from $source: $missing of $nets nets' drivers without"
    if {$missing > $nets / 2} {
        error "most drivers have no parasitics from $source"
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Late arrivals at a pin, in ps from the source clock's edge, by clock name.
# clock_only keeps arrivals on the clock network.
proc late_arrivals {pin transitions clock_only} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition $transitions {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) (.*)$} $tag -> clock mark rest]} {
                continue
            }
            if {[string match "(clock ideal)*" $rest]} {
                error "$clock is ideal at [get_full_name $pin]"
            }
            if {$clock_only && ![string match "(clock prop)*" $rest]} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            if {$clock_only && $transition ne $edge} {
                continue
            }
            set time [expr {[sta::time_sta_ui [$path arrival]] \
                - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
            if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
                dict set found $clock $time
            }
        }
        $paths finish
    }
    return $found
}

# Late arrival of a clock edge at a clock pin, empty if that edge does not
# reach the pin as the same transition
proc clock_arrival {pin clock edge} {
    set found [late_arrivals $pin $edge 1]
    if {[dict exists $found $clock]} {
        return [dict get $found $clock]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Macros and timing views
# ------------------------------------------------------------------------------

proc macro_lib_cells {} {
    set names {}
    foreach lib_cell [get_lib_cells */*] {
        if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
            lappend names [get_name $lib_cell]
        }
    }
    return [lsort -unique $names]
}

proc macro_cells {} {
    set cells {}
    foreach name [macro_lib_cells] {
        lappend cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $name" *]
    }
    return $cells
}

# Clock tree delay inside a hardened block, {least most} in ps, from the
# min_clock_tree_path and max_clock_tree_path arcs of its Liberty view.
# Empty where the view has none.
proc view_insertion {cell_name pin_name} {
    set key $cell_name/$pin_name
    if {[info exists ::view_insertion_cache($key)]} {
        return $::view_insertion_cache($key)
    }
    set result {}
    foreach file $::check_liberty_files {
        if {[string match *.gz $file]} {
            continue
        }
        set channel [open $file r]
        set text [read $channel]
        close $channel
        if {![regexp -indices "cell\\s*\\(\\s*\"?$cell_name\"?\\s*\\)" $text cell_at]} {
            continue
        }
        set scale 1.0
        if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
            set scale 1000.0
        }
        if {![regexp -indices -start [lindex $cell_at 1] "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $text pin_at]} {
            error "$file: $cell_name has no pin $pin_name"
        }
        set start [lindex $pin_at 1]
        set end [string length $text]
        if {[regexp -indices -start $start {\m(pin|bus|cell)\s*\(} $text next_at]} {
            set end [lindex $next_at 0]
        }
        set block [string range $text $start $end]
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set at [string first $type $block]
            if {$at < 0} {
                break
            }
            if {![regexp -start $at {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-+0-9.eE]+)} $block -> value]} {
                error "$file: no value in the $type arc of $cell_name/$pin_name"
            }
            lappend result [expr {$value * $scale}]
        }
        if {[llength $result] == 1} {
            error "$file: $cell_name/$pin_name has only one clock tree path arc"
        }
        break
    }
    set ::view_insertion_cache($key) $result
    return $result
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# {name ps} of every sink of a clock: clock pins of edge-triggered registers,
# and of macros. A hardened block counts as two sinks, its pin arrival plus
# the least and the most insertion of its view. Clock gates and dividers are
# nodes of the tree, not sinks.
proc clock_sinks {clock macros hardened} {
    set sinks {}
    set macro_names {}
    foreach cell $macros {
        dict set macro_names [get_full_name $cell] 1
    }

    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
            set cell [$pin instance]
            if {[dict exists $macro_names [get_full_name $cell]]} {
                continue
            }
            set drives_clock 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    set drives_clock 1
                }
            }
            if {$drives_clock} {
                continue
            }
            set time [clock_arrival $pin $clock $edge]
            if {$time eq ""} {
                error "$clock has no $edge arrival at [get_full_name $pin]"
            }
            lappend sinks [list [get_full_name $pin] $time]
        }
    }

    foreach cell $macros {
        set ref [get_property $cell ref_name]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                continue
            }
            set time [clock_arrival $pin $clock rise]
            if {$time eq ""} {
                continue
            }
            set name [get_full_name $pin]
            set insertion [view_insertion $ref [get_property $pin lib_pin_name]]
            if {[llength $insertion] == 0} {
                if {$ref in $hardened} {
                    error "the view of $ref gives no clock tree delay at [get_property $pin lib_pin_name]"
                }
                lappend sinks [list $name $time]
                continue
            }
            lassign $insertion least most
            lappend sinks [list "$name (view least)" [expr {$time + $least}]]
            lappend sinks [list "$name (view most)" [expr {$time + $most}]]
        }
    }
    return $sinks
}

# Insertion and skew of a set of sinks against their limits
proc check_tree {label sinks insertion_limit skew_limit} {
    if {[llength $sinks] == 0} {
        error "$label reaches no register"
    }
    set sorted [lsort -real -index 1 $sinks]
    lassign [lindex $sorted 0] earliest_name earliest
    lassign [lindex $sorted end] latest_name latest
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [lindex $sink 1]}]
    }
    set mean [expr {$total / [llength $sinks]}]
    set skew [expr {$latest - $earliest}]
    note [format "%s: %d sinks, insertion min %.1f mean %.1f max %.1f, skew %.1f ps" \
        $label [llength $sinks] $earliest $mean $latest $skew]
    note "  earliest $earliest_name"
    note "  latest   $latest_name"
    if {$insertion_limit ne ""} {
        check_at_most "$label.insertion" $latest $insertion_limit
    }
    check_at_most "$label.skew" $skew $skew_limit
}
