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
# port net is used because the tree below a clock mux may be split. The
# buffers are SLVT like the trees' own, so that the match made at the slow
# corner holds at the fast one: with RVT buffers cfg_clk came about 45 ps
# early against core_clk at the fast corner.
proc delay_clock_to {clock reference} {
    set target [mean_register_arrival $reference]
    set root [get_full_name [get_nets -of_objects [get_ports $clock]]]
    for {set step 0} {$step < 24} {incr step} {
        if {[mean_register_arrival $clock] >= $target - 10.0} {
            break
        }
        insert_buffer -net $root -buffer_cell BUFx4_ASAP7_75t_SL \
            -buffer_name ${clock}_delay_$step -net_name ${clock}_delay_net_$step
        estimate_parasitics -placement
    }
    puts [format "clock: %s mean %.1f ps against %s %.1f ps after %d root buffers" \
        $clock [mean_register_arrival $clock] $reference $target $step]
}

# Buffers ahead of the scan_clk legs of the top's own clock muxes, the same
# number on each leg, so that the shift mode alone clocks the top later
proc delay_shift_legs {muxes count} {
    set loads [lmap mux $muxes {get_pins $mux/B1}]
    # The muxes are kept from repair, and a kept cell takes no buffer at its pins
    unset_dont_touch [get_cells $muxes]
    for {set step 0} {$step < $count} {incr step} {
        for {set leg 0} {$leg < [llength $loads]} {incr leg} {
            insert_buffer -load_pins [list [lindex $loads $leg]] -buffer_cell BUFx4_ASAP7_75t_SL \
                -buffer_name shift_delay_${leg}_$step -net_name shift_delay_net_${leg}_$step
        }
    }
    set_dont_touch [get_cells $muxes]
    puts "clock: $count buffers on the scan_clk leg of each of [llength $muxes] muxes"
}

# Cells and nets from a clock port to the clock muxes, which the functional
# mode does not time, are kept as the tree builder left them, so that later
# repair cannot undo the balance of the shift mode
proc keep_clock_legs {port} {
    set block [ord::get_db_block]
    set nets [list [$block findNet [get_full_name [get_nets -of_objects [get_ports $port]]]]]
    set kept 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
                continue
            }
            $inst setDoNotTouch 1
            incr kept
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "clock: $kept cells kept on the legs of $port"
}

# scan_clk as a clock beside the functional ones, with test_mode left free,
# for the sessions that must see the shift mode's trees through the clock
# muxes: the tree builder and the timing views. Each group is asynchronous
# to the others.
proc add_shift_clock {groups} {
    unset_case_analysis [get_ports test_mode]
    create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
    set arguments {}
    foreach group [concat [list scan_clk] $groups] {
        lappend arguments -group $group
    }
    set_clock_groups -asynchronous {*}$arguments
}

# Timing views serve both modes. Beside the functional clocks, scan_clk is a
# propagated clock and scan_en is free, so the chains' first and last flops
# give scan_in and scan_out arcs on the scan_clk pin for the shift mode and
# on the functional clock pins for the functional mode.
proc add_view_modes {} {
    add_shift_clock $::level(clock_groups)
    unset_case_analysis [get_ports $::level(scan_enable)]
    set_propagated_clock [get_clocks scan_clk]
}

proc remove_shift_clock {} {
    delete_clock [get_clocks scan_clk]
    set_case_analysis 0 [get_ports test_mode]
}
