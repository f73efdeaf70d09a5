# ==============================================================================
# pins.tcl  --  inversion_stf pin placement
# ==============================================================================

source flow/lib/pins.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x1 [microns [$die xMax]]

# ------------------------------------------------------------------------------
# West edge: each lane pin level with the partition pin that it feeds
# ------------------------------------------------------------------------------

proc partition_pin_y {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "pins: $port reaches no partition"
}

set lane_count 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[regexp {^(lane_|rx_clk_|rx_rst_n_)} $port]} {
        place_pin -pin_name $port -layer $::level(pin_layer_side) \
            -location [list 0 [partition_pin_y $port]] -force_to_die_boundary
        incr lane_count
    }
}
puts "pins: $lane_count lane pins beside their partitions"

# ------------------------------------------------------------------------------
# East edge: egress quarters, each beside its own bank
# ------------------------------------------------------------------------------

set quarter_bits [llength [port_bits egress_data]]
set quarter_width [expr {$quarter_bits / [llength $::partition_spans]}]
for {set port 0} {$port < [llength $::partition_spans]} {incr port} {
    set span [lindex $::partition_spans $port]
    set quarter {}
    for {set bit [expr {($port + 1) * $quarter_width - 1}]} {$bit >= $port * $quarter_width} {incr bit -1} {
        lappend quarter "egress_data\[$bit\]"
    }
    lappend quarter "egress_error\[$port\]"
    place_pin_row $quarter east $::level(pin_layer_side) [lindex $span 1] [lindex $span 0]
}

# The beat's handshake and labels sit in the channel at mid-height, beside the barrier
set middle_upper [lindex $::partition_spans 1]
set middle_lower [lindex $::partition_spans 2]
set egress_control [ports_of {egress_valid egress_ready egress_last egress_beat egress_round}]
place_pin_row $egress_control east $::level(pin_layer_side) \
    [expr {[lindex $middle_upper 0] + 2.0}] [expr {[lindex $middle_lower 1] - 2.0}]

# ------------------------------------------------------------------------------
# North edge: clocks, resets, flow control and registers
# ------------------------------------------------------------------------------

set register_ports {}
foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} {
        lappend register_ports [$bterm getName]
    }
}
set north_ports [concat \
    [ports_of {core_clk core_rst_n cfg_clk cfg_rst_n credit_return round_tick irq}] \
    [lsort -dictionary $register_ports]]
# Over the east strip only: the top partition leaves about 5 um above it,
# and pins over it sent their wires along that strip, where the first
# global route of the top overflowed
set east_strip_x [expr {$partition_x + $partition_width + 1.0}]
place_pin_row $north_ports north $::level(pin_layer_edge) $east_strip_x $die_x1

# ------------------------------------------------------------------------------
# South edge: test
# ------------------------------------------------------------------------------

set south_ports [ports_of {scan_clk scan_en test_mode scan_in scan_out}]
place_pin_row $south_ports south $::level(pin_layer_edge) $partition_x $die_x1

check_all_pins_placed
