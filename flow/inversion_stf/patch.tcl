# ==============================================================================
# patch.tcl  --  inversion_stf release 1.1 functional ECO
# ==============================================================================

# Sourced by the ECO stage once the patched netlist is in the database

if {![flow_hook functional_route]} {
    error "flow: no routing of a functional patch for this tool"
}

# ------------------------------------------------------------------------------
# Paths that the patch slowed
# ------------------------------------------------------------------------------

# The release decision now also reads the PORT_INIT compare at base, whose
# net ran to the port state logic only. The new gate lies beside the
# barrier, so its wire loaded the compare past the slew limit and slowed
# the port state paths by up to 75 ps. A buffer beside the compare takes
# that wire. Repair then works on paths under zero slack only, which
# leaves the paths that the patch did not slow as they are. Hold repair
# runs only if the patch left a path under zero, because even at a margin
# of zero it pads released paths that meet hold narrowly.
flow_hook functional_open
eco_isolate_loads $::eco_released BUFx4_ASAP7_75t_R
repair_timing -setup -setup_margin 0 -skip_pin_swap
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0} {
    repair_timing -hold -hold_margin 0
}
if {![flow_hook functional_route]} {
    error "flow: no routing of a functional patch for this tool"
}

# ------------------------------------------------------------------------------
# Input path of egress_ready
# ------------------------------------------------------------------------------

# The egress_ready budget is referred to an egress register's clock, and
# the patch's rerouted nets moved the clock arrivals there by a fraction of
# a picosecond, so hold at FF fell 0.11 ps below release 1.0. The first
# hold buffer behind the port goes to RVT and the port's input buffer to
# SLVT. In the timer on the routed patch, hold then gains 0.24 ps and setup
# at SS keeps 0.13 ps over release 1.0. Both cells keep their footprint and
# pins, so no wire changes.
proc eco_port_buffers {port} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set sinks [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
        if {[llength $sinks] != 1} {
            break
        }
        set inst [[lindex $sinks 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}

proc eco_swap_vt {inst vt} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$vt target
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
    puts "eco: [$inst getName] now $target"
}

set ready_buffers [eco_port_buffers egress_ready]
if {[llength $ready_buffers] < 2} {
    error "flow: egress_ready has [llength $ready_buffers] buffers in line, expected the hold buffers and the input buffer"
}
eco_swap_vt [lindex $ready_buffers 0] R
eco_swap_vt [lindex $ready_buffers end] SL
