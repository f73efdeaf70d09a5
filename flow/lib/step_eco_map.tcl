# ==============================================================================
# step_eco_map.tcl  --  scan chains of the released layout
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/functional_eco.tcl

read_views
read_db [env_setting ECO_START]
eco_write_scan_map $::flow_build/scan_map.txt
