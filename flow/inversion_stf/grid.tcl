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
add_pdn_stripe -grid core -layer M9 -width 0.800 -spacing 0.600 -pitch 8.64  -offset 0.500

# The west strip is 2.6 um wide, and only M9 straps over it can feed its
# cells, since M8 cannot cross into the partitions. A pair of 0.8 um straps
# every 8.64 um puts one of each rail over the strip; with 1.6 um straps
# every 17.28 um only VSS had one, and the lane buffers' VDD dropped 77 mV.
# A 16 um bump pad also covers two straps of its rail at this pitch.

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
