# ==============================================================================
# step_eco_netlist.tcl  --  spliced netlist with the released scan chains
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/functional_eco.tcl

read_netlist $::flow_build/spliced.v
scan_swap
eco_apply_scan_map $::flow_build/scan_map.txt
write_verilog $::flow_build/patched.v
