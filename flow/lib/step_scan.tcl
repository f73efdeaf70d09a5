# ==============================================================================
# step_scan.tcl  --  scan flip-flops in place of plain ones
# ==============================================================================

source flow/lib/common.tcl

read_stage floorplan
read_constraints

source flow/lib/scan.tcl
scan_swap

save_stage scan
