#!/usr/bin/env tclsh
# ==============================================================================
# check_flow.tcl  --  routed slack and router rule markers against pending
# ==============================================================================

# Usage: tclsh scripts/check_flow.tcl BUILD_FLOW_DIR PENDING_FILE LEVEL...
# Each level's final timing (slow and fast corner) must show no negative
# setup or hold slack and its final rule check no marker, unless the
# pending list holds the key LEVEL_routed_setup, LEVEL_routed_hold or
# LEVEL_router_drc. A row under which nothing fails is an error too.

proc fail_run {text} {
    puts "check_flow: $text"
    exit 2
}

if {[llength $argv] < 3} {
    fail_run "usage: check_flow.tcl BUILD_FLOW_DIR PENDING_FILE LEVEL..."
}
lassign $argv flow_dir pending_file
set levels [lrange $argv 2 end]

if {![file readable $pending_file]} {
    fail_run "cannot read $pending_file"
}
set pending {}
set channel [open $pending_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s} $line -> key]} {
        lappend pending $key
    }
}
close $channel

proc read_file {path} {
    if {![file readable $path]} {
        fail_run "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Worst setup slack over the clocks and the hold line of one summary
proc summary_slack {path} {
    set setup {}
    set hold {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+|-)\s+(-?[0-9.]+|-)\s+([0-9]+|-)\s*$} $line -> clock wns tns count]} {
            if {$clock eq "clock"} {
                continue
            }
            if {$wns ne "-" && ($setup eq "" || $wns < $setup)} {
                set setup $wns
            }
        } elseif {[regexp {^hold\s+(-?[0-9.]+)\s*$} $line -> value]} {
            set hold $value
        } elseif {[regexp {^clock\s+wns_ps} $line] || [string trim $line] eq ""} {
            continue
        } elseif {[regexp {^\s*slack_ps} $line]} {
            break
        } else {
            fail_run "unparsed line in $path: $line"
        }
    }
    if {$setup eq "" || $hold eq ""} {
        fail_run "no setup or hold figure in $path"
    }
    return [list $setup $hold]
}

proc marker_count {path} {
    set text [read_file $path]
    return [regexp -all -line {^\s*violation type:} $text]
}

set failures 0
foreach level $levels {
    set worst_setup {}
    set worst_hold {}
    foreach corner {slow fast} {
        lassign [summary_slack $flow_dir/$level/final_timing_$corner.rpt] setup hold
        if {$worst_setup eq "" || $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$worst_hold eq "" || $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
    set markers [marker_count $flow_dir/$level/final_drc.rpt]
    foreach {item value bad} [list \
            routed_setup $worst_setup [expr {$worst_setup < 0}] \
            routed_hold  $worst_hold  [expr {$worst_hold < 0}] \
            router_drc   $markers     [expr {$markers > 0}]] {
        set key ${level}_$item
        if {!$bad && $key in $pending} {
            puts "  STALE    $key $value (the pending row must go)"
            incr failures
        } elseif {!$bad} {
            puts "  pass     $key $value"
        } elseif {$key in $pending} {
            puts "  pending  $key $value"
        } else {
            puts "  FAIL     $key $value"
            incr failures
        }
    }
}

if {$failures > 0} {
    puts "check_flow: FAIL ($failures)"
    exit 1
}
puts "check_flow: PASS"
