# ==============================================================================
# write_netlist.tcl  --  Verilog netlist of a layout database
# ==============================================================================

read_db $::env(EQUIV_DATABASE)
write_verilog $::env(EQUIV_NETLIST)
