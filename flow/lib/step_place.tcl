# ==============================================================================
# step_place.tcl  --  timing-driven placement and electrical repair
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl

read_stage scan
read_constraints
set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $::level(place_density)

# Registers of ports with little time outside stand at their pins
if {[info exists ::level(port_registers)]} {
    source flow/lib/pins.tcl
    set locations [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set locations $inst [$inst getLocation]
    }
    place_port_registers $::level(port_registers) $::level(port_register_inset)

    # The other cells are placed again around the moved registers, which
    # stay where they now stand. Without it a select gate of an egress
    # register stayed beside its bank, 90 um from the register.
    if {[info exists ::level(place_around_port_registers)] && $::level(place_around_port_registers)} {
        set held {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict exists $locations $inst] && [dict get $locations $inst] ne [$inst getLocation]} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
        global_placement -incremental -timing_driven -density $::level(place_density)
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        puts "place: [llength $held] port cells held while the rest was placed again"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

scan_stitch

# ------------------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# buffer_ports passes over inputs under case analysis, but the test inputs
# switch in shift mode and need a buffer of their own
foreach port $::level(test_inputs) {
    insert_buffer -buffer_cell $::level(port_buffer) -net $port \
        -buffer_name ${port}_port -net_name ${port}_buffered
}
# The scan outputs are driven by the chains' output gates, which
# buffer_ports leaves alone, so each gets a buffer at its pin
foreach port [get_ports $::level(test_outputs)] {
    set name [get_full_name $port]
    regsub -all {[^A-Za-z0-9_]} $name _ base
    insert_buffer -buffer_cell $::level(port_buffer) -net [get_full_name [get_nets -of_objects $port]] \
        -buffer_name ${base}_port -net_name ${base}_buffered
}
design_repair

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage place
write_def $::flow_build/placed.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_timing_summary $::flow_build/place_timing.rpt
report_to $::flow_build/place_paths.rpt {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout slew cap}
    report_design_area
    report_cell_usage
}
