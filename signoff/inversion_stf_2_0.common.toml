# =============================================================================
# inversion_stf_2_0.common.toml  --  release 2.0 sign-off settings
# =============================================================================

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/inversion_stf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/inversion_stf.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# -----------------------------------------------------------------------------
# Port budgets beyond the locked limits
# -----------------------------------------------------------------------------

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.0741]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.037]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The tester's drive edge lies 1 ns after the shift edge (specification,
# section Port budgets)
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [1.0, 3.0]
output_ns = [0.0, 3.0]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset of an address is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register is wider than 18 bits, so the upper write data bits are ignored and read as zero"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY: reserved addresses read zero and ignore writes"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n_*"]
to     = ["u_port*"]
reason = "each partition synchronizes these resets inside, where its own sign-off judges the chains"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each synchronized in assertion and release into the top's own domains that it resets; the lane resets reach only the partitions"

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

[[coverage.exclude]]
module = "credit_return"
text   = ["space <= space_sum[SPACE_WIDTH] ? SPACE_MAX"]
reason = "ingress space loads 11 and gains one for each slice that a credit let in, so it never passes 15. Only a board that sends without credits could raise it, and the space assertion of the block then stops the run at 12"

# -----------------------------------------------------------------------------
# Outline, fixed at 2.0's RTL freeze (specification, section Release 2.0)
# -----------------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 177.983
max    = 177.985

[[goal]]
figure = "die_height_um"
min    = 419.039
max    = 419.041
