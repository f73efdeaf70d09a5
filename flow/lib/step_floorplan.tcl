# ==============================================================================
# step_floorplan.tcl  --  outline, pins, taps and power grid
# ==============================================================================

source flow/lib/common.tcl

read_netlist [env_setting FLOW_NETLIST]
read_constraints

source flow/$::flow_level/floorplan.tcl
source flow/$::flow_level/pins.tcl
source flow/$::flow_level/grid.tcl

set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

save_stage floorplan
