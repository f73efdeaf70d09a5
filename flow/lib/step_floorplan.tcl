# ==============================================================================
# step_floorplan.tcl  --  outline, pins, taps and power grid
# ==============================================================================

source flow/lib/common.tcl

read_netlist [env_setting FLOW_NETLIST]
read_constraints

source $::flow_level_dir/floorplan.tcl
source $::flow_level_dir/pins.tcl
source $::flow_level_dir/grid.tcl

set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

save_stage floorplan
