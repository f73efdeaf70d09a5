# ==============================================================================
# pins.tcl  --  rx_port pin placement
# ==============================================================================

source flow/lib/pins.tcl

set core [[ord::get_db_block] getCoreArea]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# ------------------------------------------------------------------------------
# West edge: PHY lanes, each beside its own fence
# ------------------------------------------------------------------------------

for {set lane 0} {$lane < $::level(lanes)} {incr lane} {
    set band [lindex $::lane_bands $lane]
    set lane_ports [ports_of [list rx_clk_$lane rx_rst_n_$lane lane_valid_$lane lane_ctrl_$lane lane_data_$lane]]
    place_pin_row $lane_ports west $::level(pin_layer) [lindex $band 1] [lindex $band 0]
}

# ------------------------------------------------------------------------------
# East edge: clock, bank write stream, controls, status and scan
# ------------------------------------------------------------------------------

set east_ports [ports_of {
    core_clk core_rst_n ctrl_enable
    stat_lock stat_aligned stat_down stat_crc_error stat_format_error stat_framing_error stat_slice
    wr_ready wr_valid wr_discard wr_round wr_slice wr_word wr_data
    scan_clk scan_en test_mode scan_in scan_out
}]
place_pin_row $east_ports east $::level(pin_layer) $core_y1 $core_y0

check_all_pins_placed
