# ==============================================================================
# timing.tcl  --  slack summary by clock and worst paths
# ==============================================================================

# Cells between launch and capture; the path's pins run from the endpoint
# back through the launching register into its clock tree.
proc logic_levels {path_end} {
    set start [$path_end startpoint]
    set instances {}
    foreach pin [[$path_end path] pins] {
        if {$pin eq $start} {
            break
        }
        set inst [$pin instance]
        if {$inst ne "NULL" && [lsearch -exact $instances $inst] < 0} {
            lappend instances $inst
        }
    }
    return [expr {max(0, [llength $instances] - 1)}]
}

proc endpoint_name {path_end} {
    return [get_full_name [[$path_end path] pin]]
}

proc startpoint_name {path_end} {
    return [get_full_name [$path_end startpoint]]
}

proc slack_ps {path_end} {
    return [sta::time_sta_ui [$path_end slack]]
}

proc write_timing_summary {file {worst_count 20}} {
    set channel [open $file w]
    puts $channel [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
    set clocks {}
    foreach clock_object [all_clocks] {
        lappend clocks [get_full_name $clock_object]
    }
    foreach clock [lsort $clocks] {
        set worst [find_timing_paths -path_group $clock -group_path_count 1]
        if {[llength $worst] == 0} {
            puts $channel [format "%-12s %10s %12s %10s" $clock - - -]
            continue
        }
        set failing [find_timing_paths -path_group $clock -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach path_end $failing {
            set total [expr {$total + [slack_ps $path_end]}]
        }
        puts $channel [format "%-12s %10.1f %12.1f %10d" $clock \
            [expr {min(0.0, [slack_ps [lindex $worst 0]])}] $total [llength $failing]]
    }

    puts $channel [format "%-12s %10.1f" hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    puts $channel ""
    puts $channel [format "%9s %6s  %-60s %s" slack_ps levels startpoint endpoint]
    foreach path_end [find_timing_paths -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack] {
        puts $channel [format "%9.1f %6d  %-60s %s" [slack_ps $path_end] [logic_levels $path_end] \
            [startpoint_name $path_end] [endpoint_name $path_end]]
    }
    close $channel
}
