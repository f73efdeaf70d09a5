# ==============================================================================
# clock.tcl  --  inversion_stf clock trees
# ==============================================================================

set_wire_rc -clock -layer M5

# The clock muxes stay single, so that in the shift mode scan_clk reaches
# every tree through the same cell as the functional clock does
set_dont_touch [get_cells {u_clock_mux_*.u_select}]

# In the tree builder's session scan_clk is a clock too, with test_mode
# left free, so that the shift mode's branches through the two muxes and
# into the partitions' scan_clk pins are balanced. The partitions' timing
# views carry the insertion behind that pin. Without it scan_clk reached the
# muxes through about 600 ps of data buffers, and the register block
# shifted about 370 ps before the core registers.
source flow/lib/clock_balance.tcl
add_shift_clock $::level(clock_groups)

# The tree is balanced to the partitions' mean register arrival, which their
# timing views carry as insertion delay at the core_clk pin. The banks'
# clock pins stay on the register tree, whose skew bound also holds them.
# SLVT buffers: with LVT and RVT ones the insertion across the hierarchy
# came to about 700 ps at the slow corner, over the 640 ps allowed.
# 40 ps of skew: with 100 ps the top's registers came about 80 ps after the
# partitions' and 578 ps into the tree, whose 5% derates then took some
# 55 ps from each port budget inside the block.
clock_tree_synthesis \
    -root_buf  BUFx24_ASAP7_75t_SL \
    -buf_list  {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
    -max_skew  40 \
    -apply_ndr half

# In the shift mode the partitions' registers came 17 ps after the top's at
# SS and 13 to 34 ps after them at FF (routed, flat timing), and the egress
# outputs missed hold by 24 ps at FF there, since their budgets count from
# a mean that the partitions' 58,000 registers set. The partitions' path,
# with more wire in it, scales less from FF to SS than the top's, so no tree
# balance holds at both corners. Four SLVT buffers, about
# 12 ps each at FF and 19 ps at SS, put the top's registers after the
# partitions' in the shift mode alone, where setup has some 6 ns in hand.
delay_shift_legs {u_clock_mux_core.u_select u_clock_mux_cfg.u_select} 4

keep_clock_legs scan_clk
remove_shift_clock

# ------------------------------------------------------------------------------
# cfg_clk against core_clk
# ------------------------------------------------------------------------------

# cfg_clk is timed with core_clk as one family, but its tree of about 100
# registers is far shorter than the core tree, which waits for the
# partitions' own insertion, so its root is delayed to the core mean.
# The partitions' scan_clk pins count among core_clk's register clock pins
# in their two-mode timing views, with an arrival of -INF, which made the
# core mean infinite: cfg_clk then took no root buffer, and hold repair
# filled its crossings with some 4,700 buffers. The mean here leaves out
# arrivals that are not finite.
proc mean_register_arrival {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "clock: no register arrival for $clock"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
delay_clock_to cfg_clk core_clk
