# =============================================================================
# rx_port_2_0.common.toml  --  release 2.0 sign-off settings
# =============================================================================

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rx_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rx_port.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beyond the locked limits
# -----------------------------------------------------------------------------

# The bench stands at the top, so the top's banks need their model here
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[timing.port]]
name      = "wr_*"
modes     = ["func"]
input_ns  = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name     = "ctrl_*"
modes    = ["func"]
input_ns = [0.0, 0.4444]

[[timing.port]]
name      = "stat_*"
modes     = ["func"]
output_ns = [0.0, 0.4444]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.0741]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.0741]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n_*"]
modes  = ["func"]
reason = "outside reset pins, each synchronized in assertion and release into every domain that it resets"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_core_reset_sync.u_sync.stage[2]"]
to       = ["u_rx_reset_sync*"]
stages   = 2
reason   = "synchronized core reset into each lane's rx_clk reset synchronizer, gated there by the lane's own reset pin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf*.write_gray"]
stages = 3
reason = "Gray write pointer of each elastic buffer into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf*.read_gray"]
stages = 2
reason = "Gray read pointer of each elastic buffer into its rx_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf*.overflow_toggle"]
stages = 3
reason = "overflow event as a toggle into core_clk, edge-detected after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.lock"]
stages = 3
reason = "lane lock level into core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ebuf*.entries"]
reason = "elastic buffer words, read only below the synchronized Gray write pointer"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "lane_receiver"
text   = ["default: begin"]
reason = "the lock state is reset to SEARCH and moves only among the three encoded states, so code 3 never occurs"

# -----------------------------------------------------------------------------
# Outline, fixed at 2.0's RTL freeze (specification, section Release 2.0)
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 136.943
max    = 136.945

[[goal]]
figure = "die_height_um"
min    = 99.359
max    = 99.361
