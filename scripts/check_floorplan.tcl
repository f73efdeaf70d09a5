# ==============================================================================
# check_floorplan.tcl  --  placed design against floorplan and scan targets
# ==============================================================================

set failures 0
set checks   0

proc pass {text} {
    incr ::checks
    puts "  pass  $text"
}

proc fail {text} {
    incr ::checks
    incr ::failures
    puts "  FAIL  $text"
}

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        fail $text
    }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_text {box} {
    return [format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}

# Side of the die on which a port's pin lies
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMax] >= [$die yMax]} { return north }
            if {[$box yMin] <= [$die yMin]} { return south }
        }
    }
    return none
}

proc pin_y {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Highest routing layer number among the shapes of the given layers
proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {FLOW_LEVEL FLOW_BUILD FLOW_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_floorplan: $name is not set"
        exit 2
    }
}
set level_name $::env(FLOW_LEVEL)
set def   [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(FLOW_BUILD)/placed.def"}]
set setup [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/$level_name/setup.tcl"}]
foreach file [concat $::env(FLOW_LEF) [list $def $setup]] {
    if {![file readable $file]} {
        puts "check_floorplan: cannot read $file"
        exit 2
    }
}

if {[catch {
    foreach lef $::env(FLOW_LEF) {
        read_lef $lef
    }
    read_def $def
    source $setup
} message]} {
    puts "check_floorplan: $message"
    exit 2
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level_name} {
    puts "check_floorplan: $def does not hold the design $level_name"
    exit 2
}
puts "check_floorplan: $level_name from $def"

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Specification: 66% in partitions and 62% at the top, at the start of
# placement. Repair may add some points after that.
set start_target [dict get {rx_port 0.66 inversion_stf 0.62} $level_name]
expect {abs($::level(utilization) - $start_target) < 1e-6} \
    "flow starts $level_name at utilization $::level(utilization) (specification $start_target)"

set cell_area  0.0
set block_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        if {[string match fakeram* [$master getName]]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set block_area [expr {$block_area + $area}]
        }
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $block_area}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
expect {$utilization >= $start_target - 0.03 && $utilization <= $start_target + 0.12} \
    [format "placed utilization %.3f within %.2f to %.2f" $utilization [expr {$start_target - 0.03}] \
        [expr {$start_target + 0.12}]]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set plain {}
set loose {}
set scan_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF} $name]} {
        lappend plain [$inst getName]
    }
    if {[regexp {^SDF} $name]} {
        incr scan_count
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [$net getName] ne $::level(scan_enable)} {
            # repair may buffer the enable with buffers and inverter pairs,
            # so follow both back to the port and count the inversions
            set reaches 0
            set inversions 0
            while {$net ne "NULL"} {
                if {[$net getName] eq $::level(scan_enable)} {
                    set reaches [expr {$inversions % 2 == 0}]
                    break
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set driver_master [[[$driver getInst] getMaster] getName]
                if {[string match INV* $driver_master]} {
                    incr inversions
                } elseif {![string match BUF* $driver_master]} {
                    break
                }
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {!$reaches} {
                lappend loose [$inst getName]
            }
        }
    }
}
expect {[llength $plain] == 0} "no flip-flop without scan ([llength $plain] plain, $scan_count scan)"
expect {[llength $loose] == 0} "every scan flip-flop's SE reaches $::level(scan_enable) ([llength $loose] do not)"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Clock port that reaches a clock pin, back through the clock muxes (A1 is
# the functional clock), clock gates and buffers
proc clock_root {net} {
    if {[info exists ::clock_roots($net)]} {
        return $::clock_roots($net)
    }
    set root none
    set bterms [$net getBTerms]
    set driver [$net getFirstOutput]
    if {[llength $bterms] > 0} {
        set root [[lindex $bterms 0] getName]
    } elseif {$driver ne "NULL"} {
        set inst [$driver getInst]
        foreach pin {A1 CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
                break
            }
        }
    }
    set ::clock_roots($net) $root
    return $root
}

# Scan inputs and scan_out ports that a net reaches through buffers and the
# scan_out gates
proc scan_successors {net {visited {}}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|AND2)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $visited $output] < 0} {
                lappend visited $output
                foreach successor [scan_successors $output $visited] {
                    if {[lindex $successor 0] eq "port" || ![string match AND2* $master]} {
                        lappend found $successor
                    }
                }
            }
        }
    }
    return $found
}

set chain_target [dict get {rx_port 8 inversion_stf 8} $level_name]
set first_stage {_sync[0-9]*\.(u_sync\.)?stage\\?\[0\\?\]}
set chains {}
set chained [dict create]
set chain_faults {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set successors [scan_successors [$bterm getNet]]
    if {[llength $successors] == 0} {
        continue
    }
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {1} {
        if {[llength $successors] != 1} {
            lappend chain_faults "scan_in\[$bit\] branches or stops after $length flip-flops"
            break
        }
        lassign [lindex $successors 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {[dict exists $chained [$item getName]]} {
            lappend chain_faults "scan_in\[$bit\] meets [$item getName] a second time"
            break
        }
        dict set chained [$item getName] $bit
        incr length
        set last $item
        lappend clocks [clock_root [[$item findITerm CLK] getNet]]
        set output [[$item findITerm QN] getNet]
        set successors [expr {$output eq "NULL" ? {} : [scan_successors $output]}]
    }
    lappend chains [list $bit $length [lsort -unique $clocks] $last $end]
}

expect {[llength $chains] == $chain_target} "[llength $chains] scan chains (target $chain_target)"
set unchained [expr {$scan_count - [dict size $chained]}]
expect {[llength $chain_faults] == 0 && $unchained == 0} \
    "every scan flip-flop on exactly one chain ($unchained off, faults: [lrange $chain_faults 0 1])"
foreach chain $chains {
    lassign $chain bit length clocks last end
    set tail [expr {$last eq "" ? "none" : [$last getName]}]
    expect {$end eq "scan_out\[$bit\]" && [llength $clocks] == 1 && [lindex $clocks 0] ne "none"
            && ![regexp $first_stage $tail]} \
        "chain scan_in\[$bit\] to [expr {$end eq "" ? "nothing" : $end}], $length flip-flops on $clocks, last $tail"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_layer [dict get {rx_port M6 inversion_stf M7} $level_name]
expect {[lindex [split $::level(signal_layers) -] 1] eq $top_layer} \
    "signal routing ends at $top_layer ($::level(signal_layers))"

set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            # vias of a stack and their landing patches are no straps
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                continue
            }
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend grid_layers [$layer getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
if {$level_name eq "rx_port"} {
    set highest 0
    foreach name $grid_layers {
        set highest [expr {max($highest, [layer_number $name])}]
    }
    expect {$highest <= [layer_number M6] && [lsearch $grid_layers M6] >= 0} \
        "power grid up to M6 ($grid_layers)"
    set power_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend power_pins {*}[pin_layers $bterm]
        }
    }
    expect {[lsort -unique $power_pins] eq "M6"} "power pins on M6 ([lsort -unique $power_pins])"
} else {
    expect {[lsearch $grid_layers M8] >= 0 && [lsearch $grid_layers M9] >= 0} \
        "power mesh on M8 and M9 ($grid_layers)"
    expect {[lsearch $grid_layers M7] < 0} "M7 left to signals"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(lane_|rx_clk_|rx_rst_n_)} $name]} {
        set want west
    } elseif {$level_name eq "rx_port"} {
        set want east
    } elseif {[regexp {^egress_} $name]} {
        set want east
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        set want south
    } else {
        set want north
    }
    set side [pin_side $bterm]
    if {$side ne $want} {
        lappend misplaced "$name on $side, not $want"
    }
}
expect {[llength $misplaced] == 0} "every pin on its edge ([llength $misplaced] not: [lrange $misplaced 0 2])"

# ------------------------------------------------------------------------------
# Level floorplan
# ------------------------------------------------------------------------------

if {$level_name eq "rx_port"} {
    # Lane fences: one per lane against the west edge, lane 0 northmost,
    # each beside its own lane pins
    set regions [$block getRegions]
    expect {[llength $regions] == $::level(lanes)} "[llength $regions] lane fences"
    set previous_top [microns [$die yMax]]
    for {set lane 0} {$lane < $::level(lanes)} {incr lane} {
        set region [$block findRegion lane$lane]
        if {$region eq "NULL"} {
            fail "fence lane$lane missing"
            continue
        }
        set box [lindex [$region getBoundaries] 0]
        set members 0
        foreach group [$region getGroups] {
            incr members [llength [$group getInsts]]
        }
        expect {[$box xMin] == [$core xMin] && [microns [$box yMax]] <= $previous_top && $members > 0} \
            "fence lane$lane [box_text $box] at the west edge, below lane [expr {$lane - 1}], $members cells"
        set previous_top [microns [$box yMin]]
        set outside 0
        foreach bterm [$block getBTerms] {
            if {[regexp "^(lane_\[a-z\]+_$lane|rx_clk_$lane|rx_rst_n_$lane)(\\\[|\$)" [$bterm getName]]} {
                set y [pin_y $bterm]
                if {$y < [microns [$box yMin]] - 2.0 || $y > [microns [$box yMax]] + 2.0} {
                    incr outside
                }
            }
        }
        expect {$outside == 0} "lane $lane pins beside fence lane$lane ($outside outside)"
    }
} else {
    # Partitions in R0 against the west edge behind the lane strip, port 0
    # northmost; each bank mirrored, east of its own partition
    set partitions {}
    set banks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        regexp {([0-9]+)} [$inst getName] -> index
        if {$master eq $::level(partition)} {
            lappend partitions [list $index $inst]
        } elseif {$master eq $::level(sram)} {
            lappend banks [list $index $inst]
        }
    }
    set partitions [lsort -integer -index 0 $partitions]
    set banks [lsort -integer -index 0 $banks]
    expect {[llength $partitions] == 4 && [llength $banks] == 4} \
        "[llength $partitions] partitions and [llength $banks] banks"

    set previous {}
    foreach pair $partitions bank_pair $banks {
        set port [lindex $pair 0]
        set partition [lindex $pair 1]
        set box [$partition getBBox]
        set x [microns [$box xMin]]
        expect {[$partition getOrient] eq "R0" && $x >= 2.9 && $x <= 4.0} \
            "[$partition getName] [$partition getOrient] at x [format %.3f $x] behind the lane strip"
        if {$previous ne ""} {
            set channel [microns [expr {[$previous yMin] - [$box yMax]}]]
            expect {$channel > 0 && $channel <= 12.0} \
                [format "channel above %s %.2f um (limit 12)" [$partition getName] $channel]
            set crowded 0
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock] || [[$inst getMaster] isEndCap]} {
                    continue
                }
                set cell [$inst getBBox]
                if {[$cell yMin] >= [$box yMax] && [$cell yMax] <= [$previous yMin] \
                        && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
                    incr crowded
                }
            }
            expect {$crowded == 0} "channel above [$partition getName] kept free of cells ($crowded placed)"
        }
        set previous $box

        set bank [lindex $bank_pair 1]
        set bank_box [$bank getBBox]
        expect {[$bank getOrient] eq "MY" && [$bank_box xMin] >= [$box xMax] \
                && [$bank_box yMin] >= [$box yMin] && [$bank_box yMax] <= [$box yMax]} \
            "[$bank getName] [$bank getOrient] [box_text $bank_box] east of [$partition getName]"
    }

    # Lane pins beside their own partition, egress quarters beside their bank
    set stray {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(lane_[a-z]+_|rx_clk_|rx_rst_n_)([0-9]+)} $name -> prefix lane]} {
            set port [expr {$lane / 4}]
        } elseif {[regexp {^egress_data\[([0-9]+)\]} $name -> bit]} {
            set port [expr {$bit / 128}]
        } else {
            continue
        }
        set box [[lindex [lindex $partitions $port] 1] getBBox]
        set y [pin_y $bterm]
        if {$y < [microns [$box yMin]] || $y > [microns [$box yMax]]} {
            lappend stray $name
        }
    }
    expect {[llength $stray] == 0} "lane pins and egress quarters beside their port ([llength $stray] not)"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_floorplan: $level_name [expr {$checks - $failures}] of $checks checks pass"
exit [expr {$failures > 0 ? 1 : 0}]
