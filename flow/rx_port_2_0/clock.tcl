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

# Word gates beside their words. Placement put a lane's 64 gates together
# at the centre of its fence beside the address decode, while each word's
# 34 flip-flops lie spread with the read multiplexer's bits, about 38 x 12
# um, so the gated nets were long and the leaf buffers crowded into one spot,
# where static IR drop reached 0.61%. Each gate goes to the centre of its
# flip-flops before the tree is built.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match {u_ebuf*.g_word*} [$inst getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    incr moved
}
detailed_placement
puts "clock: $moved word gates moved to the centre of their flip-flops"

# core_clk within 60 ps across the partition, each rx_clk tree within 60 ps
# and 380 ps of insertion; the bound leaves room for routing
# SLVT buffers: with LVT and RVT ones the insertion across the hierarchy
# came to about 700 ps at the slow corner, over the 640 ps allowed.
# The root buffer is BUFx12f, since the builder puts one on every gated
# net, where a BUFx24 drives a few leaf buffers and leaks 1.0 uW at SS,
# 100 C, against 0.28 uW.
clock_tree_synthesis \
    -root_buf  BUFx12f_ASAP7_75t_SL \
    -buf_list  {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
    -max_skew  45 \
    -apply_ndr half

keep_clock_legs scan_clk
remove_shift_clock
