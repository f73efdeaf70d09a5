# ==============================================================================
# clock.tcl  --  inversion_stf clock trees
# ==============================================================================

set_wire_rc -clock -layer M5

# The clock muxes stay single, so that in the shift mode scan_clk reaches
# every tree through the same cell as the functional clock does
set_dont_touch [get_cells {u_clock_mux_*.u_select}]

# The tree is balanced to the partitions' mean register arrival, which their
# timing views carry as insertion delay at the core_clk pin. The banks'
# clock pins stay on the register tree, whose skew bound also holds them.
# SLVT buffers: with LVT and RVT ones the insertion across the hierarchy
# came to about 700 ps at the slow corner, over the 640 ps allowed
clock_tree_synthesis \
    -root_buf  BUFx24_ASAP7_75t_SL \
    -buf_list  {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
    -max_skew  100 \
    -apply_ndr half

# ------------------------------------------------------------------------------
# cfg_clk against core_clk
# ------------------------------------------------------------------------------

# cfg_clk is timed with core_clk as one family, but its tree of about 100
# registers is far shorter than the core tree, which waits for the
# partitions' own insertion, so its root is delayed to the core mean
source flow/lib/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
delay_clock_to cfg_clk core_clk
