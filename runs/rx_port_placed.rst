===========================
rx_port: first full placement
===========================

The partition at ``ENGINE_COUNT`` 2 was synthesized at the slow corner
(58,740 cells, 13,431 flip-flops, 424 clock gates, LVT and RVT only), swapped
to scan flip-flops after the floorplan, and placed with timing-driven global
placement, port buffers, electrical repair and legalization. The outline is
143.0 x 103.7 um at 65.2% starting utilization, with the four lane fences
(67.4 x 24.3 um each, 62% full) along the west edge. Timing is at the slow corner with 5% OCV,
the constraints' uncertainty and ideal clocks.

The table gives slack by clock after placement, and after the clock trees
and one timing repair (``make clock-rx_port``), which the next phase takes up.

==========  ===============  ==================  ==================
Clock       Placed WNS (ps)  Placed TNS (ps)     After trees WNS
==========  ===============  ==================  ==================
core_clk    -33.6            -99.8 (6 ends)      +29.4
rx_clk_N    0 (met)          0                   met
hold        +11.3 (ideal)                        +9.3
==========  ===============  ==================  ==================

The placed miss is inside the 37 ps (5% of the period) allowed before an
RTL change. All six failing ends are the elastic buffer's read, from the
core-side read pointer through its decode and the 64-to-1 word multiplexer:

.. code-block:: text

   slack   levels  startpoint                        endpoint
   -33.6   12      u_ebuf2.read_bin[2]$_DFFE_PP_/QN  u_ebuf2.head_word[12]$_DFFE_PP_/D
   -25.8   12      u_ebuf2.read_bin[2]$_DFFE_PP_/QN  u_ebuf2.head_marker$_DFFE_PP_/D
   -21.4   16      u_ebuf1.read_bin[3]$_DFFE_PP_/QN  u_ebuf1.head_marker$_DFFE_PP_/D

   u_ebuf2.read_bin[2]/QN   fanout 7    56 ps
   load_slew5239/Y          fanout 26  346 ps   (address tree)
   _076700_/Y  OA332x1                 501 ps   (first multiplexer level)
   u_ebuf2.head_word[12]/D             721 ps   required 688 ps

Half the path is the fan-out of six address bits to 2,112 multiplexer
inputs. Should the miss grow, a one-hot read select register (64 flip-flops,
rotated on each pop) removes the decode and that tree, and a marker flag
stored with each word at write time removes the compare behind the
multiplexer.

Synthesis inferred no clock gate on the ``rx_clk`` side, so each lane's
2,112 storage flip-flops keep a multiplexer for their write enable. Gates
there would save about 2,100 cells a lane.

Not checked: routing, extraction, the fast corner, and the shift mode.
