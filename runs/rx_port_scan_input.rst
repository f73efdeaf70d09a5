==================================================
rx_port: scan input on the data net broke crossings
==================================================

The first scan swap connected each new flip-flop's SI to its own D net, so
that shift mode captured as functional mode does. The crossing exceptions
of the constraints end at the D pins of the core-side registers, and the SI
pin on the same net opened a second, unexcepted path from ``rx_clk_N`` into
``core_clk``. The timer then held the elastic buffer reads to the common
period of the two clocks:

.. code-block:: text

   max_delay/setup group core_clk
   u_ebuf0.head_word[26]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  305860.12  306316.94  -456.81 (VIOLATED)

SI now takes the flip-flop's own QN until the chains are stitched. That adds
no net, keeps SI out of every crossing, and in shift mode only toggles the
flip-flop. The table shows placed timing at ``ENGINE_COUNT`` 3 before and
after, with the RTL of that time.

=================  =============  ==============  ==================
SI connection      core_clk WNS   TNS             Failing endpoints
=================  =============  ==============  ==================
D net              -456.8 ps      -67,107 ps      247
Own QN             -57.5 ps       -91.4 ps        3
=================  =============  ==============  ==================

The chains themselves are not stitched, and no shift simulation was run.
