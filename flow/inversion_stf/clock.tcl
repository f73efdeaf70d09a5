# ==============================================================================
# clock.tcl  --  inversion_stf clock trees
# ==============================================================================

set_wire_rc -clock -layer M5

# The tree is balanced to the partitions' mean register arrival, which their
# timing views carry as insertion delay at the core_clk pin. The banks'
# clock pins stay on the register tree, whose skew bound also holds them.
clock_tree_synthesis \
    -root_buf  BUFx24_ASAP7_75t_R \
    -buf_list  {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
    -max_skew  100 \
    -apply_ndr half
