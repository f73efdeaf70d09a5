==========================================
Top placed timing: three RTL fixes
==========================================

The top missed ``core_clk`` by 333.5 ps at its first placement, far past the 37 ps (5% of the period) that the
trial netlist allows. Three RTL fixes followed, each aimed at the worst paths of the run before it. Every run is
``make synth-inversion_stf place-inversion_stf`` at the slow corner with 5% OCV, the constraints' uncertainty,
ideal clocks, scan flops and clock gates.

1. Runs
=======

The table gives the worst paths and the slack of each run.

====  ==========================================================  ==========  ===========  ======  ============
Run   RTL                                                         WNS (ps)    TNS (ps)     Ends    cfg_clk (ps)
====  ==========================================================  ==========  ===========  ======  ============
10    first top (standard valid/ready egress)                     -333.5      -156,685     1,036   0.0
12    egress ready latency 2, macro inputs from flops,            -315.7      --           --      -231.8
      staging with a keep flag
13    local window view per bank controller, skid 5, SRAM read    -104.8      -10,074.4    176     0.0
      register removed
14    PORT_INIT flush registered before banks and presence        -88.6       -7,092.6     125     -18.6
====  ==========================================================  ==========  ===========  ======  ============

Run 12's TNS was overwritten before it was kept. Its ``cfg_clk`` figure came from a ``scan_in`` input delay that
the constraints then moved to the clock of each chain.

2. Causes and fixes
===================

Run 10's worst paths started at ``egress_ready`` and ended at the 512 egress data flops (14 levels). A standard
hold protocol needs the raw ready at every output flop within the 238 ps that the 480 ps budget leaves, which no
buffer tree meets. The egress now has a ready latency of two cycles, so that ``egress_ready`` reaches one flop
only. Run 12 also drove every SRAM input from a flop and took the window compare off the staging count.

Run 12's worst path went from ``u_barrier.base_block_next`` through the word-0 window check into the bank
controllers' enables (15 levels across the die). Run 13 gave each bank controller registered copies of base, the
closed slot and the presence bits, with the exact recheck kept at the write.

Run 13's worst path went from ``u_port_control.command_distance`` through the PORT_INIT decision into 64
``claimed`` flops of each bank controller. Run 14 registers the flush, and the presence clear with it.

3. What is left
===============

Run 14's worst paths are listed below.

================================================  ====================================  =========
Start                                             End                                   Slack (ps)
================================================  ====================================  =========
``u_barrier.slot_epoch[4]``                       ``u_bankctl3.slice_lost``             -88.6
``u_barrier.timer[3]``                            ``u_barrier.scheduled[2]``            -87.5
``u_core_reset_sync.u_sync.stage[2]``             ``u_regs.core_running``               -18.6
``core_rst_n`` (600 ps bound)                     ``u_port3`` lane reset synchronizer   -46.5 to -179.9
================================================  ====================================  =========

The stall timer's compare (``timer >= TIMEOUT``) feeds the release in the same cycle, and a registered
compare fixes it at the cost of one cycle of timeout. The epoch bit of the write recheck runs from the barrier at
mid-height to the southmost bank controller. A registered copy there makes the recheck one cycle late, so it needs
the write to wait one cycle after a readout completes, which the bank pipeline model must check first. The raw
``core_rst_n`` reaches each partition's lane reset synchronizers at its west edge, about 450 um and two levels of
hierarchy from the north pin, and its slack moved between -46.5 and -179.9 ps with placement. The partition
should feed those synchronizers from its own synchronized core reset, with the crossing bounded inside the
partition.

The target stays open after these three fixes. ``signoff/pending`` keeps the best figure, -88.6 ps.
