include = "signoff/bime.limits.toml"
design = "design.json"
patience = 3

# Layout build folder (make signoff passes its own)
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bime.v"
def = "$flow/orfs/results/asap7/bime/base/6_final.def"
gds = "$flow/orfs/results/asap7/bime/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bime.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bime.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bime.sdc"]

# Ports outside the locked budgets
# Clocks, resets and the test and register ports in the modes that the budgets leave out still get the
# driver and load of the specification.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock tree to the next holds its bit in a lockup latch"

# Register port bits that no register has
[[allow]]
what = "constant_output"
names = ["reg_rdata[28]", "reg_rdata[29]"]
reason = "no register of the map has bits 29:28, so they always read 0 and get no flop"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and the specification ignores its bits 1:0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is 28 bits (MIG_SRC and MIG_DST), so every register ignores write data bits 31:28"

# Crossings in test mode
# These come first in shift and capture, where the reset synchronizers are bypassed and the
# register port runs on scan_clk.
[[crossing]]
scheme = "other"
from = ["mclk_rst_n", "lclk_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers and the lclk reset synchronizer are bypassed, so each reset pin reaches the flops it clears directly, and the tester holds it steady through shift and capture"

[[crossing]]
scheme = "static"
from = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["shift", "capture"]
reason = "the register port's logic runs on scan_clk in test mode, and the tester holds the port's inputs steady"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["mclk_rst_n"]
to = ["u_mclk_reset_sync.first_stage", "u_mclk_reset_sync.release_stage", "u_lclk_mreset_sync.first_stage", "u_lclk_mreset_sync.release_stage", "u_cfg_mreset_sync.first_stage", "u_cfg_mreset_sync.release_stage"]
modes = ["func"]
reason = "asynchronous device reset, released through a reset synchronizer on mclk, one on lclk for the FIFOs' lclk halves and the link, and one on cfg_clk that clears the register port's view of mclk readiness as the reset is asserted"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.first_stage", "u_cfg_reset_sync.release_stage"]
modes = ["func"]
reason = "asynchronous register port reset, released through its reset synchronizer on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["lclk_rst_n"]
to = ["u_lclk_reset_sync.first_stage", "u_regs.u_lclk_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous lclk reset, whose assertion and release both pass two lclk flops before they clear the north ports, and which reaches STATUS through two cfg_clk flops"

# FIFO pointers and words
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_req_fifo.write_gray", "u_ingest.u_req_fifo.read_gray", "u_link.u_ds_fifo.write_gray", "u_link.u_ds_fifo.read_gray", "u_link.u_rsp_fifo.write_gray", "u_link.u_rsp_fifo.read_gray"]
reason = "Gray-coded pointers of the request, downstream and response FIFOs, each into the other side's bime_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_req_fifo.entries", "u_link.u_ds_fifo.entries", "u_link.u_rsp_fifo.entries"]
to = ["u_ingest.u_req_fifo.rdata", "u_link.u_ds_fifo.rdata", "u_link.u_rsp_fifo.rdata"]
reason = "FIFO words, loaded into the read side's head register only once the synchronized write pointer shows them written"

# Filter sweep
[[crossing]]
scheme = "synchroniser"
from = ["u_filter.u_bank0.sweeping"]
to = ["u_ingest.u_sweep_sync.first_stage"]
reason = "end of the filter's reset sweep, one flop's level into the lclk bime_sync that holds the request port idle"

# Register port handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_request", "u_regs.push_request", "u_regs.fetch_request", "u_regs.status_seen"]
to = ["u_regs.u_request_sync.first_stage"]
reason = "request levels of the access, command and head fetch handshakes and the STATUS toggle's answer, into the mclk bime_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.push_held", "u_regs.status_toggle", "u_regs.fetch_ack", "u_regs.push_idle", "u_regs.push_ack", "u_regs.access_idle", "u_regs.access_ack"]
to = ["u_regs.u_mclk_sync.first_stage"]
reason = "acknowledge and idle levels of the three handshakes, the level of a command held outside a full queue and the STATUS toggle, into the cfg_clk bime_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.mclk_ready"]
to = ["u_regs.u_mclk_ready_sync.first_stage"]
reason = "mclk readiness into a cfg_clk bime_sync that the mclk reset clears through its cfg_clk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.payload_write", "u_regs.payload_addr", "u_regs.payload_wdata", "u_regs.push_src", "u_regs.push_dst", "u_regs.fetch_pop"]
to = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata", "u_regs.cmd_src", "u_regs.cmd_dst", "u_regs.cq_pop", "u_regs.fetch_ack", "u_regs.fetch_head"]
reason = "access payload, posted command and the fetch's pop flag, held from their request until its acknowledge and taken on mclk only when the synchronized request starts the access, push or fetch"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata", "u_regs.fetch_head", "u_regs.status_mclk"]
to = ["u_regs.read_data", "u_regs.head_src", "u_regs.head_valid", "u_regs.status_cfg"]
reason = "read data, completion queue head and STATUS snapshot, held on mclk while the acknowledge or toggle stands and taken on cfg_clk only when the synchronized acknowledge or toggle shows them"

# Macros and our own models of them
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[sim]
models = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/cells/AO22x2_ASAP7_75t_R.sv", "tb/cells/INVx2_ASAP7_75t_R.sv", "tb/cells/OR2x2_ASAP7_75t_R.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the eight chains stitched by location after the first global placement"

# Supply feed points
# The specification's bump array on M9 (see the power grid section of the plan): each net on a
# 40 um grid centred on the die, VSS offset by 20 um in x and y, each bump a 16 um pad centred
# on an M9 strap of its net and fed at 27 points on that strap under the pad.
# Feed points: begin (written by scripts/bump_sources.py)
[power]
sources.VDD = [
  ["M9", 12.840, 12.720], ["M9", 13.640, 12.720], ["M9", 14.440, 12.720], ["M9", 12.840, 14.720],
  ["M9", 13.640, 14.720], ["M9", 14.440, 14.720], ["M9", 12.840, 16.720], ["M9", 13.640, 16.720],
  ["M9", 14.440, 16.720], ["M9", 12.840, 18.720], ["M9", 13.640, 18.720], ["M9", 14.440, 18.720],
  ["M9", 12.840, 20.720], ["M9", 13.640, 20.720], ["M9", 14.440, 20.720], ["M9", 12.840, 22.720],
  ["M9", 13.640, 22.720], ["M9", 14.440, 22.720], ["M9", 12.840, 24.720], ["M9", 13.640, 24.720],
  ["M9", 14.440, 24.720], ["M9", 12.840, 26.720], ["M9", 13.640, 26.720], ["M9", 14.440, 26.720],
  ["M9", 12.840, 28.720], ["M9", 13.640, 28.720], ["M9", 14.440, 28.720], ["M9", 12.840, 52.720],
  ["M9", 13.640, 52.720], ["M9", 14.440, 52.720], ["M9", 12.840, 54.720], ["M9", 13.640, 54.720],
  ["M9", 14.440, 54.720], ["M9", 12.840, 56.720], ["M9", 13.640, 56.720], ["M9", 14.440, 56.720],
  ["M9", 12.840, 58.720], ["M9", 13.640, 58.720], ["M9", 14.440, 58.720], ["M9", 12.840, 60.720],
  ["M9", 13.640, 60.720], ["M9", 14.440, 60.720], ["M9", 12.840, 62.720], ["M9", 13.640, 62.720],
  ["M9", 14.440, 62.720], ["M9", 12.840, 64.720], ["M9", 13.640, 64.720], ["M9", 14.440, 64.720],
  ["M9", 12.840, 66.720], ["M9", 13.640, 66.720], ["M9", 14.440, 66.720], ["M9", 12.840, 68.720],
  ["M9", 13.640, 68.720], ["M9", 14.440, 68.720], ["M9", 12.840, 92.720], ["M9", 13.640, 92.720],
  ["M9", 14.440, 92.720], ["M9", 12.840, 94.720], ["M9", 13.640, 94.720], ["M9", 14.440, 94.720],
  ["M9", 12.840, 96.720], ["M9", 13.640, 96.720], ["M9", 14.440, 96.720], ["M9", 12.840, 98.720],
  ["M9", 13.640, 98.720], ["M9", 14.440, 98.720], ["M9", 12.840, 100.720], ["M9", 13.640, 100.720],
  ["M9", 14.440, 100.720], ["M9", 12.840, 102.720], ["M9", 13.640, 102.720], ["M9", 14.440, 102.720],
  ["M9", 12.840, 104.720], ["M9", 13.640, 104.720], ["M9", 14.440, 104.720], ["M9", 12.840, 106.720],
  ["M9", 13.640, 106.720], ["M9", 14.440, 106.720], ["M9", 12.840, 108.720], ["M9", 13.640, 108.720],
  ["M9", 14.440, 108.720], ["M9", 12.840, 132.720], ["M9", 13.640, 132.720], ["M9", 14.440, 132.720],
  ["M9", 12.840, 134.720], ["M9", 13.640, 134.720], ["M9", 14.440, 134.720], ["M9", 12.840, 136.720],
  ["M9", 13.640, 136.720], ["M9", 14.440, 136.720], ["M9", 12.840, 138.720], ["M9", 13.640, 138.720],
  ["M9", 14.440, 138.720], ["M9", 12.840, 140.720], ["M9", 13.640, 140.720], ["M9", 14.440, 140.720],
  ["M9", 12.840, 142.720], ["M9", 13.640, 142.720], ["M9", 14.440, 142.720], ["M9", 12.840, 144.720],
  ["M9", 13.640, 144.720], ["M9", 14.440, 144.720], ["M9", 12.840, 146.720], ["M9", 13.640, 146.720],
  ["M9", 14.440, 146.720], ["M9", 12.840, 148.720], ["M9", 13.640, 148.720], ["M9", 14.440, 148.720],
  ["M9", 52.840, 12.720], ["M9", 53.640, 12.720], ["M9", 54.440, 12.720], ["M9", 52.840, 14.720],
  ["M9", 53.640, 14.720], ["M9", 54.440, 14.720], ["M9", 52.840, 16.720], ["M9", 53.640, 16.720],
  ["M9", 54.440, 16.720], ["M9", 52.840, 18.720], ["M9", 53.640, 18.720], ["M9", 54.440, 18.720],
  ["M9", 52.840, 20.720], ["M9", 53.640, 20.720], ["M9", 54.440, 20.720], ["M9", 52.840, 22.720],
  ["M9", 53.640, 22.720], ["M9", 54.440, 22.720], ["M9", 52.840, 24.720], ["M9", 53.640, 24.720],
  ["M9", 54.440, 24.720], ["M9", 52.840, 26.720], ["M9", 53.640, 26.720], ["M9", 54.440, 26.720],
  ["M9", 52.840, 28.720], ["M9", 53.640, 28.720], ["M9", 54.440, 28.720], ["M9", 52.840, 52.720],
  ["M9", 53.640, 52.720], ["M9", 54.440, 52.720], ["M9", 52.840, 54.720], ["M9", 53.640, 54.720],
  ["M9", 54.440, 54.720], ["M9", 52.840, 56.720], ["M9", 53.640, 56.720], ["M9", 54.440, 56.720],
  ["M9", 52.840, 58.720], ["M9", 53.640, 58.720], ["M9", 54.440, 58.720], ["M9", 52.840, 60.720],
  ["M9", 53.640, 60.720], ["M9", 54.440, 60.720], ["M9", 52.840, 62.720], ["M9", 53.640, 62.720],
  ["M9", 54.440, 62.720], ["M9", 52.840, 64.720], ["M9", 53.640, 64.720], ["M9", 54.440, 64.720],
  ["M9", 52.840, 66.720], ["M9", 53.640, 66.720], ["M9", 54.440, 66.720], ["M9", 52.840, 68.720],
  ["M9", 53.640, 68.720], ["M9", 54.440, 68.720], ["M9", 52.840, 92.720], ["M9", 53.640, 92.720],
  ["M9", 54.440, 92.720], ["M9", 52.840, 94.720], ["M9", 53.640, 94.720], ["M9", 54.440, 94.720],
  ["M9", 52.840, 96.720], ["M9", 53.640, 96.720], ["M9", 54.440, 96.720], ["M9", 52.840, 98.720],
  ["M9", 53.640, 98.720], ["M9", 54.440, 98.720], ["M9", 52.840, 100.720], ["M9", 53.640, 100.720],
  ["M9", 54.440, 100.720], ["M9", 52.840, 102.720], ["M9", 53.640, 102.720], ["M9", 54.440, 102.720],
  ["M9", 52.840, 104.720], ["M9", 53.640, 104.720], ["M9", 54.440, 104.720], ["M9", 52.840, 106.720],
  ["M9", 53.640, 106.720], ["M9", 54.440, 106.720], ["M9", 52.840, 108.720], ["M9", 53.640, 108.720],
  ["M9", 54.440, 108.720], ["M9", 52.840, 132.720], ["M9", 53.640, 132.720], ["M9", 54.440, 132.720],
  ["M9", 52.840, 134.720], ["M9", 53.640, 134.720], ["M9", 54.440, 134.720], ["M9", 52.840, 136.720],
  ["M9", 53.640, 136.720], ["M9", 54.440, 136.720], ["M9", 52.840, 138.720], ["M9", 53.640, 138.720],
  ["M9", 54.440, 138.720], ["M9", 52.840, 140.720], ["M9", 53.640, 140.720], ["M9", 54.440, 140.720],
  ["M9", 52.840, 142.720], ["M9", 53.640, 142.720], ["M9", 54.440, 142.720], ["M9", 52.840, 144.720],
  ["M9", 53.640, 144.720], ["M9", 54.440, 144.720], ["M9", 52.840, 146.720], ["M9", 53.640, 146.720],
  ["M9", 54.440, 146.720], ["M9", 52.840, 148.720], ["M9", 53.640, 148.720], ["M9", 54.440, 148.720],
  ["M9", 92.840, 12.720], ["M9", 93.640, 12.720], ["M9", 94.440, 12.720], ["M9", 92.840, 14.720],
  ["M9", 93.640, 14.720], ["M9", 94.440, 14.720], ["M9", 92.840, 16.720], ["M9", 93.640, 16.720],
  ["M9", 94.440, 16.720], ["M9", 92.840, 18.720], ["M9", 93.640, 18.720], ["M9", 94.440, 18.720],
  ["M9", 92.840, 20.720], ["M9", 93.640, 20.720], ["M9", 94.440, 20.720], ["M9", 92.840, 22.720],
  ["M9", 93.640, 22.720], ["M9", 94.440, 22.720], ["M9", 92.840, 24.720], ["M9", 93.640, 24.720],
  ["M9", 94.440, 24.720], ["M9", 92.840, 26.720], ["M9", 93.640, 26.720], ["M9", 94.440, 26.720],
  ["M9", 92.840, 28.720], ["M9", 93.640, 28.720], ["M9", 94.440, 28.720], ["M9", 92.840, 52.720],
  ["M9", 93.640, 52.720], ["M9", 94.440, 52.720], ["M9", 92.840, 54.720], ["M9", 93.640, 54.720],
  ["M9", 94.440, 54.720], ["M9", 92.840, 56.720], ["M9", 93.640, 56.720], ["M9", 94.440, 56.720],
  ["M9", 92.840, 58.720], ["M9", 93.640, 58.720], ["M9", 94.440, 58.720], ["M9", 92.840, 60.720],
  ["M9", 93.640, 60.720], ["M9", 94.440, 60.720], ["M9", 92.840, 62.720], ["M9", 93.640, 62.720],
  ["M9", 94.440, 62.720], ["M9", 92.840, 64.720], ["M9", 93.640, 64.720], ["M9", 94.440, 64.720],
  ["M9", 92.840, 66.720], ["M9", 93.640, 66.720], ["M9", 94.440, 66.720], ["M9", 92.840, 68.720],
  ["M9", 93.640, 68.720], ["M9", 94.440, 68.720], ["M9", 92.840, 92.720], ["M9", 93.640, 92.720],
  ["M9", 94.440, 92.720], ["M9", 92.840, 94.720], ["M9", 93.640, 94.720], ["M9", 94.440, 94.720],
  ["M9", 92.840, 96.720], ["M9", 93.640, 96.720], ["M9", 94.440, 96.720], ["M9", 92.840, 98.720],
  ["M9", 93.640, 98.720], ["M9", 94.440, 98.720], ["M9", 92.840, 100.720], ["M9", 93.640, 100.720],
  ["M9", 94.440, 100.720], ["M9", 92.840, 102.720], ["M9", 93.640, 102.720], ["M9", 94.440, 102.720],
  ["M9", 92.840, 104.720], ["M9", 93.640, 104.720], ["M9", 94.440, 104.720], ["M9", 92.840, 106.720],
  ["M9", 93.640, 106.720], ["M9", 94.440, 106.720], ["M9", 92.840, 108.720], ["M9", 93.640, 108.720],
  ["M9", 94.440, 108.720], ["M9", 92.840, 132.720], ["M9", 93.640, 132.720], ["M9", 94.440, 132.720],
  ["M9", 92.840, 134.720], ["M9", 93.640, 134.720], ["M9", 94.440, 134.720], ["M9", 92.840, 136.720],
  ["M9", 93.640, 136.720], ["M9", 94.440, 136.720], ["M9", 92.840, 138.720], ["M9", 93.640, 138.720],
  ["M9", 94.440, 138.720], ["M9", 92.840, 140.720], ["M9", 93.640, 140.720], ["M9", 94.440, 140.720],
  ["M9", 92.840, 142.720], ["M9", 93.640, 142.720], ["M9", 94.440, 142.720], ["M9", 92.840, 144.720],
  ["M9", 93.640, 144.720], ["M9", 94.440, 144.720], ["M9", 92.840, 146.720], ["M9", 93.640, 146.720],
  ["M9", 94.440, 146.720], ["M9", 92.840, 148.720], ["M9", 93.640, 148.720], ["M9", 94.440, 148.720],
  ["M9", 132.840, 12.720], ["M9", 133.640, 12.720], ["M9", 134.440, 12.720], ["M9", 132.840, 14.720],
  ["M9", 133.640, 14.720], ["M9", 134.440, 14.720], ["M9", 132.840, 16.720], ["M9", 133.640, 16.720],
  ["M9", 134.440, 16.720], ["M9", 132.840, 18.720], ["M9", 133.640, 18.720], ["M9", 134.440, 18.720],
  ["M9", 132.840, 20.720], ["M9", 133.640, 20.720], ["M9", 134.440, 20.720], ["M9", 132.840, 22.720],
  ["M9", 133.640, 22.720], ["M9", 134.440, 22.720], ["M9", 132.840, 24.720], ["M9", 133.640, 24.720],
  ["M9", 134.440, 24.720], ["M9", 132.840, 26.720], ["M9", 133.640, 26.720], ["M9", 134.440, 26.720],
  ["M9", 132.840, 28.720], ["M9", 133.640, 28.720], ["M9", 134.440, 28.720], ["M9", 132.840, 52.720],
  ["M9", 133.640, 52.720], ["M9", 134.440, 52.720], ["M9", 132.840, 54.720], ["M9", 133.640, 54.720],
  ["M9", 134.440, 54.720], ["M9", 132.840, 56.720], ["M9", 133.640, 56.720], ["M9", 134.440, 56.720],
  ["M9", 132.840, 58.720], ["M9", 133.640, 58.720], ["M9", 134.440, 58.720], ["M9", 132.840, 60.720],
  ["M9", 133.640, 60.720], ["M9", 134.440, 60.720], ["M9", 132.840, 62.720], ["M9", 133.640, 62.720],
  ["M9", 134.440, 62.720], ["M9", 132.840, 64.720], ["M9", 133.640, 64.720], ["M9", 134.440, 64.720],
  ["M9", 132.840, 66.720], ["M9", 133.640, 66.720], ["M9", 134.440, 66.720], ["M9", 132.840, 68.720],
  ["M9", 133.640, 68.720], ["M9", 134.440, 68.720], ["M9", 132.840, 92.720], ["M9", 133.640, 92.720],
  ["M9", 134.440, 92.720], ["M9", 132.840, 94.720], ["M9", 133.640, 94.720], ["M9", 134.440, 94.720],
  ["M9", 132.840, 96.720], ["M9", 133.640, 96.720], ["M9", 134.440, 96.720], ["M9", 132.840, 98.720],
  ["M9", 133.640, 98.720], ["M9", 134.440, 98.720], ["M9", 132.840, 100.720], ["M9", 133.640, 100.720],
  ["M9", 134.440, 100.720], ["M9", 132.840, 102.720], ["M9", 133.640, 102.720], ["M9", 134.440, 102.720],
  ["M9", 132.840, 104.720], ["M9", 133.640, 104.720], ["M9", 134.440, 104.720], ["M9", 132.840, 106.720],
  ["M9", 133.640, 106.720], ["M9", 134.440, 106.720], ["M9", 132.840, 108.720], ["M9", 133.640, 108.720],
  ["M9", 134.440, 108.720], ["M9", 132.840, 132.720], ["M9", 133.640, 132.720], ["M9", 134.440, 132.720],
  ["M9", 132.840, 134.720], ["M9", 133.640, 134.720], ["M9", 134.440, 134.720], ["M9", 132.840, 136.720],
  ["M9", 133.640, 136.720], ["M9", 134.440, 136.720], ["M9", 132.840, 138.720], ["M9", 133.640, 138.720],
  ["M9", 134.440, 138.720], ["M9", 132.840, 140.720], ["M9", 133.640, 140.720], ["M9", 134.440, 140.720],
  ["M9", 132.840, 142.720], ["M9", 133.640, 142.720], ["M9", 134.440, 142.720], ["M9", 132.840, 144.720],
  ["M9", 133.640, 144.720], ["M9", 134.440, 144.720], ["M9", 132.840, 146.720], ["M9", 133.640, 146.720],
  ["M9", 134.440, 146.720], ["M9", 132.840, 148.720], ["M9", 133.640, 148.720], ["M9", 134.440, 148.720],
  ["M9", 172.840, 12.720], ["M9", 173.640, 12.720], ["M9", 174.440, 12.720], ["M9", 172.840, 14.720],
  ["M9", 173.640, 14.720], ["M9", 174.440, 14.720], ["M9", 172.840, 16.720], ["M9", 173.640, 16.720],
  ["M9", 174.440, 16.720], ["M9", 172.840, 18.720], ["M9", 173.640, 18.720], ["M9", 174.440, 18.720],
  ["M9", 172.840, 20.720], ["M9", 173.640, 20.720], ["M9", 174.440, 20.720], ["M9", 172.840, 22.720],
  ["M9", 173.640, 22.720], ["M9", 174.440, 22.720], ["M9", 172.840, 24.720], ["M9", 173.640, 24.720],
  ["M9", 174.440, 24.720], ["M9", 172.840, 26.720], ["M9", 173.640, 26.720], ["M9", 174.440, 26.720],
  ["M9", 172.840, 28.720], ["M9", 173.640, 28.720], ["M9", 174.440, 28.720], ["M9", 172.840, 52.720],
  ["M9", 173.640, 52.720], ["M9", 174.440, 52.720], ["M9", 172.840, 54.720], ["M9", 173.640, 54.720],
  ["M9", 174.440, 54.720], ["M9", 172.840, 56.720], ["M9", 173.640, 56.720], ["M9", 174.440, 56.720],
  ["M9", 172.840, 58.720], ["M9", 173.640, 58.720], ["M9", 174.440, 58.720], ["M9", 172.840, 60.720],
  ["M9", 173.640, 60.720], ["M9", 174.440, 60.720], ["M9", 172.840, 62.720], ["M9", 173.640, 62.720],
  ["M9", 174.440, 62.720], ["M9", 172.840, 64.720], ["M9", 173.640, 64.720], ["M9", 174.440, 64.720],
  ["M9", 172.840, 66.720], ["M9", 173.640, 66.720], ["M9", 174.440, 66.720], ["M9", 172.840, 68.720],
  ["M9", 173.640, 68.720], ["M9", 174.440, 68.720], ["M9", 172.840, 92.720], ["M9", 173.640, 92.720],
  ["M9", 174.440, 92.720], ["M9", 172.840, 94.720], ["M9", 173.640, 94.720], ["M9", 174.440, 94.720],
  ["M9", 172.840, 96.720], ["M9", 173.640, 96.720], ["M9", 174.440, 96.720], ["M9", 172.840, 98.720],
  ["M9", 173.640, 98.720], ["M9", 174.440, 98.720], ["M9", 172.840, 100.720], ["M9", 173.640, 100.720],
  ["M9", 174.440, 100.720], ["M9", 172.840, 102.720], ["M9", 173.640, 102.720], ["M9", 174.440, 102.720],
  ["M9", 172.840, 104.720], ["M9", 173.640, 104.720], ["M9", 174.440, 104.720], ["M9", 172.840, 106.720],
  ["M9", 173.640, 106.720], ["M9", 174.440, 106.720], ["M9", 172.840, 108.720], ["M9", 173.640, 108.720],
  ["M9", 174.440, 108.720], ["M9", 172.840, 132.720], ["M9", 173.640, 132.720], ["M9", 174.440, 132.720],
  ["M9", 172.840, 134.720], ["M9", 173.640, 134.720], ["M9", 174.440, 134.720], ["M9", 172.840, 136.720],
  ["M9", 173.640, 136.720], ["M9", 174.440, 136.720], ["M9", 172.840, 138.720], ["M9", 173.640, 138.720],
  ["M9", 174.440, 138.720], ["M9", 172.840, 140.720], ["M9", 173.640, 140.720], ["M9", 174.440, 140.720],
  ["M9", 172.840, 142.720], ["M9", 173.640, 142.720], ["M9", 174.440, 142.720], ["M9", 172.840, 144.720],
  ["M9", 173.640, 144.720], ["M9", 174.440, 144.720], ["M9", 172.840, 146.720], ["M9", 173.640, 146.720],
  ["M9", 174.440, 146.720], ["M9", 172.840, 148.720], ["M9", 173.640, 148.720], ["M9", 174.440, 148.720],
  ["M9", 212.840, 12.720], ["M9", 213.640, 12.720], ["M9", 214.440, 12.720], ["M9", 212.840, 14.720],
  ["M9", 213.640, 14.720], ["M9", 214.440, 14.720], ["M9", 212.840, 16.720], ["M9", 213.640, 16.720],
  ["M9", 214.440, 16.720], ["M9", 212.840, 18.720], ["M9", 213.640, 18.720], ["M9", 214.440, 18.720],
  ["M9", 212.840, 20.720], ["M9", 213.640, 20.720], ["M9", 214.440, 20.720], ["M9", 212.840, 22.720],
  ["M9", 213.640, 22.720], ["M9", 214.440, 22.720], ["M9", 212.840, 24.720], ["M9", 213.640, 24.720],
  ["M9", 214.440, 24.720], ["M9", 212.840, 26.720], ["M9", 213.640, 26.720], ["M9", 214.440, 26.720],
  ["M9", 212.840, 28.720], ["M9", 213.640, 28.720], ["M9", 214.440, 28.720], ["M9", 212.840, 52.720],
  ["M9", 213.640, 52.720], ["M9", 214.440, 52.720], ["M9", 212.840, 54.720], ["M9", 213.640, 54.720],
  ["M9", 214.440, 54.720], ["M9", 212.840, 56.720], ["M9", 213.640, 56.720], ["M9", 214.440, 56.720],
  ["M9", 212.840, 58.720], ["M9", 213.640, 58.720], ["M9", 214.440, 58.720], ["M9", 212.840, 60.720],
  ["M9", 213.640, 60.720], ["M9", 214.440, 60.720], ["M9", 212.840, 62.720], ["M9", 213.640, 62.720],
  ["M9", 214.440, 62.720], ["M9", 212.840, 64.720], ["M9", 213.640, 64.720], ["M9", 214.440, 64.720],
  ["M9", 212.840, 66.720], ["M9", 213.640, 66.720], ["M9", 214.440, 66.720], ["M9", 212.840, 68.720],
  ["M9", 213.640, 68.720], ["M9", 214.440, 68.720], ["M9", 212.840, 92.720], ["M9", 213.640, 92.720],
  ["M9", 214.440, 92.720], ["M9", 212.840, 94.720], ["M9", 213.640, 94.720], ["M9", 214.440, 94.720],
  ["M9", 212.840, 96.720], ["M9", 213.640, 96.720], ["M9", 214.440, 96.720], ["M9", 212.840, 98.720],
  ["M9", 213.640, 98.720], ["M9", 214.440, 98.720], ["M9", 212.840, 100.720], ["M9", 213.640, 100.720],
  ["M9", 214.440, 100.720], ["M9", 212.840, 102.720], ["M9", 213.640, 102.720], ["M9", 214.440, 102.720],
  ["M9", 212.840, 104.720], ["M9", 213.640, 104.720], ["M9", 214.440, 104.720], ["M9", 212.840, 106.720],
  ["M9", 213.640, 106.720], ["M9", 214.440, 106.720], ["M9", 212.840, 108.720], ["M9", 213.640, 108.720],
  ["M9", 214.440, 108.720], ["M9", 212.840, 132.720], ["M9", 213.640, 132.720], ["M9", 214.440, 132.720],
  ["M9", 212.840, 134.720], ["M9", 213.640, 134.720], ["M9", 214.440, 134.720], ["M9", 212.840, 136.720],
  ["M9", 213.640, 136.720], ["M9", 214.440, 136.720], ["M9", 212.840, 138.720], ["M9", 213.640, 138.720],
  ["M9", 214.440, 138.720], ["M9", 212.840, 140.720], ["M9", 213.640, 140.720], ["M9", 214.440, 140.720],
  ["M9", 212.840, 142.720], ["M9", 213.640, 142.720], ["M9", 214.440, 142.720], ["M9", 212.840, 144.720],
  ["M9", 213.640, 144.720], ["M9", 214.440, 144.720], ["M9", 212.840, 146.720], ["M9", 213.640, 146.720],
  ["M9", 214.440, 146.720], ["M9", 212.840, 148.720], ["M9", 213.640, 148.720], ["M9", 214.440, 148.720],
  ["M9", 252.840, 12.720], ["M9", 253.640, 12.720], ["M9", 254.440, 12.720], ["M9", 252.840, 14.720],
  ["M9", 253.640, 14.720], ["M9", 254.440, 14.720], ["M9", 252.840, 16.720], ["M9", 253.640, 16.720],
  ["M9", 254.440, 16.720], ["M9", 252.840, 18.720], ["M9", 253.640, 18.720], ["M9", 254.440, 18.720],
  ["M9", 252.840, 20.720], ["M9", 253.640, 20.720], ["M9", 254.440, 20.720], ["M9", 252.840, 22.720],
  ["M9", 253.640, 22.720], ["M9", 254.440, 22.720], ["M9", 252.840, 24.720], ["M9", 253.640, 24.720],
  ["M9", 254.440, 24.720], ["M9", 252.840, 26.720], ["M9", 253.640, 26.720], ["M9", 254.440, 26.720],
  ["M9", 252.840, 28.720], ["M9", 253.640, 28.720], ["M9", 254.440, 28.720], ["M9", 252.840, 52.720],
  ["M9", 253.640, 52.720], ["M9", 254.440, 52.720], ["M9", 252.840, 54.720], ["M9", 253.640, 54.720],
  ["M9", 254.440, 54.720], ["M9", 252.840, 56.720], ["M9", 253.640, 56.720], ["M9", 254.440, 56.720],
  ["M9", 252.840, 58.720], ["M9", 253.640, 58.720], ["M9", 254.440, 58.720], ["M9", 252.840, 60.720],
  ["M9", 253.640, 60.720], ["M9", 254.440, 60.720], ["M9", 252.840, 62.720], ["M9", 253.640, 62.720],
  ["M9", 254.440, 62.720], ["M9", 252.840, 64.720], ["M9", 253.640, 64.720], ["M9", 254.440, 64.720],
  ["M9", 252.840, 66.720], ["M9", 253.640, 66.720], ["M9", 254.440, 66.720], ["M9", 252.840, 68.720],
  ["M9", 253.640, 68.720], ["M9", 254.440, 68.720], ["M9", 252.840, 92.720], ["M9", 253.640, 92.720],
  ["M9", 254.440, 92.720], ["M9", 252.840, 94.720], ["M9", 253.640, 94.720], ["M9", 254.440, 94.720],
  ["M9", 252.840, 96.720], ["M9", 253.640, 96.720], ["M9", 254.440, 96.720], ["M9", 252.840, 98.720],
  ["M9", 253.640, 98.720], ["M9", 254.440, 98.720], ["M9", 252.840, 100.720], ["M9", 253.640, 100.720],
  ["M9", 254.440, 100.720], ["M9", 252.840, 102.720], ["M9", 253.640, 102.720], ["M9", 254.440, 102.720],
  ["M9", 252.840, 104.720], ["M9", 253.640, 104.720], ["M9", 254.440, 104.720], ["M9", 252.840, 106.720],
  ["M9", 253.640, 106.720], ["M9", 254.440, 106.720], ["M9", 252.840, 108.720], ["M9", 253.640, 108.720],
  ["M9", 254.440, 108.720], ["M9", 252.840, 132.720], ["M9", 253.640, 132.720], ["M9", 254.440, 132.720],
  ["M9", 252.840, 134.720], ["M9", 253.640, 134.720], ["M9", 254.440, 134.720], ["M9", 252.840, 136.720],
  ["M9", 253.640, 136.720], ["M9", 254.440, 136.720], ["M9", 252.840, 138.720], ["M9", 253.640, 138.720],
  ["M9", 254.440, 138.720], ["M9", 252.840, 140.720], ["M9", 253.640, 140.720], ["M9", 254.440, 140.720],
  ["M9", 252.840, 142.720], ["M9", 253.640, 142.720], ["M9", 254.440, 142.720], ["M9", 252.840, 144.720],
  ["M9", 253.640, 144.720], ["M9", 254.440, 144.720], ["M9", 252.840, 146.720], ["M9", 253.640, 146.720],
  ["M9", 254.440, 146.720], ["M9", 252.840, 148.720], ["M9", 253.640, 148.720], ["M9", 254.440, 148.720]
]
sources.VSS = [
  ["M9", 32.840, 32.720], ["M9", 33.640, 32.720], ["M9", 34.440, 32.720], ["M9", 32.840, 34.720],
  ["M9", 33.640, 34.720], ["M9", 34.440, 34.720], ["M9", 32.840, 36.720], ["M9", 33.640, 36.720],
  ["M9", 34.440, 36.720], ["M9", 32.840, 38.720], ["M9", 33.640, 38.720], ["M9", 34.440, 38.720],
  ["M9", 32.840, 40.720], ["M9", 33.640, 40.720], ["M9", 34.440, 40.720], ["M9", 32.840, 42.720],
  ["M9", 33.640, 42.720], ["M9", 34.440, 42.720], ["M9", 32.840, 44.720], ["M9", 33.640, 44.720],
  ["M9", 34.440, 44.720], ["M9", 32.840, 46.720], ["M9", 33.640, 46.720], ["M9", 34.440, 46.720],
  ["M9", 32.840, 48.720], ["M9", 33.640, 48.720], ["M9", 34.440, 48.720], ["M9", 32.840, 72.720],
  ["M9", 33.640, 72.720], ["M9", 34.440, 72.720], ["M9", 32.840, 74.720], ["M9", 33.640, 74.720],
  ["M9", 34.440, 74.720], ["M9", 32.840, 76.720], ["M9", 33.640, 76.720], ["M9", 34.440, 76.720],
  ["M9", 32.840, 78.720], ["M9", 33.640, 78.720], ["M9", 34.440, 78.720], ["M9", 32.840, 80.720],
  ["M9", 33.640, 80.720], ["M9", 34.440, 80.720], ["M9", 32.840, 82.720], ["M9", 33.640, 82.720],
  ["M9", 34.440, 82.720], ["M9", 32.840, 84.720], ["M9", 33.640, 84.720], ["M9", 34.440, 84.720],
  ["M9", 32.840, 86.720], ["M9", 33.640, 86.720], ["M9", 34.440, 86.720], ["M9", 32.840, 88.720],
  ["M9", 33.640, 88.720], ["M9", 34.440, 88.720], ["M9", 32.840, 112.720], ["M9", 33.640, 112.720],
  ["M9", 34.440, 112.720], ["M9", 32.840, 114.720], ["M9", 33.640, 114.720], ["M9", 34.440, 114.720],
  ["M9", 32.840, 116.720], ["M9", 33.640, 116.720], ["M9", 34.440, 116.720], ["M9", 32.840, 118.720],
  ["M9", 33.640, 118.720], ["M9", 34.440, 118.720], ["M9", 32.840, 120.720], ["M9", 33.640, 120.720],
  ["M9", 34.440, 120.720], ["M9", 32.840, 122.720], ["M9", 33.640, 122.720], ["M9", 34.440, 122.720],
  ["M9", 32.840, 124.720], ["M9", 33.640, 124.720], ["M9", 34.440, 124.720], ["M9", 32.840, 126.720],
  ["M9", 33.640, 126.720], ["M9", 34.440, 126.720], ["M9", 32.840, 128.720], ["M9", 33.640, 128.720],
  ["M9", 34.440, 128.720], ["M9", 32.840, 152.720], ["M9", 33.640, 152.720], ["M9", 34.440, 152.720],
  ["M9", 32.840, 154.720], ["M9", 33.640, 154.720], ["M9", 34.440, 154.720], ["M9", 32.840, 156.720],
  ["M9", 33.640, 156.720], ["M9", 34.440, 156.720], ["M9", 32.840, 158.720], ["M9", 33.640, 158.720],
  ["M9", 34.440, 158.720], ["M9", 32.840, 160.720], ["M9", 33.640, 160.720], ["M9", 34.440, 160.720],
  ["M9", 32.840, 162.720], ["M9", 33.640, 162.720], ["M9", 34.440, 162.720], ["M9", 32.840, 164.720],
  ["M9", 33.640, 164.720], ["M9", 34.440, 164.720], ["M9", 32.840, 166.720], ["M9", 33.640, 166.720],
  ["M9", 34.440, 166.720], ["M9", 32.840, 168.720], ["M9", 33.640, 168.720], ["M9", 34.440, 168.720],
  ["M9", 72.840, 32.720], ["M9", 73.640, 32.720], ["M9", 74.440, 32.720], ["M9", 72.840, 34.720],
  ["M9", 73.640, 34.720], ["M9", 74.440, 34.720], ["M9", 72.840, 36.720], ["M9", 73.640, 36.720],
  ["M9", 74.440, 36.720], ["M9", 72.840, 38.720], ["M9", 73.640, 38.720], ["M9", 74.440, 38.720],
  ["M9", 72.840, 40.720], ["M9", 73.640, 40.720], ["M9", 74.440, 40.720], ["M9", 72.840, 42.720],
  ["M9", 73.640, 42.720], ["M9", 74.440, 42.720], ["M9", 72.840, 44.720], ["M9", 73.640, 44.720],
  ["M9", 74.440, 44.720], ["M9", 72.840, 46.720], ["M9", 73.640, 46.720], ["M9", 74.440, 46.720],
  ["M9", 72.840, 48.720], ["M9", 73.640, 48.720], ["M9", 74.440, 48.720], ["M9", 72.840, 72.720],
  ["M9", 73.640, 72.720], ["M9", 74.440, 72.720], ["M9", 72.840, 74.720], ["M9", 73.640, 74.720],
  ["M9", 74.440, 74.720], ["M9", 72.840, 76.720], ["M9", 73.640, 76.720], ["M9", 74.440, 76.720],
  ["M9", 72.840, 78.720], ["M9", 73.640, 78.720], ["M9", 74.440, 78.720], ["M9", 72.840, 80.720],
  ["M9", 73.640, 80.720], ["M9", 74.440, 80.720], ["M9", 72.840, 82.720], ["M9", 73.640, 82.720],
  ["M9", 74.440, 82.720], ["M9", 72.840, 84.720], ["M9", 73.640, 84.720], ["M9", 74.440, 84.720],
  ["M9", 72.840, 86.720], ["M9", 73.640, 86.720], ["M9", 74.440, 86.720], ["M9", 72.840, 88.720],
  ["M9", 73.640, 88.720], ["M9", 74.440, 88.720], ["M9", 72.840, 112.720], ["M9", 73.640, 112.720],
  ["M9", 74.440, 112.720], ["M9", 72.840, 114.720], ["M9", 73.640, 114.720], ["M9", 74.440, 114.720],
  ["M9", 72.840, 116.720], ["M9", 73.640, 116.720], ["M9", 74.440, 116.720], ["M9", 72.840, 118.720],
  ["M9", 73.640, 118.720], ["M9", 74.440, 118.720], ["M9", 72.840, 120.720], ["M9", 73.640, 120.720],
  ["M9", 74.440, 120.720], ["M9", 72.840, 122.720], ["M9", 73.640, 122.720], ["M9", 74.440, 122.720],
  ["M9", 72.840, 124.720], ["M9", 73.640, 124.720], ["M9", 74.440, 124.720], ["M9", 72.840, 126.720],
  ["M9", 73.640, 126.720], ["M9", 74.440, 126.720], ["M9", 72.840, 128.720], ["M9", 73.640, 128.720],
  ["M9", 74.440, 128.720], ["M9", 72.840, 152.720], ["M9", 73.640, 152.720], ["M9", 74.440, 152.720],
  ["M9", 72.840, 154.720], ["M9", 73.640, 154.720], ["M9", 74.440, 154.720], ["M9", 72.840, 156.720],
  ["M9", 73.640, 156.720], ["M9", 74.440, 156.720], ["M9", 72.840, 158.720], ["M9", 73.640, 158.720],
  ["M9", 74.440, 158.720], ["M9", 72.840, 160.720], ["M9", 73.640, 160.720], ["M9", 74.440, 160.720],
  ["M9", 72.840, 162.720], ["M9", 73.640, 162.720], ["M9", 74.440, 162.720], ["M9", 72.840, 164.720],
  ["M9", 73.640, 164.720], ["M9", 74.440, 164.720], ["M9", 72.840, 166.720], ["M9", 73.640, 166.720],
  ["M9", 74.440, 166.720], ["M9", 72.840, 168.720], ["M9", 73.640, 168.720], ["M9", 74.440, 168.720],
  ["M9", 112.840, 32.720], ["M9", 113.640, 32.720], ["M9", 114.440, 32.720], ["M9", 112.840, 34.720],
  ["M9", 113.640, 34.720], ["M9", 114.440, 34.720], ["M9", 112.840, 36.720], ["M9", 113.640, 36.720],
  ["M9", 114.440, 36.720], ["M9", 112.840, 38.720], ["M9", 113.640, 38.720], ["M9", 114.440, 38.720],
  ["M9", 112.840, 40.720], ["M9", 113.640, 40.720], ["M9", 114.440, 40.720], ["M9", 112.840, 42.720],
  ["M9", 113.640, 42.720], ["M9", 114.440, 42.720], ["M9", 112.840, 44.720], ["M9", 113.640, 44.720],
  ["M9", 114.440, 44.720], ["M9", 112.840, 46.720], ["M9", 113.640, 46.720], ["M9", 114.440, 46.720],
  ["M9", 112.840, 48.720], ["M9", 113.640, 48.720], ["M9", 114.440, 48.720], ["M9", 112.840, 72.720],
  ["M9", 113.640, 72.720], ["M9", 114.440, 72.720], ["M9", 112.840, 74.720], ["M9", 113.640, 74.720],
  ["M9", 114.440, 74.720], ["M9", 112.840, 76.720], ["M9", 113.640, 76.720], ["M9", 114.440, 76.720],
  ["M9", 112.840, 78.720], ["M9", 113.640, 78.720], ["M9", 114.440, 78.720], ["M9", 112.840, 80.720],
  ["M9", 113.640, 80.720], ["M9", 114.440, 80.720], ["M9", 112.840, 82.720], ["M9", 113.640, 82.720],
  ["M9", 114.440, 82.720], ["M9", 112.840, 84.720], ["M9", 113.640, 84.720], ["M9", 114.440, 84.720],
  ["M9", 112.840, 86.720], ["M9", 113.640, 86.720], ["M9", 114.440, 86.720], ["M9", 112.840, 88.720],
  ["M9", 113.640, 88.720], ["M9", 114.440, 88.720], ["M9", 112.840, 112.720], ["M9", 113.640, 112.720],
  ["M9", 114.440, 112.720], ["M9", 112.840, 114.720], ["M9", 113.640, 114.720], ["M9", 114.440, 114.720],
  ["M9", 112.840, 116.720], ["M9", 113.640, 116.720], ["M9", 114.440, 116.720], ["M9", 112.840, 118.720],
  ["M9", 113.640, 118.720], ["M9", 114.440, 118.720], ["M9", 112.840, 120.720], ["M9", 113.640, 120.720],
  ["M9", 114.440, 120.720], ["M9", 112.840, 122.720], ["M9", 113.640, 122.720], ["M9", 114.440, 122.720],
  ["M9", 112.840, 124.720], ["M9", 113.640, 124.720], ["M9", 114.440, 124.720], ["M9", 112.840, 126.720],
  ["M9", 113.640, 126.720], ["M9", 114.440, 126.720], ["M9", 112.840, 128.720], ["M9", 113.640, 128.720],
  ["M9", 114.440, 128.720], ["M9", 112.840, 152.720], ["M9", 113.640, 152.720], ["M9", 114.440, 152.720],
  ["M9", 112.840, 154.720], ["M9", 113.640, 154.720], ["M9", 114.440, 154.720], ["M9", 112.840, 156.720],
  ["M9", 113.640, 156.720], ["M9", 114.440, 156.720], ["M9", 112.840, 158.720], ["M9", 113.640, 158.720],
  ["M9", 114.440, 158.720], ["M9", 112.840, 160.720], ["M9", 113.640, 160.720], ["M9", 114.440, 160.720],
  ["M9", 112.840, 162.720], ["M9", 113.640, 162.720], ["M9", 114.440, 162.720], ["M9", 112.840, 164.720],
  ["M9", 113.640, 164.720], ["M9", 114.440, 164.720], ["M9", 112.840, 166.720], ["M9", 113.640, 166.720],
  ["M9", 114.440, 166.720], ["M9", 112.840, 168.720], ["M9", 113.640, 168.720], ["M9", 114.440, 168.720],
  ["M9", 152.840, 32.720], ["M9", 153.640, 32.720], ["M9", 154.440, 32.720], ["M9", 152.840, 34.720],
  ["M9", 153.640, 34.720], ["M9", 154.440, 34.720], ["M9", 152.840, 36.720], ["M9", 153.640, 36.720],
  ["M9", 154.440, 36.720], ["M9", 152.840, 38.720], ["M9", 153.640, 38.720], ["M9", 154.440, 38.720],
  ["M9", 152.840, 40.720], ["M9", 153.640, 40.720], ["M9", 154.440, 40.720], ["M9", 152.840, 42.720],
  ["M9", 153.640, 42.720], ["M9", 154.440, 42.720], ["M9", 152.840, 44.720], ["M9", 153.640, 44.720],
  ["M9", 154.440, 44.720], ["M9", 152.840, 46.720], ["M9", 153.640, 46.720], ["M9", 154.440, 46.720],
  ["M9", 152.840, 48.720], ["M9", 153.640, 48.720], ["M9", 154.440, 48.720], ["M9", 152.840, 72.720],
  ["M9", 153.640, 72.720], ["M9", 154.440, 72.720], ["M9", 152.840, 74.720], ["M9", 153.640, 74.720],
  ["M9", 154.440, 74.720], ["M9", 152.840, 76.720], ["M9", 153.640, 76.720], ["M9", 154.440, 76.720],
  ["M9", 152.840, 78.720], ["M9", 153.640, 78.720], ["M9", 154.440, 78.720], ["M9", 152.840, 80.720],
  ["M9", 153.640, 80.720], ["M9", 154.440, 80.720], ["M9", 152.840, 82.720], ["M9", 153.640, 82.720],
  ["M9", 154.440, 82.720], ["M9", 152.840, 84.720], ["M9", 153.640, 84.720], ["M9", 154.440, 84.720],
  ["M9", 152.840, 86.720], ["M9", 153.640, 86.720], ["M9", 154.440, 86.720], ["M9", 152.840, 88.720],
  ["M9", 153.640, 88.720], ["M9", 154.440, 88.720], ["M9", 152.840, 112.720], ["M9", 153.640, 112.720],
  ["M9", 154.440, 112.720], ["M9", 152.840, 114.720], ["M9", 153.640, 114.720], ["M9", 154.440, 114.720],
  ["M9", 152.840, 116.720], ["M9", 153.640, 116.720], ["M9", 154.440, 116.720], ["M9", 152.840, 118.720],
  ["M9", 153.640, 118.720], ["M9", 154.440, 118.720], ["M9", 152.840, 120.720], ["M9", 153.640, 120.720],
  ["M9", 154.440, 120.720], ["M9", 152.840, 122.720], ["M9", 153.640, 122.720], ["M9", 154.440, 122.720],
  ["M9", 152.840, 124.720], ["M9", 153.640, 124.720], ["M9", 154.440, 124.720], ["M9", 152.840, 126.720],
  ["M9", 153.640, 126.720], ["M9", 154.440, 126.720], ["M9", 152.840, 128.720], ["M9", 153.640, 128.720],
  ["M9", 154.440, 128.720], ["M9", 152.840, 152.720], ["M9", 153.640, 152.720], ["M9", 154.440, 152.720],
  ["M9", 152.840, 154.720], ["M9", 153.640, 154.720], ["M9", 154.440, 154.720], ["M9", 152.840, 156.720],
  ["M9", 153.640, 156.720], ["M9", 154.440, 156.720], ["M9", 152.840, 158.720], ["M9", 153.640, 158.720],
  ["M9", 154.440, 158.720], ["M9", 152.840, 160.720], ["M9", 153.640, 160.720], ["M9", 154.440, 160.720],
  ["M9", 152.840, 162.720], ["M9", 153.640, 162.720], ["M9", 154.440, 162.720], ["M9", 152.840, 164.720],
  ["M9", 153.640, 164.720], ["M9", 154.440, 164.720], ["M9", 152.840, 166.720], ["M9", 153.640, 166.720],
  ["M9", 154.440, 166.720], ["M9", 152.840, 168.720], ["M9", 153.640, 168.720], ["M9", 154.440, 168.720],
  ["M9", 192.840, 32.720], ["M9", 193.640, 32.720], ["M9", 194.440, 32.720], ["M9", 192.840, 34.720],
  ["M9", 193.640, 34.720], ["M9", 194.440, 34.720], ["M9", 192.840, 36.720], ["M9", 193.640, 36.720],
  ["M9", 194.440, 36.720], ["M9", 192.840, 38.720], ["M9", 193.640, 38.720], ["M9", 194.440, 38.720],
  ["M9", 192.840, 40.720], ["M9", 193.640, 40.720], ["M9", 194.440, 40.720], ["M9", 192.840, 42.720],
  ["M9", 193.640, 42.720], ["M9", 194.440, 42.720], ["M9", 192.840, 44.720], ["M9", 193.640, 44.720],
  ["M9", 194.440, 44.720], ["M9", 192.840, 46.720], ["M9", 193.640, 46.720], ["M9", 194.440, 46.720],
  ["M9", 192.840, 48.720], ["M9", 193.640, 48.720], ["M9", 194.440, 48.720], ["M9", 192.840, 72.720],
  ["M9", 193.640, 72.720], ["M9", 194.440, 72.720], ["M9", 192.840, 74.720], ["M9", 193.640, 74.720],
  ["M9", 194.440, 74.720], ["M9", 192.840, 76.720], ["M9", 193.640, 76.720], ["M9", 194.440, 76.720],
  ["M9", 192.840, 78.720], ["M9", 193.640, 78.720], ["M9", 194.440, 78.720], ["M9", 192.840, 80.720],
  ["M9", 193.640, 80.720], ["M9", 194.440, 80.720], ["M9", 192.840, 82.720], ["M9", 193.640, 82.720],
  ["M9", 194.440, 82.720], ["M9", 192.840, 84.720], ["M9", 193.640, 84.720], ["M9", 194.440, 84.720],
  ["M9", 192.840, 86.720], ["M9", 193.640, 86.720], ["M9", 194.440, 86.720], ["M9", 192.840, 88.720],
  ["M9", 193.640, 88.720], ["M9", 194.440, 88.720], ["M9", 192.840, 112.720], ["M9", 193.640, 112.720],
  ["M9", 194.440, 112.720], ["M9", 192.840, 114.720], ["M9", 193.640, 114.720], ["M9", 194.440, 114.720],
  ["M9", 192.840, 116.720], ["M9", 193.640, 116.720], ["M9", 194.440, 116.720], ["M9", 192.840, 118.720],
  ["M9", 193.640, 118.720], ["M9", 194.440, 118.720], ["M9", 192.840, 120.720], ["M9", 193.640, 120.720],
  ["M9", 194.440, 120.720], ["M9", 192.840, 122.720], ["M9", 193.640, 122.720], ["M9", 194.440, 122.720],
  ["M9", 192.840, 124.720], ["M9", 193.640, 124.720], ["M9", 194.440, 124.720], ["M9", 192.840, 126.720],
  ["M9", 193.640, 126.720], ["M9", 194.440, 126.720], ["M9", 192.840, 128.720], ["M9", 193.640, 128.720],
  ["M9", 194.440, 128.720], ["M9", 192.840, 152.720], ["M9", 193.640, 152.720], ["M9", 194.440, 152.720],
  ["M9", 192.840, 154.720], ["M9", 193.640, 154.720], ["M9", 194.440, 154.720], ["M9", 192.840, 156.720],
  ["M9", 193.640, 156.720], ["M9", 194.440, 156.720], ["M9", 192.840, 158.720], ["M9", 193.640, 158.720],
  ["M9", 194.440, 158.720], ["M9", 192.840, 160.720], ["M9", 193.640, 160.720], ["M9", 194.440, 160.720],
  ["M9", 192.840, 162.720], ["M9", 193.640, 162.720], ["M9", 194.440, 162.720], ["M9", 192.840, 164.720],
  ["M9", 193.640, 164.720], ["M9", 194.440, 164.720], ["M9", 192.840, 166.720], ["M9", 193.640, 166.720],
  ["M9", 194.440, 166.720], ["M9", 192.840, 168.720], ["M9", 193.640, 168.720], ["M9", 194.440, 168.720],
  ["M9", 232.840, 32.720], ["M9", 233.640, 32.720], ["M9", 234.440, 32.720], ["M9", 232.840, 34.720],
  ["M9", 233.640, 34.720], ["M9", 234.440, 34.720], ["M9", 232.840, 36.720], ["M9", 233.640, 36.720],
  ["M9", 234.440, 36.720], ["M9", 232.840, 38.720], ["M9", 233.640, 38.720], ["M9", 234.440, 38.720],
  ["M9", 232.840, 40.720], ["M9", 233.640, 40.720], ["M9", 234.440, 40.720], ["M9", 232.840, 42.720],
  ["M9", 233.640, 42.720], ["M9", 234.440, 42.720], ["M9", 232.840, 44.720], ["M9", 233.640, 44.720],
  ["M9", 234.440, 44.720], ["M9", 232.840, 46.720], ["M9", 233.640, 46.720], ["M9", 234.440, 46.720],
  ["M9", 232.840, 48.720], ["M9", 233.640, 48.720], ["M9", 234.440, 48.720], ["M9", 232.840, 72.720],
  ["M9", 233.640, 72.720], ["M9", 234.440, 72.720], ["M9", 232.840, 74.720], ["M9", 233.640, 74.720],
  ["M9", 234.440, 74.720], ["M9", 232.840, 76.720], ["M9", 233.640, 76.720], ["M9", 234.440, 76.720],
  ["M9", 232.840, 78.720], ["M9", 233.640, 78.720], ["M9", 234.440, 78.720], ["M9", 232.840, 80.720],
  ["M9", 233.640, 80.720], ["M9", 234.440, 80.720], ["M9", 232.840, 82.720], ["M9", 233.640, 82.720],
  ["M9", 234.440, 82.720], ["M9", 232.840, 84.720], ["M9", 233.640, 84.720], ["M9", 234.440, 84.720],
  ["M9", 232.840, 86.720], ["M9", 233.640, 86.720], ["M9", 234.440, 86.720], ["M9", 232.840, 88.720],
  ["M9", 233.640, 88.720], ["M9", 234.440, 88.720], ["M9", 232.840, 112.720], ["M9", 233.640, 112.720],
  ["M9", 234.440, 112.720], ["M9", 232.840, 114.720], ["M9", 233.640, 114.720], ["M9", 234.440, 114.720],
  ["M9", 232.840, 116.720], ["M9", 233.640, 116.720], ["M9", 234.440, 116.720], ["M9", 232.840, 118.720],
  ["M9", 233.640, 118.720], ["M9", 234.440, 118.720], ["M9", 232.840, 120.720], ["M9", 233.640, 120.720],
  ["M9", 234.440, 120.720], ["M9", 232.840, 122.720], ["M9", 233.640, 122.720], ["M9", 234.440, 122.720],
  ["M9", 232.840, 124.720], ["M9", 233.640, 124.720], ["M9", 234.440, 124.720], ["M9", 232.840, 126.720],
  ["M9", 233.640, 126.720], ["M9", 234.440, 126.720], ["M9", 232.840, 128.720], ["M9", 233.640, 128.720],
  ["M9", 234.440, 128.720], ["M9", 232.840, 152.720], ["M9", 233.640, 152.720], ["M9", 234.440, 152.720],
  ["M9", 232.840, 154.720], ["M9", 233.640, 154.720], ["M9", 234.440, 154.720], ["M9", 232.840, 156.720],
  ["M9", 233.640, 156.720], ["M9", 234.440, 156.720], ["M9", 232.840, 158.720], ["M9", 233.640, 158.720],
  ["M9", 234.440, 158.720], ["M9", 232.840, 160.720], ["M9", 233.640, 160.720], ["M9", 234.440, 160.720],
  ["M9", 232.840, 162.720], ["M9", 233.640, 162.720], ["M9", 234.440, 162.720], ["M9", 232.840, 164.720],
  ["M9", 233.640, 164.720], ["M9", 234.440, 164.720], ["M9", 232.840, 166.720], ["M9", 233.640, 166.720],
  ["M9", 234.440, 166.720], ["M9", 232.840, 168.720], ["M9", 233.640, 168.720], ["M9", 234.440, 168.720],
  ["M9", 272.840, 32.720], ["M9", 273.640, 32.720], ["M9", 274.440, 32.720], ["M9", 272.840, 34.720],
  ["M9", 273.640, 34.720], ["M9", 274.440, 34.720], ["M9", 272.840, 36.720], ["M9", 273.640, 36.720],
  ["M9", 274.440, 36.720], ["M9", 272.840, 38.720], ["M9", 273.640, 38.720], ["M9", 274.440, 38.720],
  ["M9", 272.840, 40.720], ["M9", 273.640, 40.720], ["M9", 274.440, 40.720], ["M9", 272.840, 42.720],
  ["M9", 273.640, 42.720], ["M9", 274.440, 42.720], ["M9", 272.840, 44.720], ["M9", 273.640, 44.720],
  ["M9", 274.440, 44.720], ["M9", 272.840, 46.720], ["M9", 273.640, 46.720], ["M9", 274.440, 46.720],
  ["M9", 272.840, 48.720], ["M9", 273.640, 48.720], ["M9", 274.440, 48.720], ["M9", 272.840, 72.720],
  ["M9", 273.640, 72.720], ["M9", 274.440, 72.720], ["M9", 272.840, 74.720], ["M9", 273.640, 74.720],
  ["M9", 274.440, 74.720], ["M9", 272.840, 76.720], ["M9", 273.640, 76.720], ["M9", 274.440, 76.720],
  ["M9", 272.840, 78.720], ["M9", 273.640, 78.720], ["M9", 274.440, 78.720], ["M9", 272.840, 80.720],
  ["M9", 273.640, 80.720], ["M9", 274.440, 80.720], ["M9", 272.840, 82.720], ["M9", 273.640, 82.720],
  ["M9", 274.440, 82.720], ["M9", 272.840, 84.720], ["M9", 273.640, 84.720], ["M9", 274.440, 84.720],
  ["M9", 272.840, 86.720], ["M9", 273.640, 86.720], ["M9", 274.440, 86.720], ["M9", 272.840, 88.720],
  ["M9", 273.640, 88.720], ["M9", 274.440, 88.720], ["M9", 272.840, 112.720], ["M9", 273.640, 112.720],
  ["M9", 274.440, 112.720], ["M9", 272.840, 114.720], ["M9", 273.640, 114.720], ["M9", 274.440, 114.720],
  ["M9", 272.840, 116.720], ["M9", 273.640, 116.720], ["M9", 274.440, 116.720], ["M9", 272.840, 118.720],
  ["M9", 273.640, 118.720], ["M9", 274.440, 118.720], ["M9", 272.840, 120.720], ["M9", 273.640, 120.720],
  ["M9", 274.440, 120.720], ["M9", 272.840, 122.720], ["M9", 273.640, 122.720], ["M9", 274.440, 122.720],
  ["M9", 272.840, 124.720], ["M9", 273.640, 124.720], ["M9", 274.440, 124.720], ["M9", 272.840, 126.720],
  ["M9", 273.640, 126.720], ["M9", 274.440, 126.720], ["M9", 272.840, 128.720], ["M9", 273.640, 128.720],
  ["M9", 274.440, 128.720], ["M9", 272.840, 152.720], ["M9", 273.640, 152.720], ["M9", 274.440, 152.720],
  ["M9", 272.840, 154.720], ["M9", 273.640, 154.720], ["M9", 274.440, 154.720], ["M9", 272.840, 156.720],
  ["M9", 273.640, 156.720], ["M9", 274.440, 156.720], ["M9", 272.840, 158.720], ["M9", 273.640, 158.720],
  ["M9", 274.440, 158.720], ["M9", 272.840, 160.720], ["M9", 273.640, 160.720], ["M9", 274.440, 160.720],
  ["M9", 272.840, 162.720], ["M9", 273.640, 162.720], ["M9", 274.440, 162.720], ["M9", 272.840, 164.720],
  ["M9", 273.640, 164.720], ["M9", 274.440, 164.720], ["M9", 272.840, 166.720], ["M9", 273.640, 166.720],
  ["M9", 274.440, 166.720], ["M9", 272.840, 168.720], ["M9", 273.640, 168.720], ["M9", 274.440, 168.720]
]
# Feed points: end

# Hand-off views
# The committed LEF abstract and timing models must equal those that make views builds from
# the final layout.
[[rebuilt]]
committed = "views/bime.lef"
built = "build/views/bime.lef"

[[rebuilt]]
committed = "views/bime_*.lib"
built = "build/views/lib/bime_*.lib"
