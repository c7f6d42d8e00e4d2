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
  ["M9", 13.86, 12.72], ["M9", 14.66, 12.72], ["M9", 15.46, 12.72], ["M9", 13.86, 14.72],
  ["M9", 14.66, 14.72], ["M9", 15.46, 14.72], ["M9", 13.86, 16.72], ["M9", 14.66, 16.72],
  ["M9", 15.46, 16.72], ["M9", 13.86, 18.72], ["M9", 14.66, 18.72], ["M9", 15.46, 18.72],
  ["M9", 13.86, 20.72], ["M9", 14.66, 20.72], ["M9", 15.46, 20.72], ["M9", 13.86, 22.72],
  ["M9", 14.66, 22.72], ["M9", 15.46, 22.72], ["M9", 13.86, 24.72], ["M9", 14.66, 24.72],
  ["M9", 15.46, 24.72], ["M9", 13.86, 26.72], ["M9", 14.66, 26.72], ["M9", 15.46, 26.72],
  ["M9", 13.86, 28.72], ["M9", 14.66, 28.72], ["M9", 15.46, 28.72], ["M9", 13.86, 52.72],
  ["M9", 14.66, 52.72], ["M9", 15.46, 52.72], ["M9", 13.86, 54.72], ["M9", 14.66, 54.72],
  ["M9", 15.46, 54.72], ["M9", 13.86, 56.72], ["M9", 14.66, 56.72], ["M9", 15.46, 56.72],
  ["M9", 13.86, 58.72], ["M9", 14.66, 58.72], ["M9", 15.46, 58.72], ["M9", 13.86, 60.72],
  ["M9", 14.66, 60.72], ["M9", 15.46, 60.72], ["M9", 13.86, 62.72], ["M9", 14.66, 62.72],
  ["M9", 15.46, 62.72], ["M9", 13.86, 64.72], ["M9", 14.66, 64.72], ["M9", 15.46, 64.72],
  ["M9", 13.86, 66.72], ["M9", 14.66, 66.72], ["M9", 15.46, 66.72], ["M9", 13.86, 68.72],
  ["M9", 14.66, 68.72], ["M9", 15.46, 68.72], ["M9", 13.86, 92.72], ["M9", 14.66, 92.72],
  ["M9", 15.46, 92.72], ["M9", 13.86, 94.72], ["M9", 14.66, 94.72], ["M9", 15.46, 94.72],
  ["M9", 13.86, 96.72], ["M9", 14.66, 96.72], ["M9", 15.46, 96.72], ["M9", 13.86, 98.72],
  ["M9", 14.66, 98.72], ["M9", 15.46, 98.72], ["M9", 13.86, 100.72], ["M9", 14.66, 100.72],
  ["M9", 15.46, 100.72], ["M9", 13.86, 102.72], ["M9", 14.66, 102.72], ["M9", 15.46, 102.72],
  ["M9", 13.86, 104.72], ["M9", 14.66, 104.72], ["M9", 15.46, 104.72], ["M9", 13.86, 106.72],
  ["M9", 14.66, 106.72], ["M9", 15.46, 106.72], ["M9", 13.86, 108.72], ["M9", 14.66, 108.72],
  ["M9", 15.46, 108.72], ["M9", 13.86, 132.72], ["M9", 14.66, 132.72], ["M9", 15.46, 132.72],
  ["M9", 13.86, 134.72], ["M9", 14.66, 134.72], ["M9", 15.46, 134.72], ["M9", 13.86, 136.72],
  ["M9", 14.66, 136.72], ["M9", 15.46, 136.72], ["M9", 13.86, 138.72], ["M9", 14.66, 138.72],
  ["M9", 15.46, 138.72], ["M9", 13.86, 140.72], ["M9", 14.66, 140.72], ["M9", 15.46, 140.72],
  ["M9", 13.86, 142.72], ["M9", 14.66, 142.72], ["M9", 15.46, 142.72], ["M9", 13.86, 144.72],
  ["M9", 14.66, 144.72], ["M9", 15.46, 144.72], ["M9", 13.86, 146.72], ["M9", 14.66, 146.72],
  ["M9", 15.46, 146.72], ["M9", 13.86, 148.72], ["M9", 14.66, 148.72], ["M9", 15.46, 148.72],
  ["M9", 53.86, 12.72], ["M9", 54.66, 12.72], ["M9", 55.46, 12.72], ["M9", 53.86, 14.72],
  ["M9", 54.66, 14.72], ["M9", 55.46, 14.72], ["M9", 53.86, 16.72], ["M9", 54.66, 16.72],
  ["M9", 55.46, 16.72], ["M9", 53.86, 18.72], ["M9", 54.66, 18.72], ["M9", 55.46, 18.72],
  ["M9", 53.86, 20.72], ["M9", 54.66, 20.72], ["M9", 55.46, 20.72], ["M9", 53.86, 22.72],
  ["M9", 54.66, 22.72], ["M9", 55.46, 22.72], ["M9", 53.86, 24.72], ["M9", 54.66, 24.72],
  ["M9", 55.46, 24.72], ["M9", 53.86, 26.72], ["M9", 54.66, 26.72], ["M9", 55.46, 26.72],
  ["M9", 53.86, 28.72], ["M9", 54.66, 28.72], ["M9", 55.46, 28.72], ["M9", 53.86, 52.72],
  ["M9", 54.66, 52.72], ["M9", 55.46, 52.72], ["M9", 53.86, 54.72], ["M9", 54.66, 54.72],
  ["M9", 55.46, 54.72], ["M9", 53.86, 56.72], ["M9", 54.66, 56.72], ["M9", 55.46, 56.72],
  ["M9", 53.86, 58.72], ["M9", 54.66, 58.72], ["M9", 55.46, 58.72], ["M9", 53.86, 60.72],
  ["M9", 54.66, 60.72], ["M9", 55.46, 60.72], ["M9", 53.86, 62.72], ["M9", 54.66, 62.72],
  ["M9", 55.46, 62.72], ["M9", 53.86, 64.72], ["M9", 54.66, 64.72], ["M9", 55.46, 64.72],
  ["M9", 53.86, 66.72], ["M9", 54.66, 66.72], ["M9", 55.46, 66.72], ["M9", 53.86, 68.72],
  ["M9", 54.66, 68.72], ["M9", 55.46, 68.72], ["M9", 53.86, 92.72], ["M9", 54.66, 92.72],
  ["M9", 55.46, 92.72], ["M9", 53.86, 94.72], ["M9", 54.66, 94.72], ["M9", 55.46, 94.72],
  ["M9", 53.86, 96.72], ["M9", 54.66, 96.72], ["M9", 55.46, 96.72], ["M9", 53.86, 98.72],
  ["M9", 54.66, 98.72], ["M9", 55.46, 98.72], ["M9", 53.86, 100.72], ["M9", 54.66, 100.72],
  ["M9", 55.46, 100.72], ["M9", 53.86, 102.72], ["M9", 54.66, 102.72], ["M9", 55.46, 102.72],
  ["M9", 53.86, 104.72], ["M9", 54.66, 104.72], ["M9", 55.46, 104.72], ["M9", 53.86, 106.72],
  ["M9", 54.66, 106.72], ["M9", 55.46, 106.72], ["M9", 53.86, 108.72], ["M9", 54.66, 108.72],
  ["M9", 55.46, 108.72], ["M9", 53.86, 132.72], ["M9", 54.66, 132.72], ["M9", 55.46, 132.72],
  ["M9", 53.86, 134.72], ["M9", 54.66, 134.72], ["M9", 55.46, 134.72], ["M9", 53.86, 136.72],
  ["M9", 54.66, 136.72], ["M9", 55.46, 136.72], ["M9", 53.86, 138.72], ["M9", 54.66, 138.72],
  ["M9", 55.46, 138.72], ["M9", 53.86, 140.72], ["M9", 54.66, 140.72], ["M9", 55.46, 140.72],
  ["M9", 53.86, 142.72], ["M9", 54.66, 142.72], ["M9", 55.46, 142.72], ["M9", 53.86, 144.72],
  ["M9", 54.66, 144.72], ["M9", 55.46, 144.72], ["M9", 53.86, 146.72], ["M9", 54.66, 146.72],
  ["M9", 55.46, 146.72], ["M9", 53.86, 148.72], ["M9", 54.66, 148.72], ["M9", 55.46, 148.72],
  ["M9", 93.86, 12.72], ["M9", 94.66, 12.72], ["M9", 95.46, 12.72], ["M9", 93.86, 14.72],
  ["M9", 94.66, 14.72], ["M9", 95.46, 14.72], ["M9", 93.86, 16.72], ["M9", 94.66, 16.72],
  ["M9", 95.46, 16.72], ["M9", 93.86, 18.72], ["M9", 94.66, 18.72], ["M9", 95.46, 18.72],
  ["M9", 93.86, 20.72], ["M9", 94.66, 20.72], ["M9", 95.46, 20.72], ["M9", 93.86, 22.72],
  ["M9", 94.66, 22.72], ["M9", 95.46, 22.72], ["M9", 93.86, 24.72], ["M9", 94.66, 24.72],
  ["M9", 95.46, 24.72], ["M9", 93.86, 26.72], ["M9", 94.66, 26.72], ["M9", 95.46, 26.72],
  ["M9", 93.86, 28.72], ["M9", 94.66, 28.72], ["M9", 95.46, 28.72], ["M9", 93.86, 52.72],
  ["M9", 94.66, 52.72], ["M9", 95.46, 52.72], ["M9", 93.86, 54.72], ["M9", 94.66, 54.72],
  ["M9", 95.46, 54.72], ["M9", 93.86, 56.72], ["M9", 94.66, 56.72], ["M9", 95.46, 56.72],
  ["M9", 93.86, 58.72], ["M9", 94.66, 58.72], ["M9", 95.46, 58.72], ["M9", 93.86, 60.72],
  ["M9", 94.66, 60.72], ["M9", 95.46, 60.72], ["M9", 93.86, 62.72], ["M9", 94.66, 62.72],
  ["M9", 95.46, 62.72], ["M9", 93.86, 64.72], ["M9", 94.66, 64.72], ["M9", 95.46, 64.72],
  ["M9", 93.86, 66.72], ["M9", 94.66, 66.72], ["M9", 95.46, 66.72], ["M9", 93.86, 68.72],
  ["M9", 94.66, 68.72], ["M9", 95.46, 68.72], ["M9", 93.86, 92.72], ["M9", 94.66, 92.72],
  ["M9", 95.46, 92.72], ["M9", 93.86, 94.72], ["M9", 94.66, 94.72], ["M9", 95.46, 94.72],
  ["M9", 93.86, 96.72], ["M9", 94.66, 96.72], ["M9", 95.46, 96.72], ["M9", 93.86, 98.72],
  ["M9", 94.66, 98.72], ["M9", 95.46, 98.72], ["M9", 93.86, 100.72], ["M9", 94.66, 100.72],
  ["M9", 95.46, 100.72], ["M9", 93.86, 102.72], ["M9", 94.66, 102.72], ["M9", 95.46, 102.72],
  ["M9", 93.86, 104.72], ["M9", 94.66, 104.72], ["M9", 95.46, 104.72], ["M9", 93.86, 106.72],
  ["M9", 94.66, 106.72], ["M9", 95.46, 106.72], ["M9", 93.86, 108.72], ["M9", 94.66, 108.72],
  ["M9", 95.46, 108.72], ["M9", 93.86, 132.72], ["M9", 94.66, 132.72], ["M9", 95.46, 132.72],
  ["M9", 93.86, 134.72], ["M9", 94.66, 134.72], ["M9", 95.46, 134.72], ["M9", 93.86, 136.72],
  ["M9", 94.66, 136.72], ["M9", 95.46, 136.72], ["M9", 93.86, 138.72], ["M9", 94.66, 138.72],
  ["M9", 95.46, 138.72], ["M9", 93.86, 140.72], ["M9", 94.66, 140.72], ["M9", 95.46, 140.72],
  ["M9", 93.86, 142.72], ["M9", 94.66, 142.72], ["M9", 95.46, 142.72], ["M9", 93.86, 144.72],
  ["M9", 94.66, 144.72], ["M9", 95.46, 144.72], ["M9", 93.86, 146.72], ["M9", 94.66, 146.72],
  ["M9", 95.46, 146.72], ["M9", 93.86, 148.72], ["M9", 94.66, 148.72], ["M9", 95.46, 148.72],
  ["M9", 133.86, 12.72], ["M9", 134.66, 12.72], ["M9", 135.46, 12.72], ["M9", 133.86, 14.72],
  ["M9", 134.66, 14.72], ["M9", 135.46, 14.72], ["M9", 133.86, 16.72], ["M9", 134.66, 16.72],
  ["M9", 135.46, 16.72], ["M9", 133.86, 18.72], ["M9", 134.66, 18.72], ["M9", 135.46, 18.72],
  ["M9", 133.86, 20.72], ["M9", 134.66, 20.72], ["M9", 135.46, 20.72], ["M9", 133.86, 22.72],
  ["M9", 134.66, 22.72], ["M9", 135.46, 22.72], ["M9", 133.86, 24.72], ["M9", 134.66, 24.72],
  ["M9", 135.46, 24.72], ["M9", 133.86, 26.72], ["M9", 134.66, 26.72], ["M9", 135.46, 26.72],
  ["M9", 133.86, 28.72], ["M9", 134.66, 28.72], ["M9", 135.46, 28.72], ["M9", 133.86, 52.72],
  ["M9", 134.66, 52.72], ["M9", 135.46, 52.72], ["M9", 133.86, 54.72], ["M9", 134.66, 54.72],
  ["M9", 135.46, 54.72], ["M9", 133.86, 56.72], ["M9", 134.66, 56.72], ["M9", 135.46, 56.72],
  ["M9", 133.86, 58.72], ["M9", 134.66, 58.72], ["M9", 135.46, 58.72], ["M9", 133.86, 60.72],
  ["M9", 134.66, 60.72], ["M9", 135.46, 60.72], ["M9", 133.86, 62.72], ["M9", 134.66, 62.72],
  ["M9", 135.46, 62.72], ["M9", 133.86, 64.72], ["M9", 134.66, 64.72], ["M9", 135.46, 64.72],
  ["M9", 133.86, 66.72], ["M9", 134.66, 66.72], ["M9", 135.46, 66.72], ["M9", 133.86, 68.72],
  ["M9", 134.66, 68.72], ["M9", 135.46, 68.72], ["M9", 133.86, 92.72], ["M9", 134.66, 92.72],
  ["M9", 135.46, 92.72], ["M9", 133.86, 94.72], ["M9", 134.66, 94.72], ["M9", 135.46, 94.72],
  ["M9", 133.86, 96.72], ["M9", 134.66, 96.72], ["M9", 135.46, 96.72], ["M9", 133.86, 98.72],
  ["M9", 134.66, 98.72], ["M9", 135.46, 98.72], ["M9", 133.86, 100.72], ["M9", 134.66, 100.72],
  ["M9", 135.46, 100.72], ["M9", 133.86, 102.72], ["M9", 134.66, 102.72], ["M9", 135.46, 102.72],
  ["M9", 133.86, 104.72], ["M9", 134.66, 104.72], ["M9", 135.46, 104.72], ["M9", 133.86, 106.72],
  ["M9", 134.66, 106.72], ["M9", 135.46, 106.72], ["M9", 133.86, 108.72], ["M9", 134.66, 108.72],
  ["M9", 135.46, 108.72], ["M9", 133.86, 132.72], ["M9", 134.66, 132.72], ["M9", 135.46, 132.72],
  ["M9", 133.86, 134.72], ["M9", 134.66, 134.72], ["M9", 135.46, 134.72], ["M9", 133.86, 136.72],
  ["M9", 134.66, 136.72], ["M9", 135.46, 136.72], ["M9", 133.86, 138.72], ["M9", 134.66, 138.72],
  ["M9", 135.46, 138.72], ["M9", 133.86, 140.72], ["M9", 134.66, 140.72], ["M9", 135.46, 140.72],
  ["M9", 133.86, 142.72], ["M9", 134.66, 142.72], ["M9", 135.46, 142.72], ["M9", 133.86, 144.72],
  ["M9", 134.66, 144.72], ["M9", 135.46, 144.72], ["M9", 133.86, 146.72], ["M9", 134.66, 146.72],
  ["M9", 135.46, 146.72], ["M9", 133.86, 148.72], ["M9", 134.66, 148.72], ["M9", 135.46, 148.72],
  ["M9", 173.86, 12.72], ["M9", 174.66, 12.72], ["M9", 175.46, 12.72], ["M9", 173.86, 14.72],
  ["M9", 174.66, 14.72], ["M9", 175.46, 14.72], ["M9", 173.86, 16.72], ["M9", 174.66, 16.72],
  ["M9", 175.46, 16.72], ["M9", 173.86, 18.72], ["M9", 174.66, 18.72], ["M9", 175.46, 18.72],
  ["M9", 173.86, 20.72], ["M9", 174.66, 20.72], ["M9", 175.46, 20.72], ["M9", 173.86, 22.72],
  ["M9", 174.66, 22.72], ["M9", 175.46, 22.72], ["M9", 173.86, 24.72], ["M9", 174.66, 24.72],
  ["M9", 175.46, 24.72], ["M9", 173.86, 26.72], ["M9", 174.66, 26.72], ["M9", 175.46, 26.72],
  ["M9", 173.86, 28.72], ["M9", 174.66, 28.72], ["M9", 175.46, 28.72], ["M9", 173.86, 52.72],
  ["M9", 174.66, 52.72], ["M9", 175.46, 52.72], ["M9", 173.86, 54.72], ["M9", 174.66, 54.72],
  ["M9", 175.46, 54.72], ["M9", 173.86, 56.72], ["M9", 174.66, 56.72], ["M9", 175.46, 56.72],
  ["M9", 173.86, 58.72], ["M9", 174.66, 58.72], ["M9", 175.46, 58.72], ["M9", 173.86, 60.72],
  ["M9", 174.66, 60.72], ["M9", 175.46, 60.72], ["M9", 173.86, 62.72], ["M9", 174.66, 62.72],
  ["M9", 175.46, 62.72], ["M9", 173.86, 64.72], ["M9", 174.66, 64.72], ["M9", 175.46, 64.72],
  ["M9", 173.86, 66.72], ["M9", 174.66, 66.72], ["M9", 175.46, 66.72], ["M9", 173.86, 68.72],
  ["M9", 174.66, 68.72], ["M9", 175.46, 68.72], ["M9", 173.86, 92.72], ["M9", 174.66, 92.72],
  ["M9", 175.46, 92.72], ["M9", 173.86, 94.72], ["M9", 174.66, 94.72], ["M9", 175.46, 94.72],
  ["M9", 173.86, 96.72], ["M9", 174.66, 96.72], ["M9", 175.46, 96.72], ["M9", 173.86, 98.72],
  ["M9", 174.66, 98.72], ["M9", 175.46, 98.72], ["M9", 173.86, 100.72], ["M9", 174.66, 100.72],
  ["M9", 175.46, 100.72], ["M9", 173.86, 102.72], ["M9", 174.66, 102.72], ["M9", 175.46, 102.72],
  ["M9", 173.86, 104.72], ["M9", 174.66, 104.72], ["M9", 175.46, 104.72], ["M9", 173.86, 106.72],
  ["M9", 174.66, 106.72], ["M9", 175.46, 106.72], ["M9", 173.86, 108.72], ["M9", 174.66, 108.72],
  ["M9", 175.46, 108.72], ["M9", 173.86, 132.72], ["M9", 174.66, 132.72], ["M9", 175.46, 132.72],
  ["M9", 173.86, 134.72], ["M9", 174.66, 134.72], ["M9", 175.46, 134.72], ["M9", 173.86, 136.72],
  ["M9", 174.66, 136.72], ["M9", 175.46, 136.72], ["M9", 173.86, 138.72], ["M9", 174.66, 138.72],
  ["M9", 175.46, 138.72], ["M9", 173.86, 140.72], ["M9", 174.66, 140.72], ["M9", 175.46, 140.72],
  ["M9", 173.86, 142.72], ["M9", 174.66, 142.72], ["M9", 175.46, 142.72], ["M9", 173.86, 144.72],
  ["M9", 174.66, 144.72], ["M9", 175.46, 144.72], ["M9", 173.86, 146.72], ["M9", 174.66, 146.72],
  ["M9", 175.46, 146.72], ["M9", 173.86, 148.72], ["M9", 174.66, 148.72], ["M9", 175.46, 148.72],
  ["M9", 213.86, 12.72], ["M9", 214.66, 12.72], ["M9", 215.46, 12.72], ["M9", 213.86, 14.72],
  ["M9", 214.66, 14.72], ["M9", 215.46, 14.72], ["M9", 213.86, 16.72], ["M9", 214.66, 16.72],
  ["M9", 215.46, 16.72], ["M9", 213.86, 18.72], ["M9", 214.66, 18.72], ["M9", 215.46, 18.72],
  ["M9", 213.86, 20.72], ["M9", 214.66, 20.72], ["M9", 215.46, 20.72], ["M9", 213.86, 22.72],
  ["M9", 214.66, 22.72], ["M9", 215.46, 22.72], ["M9", 213.86, 24.72], ["M9", 214.66, 24.72],
  ["M9", 215.46, 24.72], ["M9", 213.86, 26.72], ["M9", 214.66, 26.72], ["M9", 215.46, 26.72],
  ["M9", 213.86, 28.72], ["M9", 214.66, 28.72], ["M9", 215.46, 28.72], ["M9", 213.86, 52.72],
  ["M9", 214.66, 52.72], ["M9", 215.46, 52.72], ["M9", 213.86, 54.72], ["M9", 214.66, 54.72],
  ["M9", 215.46, 54.72], ["M9", 213.86, 56.72], ["M9", 214.66, 56.72], ["M9", 215.46, 56.72],
  ["M9", 213.86, 58.72], ["M9", 214.66, 58.72], ["M9", 215.46, 58.72], ["M9", 213.86, 60.72],
  ["M9", 214.66, 60.72], ["M9", 215.46, 60.72], ["M9", 213.86, 62.72], ["M9", 214.66, 62.72],
  ["M9", 215.46, 62.72], ["M9", 213.86, 64.72], ["M9", 214.66, 64.72], ["M9", 215.46, 64.72],
  ["M9", 213.86, 66.72], ["M9", 214.66, 66.72], ["M9", 215.46, 66.72], ["M9", 213.86, 68.72],
  ["M9", 214.66, 68.72], ["M9", 215.46, 68.72], ["M9", 213.86, 92.72], ["M9", 214.66, 92.72],
  ["M9", 215.46, 92.72], ["M9", 213.86, 94.72], ["M9", 214.66, 94.72], ["M9", 215.46, 94.72],
  ["M9", 213.86, 96.72], ["M9", 214.66, 96.72], ["M9", 215.46, 96.72], ["M9", 213.86, 98.72],
  ["M9", 214.66, 98.72], ["M9", 215.46, 98.72], ["M9", 213.86, 100.72], ["M9", 214.66, 100.72],
  ["M9", 215.46, 100.72], ["M9", 213.86, 102.72], ["M9", 214.66, 102.72], ["M9", 215.46, 102.72],
  ["M9", 213.86, 104.72], ["M9", 214.66, 104.72], ["M9", 215.46, 104.72], ["M9", 213.86, 106.72],
  ["M9", 214.66, 106.72], ["M9", 215.46, 106.72], ["M9", 213.86, 108.72], ["M9", 214.66, 108.72],
  ["M9", 215.46, 108.72], ["M9", 213.86, 132.72], ["M9", 214.66, 132.72], ["M9", 215.46, 132.72],
  ["M9", 213.86, 134.72], ["M9", 214.66, 134.72], ["M9", 215.46, 134.72], ["M9", 213.86, 136.72],
  ["M9", 214.66, 136.72], ["M9", 215.46, 136.72], ["M9", 213.86, 138.72], ["M9", 214.66, 138.72],
  ["M9", 215.46, 138.72], ["M9", 213.86, 140.72], ["M9", 214.66, 140.72], ["M9", 215.46, 140.72],
  ["M9", 213.86, 142.72], ["M9", 214.66, 142.72], ["M9", 215.46, 142.72], ["M9", 213.86, 144.72],
  ["M9", 214.66, 144.72], ["M9", 215.46, 144.72], ["M9", 213.86, 146.72], ["M9", 214.66, 146.72],
  ["M9", 215.46, 146.72], ["M9", 213.86, 148.72], ["M9", 214.66, 148.72], ["M9", 215.46, 148.72],
  ["M9", 253.86, 12.72], ["M9", 254.66, 12.72], ["M9", 255.46, 12.72], ["M9", 253.86, 14.72],
  ["M9", 254.66, 14.72], ["M9", 255.46, 14.72], ["M9", 253.86, 16.72], ["M9", 254.66, 16.72],
  ["M9", 255.46, 16.72], ["M9", 253.86, 18.72], ["M9", 254.66, 18.72], ["M9", 255.46, 18.72],
  ["M9", 253.86, 20.72], ["M9", 254.66, 20.72], ["M9", 255.46, 20.72], ["M9", 253.86, 22.72],
  ["M9", 254.66, 22.72], ["M9", 255.46, 22.72], ["M9", 253.86, 24.72], ["M9", 254.66, 24.72],
  ["M9", 255.46, 24.72], ["M9", 253.86, 26.72], ["M9", 254.66, 26.72], ["M9", 255.46, 26.72],
  ["M9", 253.86, 28.72], ["M9", 254.66, 28.72], ["M9", 255.46, 28.72], ["M9", 253.86, 52.72],
  ["M9", 254.66, 52.72], ["M9", 255.46, 52.72], ["M9", 253.86, 54.72], ["M9", 254.66, 54.72],
  ["M9", 255.46, 54.72], ["M9", 253.86, 56.72], ["M9", 254.66, 56.72], ["M9", 255.46, 56.72],
  ["M9", 253.86, 58.72], ["M9", 254.66, 58.72], ["M9", 255.46, 58.72], ["M9", 253.86, 60.72],
  ["M9", 254.66, 60.72], ["M9", 255.46, 60.72], ["M9", 253.86, 62.72], ["M9", 254.66, 62.72],
  ["M9", 255.46, 62.72], ["M9", 253.86, 64.72], ["M9", 254.66, 64.72], ["M9", 255.46, 64.72],
  ["M9", 253.86, 66.72], ["M9", 254.66, 66.72], ["M9", 255.46, 66.72], ["M9", 253.86, 68.72],
  ["M9", 254.66, 68.72], ["M9", 255.46, 68.72], ["M9", 253.86, 92.72], ["M9", 254.66, 92.72],
  ["M9", 255.46, 92.72], ["M9", 253.86, 94.72], ["M9", 254.66, 94.72], ["M9", 255.46, 94.72],
  ["M9", 253.86, 96.72], ["M9", 254.66, 96.72], ["M9", 255.46, 96.72], ["M9", 253.86, 98.72],
  ["M9", 254.66, 98.72], ["M9", 255.46, 98.72], ["M9", 253.86, 100.72], ["M9", 254.66, 100.72],
  ["M9", 255.46, 100.72], ["M9", 253.86, 102.72], ["M9", 254.66, 102.72], ["M9", 255.46, 102.72],
  ["M9", 253.86, 104.72], ["M9", 254.66, 104.72], ["M9", 255.46, 104.72], ["M9", 253.86, 106.72],
  ["M9", 254.66, 106.72], ["M9", 255.46, 106.72], ["M9", 253.86, 108.72], ["M9", 254.66, 108.72],
  ["M9", 255.46, 108.72], ["M9", 253.86, 132.72], ["M9", 254.66, 132.72], ["M9", 255.46, 132.72],
  ["M9", 253.86, 134.72], ["M9", 254.66, 134.72], ["M9", 255.46, 134.72], ["M9", 253.86, 136.72],
  ["M9", 254.66, 136.72], ["M9", 255.46, 136.72], ["M9", 253.86, 138.72], ["M9", 254.66, 138.72],
  ["M9", 255.46, 138.72], ["M9", 253.86, 140.72], ["M9", 254.66, 140.72], ["M9", 255.46, 140.72],
  ["M9", 253.86, 142.72], ["M9", 254.66, 142.72], ["M9", 255.46, 142.72], ["M9", 253.86, 144.72],
  ["M9", 254.66, 144.72], ["M9", 255.46, 144.72], ["M9", 253.86, 146.72], ["M9", 254.66, 146.72],
  ["M9", 255.46, 146.72], ["M9", 253.86, 148.72], ["M9", 254.66, 148.72], ["M9", 255.46, 148.72]
]
sources.VSS = [
  ["M9", 33.86, 32.72], ["M9", 34.66, 32.72], ["M9", 35.46, 32.72], ["M9", 33.86, 34.72],
  ["M9", 34.66, 34.72], ["M9", 35.46, 34.72], ["M9", 33.86, 36.72], ["M9", 34.66, 36.72],
  ["M9", 35.46, 36.72], ["M9", 33.86, 38.72], ["M9", 34.66, 38.72], ["M9", 35.46, 38.72],
  ["M9", 33.86, 40.72], ["M9", 34.66, 40.72], ["M9", 35.46, 40.72], ["M9", 33.86, 42.72],
  ["M9", 34.66, 42.72], ["M9", 35.46, 42.72], ["M9", 33.86, 44.72], ["M9", 34.66, 44.72],
  ["M9", 35.46, 44.72], ["M9", 33.86, 46.72], ["M9", 34.66, 46.72], ["M9", 35.46, 46.72],
  ["M9", 33.86, 48.72], ["M9", 34.66, 48.72], ["M9", 35.46, 48.72], ["M9", 33.86, 72.72],
  ["M9", 34.66, 72.72], ["M9", 35.46, 72.72], ["M9", 33.86, 74.72], ["M9", 34.66, 74.72],
  ["M9", 35.46, 74.72], ["M9", 33.86, 76.72], ["M9", 34.66, 76.72], ["M9", 35.46, 76.72],
  ["M9", 33.86, 78.72], ["M9", 34.66, 78.72], ["M9", 35.46, 78.72], ["M9", 33.86, 80.72],
  ["M9", 34.66, 80.72], ["M9", 35.46, 80.72], ["M9", 33.86, 82.72], ["M9", 34.66, 82.72],
  ["M9", 35.46, 82.72], ["M9", 33.86, 84.72], ["M9", 34.66, 84.72], ["M9", 35.46, 84.72],
  ["M9", 33.86, 86.72], ["M9", 34.66, 86.72], ["M9", 35.46, 86.72], ["M9", 33.86, 88.72],
  ["M9", 34.66, 88.72], ["M9", 35.46, 88.72], ["M9", 33.86, 112.72], ["M9", 34.66, 112.72],
  ["M9", 35.46, 112.72], ["M9", 33.86, 114.72], ["M9", 34.66, 114.72], ["M9", 35.46, 114.72],
  ["M9", 33.86, 116.72], ["M9", 34.66, 116.72], ["M9", 35.46, 116.72], ["M9", 33.86, 118.72],
  ["M9", 34.66, 118.72], ["M9", 35.46, 118.72], ["M9", 33.86, 120.72], ["M9", 34.66, 120.72],
  ["M9", 35.46, 120.72], ["M9", 33.86, 122.72], ["M9", 34.66, 122.72], ["M9", 35.46, 122.72],
  ["M9", 33.86, 124.72], ["M9", 34.66, 124.72], ["M9", 35.46, 124.72], ["M9", 33.86, 126.72],
  ["M9", 34.66, 126.72], ["M9", 35.46, 126.72], ["M9", 33.86, 128.72], ["M9", 34.66, 128.72],
  ["M9", 35.46, 128.72], ["M9", 33.86, 152.72], ["M9", 34.66, 152.72], ["M9", 35.46, 152.72],
  ["M9", 33.86, 154.72], ["M9", 34.66, 154.72], ["M9", 35.46, 154.72], ["M9", 33.86, 156.72],
  ["M9", 34.66, 156.72], ["M9", 35.46, 156.72], ["M9", 33.86, 158.72], ["M9", 34.66, 158.72],
  ["M9", 35.46, 158.72], ["M9", 33.86, 160.72], ["M9", 34.66, 160.72], ["M9", 35.46, 160.72],
  ["M9", 33.86, 162.72], ["M9", 34.66, 162.72], ["M9", 35.46, 162.72], ["M9", 33.86, 164.72],
  ["M9", 34.66, 164.72], ["M9", 35.46, 164.72], ["M9", 33.86, 166.72], ["M9", 34.66, 166.72],
  ["M9", 35.46, 166.72], ["M9", 33.86, 168.72], ["M9", 34.66, 168.72], ["M9", 35.46, 168.72],
  ["M9", 73.86, 32.72], ["M9", 74.66, 32.72], ["M9", 75.46, 32.72], ["M9", 73.86, 34.72],
  ["M9", 74.66, 34.72], ["M9", 75.46, 34.72], ["M9", 73.86, 36.72], ["M9", 74.66, 36.72],
  ["M9", 75.46, 36.72], ["M9", 73.86, 38.72], ["M9", 74.66, 38.72], ["M9", 75.46, 38.72],
  ["M9", 73.86, 40.72], ["M9", 74.66, 40.72], ["M9", 75.46, 40.72], ["M9", 73.86, 42.72],
  ["M9", 74.66, 42.72], ["M9", 75.46, 42.72], ["M9", 73.86, 44.72], ["M9", 74.66, 44.72],
  ["M9", 75.46, 44.72], ["M9", 73.86, 46.72], ["M9", 74.66, 46.72], ["M9", 75.46, 46.72],
  ["M9", 73.86, 48.72], ["M9", 74.66, 48.72], ["M9", 75.46, 48.72], ["M9", 73.86, 72.72],
  ["M9", 74.66, 72.72], ["M9", 75.46, 72.72], ["M9", 73.86, 74.72], ["M9", 74.66, 74.72],
  ["M9", 75.46, 74.72], ["M9", 73.86, 76.72], ["M9", 74.66, 76.72], ["M9", 75.46, 76.72],
  ["M9", 73.86, 78.72], ["M9", 74.66, 78.72], ["M9", 75.46, 78.72], ["M9", 73.86, 80.72],
  ["M9", 74.66, 80.72], ["M9", 75.46, 80.72], ["M9", 73.86, 82.72], ["M9", 74.66, 82.72],
  ["M9", 75.46, 82.72], ["M9", 73.86, 84.72], ["M9", 74.66, 84.72], ["M9", 75.46, 84.72],
  ["M9", 73.86, 86.72], ["M9", 74.66, 86.72], ["M9", 75.46, 86.72], ["M9", 73.86, 88.72],
  ["M9", 74.66, 88.72], ["M9", 75.46, 88.72], ["M9", 73.86, 112.72], ["M9", 74.66, 112.72],
  ["M9", 75.46, 112.72], ["M9", 73.86, 114.72], ["M9", 74.66, 114.72], ["M9", 75.46, 114.72],
  ["M9", 73.86, 116.72], ["M9", 74.66, 116.72], ["M9", 75.46, 116.72], ["M9", 73.86, 118.72],
  ["M9", 74.66, 118.72], ["M9", 75.46, 118.72], ["M9", 73.86, 120.72], ["M9", 74.66, 120.72],
  ["M9", 75.46, 120.72], ["M9", 73.86, 122.72], ["M9", 74.66, 122.72], ["M9", 75.46, 122.72],
  ["M9", 73.86, 124.72], ["M9", 74.66, 124.72], ["M9", 75.46, 124.72], ["M9", 73.86, 126.72],
  ["M9", 74.66, 126.72], ["M9", 75.46, 126.72], ["M9", 73.86, 128.72], ["M9", 74.66, 128.72],
  ["M9", 75.46, 128.72], ["M9", 73.86, 152.72], ["M9", 74.66, 152.72], ["M9", 75.46, 152.72],
  ["M9", 73.86, 154.72], ["M9", 74.66, 154.72], ["M9", 75.46, 154.72], ["M9", 73.86, 156.72],
  ["M9", 74.66, 156.72], ["M9", 75.46, 156.72], ["M9", 73.86, 158.72], ["M9", 74.66, 158.72],
  ["M9", 75.46, 158.72], ["M9", 73.86, 160.72], ["M9", 74.66, 160.72], ["M9", 75.46, 160.72],
  ["M9", 73.86, 162.72], ["M9", 74.66, 162.72], ["M9", 75.46, 162.72], ["M9", 73.86, 164.72],
  ["M9", 74.66, 164.72], ["M9", 75.46, 164.72], ["M9", 73.86, 166.72], ["M9", 74.66, 166.72],
  ["M9", 75.46, 166.72], ["M9", 73.86, 168.72], ["M9", 74.66, 168.72], ["M9", 75.46, 168.72],
  ["M9", 113.86, 32.72], ["M9", 114.66, 32.72], ["M9", 115.46, 32.72], ["M9", 113.86, 34.72],
  ["M9", 114.66, 34.72], ["M9", 115.46, 34.72], ["M9", 113.86, 36.72], ["M9", 114.66, 36.72],
  ["M9", 115.46, 36.72], ["M9", 113.86, 38.72], ["M9", 114.66, 38.72], ["M9", 115.46, 38.72],
  ["M9", 113.86, 40.72], ["M9", 114.66, 40.72], ["M9", 115.46, 40.72], ["M9", 113.86, 42.72],
  ["M9", 114.66, 42.72], ["M9", 115.46, 42.72], ["M9", 113.86, 44.72], ["M9", 114.66, 44.72],
  ["M9", 115.46, 44.72], ["M9", 113.86, 46.72], ["M9", 114.66, 46.72], ["M9", 115.46, 46.72],
  ["M9", 113.86, 48.72], ["M9", 114.66, 48.72], ["M9", 115.46, 48.72], ["M9", 113.86, 72.72],
  ["M9", 114.66, 72.72], ["M9", 115.46, 72.72], ["M9", 113.86, 74.72], ["M9", 114.66, 74.72],
  ["M9", 115.46, 74.72], ["M9", 113.86, 76.72], ["M9", 114.66, 76.72], ["M9", 115.46, 76.72],
  ["M9", 113.86, 78.72], ["M9", 114.66, 78.72], ["M9", 115.46, 78.72], ["M9", 113.86, 80.72],
  ["M9", 114.66, 80.72], ["M9", 115.46, 80.72], ["M9", 113.86, 82.72], ["M9", 114.66, 82.72],
  ["M9", 115.46, 82.72], ["M9", 113.86, 84.72], ["M9", 114.66, 84.72], ["M9", 115.46, 84.72],
  ["M9", 113.86, 86.72], ["M9", 114.66, 86.72], ["M9", 115.46, 86.72], ["M9", 113.86, 88.72],
  ["M9", 114.66, 88.72], ["M9", 115.46, 88.72], ["M9", 113.86, 112.72], ["M9", 114.66, 112.72],
  ["M9", 115.46, 112.72], ["M9", 113.86, 114.72], ["M9", 114.66, 114.72], ["M9", 115.46, 114.72],
  ["M9", 113.86, 116.72], ["M9", 114.66, 116.72], ["M9", 115.46, 116.72], ["M9", 113.86, 118.72],
  ["M9", 114.66, 118.72], ["M9", 115.46, 118.72], ["M9", 113.86, 120.72], ["M9", 114.66, 120.72],
  ["M9", 115.46, 120.72], ["M9", 113.86, 122.72], ["M9", 114.66, 122.72], ["M9", 115.46, 122.72],
  ["M9", 113.86, 124.72], ["M9", 114.66, 124.72], ["M9", 115.46, 124.72], ["M9", 113.86, 126.72],
  ["M9", 114.66, 126.72], ["M9", 115.46, 126.72], ["M9", 113.86, 128.72], ["M9", 114.66, 128.72],
  ["M9", 115.46, 128.72], ["M9", 113.86, 152.72], ["M9", 114.66, 152.72], ["M9", 115.46, 152.72],
  ["M9", 113.86, 154.72], ["M9", 114.66, 154.72], ["M9", 115.46, 154.72], ["M9", 113.86, 156.72],
  ["M9", 114.66, 156.72], ["M9", 115.46, 156.72], ["M9", 113.86, 158.72], ["M9", 114.66, 158.72],
  ["M9", 115.46, 158.72], ["M9", 113.86, 160.72], ["M9", 114.66, 160.72], ["M9", 115.46, 160.72],
  ["M9", 113.86, 162.72], ["M9", 114.66, 162.72], ["M9", 115.46, 162.72], ["M9", 113.86, 164.72],
  ["M9", 114.66, 164.72], ["M9", 115.46, 164.72], ["M9", 113.86, 166.72], ["M9", 114.66, 166.72],
  ["M9", 115.46, 166.72], ["M9", 113.86, 168.72], ["M9", 114.66, 168.72], ["M9", 115.46, 168.72],
  ["M9", 153.86, 32.72], ["M9", 154.66, 32.72], ["M9", 155.46, 32.72], ["M9", 153.86, 34.72],
  ["M9", 154.66, 34.72], ["M9", 155.46, 34.72], ["M9", 153.86, 36.72], ["M9", 154.66, 36.72],
  ["M9", 155.46, 36.72], ["M9", 153.86, 38.72], ["M9", 154.66, 38.72], ["M9", 155.46, 38.72],
  ["M9", 153.86, 40.72], ["M9", 154.66, 40.72], ["M9", 155.46, 40.72], ["M9", 153.86, 42.72],
  ["M9", 154.66, 42.72], ["M9", 155.46, 42.72], ["M9", 153.86, 44.72], ["M9", 154.66, 44.72],
  ["M9", 155.46, 44.72], ["M9", 153.86, 46.72], ["M9", 154.66, 46.72], ["M9", 155.46, 46.72],
  ["M9", 153.86, 48.72], ["M9", 154.66, 48.72], ["M9", 155.46, 48.72], ["M9", 153.86, 72.72],
  ["M9", 154.66, 72.72], ["M9", 155.46, 72.72], ["M9", 153.86, 74.72], ["M9", 154.66, 74.72],
  ["M9", 155.46, 74.72], ["M9", 153.86, 76.72], ["M9", 154.66, 76.72], ["M9", 155.46, 76.72],
  ["M9", 153.86, 78.72], ["M9", 154.66, 78.72], ["M9", 155.46, 78.72], ["M9", 153.86, 80.72],
  ["M9", 154.66, 80.72], ["M9", 155.46, 80.72], ["M9", 153.86, 82.72], ["M9", 154.66, 82.72],
  ["M9", 155.46, 82.72], ["M9", 153.86, 84.72], ["M9", 154.66, 84.72], ["M9", 155.46, 84.72],
  ["M9", 153.86, 86.72], ["M9", 154.66, 86.72], ["M9", 155.46, 86.72], ["M9", 153.86, 88.72],
  ["M9", 154.66, 88.72], ["M9", 155.46, 88.72], ["M9", 153.86, 112.72], ["M9", 154.66, 112.72],
  ["M9", 155.46, 112.72], ["M9", 153.86, 114.72], ["M9", 154.66, 114.72], ["M9", 155.46, 114.72],
  ["M9", 153.86, 116.72], ["M9", 154.66, 116.72], ["M9", 155.46, 116.72], ["M9", 153.86, 118.72],
  ["M9", 154.66, 118.72], ["M9", 155.46, 118.72], ["M9", 153.86, 120.72], ["M9", 154.66, 120.72],
  ["M9", 155.46, 120.72], ["M9", 153.86, 122.72], ["M9", 154.66, 122.72], ["M9", 155.46, 122.72],
  ["M9", 153.86, 124.72], ["M9", 154.66, 124.72], ["M9", 155.46, 124.72], ["M9", 153.86, 126.72],
  ["M9", 154.66, 126.72], ["M9", 155.46, 126.72], ["M9", 153.86, 128.72], ["M9", 154.66, 128.72],
  ["M9", 155.46, 128.72], ["M9", 153.86, 152.72], ["M9", 154.66, 152.72], ["M9", 155.46, 152.72],
  ["M9", 153.86, 154.72], ["M9", 154.66, 154.72], ["M9", 155.46, 154.72], ["M9", 153.86, 156.72],
  ["M9", 154.66, 156.72], ["M9", 155.46, 156.72], ["M9", 153.86, 158.72], ["M9", 154.66, 158.72],
  ["M9", 155.46, 158.72], ["M9", 153.86, 160.72], ["M9", 154.66, 160.72], ["M9", 155.46, 160.72],
  ["M9", 153.86, 162.72], ["M9", 154.66, 162.72], ["M9", 155.46, 162.72], ["M9", 153.86, 164.72],
  ["M9", 154.66, 164.72], ["M9", 155.46, 164.72], ["M9", 153.86, 166.72], ["M9", 154.66, 166.72],
  ["M9", 155.46, 166.72], ["M9", 153.86, 168.72], ["M9", 154.66, 168.72], ["M9", 155.46, 168.72],
  ["M9", 193.86, 32.72], ["M9", 194.66, 32.72], ["M9", 195.46, 32.72], ["M9", 193.86, 34.72],
  ["M9", 194.66, 34.72], ["M9", 195.46, 34.72], ["M9", 193.86, 36.72], ["M9", 194.66, 36.72],
  ["M9", 195.46, 36.72], ["M9", 193.86, 38.72], ["M9", 194.66, 38.72], ["M9", 195.46, 38.72],
  ["M9", 193.86, 40.72], ["M9", 194.66, 40.72], ["M9", 195.46, 40.72], ["M9", 193.86, 42.72],
  ["M9", 194.66, 42.72], ["M9", 195.46, 42.72], ["M9", 193.86, 44.72], ["M9", 194.66, 44.72],
  ["M9", 195.46, 44.72], ["M9", 193.86, 46.72], ["M9", 194.66, 46.72], ["M9", 195.46, 46.72],
  ["M9", 193.86, 48.72], ["M9", 194.66, 48.72], ["M9", 195.46, 48.72], ["M9", 193.86, 72.72],
  ["M9", 194.66, 72.72], ["M9", 195.46, 72.72], ["M9", 193.86, 74.72], ["M9", 194.66, 74.72],
  ["M9", 195.46, 74.72], ["M9", 193.86, 76.72], ["M9", 194.66, 76.72], ["M9", 195.46, 76.72],
  ["M9", 193.86, 78.72], ["M9", 194.66, 78.72], ["M9", 195.46, 78.72], ["M9", 193.86, 80.72],
  ["M9", 194.66, 80.72], ["M9", 195.46, 80.72], ["M9", 193.86, 82.72], ["M9", 194.66, 82.72],
  ["M9", 195.46, 82.72], ["M9", 193.86, 84.72], ["M9", 194.66, 84.72], ["M9", 195.46, 84.72],
  ["M9", 193.86, 86.72], ["M9", 194.66, 86.72], ["M9", 195.46, 86.72], ["M9", 193.86, 88.72],
  ["M9", 194.66, 88.72], ["M9", 195.46, 88.72], ["M9", 193.86, 112.72], ["M9", 194.66, 112.72],
  ["M9", 195.46, 112.72], ["M9", 193.86, 114.72], ["M9", 194.66, 114.72], ["M9", 195.46, 114.72],
  ["M9", 193.86, 116.72], ["M9", 194.66, 116.72], ["M9", 195.46, 116.72], ["M9", 193.86, 118.72],
  ["M9", 194.66, 118.72], ["M9", 195.46, 118.72], ["M9", 193.86, 120.72], ["M9", 194.66, 120.72],
  ["M9", 195.46, 120.72], ["M9", 193.86, 122.72], ["M9", 194.66, 122.72], ["M9", 195.46, 122.72],
  ["M9", 193.86, 124.72], ["M9", 194.66, 124.72], ["M9", 195.46, 124.72], ["M9", 193.86, 126.72],
  ["M9", 194.66, 126.72], ["M9", 195.46, 126.72], ["M9", 193.86, 128.72], ["M9", 194.66, 128.72],
  ["M9", 195.46, 128.72], ["M9", 193.86, 152.72], ["M9", 194.66, 152.72], ["M9", 195.46, 152.72],
  ["M9", 193.86, 154.72], ["M9", 194.66, 154.72], ["M9", 195.46, 154.72], ["M9", 193.86, 156.72],
  ["M9", 194.66, 156.72], ["M9", 195.46, 156.72], ["M9", 193.86, 158.72], ["M9", 194.66, 158.72],
  ["M9", 195.46, 158.72], ["M9", 193.86, 160.72], ["M9", 194.66, 160.72], ["M9", 195.46, 160.72],
  ["M9", 193.86, 162.72], ["M9", 194.66, 162.72], ["M9", 195.46, 162.72], ["M9", 193.86, 164.72],
  ["M9", 194.66, 164.72], ["M9", 195.46, 164.72], ["M9", 193.86, 166.72], ["M9", 194.66, 166.72],
  ["M9", 195.46, 166.72], ["M9", 193.86, 168.72], ["M9", 194.66, 168.72], ["M9", 195.46, 168.72],
  ["M9", 233.86, 32.72], ["M9", 234.66, 32.72], ["M9", 235.46, 32.72], ["M9", 233.86, 34.72],
  ["M9", 234.66, 34.72], ["M9", 235.46, 34.72], ["M9", 233.86, 36.72], ["M9", 234.66, 36.72],
  ["M9", 235.46, 36.72], ["M9", 233.86, 38.72], ["M9", 234.66, 38.72], ["M9", 235.46, 38.72],
  ["M9", 233.86, 40.72], ["M9", 234.66, 40.72], ["M9", 235.46, 40.72], ["M9", 233.86, 42.72],
  ["M9", 234.66, 42.72], ["M9", 235.46, 42.72], ["M9", 233.86, 44.72], ["M9", 234.66, 44.72],
  ["M9", 235.46, 44.72], ["M9", 233.86, 46.72], ["M9", 234.66, 46.72], ["M9", 235.46, 46.72],
  ["M9", 233.86, 48.72], ["M9", 234.66, 48.72], ["M9", 235.46, 48.72], ["M9", 233.86, 72.72],
  ["M9", 234.66, 72.72], ["M9", 235.46, 72.72], ["M9", 233.86, 74.72], ["M9", 234.66, 74.72],
  ["M9", 235.46, 74.72], ["M9", 233.86, 76.72], ["M9", 234.66, 76.72], ["M9", 235.46, 76.72],
  ["M9", 233.86, 78.72], ["M9", 234.66, 78.72], ["M9", 235.46, 78.72], ["M9", 233.86, 80.72],
  ["M9", 234.66, 80.72], ["M9", 235.46, 80.72], ["M9", 233.86, 82.72], ["M9", 234.66, 82.72],
  ["M9", 235.46, 82.72], ["M9", 233.86, 84.72], ["M9", 234.66, 84.72], ["M9", 235.46, 84.72],
  ["M9", 233.86, 86.72], ["M9", 234.66, 86.72], ["M9", 235.46, 86.72], ["M9", 233.86, 88.72],
  ["M9", 234.66, 88.72], ["M9", 235.46, 88.72], ["M9", 233.86, 112.72], ["M9", 234.66, 112.72],
  ["M9", 235.46, 112.72], ["M9", 233.86, 114.72], ["M9", 234.66, 114.72], ["M9", 235.46, 114.72],
  ["M9", 233.86, 116.72], ["M9", 234.66, 116.72], ["M9", 235.46, 116.72], ["M9", 233.86, 118.72],
  ["M9", 234.66, 118.72], ["M9", 235.46, 118.72], ["M9", 233.86, 120.72], ["M9", 234.66, 120.72],
  ["M9", 235.46, 120.72], ["M9", 233.86, 122.72], ["M9", 234.66, 122.72], ["M9", 235.46, 122.72],
  ["M9", 233.86, 124.72], ["M9", 234.66, 124.72], ["M9", 235.46, 124.72], ["M9", 233.86, 126.72],
  ["M9", 234.66, 126.72], ["M9", 235.46, 126.72], ["M9", 233.86, 128.72], ["M9", 234.66, 128.72],
  ["M9", 235.46, 128.72], ["M9", 233.86, 152.72], ["M9", 234.66, 152.72], ["M9", 235.46, 152.72],
  ["M9", 233.86, 154.72], ["M9", 234.66, 154.72], ["M9", 235.46, 154.72], ["M9", 233.86, 156.72],
  ["M9", 234.66, 156.72], ["M9", 235.46, 156.72], ["M9", 233.86, 158.72], ["M9", 234.66, 158.72],
  ["M9", 235.46, 158.72], ["M9", 233.86, 160.72], ["M9", 234.66, 160.72], ["M9", 235.46, 160.72],
  ["M9", 233.86, 162.72], ["M9", 234.66, 162.72], ["M9", 235.46, 162.72], ["M9", 233.86, 164.72],
  ["M9", 234.66, 164.72], ["M9", 235.46, 164.72], ["M9", 233.86, 166.72], ["M9", 234.66, 166.72],
  ["M9", 235.46, 166.72], ["M9", 233.86, 168.72], ["M9", 234.66, 168.72], ["M9", 235.46, 168.72],
  ["M9", 273.86, 32.72], ["M9", 274.66, 32.72], ["M9", 275.46, 32.72], ["M9", 273.86, 34.72],
  ["M9", 274.66, 34.72], ["M9", 275.46, 34.72], ["M9", 273.86, 36.72], ["M9", 274.66, 36.72],
  ["M9", 275.46, 36.72], ["M9", 273.86, 38.72], ["M9", 274.66, 38.72], ["M9", 275.46, 38.72],
  ["M9", 273.86, 40.72], ["M9", 274.66, 40.72], ["M9", 275.46, 40.72], ["M9", 273.86, 42.72],
  ["M9", 274.66, 42.72], ["M9", 275.46, 42.72], ["M9", 273.86, 44.72], ["M9", 274.66, 44.72],
  ["M9", 275.46, 44.72], ["M9", 273.86, 46.72], ["M9", 274.66, 46.72], ["M9", 275.46, 46.72],
  ["M9", 273.86, 48.72], ["M9", 274.66, 48.72], ["M9", 275.46, 48.72], ["M9", 273.86, 72.72],
  ["M9", 274.66, 72.72], ["M9", 275.46, 72.72], ["M9", 273.86, 74.72], ["M9", 274.66, 74.72],
  ["M9", 275.46, 74.72], ["M9", 273.86, 76.72], ["M9", 274.66, 76.72], ["M9", 275.46, 76.72],
  ["M9", 273.86, 78.72], ["M9", 274.66, 78.72], ["M9", 275.46, 78.72], ["M9", 273.86, 80.72],
  ["M9", 274.66, 80.72], ["M9", 275.46, 80.72], ["M9", 273.86, 82.72], ["M9", 274.66, 82.72],
  ["M9", 275.46, 82.72], ["M9", 273.86, 84.72], ["M9", 274.66, 84.72], ["M9", 275.46, 84.72],
  ["M9", 273.86, 86.72], ["M9", 274.66, 86.72], ["M9", 275.46, 86.72], ["M9", 273.86, 88.72],
  ["M9", 274.66, 88.72], ["M9", 275.46, 88.72], ["M9", 273.86, 112.72], ["M9", 274.66, 112.72],
  ["M9", 275.46, 112.72], ["M9", 273.86, 114.72], ["M9", 274.66, 114.72], ["M9", 275.46, 114.72],
  ["M9", 273.86, 116.72], ["M9", 274.66, 116.72], ["M9", 275.46, 116.72], ["M9", 273.86, 118.72],
  ["M9", 274.66, 118.72], ["M9", 275.46, 118.72], ["M9", 273.86, 120.72], ["M9", 274.66, 120.72],
  ["M9", 275.46, 120.72], ["M9", 273.86, 122.72], ["M9", 274.66, 122.72], ["M9", 275.46, 122.72],
  ["M9", 273.86, 124.72], ["M9", 274.66, 124.72], ["M9", 275.46, 124.72], ["M9", 273.86, 126.72],
  ["M9", 274.66, 126.72], ["M9", 275.46, 126.72], ["M9", 273.86, 128.72], ["M9", 274.66, 128.72],
  ["M9", 275.46, 128.72], ["M9", 273.86, 152.72], ["M9", 274.66, 152.72], ["M9", 275.46, 152.72],
  ["M9", 273.86, 154.72], ["M9", 274.66, 154.72], ["M9", 275.46, 154.72], ["M9", 273.86, 156.72],
  ["M9", 274.66, 156.72], ["M9", 275.46, 156.72], ["M9", 273.86, 158.72], ["M9", 274.66, 158.72],
  ["M9", 275.46, 158.72], ["M9", 273.86, 160.72], ["M9", 274.66, 160.72], ["M9", 275.46, 160.72],
  ["M9", 273.86, 162.72], ["M9", 274.66, 162.72], ["M9", 275.46, 162.72], ["M9", 273.86, 164.72],
  ["M9", 274.66, 164.72], ["M9", 275.46, 164.72], ["M9", 273.86, 166.72], ["M9", 274.66, 166.72],
  ["M9", 275.46, 166.72], ["M9", 273.86, 168.72], ["M9", 274.66, 168.72], ["M9", 275.46, 168.72]
]
# Feed points: end
