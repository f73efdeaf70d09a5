# ==============================================================================
# clock_balance.tcl  --  one tree's mean register arrival moved to another's
# ==============================================================================

proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock: no register arrival for $clock"
    }
    return [expr {$total / $count}]
}

# Buffers on the clock port's own net, ahead of the whole tree, until the
# clock's registers arrive within 10 ps of the reference clock's mean. The
# port net is used because the tree below a clock mux may be split.
proc delay_clock_to {clock reference} {
    set target [mean_register_arrival $reference]
    set root [get_full_name [get_nets -of_objects [get_ports $clock]]]
    for {set step 0} {$step < 24} {incr step} {
        if {[mean_register_arrival $clock] >= $target - 10.0} {
            break
        }
        insert_buffer -net $root -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name ${clock}_delay_$step -net_name ${clock}_delay_net_$step
        estimate_parasitics -placement
    }
    puts [format "clock: %s mean %.1f ps against %s %.1f ps after %d root buffers" \
        $clock [mean_register_arrival $clock] $reference $target $step]
}
