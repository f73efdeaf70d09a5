# ==============================================================================
# grid.tcl  --  inversion_stf power grid with the M8 and M9 mesh
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top cells and mesh
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# A strap pair every 3.24 um: at 6.48 um the cells beside the bank keep-outs,
# where straps are cut, dropped 21 mV on rails fed from one side
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 3.24 -offset 0.540
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 17.28 -offset 2.160
add_pdn_stripe -grid core -layer M9 -width 0.800 -spacing 0.600 -pitch 4.32  -offset 0.500

# The west strip is 2.6 um wide, and only M9 straps over it can feed its
# cells. A pair of 0.8 um straps puts one of each rail over the strip; with
# 1.6 um straps every 17.28 um only VSS had one, and the lane buffers' VDD
# dropped 77 mV. M9 is the only vertical path from a row of bumps to the
# cells 25 to 50 um away, and at 8.64 um the south-east corner, 50 um from
# the first row of VSS bumps, dropped 2.7% on VSS, so a pair stands every
# 4.32 um. A 16 um bump pad then covers three or four straps of its rail.

# Top cells need no M6 straps: M5 reaches the M8 mesh in via stacks. The
# default via arrays break the kit's cut spacing above M6, hence the pitches.
# The stacks' pads on M6 and M7 must stay within the kit's 0.64 um maximum
# width, so the arrays under a 1.6 um M8 strap keep six rows and those under
# a 0.8 um M9 strap two columns.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# The partitions' M6 power pins run east-west and meet the M9 straps in via
# stacks through M7 and M8.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::level(partition) \
    -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# The SRAM's rails are on M4 across the macro. M5 straps pick them up and
# reach the M8 mesh above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::level(sram) \
    -halo [list $::level(bank_halo_x) $::level(bank_halo_y) $::level(bank_halo_x) $::level(bank_halo_y)]
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.540
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6

pdngen

# pdngen leaves two 0.1 um M8 slivers of the partitions' grid along the core's
# south edge, 0.06 um apart, against the kit's 0.08 um spacing for such edges.
# They join only the via stacks on them, so both go, with those vias.
set sliver_limit [dbu 0.2]
foreach net_name {VDD VSS} {
    set slivers {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDY] < $sliver_limit} {
                lappend slivers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
            }
        }
    }
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M8" && [[$via getTopLayer] getName] ne "M8"} {
                continue
            }
            foreach sliver $slivers {
                lassign $sliver x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
    puts "grid: [llength $slivers] M8 slivers of $net_name removed"
}

# ------------------------------------------------------------------------------
# M8 across the partitions
# ------------------------------------------------------------------------------

# Over the partitions only their own 0.288 um M6 pins carried current
# east-west between the M9 straps, so that pins mid-way between two bump
# columns dropped 2.9% (VDD) and 3.2% (VSS). M8 straps are added there
# after pdngen, which drops the M6 to M9 stacks once its partition grid has
# M8 shapes of its own. Each strap lies centered in a gap between two pins
# of the other rail, where the via stacks of that rail come no nearer than
# 0.67 um, and the two rails take turns from gap to gap. Each strap meets
# the M9 straps of its rail through the via of the core mesh, where the
# 1.6 um M8 straps cross the 0.8 um M9 ones.
set block [ord::get_db_block]
set strap_width [dbu 1.6]
set strap_end   [dbu 1.0]

proc mesh_via {block net_name} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set via [$box getBlockVia]
            if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"
                && [$box getDX] == [dbu 0.8] && [$box getDY] > [dbu 1.5]} {
                return $via
            }
        }
    }
    error "grid: no M8 to M9 via of the mesh on $net_name"
}

proc pin_rows {inst net_name} {
    set transform [$inst getTransform]
    set rows {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M6"} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend rows [list [$rect yMin] [$rect yMax]]
        }
    }
    return [lsort -integer -index 0 $rows]
}

proc m9_columns {block net_name} {
    set columns {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend columns [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $columns
}

set m8 [[$block getTech] findLayer M8]
foreach net_name {VDD VSS} other_name {VSS VDD} turn {0 1} {
    set net    [$block findNet $net_name]
    set via    [mesh_via $block $net_name]
    set swire  [odb::dbSWire_create $net ROUTED]
    set straps 0
    set vias   0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::level(partition)} {
            continue
        }
        set bbox [$inst getBBox]
        set x0 [expr {[$bbox xMin] + $strap_end}]
        set x1 [expr {[$bbox xMax] - $strap_end}]
        set rows [pin_rows $inst $other_name]
        for {set gap $turn} {$gap < [llength $rows] - 1} {incr gap 2} {
            set center [expr {([lindex $rows $gap 1] + [lindex $rows [expr {$gap + 1}] 0]) / 2}]
            set y0 [expr {$center - $strap_width / 2}]
            odb::dbSBox_create $swire $m8 $x0 $y0 $x1 [expr {$y0 + $strap_width}] STRIPE
            incr straps
            foreach column [m9_columns $block $net_name] {
                lassign $column column_x0 column_x1
                if {$column_x0 >= $x0 && $column_x1 <= $x1} {
                    odb::dbSBox_create $swire $via [expr {($column_x0 + $column_x1) / 2}] $center STRIPE
                    incr vias
                }
            }
        }
    }
    puts "grid: $straps M8 straps of $net_name across the partitions, $vias vias to M9"
}

