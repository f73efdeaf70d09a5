# ==============================================================================
# pins.tcl  --  ordered pin rows along one die edge
# ==============================================================================

# Spreads the ports evenly over a span of one edge, first port at the
# span's start (north or west end), each on its own track of the layer.
proc place_pin_row {ports side layer start end} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set die [[ord::get_db_block] getDieArea]
    set step [expr {($end - $start) / double($count)}]
    set position [expr {$start + $step / 2.0}]
    foreach port $ports {
        switch $side {
            west  { set location [list [microns [$die xMin]] $position] }
            east  { set location [list [microns [$die xMax]] $position] }
            north { set location [list $position [microns [$die yMax]]] }
            south { set location [list $position [microns [$die yMin]]] }
            default { error "place_pin_row: unknown side $side" }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Names of the bits of a bus, lowest first, or the port itself if scalar
proc port_bits {name} {
    set bits {}
    foreach port [get_ports -quiet "$name\\\[*\\\]"] {
        set bit [get_full_name $port]
        regexp {\[([0-9]+)\]$} $bit -> index
        lappend bits [list $index $bit]
    }
    if {[llength $bits] == 0} {
        if {[llength [get_ports -quiet $name]] == 0} {
            error "port_bits: no port $name"
        }
        return [list $name]
    }
    set names {}
    foreach pair [lsort -integer -index 0 $bits] {
        lappend names [lindex $pair 1]
    }
    return $names
}

proc ports_of {names} {
    set all {}
    foreach name $names {
        lappend all {*}[port_bits $name]
    }
    return $all
}

# Every port of the level must have a placed pin
proc check_all_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ne "NONE"} {
                set placed 1
            }
        }
        if {!$placed} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing] > 0} {
        error "pins without a place: [lrange $missing 0 9] ([llength $missing] in all)"
    }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Moves the one register behind each matching port next to its pin, inset
# by the given distance, ahead of legalization. A port that reaches more than
# one register, or none, is left where the placer put it and counted.
proc place_port_registers {patterns inset} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set moved 0
    set selects 0
    set skipped 0
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
        }
        if {[llength $cells] != 1} {
            incr skipped
            continue
        }
        set inst [$block findInst [get_full_name [lindex $cells 0]]]
        set bterm [$block findBTerm [get_full_name $port]]
        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set inset_dbu [dbu $inset]
        if {$x >= [$die xMax]} {
            set x [expr {[$die xMax] - $inset_dbu - [[$inst getMaster] getWidth]}]
        } elseif {$x <= [$die xMin]} {
            set x [expr {[$die xMin] + $inset_dbu}]
        }
        if {$y >= [$die yMax]} {
            set y [expr {[$die yMax] - $inset_dbu - [[$inst getMaster] getHeight]}]
        } elseif {$y <= [$die yMin]} {
            set y [expr {[$die yMin] + $inset_dbu}]
        }
        # The register goes with the cells between it and the pin, such as
        # the inverter that turns QN into the port's value
        set group [list $inst]
        if {[get_property $port direction] ne "input"} {
            set cone [get_fanin -to $port -only_cells -flat]
            if {[llength $cone] <= 4} {
                foreach cell $cone {
                    set other [$block findInst [get_full_name $cell]]
                    if {$other ne "NULL" && $other ne $inst} {
                        lappend group $other
                    }
                }
            }
        }
        foreach member $group {
            $member setLocation $x $y
            $member setPlacementStatus PLACED
        }
        incr moved

        # A register with an enable keeps its value through a select that
        # reads its own output, up to a few gates ahead of D. Those gates go
        # along, or the output would run back to wherever they stand: with
        # the select alone moved, one egress output went 200 um south to a
        # gate of its own hold path and back, and missed setup by 22 ps.
        set name [get_full_name [lindex $cells 0]]
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set loop_out [get_fanout -from $outputs -levels 4 -only_cells -flat]
        set loop_in  [get_fanin -to [get_pins $name/D] -levels 4 -only_cells -flat]
        set ahead {}
        foreach cell $loop_in {
            dict set ahead [get_full_name $cell] 1
        }
        foreach cell $loop_out {
            set cell_name [get_full_name $cell]
            if {$cell_name eq $name || ![dict exists $ahead $cell_name]} {
                continue
            }
            set select [$block findInst $cell_name]
            if {$select eq "NULL" || [[$select getMaster] isSequential]} {
                continue
            }
            $select setLocation $x $y
            $select setPlacementStatus PLACED
            incr selects
        }
    }
    puts "pins: $moved port registers and $selects gates of their hold paths moved beside their pins, $skipped ports left"
}
