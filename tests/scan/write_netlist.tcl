# ==============================================================================
# write_netlist.tcl  --  Verilog netlist of a layout database
# ==============================================================================

read_db $::env(CHECK_DATABASE)
write_verilog $::env(CHECK_NETLIST)
