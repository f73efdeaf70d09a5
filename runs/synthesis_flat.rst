===========================================
Synthesis: kept hierarchy lost the crossings
===========================================

The first partition synthesis kept every module as a level of its own, so
that the floorplan could fence the lane logic by instance path. Inside the
synthesis tool a kept module is entered with a slash, while the constraints
name registers of the flat netlist, where levels are joined by a dot. Every
``get_pins`` of the crossing exceptions matched nothing, so the elastic
buffer paths from ``rx_clk_N`` into ``core_clk`` were timed as synchronous:

.. code-block:: text

   Warning: [SDC-002] constraints/rx_port.func.sdc:124: get_pins: nothing is named
            u_ebuf*.entries*/CLK ...
   Note: [FLOW-040] 61616 cells ... the clock of 741 ps is missed by 286 ps, at core_clk

The design is now flattened with a dot between levels. The constraints then
match, and the floorplan finds the lane logic by register names and their
input cones instead of by module path (``flow/rx_port/floorplan.tcl``).

The table compares the two builds at ``ENGINE_COUNT`` 2, by the synthesis
estimate.

=====================  ==========  ===========  =============  ==============
Build                  Cells       Area (um2)   SDC warnings   core_clk slack
=====================  ==========  ===========  =============  ==============
Hierarchy kept         61,616      8,775.8      20             -286 ps
Flat                   60,999      8,709.8      0              0 ps
=====================  ==========  ===========  =============  ==============

Not checked here: equivalence of either netlist with the RTL.
