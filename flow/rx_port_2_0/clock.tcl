# ==============================================================================
# clock.tcl  --  rx_port clock trees
# ==============================================================================

# Clock trunks are routed on M5, whose resistance is far below the kit's
# default clock wire estimate
set_wire_rc -clock -layer M5

# The clock muxes stay single, so that in the shift mode scan_clk reaches
# every tree through the same cell as the functional clock does
set_dont_touch [get_cells {u_clock_mux_*.u_select}]

# In the tree builder's session scan_clk is a clock too, with test_mode
# left free, so that the branches it reaches through the five muxes are
# balanced for the shift mode. Without it the scan legs to the lane muxes
# were buffered as data, and the lane registers shifted about 200 ps after
# the core registers, past the port hold budgets of the shift mode.
source flow/lib/clock_balance.tcl
add_shift_clock $::level(clock_groups)

# core_clk within 60 ps across the partition, each rx_clk tree within 60 ps
# and 380 ps of insertion; the bound leaves room for routing
# SLVT buffers: with LVT and RVT ones the insertion across the hierarchy
# came to about 700 ps at the slow corner, over the 640 ps allowed
clock_tree_synthesis \
    -root_buf  BUFx24_ASAP7_75t_SL \
    -buf_list  {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
    -max_skew  45 \
    -apply_ndr half

keep_clock_legs scan_clk
remove_shift_clock
