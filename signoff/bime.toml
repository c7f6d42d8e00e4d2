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
to = ["u_mclk_reset_sync.first_stage", "u_mclk_reset_sync.release_stage", "u_lclk_mreset_sync.first_stage", "u_lclk_mreset_sync.release_stage"]
modes = ["func"]
reason = "asynchronous device reset, released through a reset synchronizer on mclk and one on lclk for the FIFOs' lclk halves and the link"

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
from = ["u_regs.mclk_ready", "u_regs.status_toggle", "u_regs.fetch_ack", "u_regs.push_idle", "u_regs.push_ack", "u_regs.access_idle", "u_regs.access_ack"]
to = ["u_regs.u_mclk_sync.first_stage"]
reason = "mclk readiness, acknowledge and idle levels of the three handshakes and the STATUS toggle, into the cfg_clk bime_sync"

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
  ["M9", 13.866, 12.720], ["M9", 14.666, 12.720], ["M9", 15.466, 12.720], ["M9", 13.866, 14.720],
  ["M9", 14.666, 14.720], ["M9", 15.466, 14.720], ["M9", 13.866, 16.720], ["M9", 14.666, 16.720],
  ["M9", 15.466, 16.720], ["M9", 13.866, 18.720], ["M9", 14.666, 18.720], ["M9", 15.466, 18.720],
  ["M9", 13.866, 20.720], ["M9", 14.666, 20.720], ["M9", 15.466, 20.720], ["M9", 13.866, 22.720],
  ["M9", 14.666, 22.720], ["M9", 15.466, 22.720], ["M9", 13.866, 24.720], ["M9", 14.666, 24.720],
  ["M9", 15.466, 24.720], ["M9", 13.866, 26.720], ["M9", 14.666, 26.720], ["M9", 15.466, 26.720],
  ["M9", 13.866, 28.720], ["M9", 14.666, 28.720], ["M9", 15.466, 28.720], ["M9", 13.866, 52.720],
  ["M9", 14.666, 52.720], ["M9", 15.466, 52.720], ["M9", 13.866, 54.720], ["M9", 14.666, 54.720],
  ["M9", 15.466, 54.720], ["M9", 13.866, 56.720], ["M9", 14.666, 56.720], ["M9", 15.466, 56.720],
  ["M9", 13.866, 58.720], ["M9", 14.666, 58.720], ["M9", 15.466, 58.720], ["M9", 13.866, 60.720],
  ["M9", 14.666, 60.720], ["M9", 15.466, 60.720], ["M9", 13.866, 62.720], ["M9", 14.666, 62.720],
  ["M9", 15.466, 62.720], ["M9", 13.866, 64.720], ["M9", 14.666, 64.720], ["M9", 15.466, 64.720],
  ["M9", 13.866, 66.720], ["M9", 14.666, 66.720], ["M9", 15.466, 66.720], ["M9", 13.866, 68.720],
  ["M9", 14.666, 68.720], ["M9", 15.466, 68.720], ["M9", 13.866, 92.720], ["M9", 14.666, 92.720],
  ["M9", 15.466, 92.720], ["M9", 13.866, 94.720], ["M9", 14.666, 94.720], ["M9", 15.466, 94.720],
  ["M9", 13.866, 96.720], ["M9", 14.666, 96.720], ["M9", 15.466, 96.720], ["M9", 13.866, 98.720],
  ["M9", 14.666, 98.720], ["M9", 15.466, 98.720], ["M9", 13.866, 100.720], ["M9", 14.666, 100.720],
  ["M9", 15.466, 100.720], ["M9", 13.866, 102.720], ["M9", 14.666, 102.720], ["M9", 15.466, 102.720],
  ["M9", 13.866, 104.720], ["M9", 14.666, 104.720], ["M9", 15.466, 104.720], ["M9", 13.866, 106.720],
  ["M9", 14.666, 106.720], ["M9", 15.466, 106.720], ["M9", 13.866, 108.720], ["M9", 14.666, 108.720],
  ["M9", 15.466, 108.720], ["M9", 13.866, 132.720], ["M9", 14.666, 132.720], ["M9", 15.466, 132.720],
  ["M9", 13.866, 134.720], ["M9", 14.666, 134.720], ["M9", 15.466, 134.720], ["M9", 13.866, 136.720],
  ["M9", 14.666, 136.720], ["M9", 15.466, 136.720], ["M9", 13.866, 138.720], ["M9", 14.666, 138.720],
  ["M9", 15.466, 138.720], ["M9", 13.866, 140.720], ["M9", 14.666, 140.720], ["M9", 15.466, 140.720],
  ["M9", 13.866, 142.720], ["M9", 14.666, 142.720], ["M9", 15.466, 142.720], ["M9", 13.866, 144.720],
  ["M9", 14.666, 144.720], ["M9", 15.466, 144.720], ["M9", 13.866, 146.720], ["M9", 14.666, 146.720],
  ["M9", 15.466, 146.720], ["M9", 13.866, 148.720], ["M9", 14.666, 148.720], ["M9", 15.466, 148.720],
  ["M9", 53.866, 12.720], ["M9", 54.666, 12.720], ["M9", 55.466, 12.720], ["M9", 53.866, 14.720],
  ["M9", 54.666, 14.720], ["M9", 55.466, 14.720], ["M9", 53.866, 16.720], ["M9", 54.666, 16.720],
  ["M9", 55.466, 16.720], ["M9", 53.866, 18.720], ["M9", 54.666, 18.720], ["M9", 55.466, 18.720],
  ["M9", 53.866, 20.720], ["M9", 54.666, 20.720], ["M9", 55.466, 20.720], ["M9", 53.866, 22.720],
  ["M9", 54.666, 22.720], ["M9", 55.466, 22.720], ["M9", 53.866, 24.720], ["M9", 54.666, 24.720],
  ["M9", 55.466, 24.720], ["M9", 53.866, 26.720], ["M9", 54.666, 26.720], ["M9", 55.466, 26.720],
  ["M9", 53.866, 28.720], ["M9", 54.666, 28.720], ["M9", 55.466, 28.720], ["M9", 53.866, 52.720],
  ["M9", 54.666, 52.720], ["M9", 55.466, 52.720], ["M9", 53.866, 54.720], ["M9", 54.666, 54.720],
  ["M9", 55.466, 54.720], ["M9", 53.866, 56.720], ["M9", 54.666, 56.720], ["M9", 55.466, 56.720],
  ["M9", 53.866, 58.720], ["M9", 54.666, 58.720], ["M9", 55.466, 58.720], ["M9", 53.866, 60.720],
  ["M9", 54.666, 60.720], ["M9", 55.466, 60.720], ["M9", 53.866, 62.720], ["M9", 54.666, 62.720],
  ["M9", 55.466, 62.720], ["M9", 53.866, 64.720], ["M9", 54.666, 64.720], ["M9", 55.466, 64.720],
  ["M9", 53.866, 66.720], ["M9", 54.666, 66.720], ["M9", 55.466, 66.720], ["M9", 53.866, 68.720],
  ["M9", 54.666, 68.720], ["M9", 55.466, 68.720], ["M9", 53.866, 92.720], ["M9", 54.666, 92.720],
  ["M9", 55.466, 92.720], ["M9", 53.866, 94.720], ["M9", 54.666, 94.720], ["M9", 55.466, 94.720],
  ["M9", 53.866, 96.720], ["M9", 54.666, 96.720], ["M9", 55.466, 96.720], ["M9", 53.866, 98.720],
  ["M9", 54.666, 98.720], ["M9", 55.466, 98.720], ["M9", 53.866, 100.720], ["M9", 54.666, 100.720],
  ["M9", 55.466, 100.720], ["M9", 53.866, 102.720], ["M9", 54.666, 102.720], ["M9", 55.466, 102.720],
  ["M9", 53.866, 104.720], ["M9", 54.666, 104.720], ["M9", 55.466, 104.720], ["M9", 53.866, 106.720],
  ["M9", 54.666, 106.720], ["M9", 55.466, 106.720], ["M9", 53.866, 108.720], ["M9", 54.666, 108.720],
  ["M9", 55.466, 108.720], ["M9", 53.866, 132.720], ["M9", 54.666, 132.720], ["M9", 55.466, 132.720],
  ["M9", 53.866, 134.720], ["M9", 54.666, 134.720], ["M9", 55.466, 134.720], ["M9", 53.866, 136.720],
  ["M9", 54.666, 136.720], ["M9", 55.466, 136.720], ["M9", 53.866, 138.720], ["M9", 54.666, 138.720],
  ["M9", 55.466, 138.720], ["M9", 53.866, 140.720], ["M9", 54.666, 140.720], ["M9", 55.466, 140.720],
  ["M9", 53.866, 142.720], ["M9", 54.666, 142.720], ["M9", 55.466, 142.720], ["M9", 53.866, 144.720],
  ["M9", 54.666, 144.720], ["M9", 55.466, 144.720], ["M9", 53.866, 146.720], ["M9", 54.666, 146.720],
  ["M9", 55.466, 146.720], ["M9", 53.866, 148.720], ["M9", 54.666, 148.720], ["M9", 55.466, 148.720],
  ["M9", 93.866, 12.720], ["M9", 94.666, 12.720], ["M9", 95.466, 12.720], ["M9", 93.866, 14.720],
  ["M9", 94.666, 14.720], ["M9", 95.466, 14.720], ["M9", 93.866, 16.720], ["M9", 94.666, 16.720],
  ["M9", 95.466, 16.720], ["M9", 93.866, 18.720], ["M9", 94.666, 18.720], ["M9", 95.466, 18.720],
  ["M9", 93.866, 20.720], ["M9", 94.666, 20.720], ["M9", 95.466, 20.720], ["M9", 93.866, 22.720],
  ["M9", 94.666, 22.720], ["M9", 95.466, 22.720], ["M9", 93.866, 24.720], ["M9", 94.666, 24.720],
  ["M9", 95.466, 24.720], ["M9", 93.866, 26.720], ["M9", 94.666, 26.720], ["M9", 95.466, 26.720],
  ["M9", 93.866, 28.720], ["M9", 94.666, 28.720], ["M9", 95.466, 28.720], ["M9", 93.866, 52.720],
  ["M9", 94.666, 52.720], ["M9", 95.466, 52.720], ["M9", 93.866, 54.720], ["M9", 94.666, 54.720],
  ["M9", 95.466, 54.720], ["M9", 93.866, 56.720], ["M9", 94.666, 56.720], ["M9", 95.466, 56.720],
  ["M9", 93.866, 58.720], ["M9", 94.666, 58.720], ["M9", 95.466, 58.720], ["M9", 93.866, 60.720],
  ["M9", 94.666, 60.720], ["M9", 95.466, 60.720], ["M9", 93.866, 62.720], ["M9", 94.666, 62.720],
  ["M9", 95.466, 62.720], ["M9", 93.866, 64.720], ["M9", 94.666, 64.720], ["M9", 95.466, 64.720],
  ["M9", 93.866, 66.720], ["M9", 94.666, 66.720], ["M9", 95.466, 66.720], ["M9", 93.866, 68.720],
  ["M9", 94.666, 68.720], ["M9", 95.466, 68.720], ["M9", 93.866, 92.720], ["M9", 94.666, 92.720],
  ["M9", 95.466, 92.720], ["M9", 93.866, 94.720], ["M9", 94.666, 94.720], ["M9", 95.466, 94.720],
  ["M9", 93.866, 96.720], ["M9", 94.666, 96.720], ["M9", 95.466, 96.720], ["M9", 93.866, 98.720],
  ["M9", 94.666, 98.720], ["M9", 95.466, 98.720], ["M9", 93.866, 100.720], ["M9", 94.666, 100.720],
  ["M9", 95.466, 100.720], ["M9", 93.866, 102.720], ["M9", 94.666, 102.720], ["M9", 95.466, 102.720],
  ["M9", 93.866, 104.720], ["M9", 94.666, 104.720], ["M9", 95.466, 104.720], ["M9", 93.866, 106.720],
  ["M9", 94.666, 106.720], ["M9", 95.466, 106.720], ["M9", 93.866, 108.720], ["M9", 94.666, 108.720],
  ["M9", 95.466, 108.720], ["M9", 93.866, 132.720], ["M9", 94.666, 132.720], ["M9", 95.466, 132.720],
  ["M9", 93.866, 134.720], ["M9", 94.666, 134.720], ["M9", 95.466, 134.720], ["M9", 93.866, 136.720],
  ["M9", 94.666, 136.720], ["M9", 95.466, 136.720], ["M9", 93.866, 138.720], ["M9", 94.666, 138.720],
  ["M9", 95.466, 138.720], ["M9", 93.866, 140.720], ["M9", 94.666, 140.720], ["M9", 95.466, 140.720],
  ["M9", 93.866, 142.720], ["M9", 94.666, 142.720], ["M9", 95.466, 142.720], ["M9", 93.866, 144.720],
  ["M9", 94.666, 144.720], ["M9", 95.466, 144.720], ["M9", 93.866, 146.720], ["M9", 94.666, 146.720],
  ["M9", 95.466, 146.720], ["M9", 93.866, 148.720], ["M9", 94.666, 148.720], ["M9", 95.466, 148.720],
  ["M9", 133.866, 12.720], ["M9", 134.666, 12.720], ["M9", 135.466, 12.720], ["M9", 133.866, 14.720],
  ["M9", 134.666, 14.720], ["M9", 135.466, 14.720], ["M9", 133.866, 16.720], ["M9", 134.666, 16.720],
  ["M9", 135.466, 16.720], ["M9", 133.866, 18.720], ["M9", 134.666, 18.720], ["M9", 135.466, 18.720],
  ["M9", 133.866, 20.720], ["M9", 134.666, 20.720], ["M9", 135.466, 20.720], ["M9", 133.866, 22.720],
  ["M9", 134.666, 22.720], ["M9", 135.466, 22.720], ["M9", 133.866, 24.720], ["M9", 134.666, 24.720],
  ["M9", 135.466, 24.720], ["M9", 133.866, 26.720], ["M9", 134.666, 26.720], ["M9", 135.466, 26.720],
  ["M9", 133.866, 28.720], ["M9", 134.666, 28.720], ["M9", 135.466, 28.720], ["M9", 133.866, 52.720],
  ["M9", 134.666, 52.720], ["M9", 135.466, 52.720], ["M9", 133.866, 54.720], ["M9", 134.666, 54.720],
  ["M9", 135.466, 54.720], ["M9", 133.866, 56.720], ["M9", 134.666, 56.720], ["M9", 135.466, 56.720],
  ["M9", 133.866, 58.720], ["M9", 134.666, 58.720], ["M9", 135.466, 58.720], ["M9", 133.866, 60.720],
  ["M9", 134.666, 60.720], ["M9", 135.466, 60.720], ["M9", 133.866, 62.720], ["M9", 134.666, 62.720],
  ["M9", 135.466, 62.720], ["M9", 133.866, 64.720], ["M9", 134.666, 64.720], ["M9", 135.466, 64.720],
  ["M9", 133.866, 66.720], ["M9", 134.666, 66.720], ["M9", 135.466, 66.720], ["M9", 133.866, 68.720],
  ["M9", 134.666, 68.720], ["M9", 135.466, 68.720], ["M9", 133.866, 92.720], ["M9", 134.666, 92.720],
  ["M9", 135.466, 92.720], ["M9", 133.866, 94.720], ["M9", 134.666, 94.720], ["M9", 135.466, 94.720],
  ["M9", 133.866, 96.720], ["M9", 134.666, 96.720], ["M9", 135.466, 96.720], ["M9", 133.866, 98.720],
  ["M9", 134.666, 98.720], ["M9", 135.466, 98.720], ["M9", 133.866, 100.720], ["M9", 134.666, 100.720],
  ["M9", 135.466, 100.720], ["M9", 133.866, 102.720], ["M9", 134.666, 102.720], ["M9", 135.466, 102.720],
  ["M9", 133.866, 104.720], ["M9", 134.666, 104.720], ["M9", 135.466, 104.720], ["M9", 133.866, 106.720],
  ["M9", 134.666, 106.720], ["M9", 135.466, 106.720], ["M9", 133.866, 108.720], ["M9", 134.666, 108.720],
  ["M9", 135.466, 108.720], ["M9", 133.866, 132.720], ["M9", 134.666, 132.720], ["M9", 135.466, 132.720],
  ["M9", 133.866, 134.720], ["M9", 134.666, 134.720], ["M9", 135.466, 134.720], ["M9", 133.866, 136.720],
  ["M9", 134.666, 136.720], ["M9", 135.466, 136.720], ["M9", 133.866, 138.720], ["M9", 134.666, 138.720],
  ["M9", 135.466, 138.720], ["M9", 133.866, 140.720], ["M9", 134.666, 140.720], ["M9", 135.466, 140.720],
  ["M9", 133.866, 142.720], ["M9", 134.666, 142.720], ["M9", 135.466, 142.720], ["M9", 133.866, 144.720],
  ["M9", 134.666, 144.720], ["M9", 135.466, 144.720], ["M9", 133.866, 146.720], ["M9", 134.666, 146.720],
  ["M9", 135.466, 146.720], ["M9", 133.866, 148.720], ["M9", 134.666, 148.720], ["M9", 135.466, 148.720],
  ["M9", 173.866, 12.720], ["M9", 174.666, 12.720], ["M9", 175.466, 12.720], ["M9", 173.866, 14.720],
  ["M9", 174.666, 14.720], ["M9", 175.466, 14.720], ["M9", 173.866, 16.720], ["M9", 174.666, 16.720],
  ["M9", 175.466, 16.720], ["M9", 173.866, 18.720], ["M9", 174.666, 18.720], ["M9", 175.466, 18.720],
  ["M9", 173.866, 20.720], ["M9", 174.666, 20.720], ["M9", 175.466, 20.720], ["M9", 173.866, 22.720],
  ["M9", 174.666, 22.720], ["M9", 175.466, 22.720], ["M9", 173.866, 24.720], ["M9", 174.666, 24.720],
  ["M9", 175.466, 24.720], ["M9", 173.866, 26.720], ["M9", 174.666, 26.720], ["M9", 175.466, 26.720],
  ["M9", 173.866, 28.720], ["M9", 174.666, 28.720], ["M9", 175.466, 28.720], ["M9", 173.866, 52.720],
  ["M9", 174.666, 52.720], ["M9", 175.466, 52.720], ["M9", 173.866, 54.720], ["M9", 174.666, 54.720],
  ["M9", 175.466, 54.720], ["M9", 173.866, 56.720], ["M9", 174.666, 56.720], ["M9", 175.466, 56.720],
  ["M9", 173.866, 58.720], ["M9", 174.666, 58.720], ["M9", 175.466, 58.720], ["M9", 173.866, 60.720],
  ["M9", 174.666, 60.720], ["M9", 175.466, 60.720], ["M9", 173.866, 62.720], ["M9", 174.666, 62.720],
  ["M9", 175.466, 62.720], ["M9", 173.866, 64.720], ["M9", 174.666, 64.720], ["M9", 175.466, 64.720],
  ["M9", 173.866, 66.720], ["M9", 174.666, 66.720], ["M9", 175.466, 66.720], ["M9", 173.866, 68.720],
  ["M9", 174.666, 68.720], ["M9", 175.466, 68.720], ["M9", 173.866, 92.720], ["M9", 174.666, 92.720],
  ["M9", 175.466, 92.720], ["M9", 173.866, 94.720], ["M9", 174.666, 94.720], ["M9", 175.466, 94.720],
  ["M9", 173.866, 96.720], ["M9", 174.666, 96.720], ["M9", 175.466, 96.720], ["M9", 173.866, 98.720],
  ["M9", 174.666, 98.720], ["M9", 175.466, 98.720], ["M9", 173.866, 100.720], ["M9", 174.666, 100.720],
  ["M9", 175.466, 100.720], ["M9", 173.866, 102.720], ["M9", 174.666, 102.720], ["M9", 175.466, 102.720],
  ["M9", 173.866, 104.720], ["M9", 174.666, 104.720], ["M9", 175.466, 104.720], ["M9", 173.866, 106.720],
  ["M9", 174.666, 106.720], ["M9", 175.466, 106.720], ["M9", 173.866, 108.720], ["M9", 174.666, 108.720],
  ["M9", 175.466, 108.720], ["M9", 173.866, 132.720], ["M9", 174.666, 132.720], ["M9", 175.466, 132.720],
  ["M9", 173.866, 134.720], ["M9", 174.666, 134.720], ["M9", 175.466, 134.720], ["M9", 173.866, 136.720],
  ["M9", 174.666, 136.720], ["M9", 175.466, 136.720], ["M9", 173.866, 138.720], ["M9", 174.666, 138.720],
  ["M9", 175.466, 138.720], ["M9", 173.866, 140.720], ["M9", 174.666, 140.720], ["M9", 175.466, 140.720],
  ["M9", 173.866, 142.720], ["M9", 174.666, 142.720], ["M9", 175.466, 142.720], ["M9", 173.866, 144.720],
  ["M9", 174.666, 144.720], ["M9", 175.466, 144.720], ["M9", 173.866, 146.720], ["M9", 174.666, 146.720],
  ["M9", 175.466, 146.720], ["M9", 173.866, 148.720], ["M9", 174.666, 148.720], ["M9", 175.466, 148.720],
  ["M9", 213.866, 12.720], ["M9", 214.666, 12.720], ["M9", 215.466, 12.720], ["M9", 213.866, 14.720],
  ["M9", 214.666, 14.720], ["M9", 215.466, 14.720], ["M9", 213.866, 16.720], ["M9", 214.666, 16.720],
  ["M9", 215.466, 16.720], ["M9", 213.866, 18.720], ["M9", 214.666, 18.720], ["M9", 215.466, 18.720],
  ["M9", 213.866, 20.720], ["M9", 214.666, 20.720], ["M9", 215.466, 20.720], ["M9", 213.866, 22.720],
  ["M9", 214.666, 22.720], ["M9", 215.466, 22.720], ["M9", 213.866, 24.720], ["M9", 214.666, 24.720],
  ["M9", 215.466, 24.720], ["M9", 213.866, 26.720], ["M9", 214.666, 26.720], ["M9", 215.466, 26.720],
  ["M9", 213.866, 28.720], ["M9", 214.666, 28.720], ["M9", 215.466, 28.720], ["M9", 213.866, 52.720],
  ["M9", 214.666, 52.720], ["M9", 215.466, 52.720], ["M9", 213.866, 54.720], ["M9", 214.666, 54.720],
  ["M9", 215.466, 54.720], ["M9", 213.866, 56.720], ["M9", 214.666, 56.720], ["M9", 215.466, 56.720],
  ["M9", 213.866, 58.720], ["M9", 214.666, 58.720], ["M9", 215.466, 58.720], ["M9", 213.866, 60.720],
  ["M9", 214.666, 60.720], ["M9", 215.466, 60.720], ["M9", 213.866, 62.720], ["M9", 214.666, 62.720],
  ["M9", 215.466, 62.720], ["M9", 213.866, 64.720], ["M9", 214.666, 64.720], ["M9", 215.466, 64.720],
  ["M9", 213.866, 66.720], ["M9", 214.666, 66.720], ["M9", 215.466, 66.720], ["M9", 213.866, 68.720],
  ["M9", 214.666, 68.720], ["M9", 215.466, 68.720], ["M9", 213.866, 92.720], ["M9", 214.666, 92.720],
  ["M9", 215.466, 92.720], ["M9", 213.866, 94.720], ["M9", 214.666, 94.720], ["M9", 215.466, 94.720],
  ["M9", 213.866, 96.720], ["M9", 214.666, 96.720], ["M9", 215.466, 96.720], ["M9", 213.866, 98.720],
  ["M9", 214.666, 98.720], ["M9", 215.466, 98.720], ["M9", 213.866, 100.720], ["M9", 214.666, 100.720],
  ["M9", 215.466, 100.720], ["M9", 213.866, 102.720], ["M9", 214.666, 102.720], ["M9", 215.466, 102.720],
  ["M9", 213.866, 104.720], ["M9", 214.666, 104.720], ["M9", 215.466, 104.720], ["M9", 213.866, 106.720],
  ["M9", 214.666, 106.720], ["M9", 215.466, 106.720], ["M9", 213.866, 108.720], ["M9", 214.666, 108.720],
  ["M9", 215.466, 108.720], ["M9", 213.866, 132.720], ["M9", 214.666, 132.720], ["M9", 215.466, 132.720],
  ["M9", 213.866, 134.720], ["M9", 214.666, 134.720], ["M9", 215.466, 134.720], ["M9", 213.866, 136.720],
  ["M9", 214.666, 136.720], ["M9", 215.466, 136.720], ["M9", 213.866, 138.720], ["M9", 214.666, 138.720],
  ["M9", 215.466, 138.720], ["M9", 213.866, 140.720], ["M9", 214.666, 140.720], ["M9", 215.466, 140.720],
  ["M9", 213.866, 142.720], ["M9", 214.666, 142.720], ["M9", 215.466, 142.720], ["M9", 213.866, 144.720],
  ["M9", 214.666, 144.720], ["M9", 215.466, 144.720], ["M9", 213.866, 146.720], ["M9", 214.666, 146.720],
  ["M9", 215.466, 146.720], ["M9", 213.866, 148.720], ["M9", 214.666, 148.720], ["M9", 215.466, 148.720],
  ["M9", 253.866, 12.720], ["M9", 254.666, 12.720], ["M9", 255.466, 12.720], ["M9", 253.866, 14.720],
  ["M9", 254.666, 14.720], ["M9", 255.466, 14.720], ["M9", 253.866, 16.720], ["M9", 254.666, 16.720],
  ["M9", 255.466, 16.720], ["M9", 253.866, 18.720], ["M9", 254.666, 18.720], ["M9", 255.466, 18.720],
  ["M9", 253.866, 20.720], ["M9", 254.666, 20.720], ["M9", 255.466, 20.720], ["M9", 253.866, 22.720],
  ["M9", 254.666, 22.720], ["M9", 255.466, 22.720], ["M9", 253.866, 24.720], ["M9", 254.666, 24.720],
  ["M9", 255.466, 24.720], ["M9", 253.866, 26.720], ["M9", 254.666, 26.720], ["M9", 255.466, 26.720],
  ["M9", 253.866, 28.720], ["M9", 254.666, 28.720], ["M9", 255.466, 28.720], ["M9", 253.866, 52.720],
  ["M9", 254.666, 52.720], ["M9", 255.466, 52.720], ["M9", 253.866, 54.720], ["M9", 254.666, 54.720],
  ["M9", 255.466, 54.720], ["M9", 253.866, 56.720], ["M9", 254.666, 56.720], ["M9", 255.466, 56.720],
  ["M9", 253.866, 58.720], ["M9", 254.666, 58.720], ["M9", 255.466, 58.720], ["M9", 253.866, 60.720],
  ["M9", 254.666, 60.720], ["M9", 255.466, 60.720], ["M9", 253.866, 62.720], ["M9", 254.666, 62.720],
  ["M9", 255.466, 62.720], ["M9", 253.866, 64.720], ["M9", 254.666, 64.720], ["M9", 255.466, 64.720],
  ["M9", 253.866, 66.720], ["M9", 254.666, 66.720], ["M9", 255.466, 66.720], ["M9", 253.866, 68.720],
  ["M9", 254.666, 68.720], ["M9", 255.466, 68.720], ["M9", 253.866, 92.720], ["M9", 254.666, 92.720],
  ["M9", 255.466, 92.720], ["M9", 253.866, 94.720], ["M9", 254.666, 94.720], ["M9", 255.466, 94.720],
  ["M9", 253.866, 96.720], ["M9", 254.666, 96.720], ["M9", 255.466, 96.720], ["M9", 253.866, 98.720],
  ["M9", 254.666, 98.720], ["M9", 255.466, 98.720], ["M9", 253.866, 100.720], ["M9", 254.666, 100.720],
  ["M9", 255.466, 100.720], ["M9", 253.866, 102.720], ["M9", 254.666, 102.720], ["M9", 255.466, 102.720],
  ["M9", 253.866, 104.720], ["M9", 254.666, 104.720], ["M9", 255.466, 104.720], ["M9", 253.866, 106.720],
  ["M9", 254.666, 106.720], ["M9", 255.466, 106.720], ["M9", 253.866, 108.720], ["M9", 254.666, 108.720],
  ["M9", 255.466, 108.720], ["M9", 253.866, 132.720], ["M9", 254.666, 132.720], ["M9", 255.466, 132.720],
  ["M9", 253.866, 134.720], ["M9", 254.666, 134.720], ["M9", 255.466, 134.720], ["M9", 253.866, 136.720],
  ["M9", 254.666, 136.720], ["M9", 255.466, 136.720], ["M9", 253.866, 138.720], ["M9", 254.666, 138.720],
  ["M9", 255.466, 138.720], ["M9", 253.866, 140.720], ["M9", 254.666, 140.720], ["M9", 255.466, 140.720],
  ["M9", 253.866, 142.720], ["M9", 254.666, 142.720], ["M9", 255.466, 142.720], ["M9", 253.866, 144.720],
  ["M9", 254.666, 144.720], ["M9", 255.466, 144.720], ["M9", 253.866, 146.720], ["M9", 254.666, 146.720],
  ["M9", 255.466, 146.720], ["M9", 253.866, 148.720], ["M9", 254.666, 148.720], ["M9", 255.466, 148.720]
]
sources.VSS = [
  ["M9", 33.866, 32.720], ["M9", 34.666, 32.720], ["M9", 35.466, 32.720], ["M9", 33.866, 34.720],
  ["M9", 34.666, 34.720], ["M9", 35.466, 34.720], ["M9", 33.866, 36.720], ["M9", 34.666, 36.720],
  ["M9", 35.466, 36.720], ["M9", 33.866, 38.720], ["M9", 34.666, 38.720], ["M9", 35.466, 38.720],
  ["M9", 33.866, 40.720], ["M9", 34.666, 40.720], ["M9", 35.466, 40.720], ["M9", 33.866, 42.720],
  ["M9", 34.666, 42.720], ["M9", 35.466, 42.720], ["M9", 33.866, 44.720], ["M9", 34.666, 44.720],
  ["M9", 35.466, 44.720], ["M9", 33.866, 46.720], ["M9", 34.666, 46.720], ["M9", 35.466, 46.720],
  ["M9", 33.866, 48.720], ["M9", 34.666, 48.720], ["M9", 35.466, 48.720], ["M9", 33.866, 72.720],
  ["M9", 34.666, 72.720], ["M9", 35.466, 72.720], ["M9", 33.866, 74.720], ["M9", 34.666, 74.720],
  ["M9", 35.466, 74.720], ["M9", 33.866, 76.720], ["M9", 34.666, 76.720], ["M9", 35.466, 76.720],
  ["M9", 33.866, 78.720], ["M9", 34.666, 78.720], ["M9", 35.466, 78.720], ["M9", 33.866, 80.720],
  ["M9", 34.666, 80.720], ["M9", 35.466, 80.720], ["M9", 33.866, 82.720], ["M9", 34.666, 82.720],
  ["M9", 35.466, 82.720], ["M9", 33.866, 84.720], ["M9", 34.666, 84.720], ["M9", 35.466, 84.720],
  ["M9", 33.866, 86.720], ["M9", 34.666, 86.720], ["M9", 35.466, 86.720], ["M9", 33.866, 88.720],
  ["M9", 34.666, 88.720], ["M9", 35.466, 88.720], ["M9", 33.866, 112.720], ["M9", 34.666, 112.720],
  ["M9", 35.466, 112.720], ["M9", 33.866, 114.720], ["M9", 34.666, 114.720], ["M9", 35.466, 114.720],
  ["M9", 33.866, 116.720], ["M9", 34.666, 116.720], ["M9", 35.466, 116.720], ["M9", 33.866, 118.720],
  ["M9", 34.666, 118.720], ["M9", 35.466, 118.720], ["M9", 33.866, 120.720], ["M9", 34.666, 120.720],
  ["M9", 35.466, 120.720], ["M9", 33.866, 122.720], ["M9", 34.666, 122.720], ["M9", 35.466, 122.720],
  ["M9", 33.866, 124.720], ["M9", 34.666, 124.720], ["M9", 35.466, 124.720], ["M9", 33.866, 126.720],
  ["M9", 34.666, 126.720], ["M9", 35.466, 126.720], ["M9", 33.866, 128.720], ["M9", 34.666, 128.720],
  ["M9", 35.466, 128.720], ["M9", 33.866, 152.720], ["M9", 34.666, 152.720], ["M9", 35.466, 152.720],
  ["M9", 33.866, 154.720], ["M9", 34.666, 154.720], ["M9", 35.466, 154.720], ["M9", 33.866, 156.720],
  ["M9", 34.666, 156.720], ["M9", 35.466, 156.720], ["M9", 33.866, 158.720], ["M9", 34.666, 158.720],
  ["M9", 35.466, 158.720], ["M9", 33.866, 160.720], ["M9", 34.666, 160.720], ["M9", 35.466, 160.720],
  ["M9", 33.866, 162.720], ["M9", 34.666, 162.720], ["M9", 35.466, 162.720], ["M9", 33.866, 164.720],
  ["M9", 34.666, 164.720], ["M9", 35.466, 164.720], ["M9", 33.866, 166.720], ["M9", 34.666, 166.720],
  ["M9", 35.466, 166.720], ["M9", 33.866, 168.720], ["M9", 34.666, 168.720], ["M9", 35.466, 168.720],
  ["M9", 73.866, 32.720], ["M9", 74.666, 32.720], ["M9", 75.466, 32.720], ["M9", 73.866, 34.720],
  ["M9", 74.666, 34.720], ["M9", 75.466, 34.720], ["M9", 73.866, 36.720], ["M9", 74.666, 36.720],
  ["M9", 75.466, 36.720], ["M9", 73.866, 38.720], ["M9", 74.666, 38.720], ["M9", 75.466, 38.720],
  ["M9", 73.866, 40.720], ["M9", 74.666, 40.720], ["M9", 75.466, 40.720], ["M9", 73.866, 42.720],
  ["M9", 74.666, 42.720], ["M9", 75.466, 42.720], ["M9", 73.866, 44.720], ["M9", 74.666, 44.720],
  ["M9", 75.466, 44.720], ["M9", 73.866, 46.720], ["M9", 74.666, 46.720], ["M9", 75.466, 46.720],
  ["M9", 73.866, 48.720], ["M9", 74.666, 48.720], ["M9", 75.466, 48.720], ["M9", 73.866, 72.720],
  ["M9", 74.666, 72.720], ["M9", 75.466, 72.720], ["M9", 73.866, 74.720], ["M9", 74.666, 74.720],
  ["M9", 75.466, 74.720], ["M9", 73.866, 76.720], ["M9", 74.666, 76.720], ["M9", 75.466, 76.720],
  ["M9", 73.866, 78.720], ["M9", 74.666, 78.720], ["M9", 75.466, 78.720], ["M9", 73.866, 80.720],
  ["M9", 74.666, 80.720], ["M9", 75.466, 80.720], ["M9", 73.866, 82.720], ["M9", 74.666, 82.720],
  ["M9", 75.466, 82.720], ["M9", 73.866, 84.720], ["M9", 74.666, 84.720], ["M9", 75.466, 84.720],
  ["M9", 73.866, 86.720], ["M9", 74.666, 86.720], ["M9", 75.466, 86.720], ["M9", 73.866, 88.720],
  ["M9", 74.666, 88.720], ["M9", 75.466, 88.720], ["M9", 73.866, 112.720], ["M9", 74.666, 112.720],
  ["M9", 75.466, 112.720], ["M9", 73.866, 114.720], ["M9", 74.666, 114.720], ["M9", 75.466, 114.720],
  ["M9", 73.866, 116.720], ["M9", 74.666, 116.720], ["M9", 75.466, 116.720], ["M9", 73.866, 118.720],
  ["M9", 74.666, 118.720], ["M9", 75.466, 118.720], ["M9", 73.866, 120.720], ["M9", 74.666, 120.720],
  ["M9", 75.466, 120.720], ["M9", 73.866, 122.720], ["M9", 74.666, 122.720], ["M9", 75.466, 122.720],
  ["M9", 73.866, 124.720], ["M9", 74.666, 124.720], ["M9", 75.466, 124.720], ["M9", 73.866, 126.720],
  ["M9", 74.666, 126.720], ["M9", 75.466, 126.720], ["M9", 73.866, 128.720], ["M9", 74.666, 128.720],
  ["M9", 75.466, 128.720], ["M9", 73.866, 152.720], ["M9", 74.666, 152.720], ["M9", 75.466, 152.720],
  ["M9", 73.866, 154.720], ["M9", 74.666, 154.720], ["M9", 75.466, 154.720], ["M9", 73.866, 156.720],
  ["M9", 74.666, 156.720], ["M9", 75.466, 156.720], ["M9", 73.866, 158.720], ["M9", 74.666, 158.720],
  ["M9", 75.466, 158.720], ["M9", 73.866, 160.720], ["M9", 74.666, 160.720], ["M9", 75.466, 160.720],
  ["M9", 73.866, 162.720], ["M9", 74.666, 162.720], ["M9", 75.466, 162.720], ["M9", 73.866, 164.720],
  ["M9", 74.666, 164.720], ["M9", 75.466, 164.720], ["M9", 73.866, 166.720], ["M9", 74.666, 166.720],
  ["M9", 75.466, 166.720], ["M9", 73.866, 168.720], ["M9", 74.666, 168.720], ["M9", 75.466, 168.720],
  ["M9", 113.866, 32.720], ["M9", 114.666, 32.720], ["M9", 115.466, 32.720], ["M9", 113.866, 34.720],
  ["M9", 114.666, 34.720], ["M9", 115.466, 34.720], ["M9", 113.866, 36.720], ["M9", 114.666, 36.720],
  ["M9", 115.466, 36.720], ["M9", 113.866, 38.720], ["M9", 114.666, 38.720], ["M9", 115.466, 38.720],
  ["M9", 113.866, 40.720], ["M9", 114.666, 40.720], ["M9", 115.466, 40.720], ["M9", 113.866, 42.720],
  ["M9", 114.666, 42.720], ["M9", 115.466, 42.720], ["M9", 113.866, 44.720], ["M9", 114.666, 44.720],
  ["M9", 115.466, 44.720], ["M9", 113.866, 46.720], ["M9", 114.666, 46.720], ["M9", 115.466, 46.720],
  ["M9", 113.866, 48.720], ["M9", 114.666, 48.720], ["M9", 115.466, 48.720], ["M9", 113.866, 72.720],
  ["M9", 114.666, 72.720], ["M9", 115.466, 72.720], ["M9", 113.866, 74.720], ["M9", 114.666, 74.720],
  ["M9", 115.466, 74.720], ["M9", 113.866, 76.720], ["M9", 114.666, 76.720], ["M9", 115.466, 76.720],
  ["M9", 113.866, 78.720], ["M9", 114.666, 78.720], ["M9", 115.466, 78.720], ["M9", 113.866, 80.720],
  ["M9", 114.666, 80.720], ["M9", 115.466, 80.720], ["M9", 113.866, 82.720], ["M9", 114.666, 82.720],
  ["M9", 115.466, 82.720], ["M9", 113.866, 84.720], ["M9", 114.666, 84.720], ["M9", 115.466, 84.720],
  ["M9", 113.866, 86.720], ["M9", 114.666, 86.720], ["M9", 115.466, 86.720], ["M9", 113.866, 88.720],
  ["M9", 114.666, 88.720], ["M9", 115.466, 88.720], ["M9", 113.866, 112.720], ["M9", 114.666, 112.720],
  ["M9", 115.466, 112.720], ["M9", 113.866, 114.720], ["M9", 114.666, 114.720], ["M9", 115.466, 114.720],
  ["M9", 113.866, 116.720], ["M9", 114.666, 116.720], ["M9", 115.466, 116.720], ["M9", 113.866, 118.720],
  ["M9", 114.666, 118.720], ["M9", 115.466, 118.720], ["M9", 113.866, 120.720], ["M9", 114.666, 120.720],
  ["M9", 115.466, 120.720], ["M9", 113.866, 122.720], ["M9", 114.666, 122.720], ["M9", 115.466, 122.720],
  ["M9", 113.866, 124.720], ["M9", 114.666, 124.720], ["M9", 115.466, 124.720], ["M9", 113.866, 126.720],
  ["M9", 114.666, 126.720], ["M9", 115.466, 126.720], ["M9", 113.866, 128.720], ["M9", 114.666, 128.720],
  ["M9", 115.466, 128.720], ["M9", 113.866, 152.720], ["M9", 114.666, 152.720], ["M9", 115.466, 152.720],
  ["M9", 113.866, 154.720], ["M9", 114.666, 154.720], ["M9", 115.466, 154.720], ["M9", 113.866, 156.720],
  ["M9", 114.666, 156.720], ["M9", 115.466, 156.720], ["M9", 113.866, 158.720], ["M9", 114.666, 158.720],
  ["M9", 115.466, 158.720], ["M9", 113.866, 160.720], ["M9", 114.666, 160.720], ["M9", 115.466, 160.720],
  ["M9", 113.866, 162.720], ["M9", 114.666, 162.720], ["M9", 115.466, 162.720], ["M9", 113.866, 164.720],
  ["M9", 114.666, 164.720], ["M9", 115.466, 164.720], ["M9", 113.866, 166.720], ["M9", 114.666, 166.720],
  ["M9", 115.466, 166.720], ["M9", 113.866, 168.720], ["M9", 114.666, 168.720], ["M9", 115.466, 168.720],
  ["M9", 153.866, 32.720], ["M9", 154.666, 32.720], ["M9", 155.466, 32.720], ["M9", 153.866, 34.720],
  ["M9", 154.666, 34.720], ["M9", 155.466, 34.720], ["M9", 153.866, 36.720], ["M9", 154.666, 36.720],
  ["M9", 155.466, 36.720], ["M9", 153.866, 38.720], ["M9", 154.666, 38.720], ["M9", 155.466, 38.720],
  ["M9", 153.866, 40.720], ["M9", 154.666, 40.720], ["M9", 155.466, 40.720], ["M9", 153.866, 42.720],
  ["M9", 154.666, 42.720], ["M9", 155.466, 42.720], ["M9", 153.866, 44.720], ["M9", 154.666, 44.720],
  ["M9", 155.466, 44.720], ["M9", 153.866, 46.720], ["M9", 154.666, 46.720], ["M9", 155.466, 46.720],
  ["M9", 153.866, 48.720], ["M9", 154.666, 48.720], ["M9", 155.466, 48.720], ["M9", 153.866, 72.720],
  ["M9", 154.666, 72.720], ["M9", 155.466, 72.720], ["M9", 153.866, 74.720], ["M9", 154.666, 74.720],
  ["M9", 155.466, 74.720], ["M9", 153.866, 76.720], ["M9", 154.666, 76.720], ["M9", 155.466, 76.720],
  ["M9", 153.866, 78.720], ["M9", 154.666, 78.720], ["M9", 155.466, 78.720], ["M9", 153.866, 80.720],
  ["M9", 154.666, 80.720], ["M9", 155.466, 80.720], ["M9", 153.866, 82.720], ["M9", 154.666, 82.720],
  ["M9", 155.466, 82.720], ["M9", 153.866, 84.720], ["M9", 154.666, 84.720], ["M9", 155.466, 84.720],
  ["M9", 153.866, 86.720], ["M9", 154.666, 86.720], ["M9", 155.466, 86.720], ["M9", 153.866, 88.720],
  ["M9", 154.666, 88.720], ["M9", 155.466, 88.720], ["M9", 153.866, 112.720], ["M9", 154.666, 112.720],
  ["M9", 155.466, 112.720], ["M9", 153.866, 114.720], ["M9", 154.666, 114.720], ["M9", 155.466, 114.720],
  ["M9", 153.866, 116.720], ["M9", 154.666, 116.720], ["M9", 155.466, 116.720], ["M9", 153.866, 118.720],
  ["M9", 154.666, 118.720], ["M9", 155.466, 118.720], ["M9", 153.866, 120.720], ["M9", 154.666, 120.720],
  ["M9", 155.466, 120.720], ["M9", 153.866, 122.720], ["M9", 154.666, 122.720], ["M9", 155.466, 122.720],
  ["M9", 153.866, 124.720], ["M9", 154.666, 124.720], ["M9", 155.466, 124.720], ["M9", 153.866, 126.720],
  ["M9", 154.666, 126.720], ["M9", 155.466, 126.720], ["M9", 153.866, 128.720], ["M9", 154.666, 128.720],
  ["M9", 155.466, 128.720], ["M9", 153.866, 152.720], ["M9", 154.666, 152.720], ["M9", 155.466, 152.720],
  ["M9", 153.866, 154.720], ["M9", 154.666, 154.720], ["M9", 155.466, 154.720], ["M9", 153.866, 156.720],
  ["M9", 154.666, 156.720], ["M9", 155.466, 156.720], ["M9", 153.866, 158.720], ["M9", 154.666, 158.720],
  ["M9", 155.466, 158.720], ["M9", 153.866, 160.720], ["M9", 154.666, 160.720], ["M9", 155.466, 160.720],
  ["M9", 153.866, 162.720], ["M9", 154.666, 162.720], ["M9", 155.466, 162.720], ["M9", 153.866, 164.720],
  ["M9", 154.666, 164.720], ["M9", 155.466, 164.720], ["M9", 153.866, 166.720], ["M9", 154.666, 166.720],
  ["M9", 155.466, 166.720], ["M9", 153.866, 168.720], ["M9", 154.666, 168.720], ["M9", 155.466, 168.720],
  ["M9", 193.866, 32.720], ["M9", 194.666, 32.720], ["M9", 195.466, 32.720], ["M9", 193.866, 34.720],
  ["M9", 194.666, 34.720], ["M9", 195.466, 34.720], ["M9", 193.866, 36.720], ["M9", 194.666, 36.720],
  ["M9", 195.466, 36.720], ["M9", 193.866, 38.720], ["M9", 194.666, 38.720], ["M9", 195.466, 38.720],
  ["M9", 193.866, 40.720], ["M9", 194.666, 40.720], ["M9", 195.466, 40.720], ["M9", 193.866, 42.720],
  ["M9", 194.666, 42.720], ["M9", 195.466, 42.720], ["M9", 193.866, 44.720], ["M9", 194.666, 44.720],
  ["M9", 195.466, 44.720], ["M9", 193.866, 46.720], ["M9", 194.666, 46.720], ["M9", 195.466, 46.720],
  ["M9", 193.866, 48.720], ["M9", 194.666, 48.720], ["M9", 195.466, 48.720], ["M9", 193.866, 72.720],
  ["M9", 194.666, 72.720], ["M9", 195.466, 72.720], ["M9", 193.866, 74.720], ["M9", 194.666, 74.720],
  ["M9", 195.466, 74.720], ["M9", 193.866, 76.720], ["M9", 194.666, 76.720], ["M9", 195.466, 76.720],
  ["M9", 193.866, 78.720], ["M9", 194.666, 78.720], ["M9", 195.466, 78.720], ["M9", 193.866, 80.720],
  ["M9", 194.666, 80.720], ["M9", 195.466, 80.720], ["M9", 193.866, 82.720], ["M9", 194.666, 82.720],
  ["M9", 195.466, 82.720], ["M9", 193.866, 84.720], ["M9", 194.666, 84.720], ["M9", 195.466, 84.720],
  ["M9", 193.866, 86.720], ["M9", 194.666, 86.720], ["M9", 195.466, 86.720], ["M9", 193.866, 88.720],
  ["M9", 194.666, 88.720], ["M9", 195.466, 88.720], ["M9", 193.866, 112.720], ["M9", 194.666, 112.720],
  ["M9", 195.466, 112.720], ["M9", 193.866, 114.720], ["M9", 194.666, 114.720], ["M9", 195.466, 114.720],
  ["M9", 193.866, 116.720], ["M9", 194.666, 116.720], ["M9", 195.466, 116.720], ["M9", 193.866, 118.720],
  ["M9", 194.666, 118.720], ["M9", 195.466, 118.720], ["M9", 193.866, 120.720], ["M9", 194.666, 120.720],
  ["M9", 195.466, 120.720], ["M9", 193.866, 122.720], ["M9", 194.666, 122.720], ["M9", 195.466, 122.720],
  ["M9", 193.866, 124.720], ["M9", 194.666, 124.720], ["M9", 195.466, 124.720], ["M9", 193.866, 126.720],
  ["M9", 194.666, 126.720], ["M9", 195.466, 126.720], ["M9", 193.866, 128.720], ["M9", 194.666, 128.720],
  ["M9", 195.466, 128.720], ["M9", 193.866, 152.720], ["M9", 194.666, 152.720], ["M9", 195.466, 152.720],
  ["M9", 193.866, 154.720], ["M9", 194.666, 154.720], ["M9", 195.466, 154.720], ["M9", 193.866, 156.720],
  ["M9", 194.666, 156.720], ["M9", 195.466, 156.720], ["M9", 193.866, 158.720], ["M9", 194.666, 158.720],
  ["M9", 195.466, 158.720], ["M9", 193.866, 160.720], ["M9", 194.666, 160.720], ["M9", 195.466, 160.720],
  ["M9", 193.866, 162.720], ["M9", 194.666, 162.720], ["M9", 195.466, 162.720], ["M9", 193.866, 164.720],
  ["M9", 194.666, 164.720], ["M9", 195.466, 164.720], ["M9", 193.866, 166.720], ["M9", 194.666, 166.720],
  ["M9", 195.466, 166.720], ["M9", 193.866, 168.720], ["M9", 194.666, 168.720], ["M9", 195.466, 168.720],
  ["M9", 233.866, 32.720], ["M9", 234.666, 32.720], ["M9", 235.466, 32.720], ["M9", 233.866, 34.720],
  ["M9", 234.666, 34.720], ["M9", 235.466, 34.720], ["M9", 233.866, 36.720], ["M9", 234.666, 36.720],
  ["M9", 235.466, 36.720], ["M9", 233.866, 38.720], ["M9", 234.666, 38.720], ["M9", 235.466, 38.720],
  ["M9", 233.866, 40.720], ["M9", 234.666, 40.720], ["M9", 235.466, 40.720], ["M9", 233.866, 42.720],
  ["M9", 234.666, 42.720], ["M9", 235.466, 42.720], ["M9", 233.866, 44.720], ["M9", 234.666, 44.720],
  ["M9", 235.466, 44.720], ["M9", 233.866, 46.720], ["M9", 234.666, 46.720], ["M9", 235.466, 46.720],
  ["M9", 233.866, 48.720], ["M9", 234.666, 48.720], ["M9", 235.466, 48.720], ["M9", 233.866, 72.720],
  ["M9", 234.666, 72.720], ["M9", 235.466, 72.720], ["M9", 233.866, 74.720], ["M9", 234.666, 74.720],
  ["M9", 235.466, 74.720], ["M9", 233.866, 76.720], ["M9", 234.666, 76.720], ["M9", 235.466, 76.720],
  ["M9", 233.866, 78.720], ["M9", 234.666, 78.720], ["M9", 235.466, 78.720], ["M9", 233.866, 80.720],
  ["M9", 234.666, 80.720], ["M9", 235.466, 80.720], ["M9", 233.866, 82.720], ["M9", 234.666, 82.720],
  ["M9", 235.466, 82.720], ["M9", 233.866, 84.720], ["M9", 234.666, 84.720], ["M9", 235.466, 84.720],
  ["M9", 233.866, 86.720], ["M9", 234.666, 86.720], ["M9", 235.466, 86.720], ["M9", 233.866, 88.720],
  ["M9", 234.666, 88.720], ["M9", 235.466, 88.720], ["M9", 233.866, 112.720], ["M9", 234.666, 112.720],
  ["M9", 235.466, 112.720], ["M9", 233.866, 114.720], ["M9", 234.666, 114.720], ["M9", 235.466, 114.720],
  ["M9", 233.866, 116.720], ["M9", 234.666, 116.720], ["M9", 235.466, 116.720], ["M9", 233.866, 118.720],
  ["M9", 234.666, 118.720], ["M9", 235.466, 118.720], ["M9", 233.866, 120.720], ["M9", 234.666, 120.720],
  ["M9", 235.466, 120.720], ["M9", 233.866, 122.720], ["M9", 234.666, 122.720], ["M9", 235.466, 122.720],
  ["M9", 233.866, 124.720], ["M9", 234.666, 124.720], ["M9", 235.466, 124.720], ["M9", 233.866, 126.720],
  ["M9", 234.666, 126.720], ["M9", 235.466, 126.720], ["M9", 233.866, 128.720], ["M9", 234.666, 128.720],
  ["M9", 235.466, 128.720], ["M9", 233.866, 152.720], ["M9", 234.666, 152.720], ["M9", 235.466, 152.720],
  ["M9", 233.866, 154.720], ["M9", 234.666, 154.720], ["M9", 235.466, 154.720], ["M9", 233.866, 156.720],
  ["M9", 234.666, 156.720], ["M9", 235.466, 156.720], ["M9", 233.866, 158.720], ["M9", 234.666, 158.720],
  ["M9", 235.466, 158.720], ["M9", 233.866, 160.720], ["M9", 234.666, 160.720], ["M9", 235.466, 160.720],
  ["M9", 233.866, 162.720], ["M9", 234.666, 162.720], ["M9", 235.466, 162.720], ["M9", 233.866, 164.720],
  ["M9", 234.666, 164.720], ["M9", 235.466, 164.720], ["M9", 233.866, 166.720], ["M9", 234.666, 166.720],
  ["M9", 235.466, 166.720], ["M9", 233.866, 168.720], ["M9", 234.666, 168.720], ["M9", 235.466, 168.720],
  ["M9", 273.866, 32.720], ["M9", 274.666, 32.720], ["M9", 275.466, 32.720], ["M9", 273.866, 34.720],
  ["M9", 274.666, 34.720], ["M9", 275.466, 34.720], ["M9", 273.866, 36.720], ["M9", 274.666, 36.720],
  ["M9", 275.466, 36.720], ["M9", 273.866, 38.720], ["M9", 274.666, 38.720], ["M9", 275.466, 38.720],
  ["M9", 273.866, 40.720], ["M9", 274.666, 40.720], ["M9", 275.466, 40.720], ["M9", 273.866, 42.720],
  ["M9", 274.666, 42.720], ["M9", 275.466, 42.720], ["M9", 273.866, 44.720], ["M9", 274.666, 44.720],
  ["M9", 275.466, 44.720], ["M9", 273.866, 46.720], ["M9", 274.666, 46.720], ["M9", 275.466, 46.720],
  ["M9", 273.866, 48.720], ["M9", 274.666, 48.720], ["M9", 275.466, 48.720], ["M9", 273.866, 72.720],
  ["M9", 274.666, 72.720], ["M9", 275.466, 72.720], ["M9", 273.866, 74.720], ["M9", 274.666, 74.720],
  ["M9", 275.466, 74.720], ["M9", 273.866, 76.720], ["M9", 274.666, 76.720], ["M9", 275.466, 76.720],
  ["M9", 273.866, 78.720], ["M9", 274.666, 78.720], ["M9", 275.466, 78.720], ["M9", 273.866, 80.720],
  ["M9", 274.666, 80.720], ["M9", 275.466, 80.720], ["M9", 273.866, 82.720], ["M9", 274.666, 82.720],
  ["M9", 275.466, 82.720], ["M9", 273.866, 84.720], ["M9", 274.666, 84.720], ["M9", 275.466, 84.720],
  ["M9", 273.866, 86.720], ["M9", 274.666, 86.720], ["M9", 275.466, 86.720], ["M9", 273.866, 88.720],
  ["M9", 274.666, 88.720], ["M9", 275.466, 88.720], ["M9", 273.866, 112.720], ["M9", 274.666, 112.720],
  ["M9", 275.466, 112.720], ["M9", 273.866, 114.720], ["M9", 274.666, 114.720], ["M9", 275.466, 114.720],
  ["M9", 273.866, 116.720], ["M9", 274.666, 116.720], ["M9", 275.466, 116.720], ["M9", 273.866, 118.720],
  ["M9", 274.666, 118.720], ["M9", 275.466, 118.720], ["M9", 273.866, 120.720], ["M9", 274.666, 120.720],
  ["M9", 275.466, 120.720], ["M9", 273.866, 122.720], ["M9", 274.666, 122.720], ["M9", 275.466, 122.720],
  ["M9", 273.866, 124.720], ["M9", 274.666, 124.720], ["M9", 275.466, 124.720], ["M9", 273.866, 126.720],
  ["M9", 274.666, 126.720], ["M9", 275.466, 126.720], ["M9", 273.866, 128.720], ["M9", 274.666, 128.720],
  ["M9", 275.466, 128.720], ["M9", 273.866, 152.720], ["M9", 274.666, 152.720], ["M9", 275.466, 152.720],
  ["M9", 273.866, 154.720], ["M9", 274.666, 154.720], ["M9", 275.466, 154.720], ["M9", 273.866, 156.720],
  ["M9", 274.666, 156.720], ["M9", 275.466, 156.720], ["M9", 273.866, 158.720], ["M9", 274.666, 158.720],
  ["M9", 275.466, 158.720], ["M9", 273.866, 160.720], ["M9", 274.666, 160.720], ["M9", 275.466, 160.720],
  ["M9", 273.866, 162.720], ["M9", 274.666, 162.720], ["M9", 275.466, 162.720], ["M9", 273.866, 164.720],
  ["M9", 274.666, 164.720], ["M9", 275.466, 164.720], ["M9", 273.866, 166.720], ["M9", 274.666, 166.720],
  ["M9", 275.466, 166.720], ["M9", 273.866, 168.720], ["M9", 274.666, 168.720], ["M9", 275.466, 168.720]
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
