# ==============================================================================
# scan.tcl  --  scan flip-flop swap and chain stitching
# ==============================================================================

# First stages of the synchronizers, which must never end a chain
set ::scan_first_stage {_sync[0-9]*\.(u_sync\.)?stage\\?\[0\\?\]}
set ::scan_output_gate AND2x2_ASAP7_75t_R

proc scan_enable_net {block} {
    set port [$block findBTerm $::level(scan_enable)]
    if {$port eq "NULL"} {
        error "scan: no port $::level(scan_enable)"
    }
    return [$port getNet]
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The kit's scan_replace does not work on this library, so each flip-flop
# is rebuilt as its SDF twin in place. SDFH and SDFL keep the QN output of
# DFFHQN and DFFLQN, so the stored polarity does not change. SI takes the
# flip-flop's own QN until the chains are stitched after global placement,
# which keeps SI out of the crossing exceptions in the meantime.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [scan_enable_net $block]

    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.)$} [$master getName] -> edge drive vt]} {
            if {[regexp {^DFF} [$master getName]]} {
                lappend refused [$inst getName]
            }
            continue
        }
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set group [$inst getGroup]
        set output [[$inst findITerm QN] getNet]

        set scan [odb::dbInst_create $block $twin scan_swap]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        if {$output ne "NULL"} {
            [$scan findITerm SI] connect $output
        }
        odb::dbInst_destroy $inst

        $scan rename $name
        $scan setLocation {*}$location
        $scan setOrient $orient
        if {$status ne "NONE"} {
            $scan setPlacementStatus $status
        }
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        incr swapped
    }

    # A flip-flop without a scan twin would leave a hole in a chain
    if {[llength $refused] > 0} {
        error "scan: [llength $refused] flip-flops have no scan twin, such as [lindex $refused 0]"
    }
    puts "scan: $swapped flip-flops swapped for their scan twins"

    # Synthesis ties the test enable of every clock gate low. Each gate
    # takes scan_en there instead, so that its registers shift.
    set gates 0
    foreach inst [$block getInsts] {
        set test_enable [$inst findITerm SE]
        if {![string match ICG* [[$inst getMaster] getName]] || $test_enable eq "NULL"} {
            continue
        }
        set old_net [$test_enable getNet]
        if {$old_net ne "NULL"} {
            $test_enable disconnect
            if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
                set tie [[lindex [$old_net getITerms] 0] getInst]
                if {[llength [$tie getITerms]] <= 4 && [string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old_net
            }
        }
        $test_enable connect $enable_net
        incr gates
    }
    puts "scan: $gates clock gates take $::level(scan_enable) on their test enable"
}

# ------------------------------------------------------------------------------
# Stitching helpers
# ------------------------------------------------------------------------------

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Long axis of a set of entries {inst x y}: 1 for x, 2 for y
proc scan_long_axis {entries} {
    set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
}

# Boustrophedon through strips cut across the long axis, from the low end
# of that axis to the high end
proc scan_snake {entries long pitch} {
    set short [expr {3 - $long}]
    set strips [dict create]
    foreach entry $entries {
        dict lappend strips [expr {[lindex $entry $long] / $pitch}] $entry
    }
    set order {}
    set forward 1
    foreach strip [lsort -integer [dict keys $strips]] {
        set members [lsort -integer -index $short [dict get $strips $strip]]
        if {!$forward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set forward [expr {!$forward}]
    }
    return $order
}

# Order one chain so that it leaves and returns on the side of its ports:
# out along one half of the short axis and back along the other.
proc scan_order {entries port_x port_y} {
    set count [llength $entries]
    if {$count < 4} {
        return $entries
    }
    set long [scan_long_axis $entries]
    set short [expr {3 - $long}]
    set sorted [lsort -integer -index $short $entries]
    set half [expr {$count / 2}]
    set outward [lrange $sorted 0 [expr {$half - 1}]]
    set homeward [lrange $sorted $half end]

    set values [lsort -integer [lmap entry $entries {lindex $entry $long}]]
    set span [expr {max(1, [lindex $values end] - [lindex $values 0])}]
    set pitch [expr {max(1, int(2.0 * $span / sqrt($count)))}]
    set out [scan_snake $outward $long $pitch]
    set back [lreverse [scan_snake $homeward $long $pitch]]

    # Start at the end of the long axis nearer the ports
    set port [expr {$long == 1 ? $port_x : $port_y}]
    if {abs($port - [lindex $values 0]) > abs($port - [lindex $values end])} {
        set out [lreverse [scan_snake $homeward $long $pitch]]
        set back [scan_snake $outward $long $pitch]
    }
    return [concat $out $back]
}

# Move the last flip-flop that is no synchronizer first stage to the end
proc scan_fix_tail {entries} {
    for {set index [expr {[llength $entries] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $entries $index 0] getName]
        if {![regexp $::scan_first_stage $name]} {
            set tail [lindex $entries $index]
            return [concat [lreplace $entries $index $index] [list $tail]]
        }
    }
    error "scan: a chain holds only synchronizer first stages"
}

proc scan_output_net {block inst index} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_link_$index]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Chains are stitched by location after global placement. The level's own
# scan_in ports are those that reach no other block. Each clock domain gets
# chains of its own, so no chain changes clock tree and no lockup latch is
# needed. Every clock but the main one (the one with most flip-flops) gets
# one chain, and the main clock shares the rest in slices of equal length.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [scan_enable_net $block]

    # Own chain ports
    set ports {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
            continue
        }
        set net [$bterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
            continue
        }
        set out [$block findBTerm "scan_out\[$bit\]"]
        if {$out eq "NULL"} {
            error "scan: scan_in\[$bit\] has no scan_out\[$bit\]"
        }
        lappend ports [list $bit $bterm $out]
    }
    set ports [lsort -integer -index 0 $ports]
    set chain_count [llength $ports]

    # Flip-flops by clock domain
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
        if {[llength $clocks] != 1} {
            error "scan: [$inst getName] sees [llength $clocks] clocks"
        }
        dict lappend domains [get_property [lindex $clocks 0] name] [list $inst {*}[scan_center $inst]]
    }
    set main ""
    foreach clock [dict keys $domains] {
        if {$main eq "" || [llength [dict get $domains $clock]] > [llength [dict get $domains $main]]} {
            set main $clock
        }
    }
    set others [lsort -dictionary [lsearch -all -inline -exact -not [dict keys $domains] $main]]
    set main_chains [expr {$chain_count - [llength $others]}]
    if {$main_chains < 1} {
        error "scan: [dict size $domains] clock domains for $chain_count chains"
    }

    # Chains in port order: the other domains first, then slices of the
    # main domain along its long axis
    set chains {}
    foreach clock $others {
        lappend chains [list $clock [dict get $domains $clock]]
    }
    set flops [dict get $domains $main]
    set flops [lsort -integer -index [scan_long_axis $flops] $flops]
    set total [llength $flops]
    for {set slice 0} {$slice < $main_chains} {incr slice} {
        set first [expr {$slice * $total / $main_chains}]
        set last  [expr {($slice + 1) * $total / $main_chains - 1}]
        lappend chains [list $main [lrange $flops $first $last]]
    }

    # Old constant drivers of scan_out
    foreach port $ports {
        set net [[lindex $port 2] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [[lindex $port 2] getName]]
            [lindex $port 2] connect $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input_pin [$driver findITerm A]
                set input [expr {$input_pin eq "NULL" ? "NULL" : [$input_pin getNet]}]
                odb::dbInst_destroy $driver
                if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
                    set tie [[lindex [$input getITerms] 0] getInst]
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $input
                }
            }
        }
    }

    # Links
    set gate_master [$db findMaster $::scan_output_gate]
    set link 0
    foreach port $ports chain $chains {
        lassign $port bit in_port out_port
        lassign $chain clock entries
        set box [$in_port getBBox]
        set entries [scan_fix_tail [scan_order $entries \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]

        set previous [$in_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$in_port getName]]
            $in_port connect $previous
        }
        foreach entry $entries {
            set inst [lindex $entry 0]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [scan_output_net $block $inst [incr link]]
        }

        # scan_out is held at 0 while scan_en is low
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $enable_net
        [$gate findITerm Y] connect [$out_port getNet]
        set last_box [[lindex $entries end 0] getBBox]
        $gate setLocation [$last_box xMin] [$last_box yMin]
        $gate setPlacementStatus PLACED

        set tail [[lindex $entries end 0] getName]
        puts [format "scan: chain %d  %-9s %5d flip-flops  last %s" $bit $clock [llength $entries] $tail]
    }
}
