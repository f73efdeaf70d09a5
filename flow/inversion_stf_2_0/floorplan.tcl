# ==============================================================================
# floorplan.tcl  --  inversion_stf outline, partitions and banks
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc ceil_to {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Instances of one master, ordered by the number in their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            regexp {([0-9]+)} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Measured sizes
# ------------------------------------------------------------------------------

set partitions [instances_of $::level(partition)]
set banks      [instances_of $::level(sram)]
if {[llength $partitions] != $::level(partitions) || [llength $banks] != $::level(partitions)} {
    error "floorplan: expected $::level(partitions) partitions and banks, found [llength $partitions] and [llength $banks]"
}

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set bank_master      [[lindex $banks 0] getMaster]
set bank_width       [microns [$bank_master getWidth]]
set bank_height      [microns [$bank_master getHeight]]

# Own cells at their scan size, since the flip-flops are swapped after the floorplan
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [instance_area [list $inst]]}]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.)$} [$master getName] -> edge drive vt]} {
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [microns [expr {[$twin getWidth] - [$master getWidth]}]] \
            * [microns [$master getHeight]]}]
    }
}
set sram_area [expr {[llength $banks] * $bank_width * $bank_height}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The partitions stack against the west edge, with a channel between them
# and a strip of top logic at the north and south ends. The width then
# follows from the utilization of the core outside the partitions.
set count $::level(partitions)
set stack_height [expr {$count * $partition_height + ($count - 1) * $::level(channel)}]
set die_height   [ceil_to [expr {$stack_height + 2 * $::level(edge_strip)}] $::level(grid_y)]
set margin_x     $::level(grid_x)
set margin_y     $::level(row_pitch)
set core_height  [expr {$die_height - 2 * $margin_y}]

set partition_footprint [expr {$count * $partition_width * $partition_height}]
set core_width [expr {(($cell_area + $scan_area + $sram_area) / $::level(utilization) \
    + $partition_footprint) / $core_height}]
set die_width  [ceil_to [expr {$core_width + 2 * $margin_x}] $::level(grid_x)]
puts [format "floorplan: the netlist's own outline would be %.3f x %.3f um" $die_width $die_height]

# The outline is fixed from RTL freeze on, and the sizing above only
# checks that the netlist still fits it
if {[info exists ::level(die_width)]} {
    set die_width  $::level(die_width)
    set die_height $::level(die_height)
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site      $::level(site)
source $::platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_free [expr {[microns [$core dx]] * [microns [$core dy]] - $partition_footprint}]
set start_utilization [expr {($cell_area + $scan_area + $sram_area) / $core_free}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, banks %.1f um2, die %.3f x %.3f um, utilization %.3f" \
    $cell_area $scan_area $sram_area $die_width $die_height $start_utilization]
if {abs($start_utilization - $::level(utilization)) > $::level(utilization_tolerance)} {
    error [format "floorplan: utilization %.3f in the fixed outline, target %.2f" \
        $start_utilization $::level(utilization)]
}

# ------------------------------------------------------------------------------
# Partitions and banks
# ------------------------------------------------------------------------------

# Port 0 is northmost. Each bank is mirrored so that its pins, on the
# macro's west edge, face east towards its own logic column.
set partition_x [ceil_to $::level(lane_strip) $::level(grid_x)]
set bank_x      [ceil_to [expr {$partition_x + $partition_width + $::level(bank_gap)}] $::level(grid_x)]
set stack_top   [expr {$die_height - ($die_height - $stack_height) / 2.0}]
set ::partition_spans {}

for {set port 0} {$port < $count} {incr port} {
    set partition [lindex $partitions $port]
    set bank      [lindex $banks $port]
    set y [expr {$stack_top - ($port + 1) * $partition_height - $port * $::level(channel)}]
    set y [expr {floor($y / $::level(grid_y) + 1e-6) * $::level(grid_y)}]
    place_macro -macro_name [$partition getName] -location [list $partition_x $y] -orientation R0 -exact
    $partition setPlacementStatus FIRM
    lappend ::partition_spans [list $y [expr {$y + $partition_height}]]

    set bank_y [expr {$y + ($partition_height - $bank_height) / 2.0}]
    set bank_y [expr {round($bank_y / $::level(grid_y)) * $::level(grid_y)}]
    place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation MY -exact
    $bank setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f %.3f), %s at (%.3f %.3f) MY" \
        [$partition getName] $partition_x $y [$bank getName] $bank_x $bank_y]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# The channels between partitions carry only top wiring, and the gap
# between a partition and its bank stays free for the write stream's vias.
# Rows around every macro are cut by the tap step below.
set partition_x1 [expr {$partition_x + $partition_width}]
for {set port 0} {$port < $count - 1} {incr port} {
    set lower [lindex $::partition_spans [expr {$port + 1}]]
    set upper [lindex $::partition_spans $port]
    odb::dbBlockage_create $block [dbu $partition_x] [dbu [lindex $lower 1]] \
        [dbu $partition_x1] [dbu [lindex $upper 0]]
}
foreach bank $banks {
    set box [$bank getBBox]
    odb::dbBlockage_create $block [dbu $partition_x1] [$box yMin] [$box xMin] [$box yMax]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
    -distance       $::level(tap_distance) \
    -tapcell_master $::level(tap_cell) \
    -endcap_master  $::level(tap_cell) \
    -halo_width_x   $::level(bank_halo_x) \
    -halo_width_y   $::level(bank_halo_y)

# Rows inside a channel go, with their taps: nothing is placed there, and
# an untapped row would break the tap rule.
set removed_rows 0
set removed_taps 0
set row_boxes {}
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax] \
                && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]} {
            lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbRow_destroy $row
            incr removed_rows
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    foreach row $row_boxes {
        lassign $row x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbInst_destroy $inst
            incr removed_taps
            break
        }
    }
}
puts "floorplan: $removed_rows rows and $removed_taps taps removed from the keep-outs"
