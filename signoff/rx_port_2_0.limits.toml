kind = "block"
kit = "asap7"
cells = 130000

[timing]
max_delay_ns = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0223]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.35]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.5
