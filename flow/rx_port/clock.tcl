# ==============================================================================
# clock.tcl  --  rx_port clock trees
# ==============================================================================

# Clock trunks are routed on M5, whose resistance is far below the kit's
# default clock wire estimate
set_wire_rc -clock -layer M5

# core_clk within 60 ps across the partition, each rx_clk tree within 60 ps
# and 380 ps of insertion; the bound leaves room for routing
clock_tree_synthesis \
    -root_buf  BUFx24_ASAP7_75t_R \
    -buf_list  {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
    -max_skew  45 \
    -apply_ndr half
