kind = "block"
kit = "asap7"
cells = 50000
related_clocks = [["core_clk", "cfg_clk"]]

[timing]
max_delay_ns = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0223]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.0445]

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
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "round_tick"
modes = ["func"]
output_ns = [0.0, 0.30]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram_256x128 = 6.0

[[goal]]
figure = "bench_round_cycles"
max = 64

[[goal]]
figure = "bench_max_release_latency"
max = 24
