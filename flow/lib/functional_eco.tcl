# ==============================================================================
# functional_eco.tcl  --  scan chains carried into a patched netlist
# ==============================================================================

# The patched RTL is synthesized without scan. Before the released layout
# takes on the new netlist, that netlist gets the released flip-flop kinds
# and the released chains, so that the only differences left are those of
# the patch.

# ------------------------------------------------------------------------------
# Map of the released chains
# ------------------------------------------------------------------------------

# Source of a scan input: the flip-flop or port behind any buffers and
# inverter pairs. Repair may split a chain link into buffers and pairs of
# inverters, never into an odd count of inverters.
proc eco_scan_source {net} {
    set inversions 0
    set seen 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source [list port [$bterm getName]]
                break
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[info exists source]} {
        } elseif {$driver eq ""} {
            error "eco: scan net [$net getName] has no driver"
        } elseif {[string match SDF* [[$driver getMaster] getName]]} {
            set source [list register [$driver getName]]
        }
        if {[info exists source]} {
            if {$inversions % 2} {
                error "eco: scan path to [lindex $source 1] is inverted"
            }
            return $source
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            error "eco: scan net [$net getName] is driven by $master [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
        if {[incr seen] > 64} {
            error "eco: scan path through [$net getName] does not end"
        }
    }
    error "eco: scan path ends on an unconnected input"
}

# First register, by name, behind a clock gate's output and any clock
# buffers. Synthesis numbers its clock gates anew after a change, so a gate
# is known by the registers that it clocks.
proc eco_gate_key {inst} {
    set first ""
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                if {$first eq "" || [string compare [$load getName] $first] < 0} {
                    set first [$load getName]
                }
            } elseif {[regexp {^(BUF|HB|INV|CLK)} $master]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $first
}

# One line per scan flip-flop (kind, source of SI), per chain end and per
# clock gate
proc eco_write_scan_map {file} {
    set block [ord::get_db_block]
    set channel [open $file w]
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            puts $channel [list flop [$inst getName] $master {*}[eco_scan_source [[$inst findITerm SI] getNet]]]
            incr flops
        } elseif {[regexp {^scan_out_gate_([0-9]+)$} [$inst getName] -> bit]} {
            puts $channel [list tail $bit {*}[eco_scan_source [[$inst findITerm A] getNet]]]
        } elseif {[string match ICG* $master]} {
            puts $channel [list gate [$inst getName] [eco_gate_key $inst]]
        }
    }
    close $channel
    puts "eco: scan map of $flops flip-flops written"
}

# ------------------------------------------------------------------------------
# Chains applied to the patched netlist
# ------------------------------------------------------------------------------

proc eco_source_net {block kind name} {
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $bterm connect $net
        }
        return $net
    }
    set inst [$block findInst $name]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

proc eco_resolve {source sources rename} {
    lassign $source kind name
    while {$kind eq "register" && [dict get $rename $name] eq ""} {
        lassign [dict get $sources $name] kind name
    }
    if {$kind eq "register"} {
        set name [dict get $rename $name]
    }
    return [list $kind $name]
}

# Flip-flops of the patched netlist take the released kind and place in the
# chains. A flip-flop that the patch adds takes the place of one that it
# removes, in chain order, and the chain closes over any that is left.
proc eco_apply_scan_map {file} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [scan_enable_net $block]

    set channel [open $file r]
    set flops {}
    set tails {}
    set gates [dict create]
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            flop { lappend flops [lrange $line 1 end] }
            tail { lappend tails [lrange $line 1 end] }
            gate { dict set gates [lindex $line 2] [lindex $line 1] }
        }
    }
    close $channel

    # Clock gates take the released names, through temporary names so that
    # no two share one
    set renamed {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set key [eco_gate_key $inst]
        if {[dict exists $gates $key] && [dict get $gates $key] ne [$inst getName]} {
            $inst rename "eco_gate_[llength $renamed]"
            lappend renamed [list $inst [dict get $gates $key]]
        }
    }
    foreach entry $renamed {
        [lindex $entry 0] rename [lindex $entry 1]
    }
    puts "eco: [llength $renamed] clock gates take their released names"

    # Flip-flops of the patched netlist that the released chains lack
    set known [dict create]
    foreach entry $flops {
        dict set known [lindex $entry 0] 1
    }
    set added {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $known [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    set added [lsort $added]

    # Released names in the patched netlist, with removed ones replaced
    set rename [dict create]
    set removed {}
    foreach entry $flops {
        set name [lindex $entry 0]
        if {[$block findInst $name] ne "NULL"} {
            dict set rename $name $name
        } elseif {[llength $added] > 0} {
            dict set rename $name [lindex $added 0]
            lappend removed "$name -> [lindex $added 0]"
            set added [lrange $added 1 end]
        } else {
            dict set rename $name ""
            lappend removed "$name -> none"
        }
    }
    if {[llength $added] > 0} {
        error "eco: [llength $added] added flip-flops have no place in a chain, such as [lindex $added 0]"
    }
    foreach line $removed {
        puts "eco: chain place $line"
    }

    # Source of each chain link, removed flip-flops skipped
    set sources [dict create]
    foreach entry $flops {
        dict set sources [lindex $entry 0] [lrange $entry 2 3]
    }
    # Kinds and links
    foreach entry $flops {
        lassign $entry name master kind source
        set target [dict get $rename $name]
        if {$target eq ""} {
            continue
        }
        set inst [$block findInst $target]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect [eco_source_net $block {*}[eco_resolve [list $kind $source] $sources $rename]]
    }

    # Chain ends: the constant driver of each scan output gives way to the
    # released output gate
    set gate_master [$db findMaster $::scan_output_gate]
    foreach entry $tails {
        lassign $entry bit kind source
        set out_port [$block findBTerm "scan_out\[$bit\]"]
        set net [$out_port getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
        [$gate findITerm A] connect [eco_source_net $block {*}[eco_resolve [list $kind $source] $sources $rename]]
        [$gate findITerm B] connect $enable_net
        [$gate findITerm Y] connect $net
    }

    # Ties left without a load
    foreach inst [$block getInsts] {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
            }
        }
    }
    puts "eco: [llength $flops] chain places and [llength $tails] chain ends applied"
}

# ------------------------------------------------------------------------------
# Loads that the patch adds to released nets
# ------------------------------------------------------------------------------

# A gate that the patch adds may read a released net far from where that
# net's other loads lie. A buffer beside the net's driver takes the new load
# and its wire, so that the released loads see the load they had.
proc eco_isolate_loads {released buffer} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set driver ""
            set released_loads 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                } elseif {[dict exists $released [[$other getInst] getName]]} {
                    incr released_loads
                }
            }
            if {$driver eq "" || ![dict exists $released [$driver getName]] || $released_loads == 0} {
                continue
            }
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell $buffer -load_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"] \
                -location [list [microns $x] [microns $y]] -buffer_name eco_isolate -net_name eco_isolate
            incr count
        }
    }
    puts "eco: $count loads of the patch taken off released nets by a buffer"
}
