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
# VDD and VSS bumps on M9, each net on a 40 um grid centred on the die, VSS offset by 20 um in
# x and y. A bump is a 16 um pad over one M9 strap of its net, fed at nine points along the
# strap under it. VDD bumps stand at x = 14.66 + 40i, y = 20.72 + 40j and VSS bumps at
# x = 31.46 + 40i (its strap, 3.2 um west of the pad's middle), y = 40.72 + 40j, i = 0..6, j = 0..3.
[power]
sources.VDD = [
  ["M9", 14.66, 12.72], ["M9", 14.66, 14.72], ["M9", 14.66, 16.72], ["M9", 14.66, 18.72],
  ["M9", 14.66, 20.72], ["M9", 14.66, 22.72], ["M9", 14.66, 24.72], ["M9", 14.66, 26.72],
  ["M9", 14.66, 28.72], ["M9", 14.66, 52.72], ["M9", 14.66, 54.72], ["M9", 14.66, 56.72],
  ["M9", 14.66, 58.72], ["M9", 14.66, 60.72], ["M9", 14.66, 62.72], ["M9", 14.66, 64.72],
  ["M9", 14.66, 66.72], ["M9", 14.66, 68.72], ["M9", 14.66, 92.72], ["M9", 14.66, 94.72],
  ["M9", 14.66, 96.72], ["M9", 14.66, 98.72], ["M9", 14.66, 100.72], ["M9", 14.66, 102.72],
  ["M9", 14.66, 104.72], ["M9", 14.66, 106.72], ["M9", 14.66, 108.72], ["M9", 14.66, 132.72],
  ["M9", 14.66, 134.72], ["M9", 14.66, 136.72], ["M9", 14.66, 138.72], ["M9", 14.66, 140.72],
  ["M9", 14.66, 142.72], ["M9", 14.66, 144.72], ["M9", 14.66, 146.72], ["M9", 14.66, 148.72],
  ["M9", 54.66, 12.72], ["M9", 54.66, 14.72], ["M9", 54.66, 16.72], ["M9", 54.66, 18.72],
  ["M9", 54.66, 20.72], ["M9", 54.66, 22.72], ["M9", 54.66, 24.72], ["M9", 54.66, 26.72],
  ["M9", 54.66, 28.72], ["M9", 54.66, 52.72], ["M9", 54.66, 54.72], ["M9", 54.66, 56.72],
  ["M9", 54.66, 58.72], ["M9", 54.66, 60.72], ["M9", 54.66, 62.72], ["M9", 54.66, 64.72],
  ["M9", 54.66, 66.72], ["M9", 54.66, 68.72], ["M9", 54.66, 92.72], ["M9", 54.66, 94.72],
  ["M9", 54.66, 96.72], ["M9", 54.66, 98.72], ["M9", 54.66, 100.72], ["M9", 54.66, 102.72],
  ["M9", 54.66, 104.72], ["M9", 54.66, 106.72], ["M9", 54.66, 108.72], ["M9", 54.66, 132.72],
  ["M9", 54.66, 134.72], ["M9", 54.66, 136.72], ["M9", 54.66, 138.72], ["M9", 54.66, 140.72],
  ["M9", 54.66, 142.72], ["M9", 54.66, 144.72], ["M9", 54.66, 146.72], ["M9", 54.66, 148.72],
  ["M9", 94.66, 12.72], ["M9", 94.66, 14.72], ["M9", 94.66, 16.72], ["M9", 94.66, 18.72],
  ["M9", 94.66, 20.72], ["M9", 94.66, 22.72], ["M9", 94.66, 24.72], ["M9", 94.66, 26.72],
  ["M9", 94.66, 28.72], ["M9", 94.66, 52.72], ["M9", 94.66, 54.72], ["M9", 94.66, 56.72],
  ["M9", 94.66, 58.72], ["M9", 94.66, 60.72], ["M9", 94.66, 62.72], ["M9", 94.66, 64.72],
  ["M9", 94.66, 66.72], ["M9", 94.66, 68.72], ["M9", 94.66, 92.72], ["M9", 94.66, 94.72],
  ["M9", 94.66, 96.72], ["M9", 94.66, 98.72], ["M9", 94.66, 100.72], ["M9", 94.66, 102.72],
  ["M9", 94.66, 104.72], ["M9", 94.66, 106.72], ["M9", 94.66, 108.72], ["M9", 94.66, 132.72],
  ["M9", 94.66, 134.72], ["M9", 94.66, 136.72], ["M9", 94.66, 138.72], ["M9", 94.66, 140.72],
  ["M9", 94.66, 142.72], ["M9", 94.66, 144.72], ["M9", 94.66, 146.72], ["M9", 94.66, 148.72],
  ["M9", 134.66, 12.72], ["M9", 134.66, 14.72], ["M9", 134.66, 16.72], ["M9", 134.66, 18.72],
  ["M9", 134.66, 20.72], ["M9", 134.66, 22.72], ["M9", 134.66, 24.72], ["M9", 134.66, 26.72],
  ["M9", 134.66, 28.72], ["M9", 134.66, 52.72], ["M9", 134.66, 54.72], ["M9", 134.66, 56.72],
  ["M9", 134.66, 58.72], ["M9", 134.66, 60.72], ["M9", 134.66, 62.72], ["M9", 134.66, 64.72],
  ["M9", 134.66, 66.72], ["M9", 134.66, 68.72], ["M9", 134.66, 92.72], ["M9", 134.66, 94.72],
  ["M9", 134.66, 96.72], ["M9", 134.66, 98.72], ["M9", 134.66, 100.72], ["M9", 134.66, 102.72],
  ["M9", 134.66, 104.72], ["M9", 134.66, 106.72], ["M9", 134.66, 108.72], ["M9", 134.66, 132.72],
  ["M9", 134.66, 134.72], ["M9", 134.66, 136.72], ["M9", 134.66, 138.72], ["M9", 134.66, 140.72],
  ["M9", 134.66, 142.72], ["M9", 134.66, 144.72], ["M9", 134.66, 146.72], ["M9", 134.66, 148.72],
  ["M9", 174.66, 12.72], ["M9", 174.66, 14.72], ["M9", 174.66, 16.72], ["M9", 174.66, 18.72],
  ["M9", 174.66, 20.72], ["M9", 174.66, 22.72], ["M9", 174.66, 24.72], ["M9", 174.66, 26.72],
  ["M9", 174.66, 28.72], ["M9", 174.66, 52.72], ["M9", 174.66, 54.72], ["M9", 174.66, 56.72],
  ["M9", 174.66, 58.72], ["M9", 174.66, 60.72], ["M9", 174.66, 62.72], ["M9", 174.66, 64.72],
  ["M9", 174.66, 66.72], ["M9", 174.66, 68.72], ["M9", 174.66, 92.72], ["M9", 174.66, 94.72],
  ["M9", 174.66, 96.72], ["M9", 174.66, 98.72], ["M9", 174.66, 100.72], ["M9", 174.66, 102.72],
  ["M9", 174.66, 104.72], ["M9", 174.66, 106.72], ["M9", 174.66, 108.72], ["M9", 174.66, 132.72],
  ["M9", 174.66, 134.72], ["M9", 174.66, 136.72], ["M9", 174.66, 138.72], ["M9", 174.66, 140.72],
  ["M9", 174.66, 142.72], ["M9", 174.66, 144.72], ["M9", 174.66, 146.72], ["M9", 174.66, 148.72],
  ["M9", 214.66, 12.72], ["M9", 214.66, 14.72], ["M9", 214.66, 16.72], ["M9", 214.66, 18.72],
  ["M9", 214.66, 20.72], ["M9", 214.66, 22.72], ["M9", 214.66, 24.72], ["M9", 214.66, 26.72],
  ["M9", 214.66, 28.72], ["M9", 214.66, 52.72], ["M9", 214.66, 54.72], ["M9", 214.66, 56.72],
  ["M9", 214.66, 58.72], ["M9", 214.66, 60.72], ["M9", 214.66, 62.72], ["M9", 214.66, 64.72],
  ["M9", 214.66, 66.72], ["M9", 214.66, 68.72], ["M9", 214.66, 92.72], ["M9", 214.66, 94.72],
  ["M9", 214.66, 96.72], ["M9", 214.66, 98.72], ["M9", 214.66, 100.72], ["M9", 214.66, 102.72],
  ["M9", 214.66, 104.72], ["M9", 214.66, 106.72], ["M9", 214.66, 108.72], ["M9", 214.66, 132.72],
  ["M9", 214.66, 134.72], ["M9", 214.66, 136.72], ["M9", 214.66, 138.72], ["M9", 214.66, 140.72],
  ["M9", 214.66, 142.72], ["M9", 214.66, 144.72], ["M9", 214.66, 146.72], ["M9", 214.66, 148.72],
  ["M9", 254.66, 12.72], ["M9", 254.66, 14.72], ["M9", 254.66, 16.72], ["M9", 254.66, 18.72],
  ["M9", 254.66, 20.72], ["M9", 254.66, 22.72], ["M9", 254.66, 24.72], ["M9", 254.66, 26.72],
  ["M9", 254.66, 28.72], ["M9", 254.66, 52.72], ["M9", 254.66, 54.72], ["M9", 254.66, 56.72],
  ["M9", 254.66, 58.72], ["M9", 254.66, 60.72], ["M9", 254.66, 62.72], ["M9", 254.66, 64.72],
  ["M9", 254.66, 66.72], ["M9", 254.66, 68.72], ["M9", 254.66, 92.72], ["M9", 254.66, 94.72],
  ["M9", 254.66, 96.72], ["M9", 254.66, 98.72], ["M9", 254.66, 100.72], ["M9", 254.66, 102.72],
  ["M9", 254.66, 104.72], ["M9", 254.66, 106.72], ["M9", 254.66, 108.72], ["M9", 254.66, 132.72],
  ["M9", 254.66, 134.72], ["M9", 254.66, 136.72], ["M9", 254.66, 138.72], ["M9", 254.66, 140.72],
  ["M9", 254.66, 142.72], ["M9", 254.66, 144.72], ["M9", 254.66, 146.72], ["M9", 254.66, 148.72],
]
sources.VSS = [
  ["M9", 31.46, 32.72], ["M9", 31.46, 34.72], ["M9", 31.46, 36.72], ["M9", 31.46, 38.72],
  ["M9", 31.46, 40.72], ["M9", 31.46, 42.72], ["M9", 31.46, 44.72], ["M9", 31.46, 46.72],
  ["M9", 31.46, 48.72], ["M9", 31.46, 72.72], ["M9", 31.46, 74.72], ["M9", 31.46, 76.72],
  ["M9", 31.46, 78.72], ["M9", 31.46, 80.72], ["M9", 31.46, 82.72], ["M9", 31.46, 84.72],
  ["M9", 31.46, 86.72], ["M9", 31.46, 88.72], ["M9", 31.46, 112.72], ["M9", 31.46, 114.72],
  ["M9", 31.46, 116.72], ["M9", 31.46, 118.72], ["M9", 31.46, 120.72], ["M9", 31.46, 122.72],
  ["M9", 31.46, 124.72], ["M9", 31.46, 126.72], ["M9", 31.46, 128.72], ["M9", 31.46, 152.72],
  ["M9", 31.46, 154.72], ["M9", 31.46, 156.72], ["M9", 31.46, 158.72], ["M9", 31.46, 160.72],
  ["M9", 31.46, 162.72], ["M9", 31.46, 164.72], ["M9", 31.46, 166.72], ["M9", 31.46, 168.72],
  ["M9", 71.46, 32.72], ["M9", 71.46, 34.72], ["M9", 71.46, 36.72], ["M9", 71.46, 38.72],
  ["M9", 71.46, 40.72], ["M9", 71.46, 42.72], ["M9", 71.46, 44.72], ["M9", 71.46, 46.72],
  ["M9", 71.46, 48.72], ["M9", 71.46, 72.72], ["M9", 71.46, 74.72], ["M9", 71.46, 76.72],
  ["M9", 71.46, 78.72], ["M9", 71.46, 80.72], ["M9", 71.46, 82.72], ["M9", 71.46, 84.72],
  ["M9", 71.46, 86.72], ["M9", 71.46, 88.72], ["M9", 71.46, 112.72], ["M9", 71.46, 114.72],
  ["M9", 71.46, 116.72], ["M9", 71.46, 118.72], ["M9", 71.46, 120.72], ["M9", 71.46, 122.72],
  ["M9", 71.46, 124.72], ["M9", 71.46, 126.72], ["M9", 71.46, 128.72], ["M9", 71.46, 152.72],
  ["M9", 71.46, 154.72], ["M9", 71.46, 156.72], ["M9", 71.46, 158.72], ["M9", 71.46, 160.72],
  ["M9", 71.46, 162.72], ["M9", 71.46, 164.72], ["M9", 71.46, 166.72], ["M9", 71.46, 168.72],
  ["M9", 111.46, 32.72], ["M9", 111.46, 34.72], ["M9", 111.46, 36.72], ["M9", 111.46, 38.72],
  ["M9", 111.46, 40.72], ["M9", 111.46, 42.72], ["M9", 111.46, 44.72], ["M9", 111.46, 46.72],
  ["M9", 111.46, 48.72], ["M9", 111.46, 72.72], ["M9", 111.46, 74.72], ["M9", 111.46, 76.72],
  ["M9", 111.46, 78.72], ["M9", 111.46, 80.72], ["M9", 111.46, 82.72], ["M9", 111.46, 84.72],
  ["M9", 111.46, 86.72], ["M9", 111.46, 88.72], ["M9", 111.46, 112.72], ["M9", 111.46, 114.72],
  ["M9", 111.46, 116.72], ["M9", 111.46, 118.72], ["M9", 111.46, 120.72], ["M9", 111.46, 122.72],
  ["M9", 111.46, 124.72], ["M9", 111.46, 126.72], ["M9", 111.46, 128.72], ["M9", 111.46, 152.72],
  ["M9", 111.46, 154.72], ["M9", 111.46, 156.72], ["M9", 111.46, 158.72], ["M9", 111.46, 160.72],
  ["M9", 111.46, 162.72], ["M9", 111.46, 164.72], ["M9", 111.46, 166.72], ["M9", 111.46, 168.72],
  ["M9", 151.46, 32.72], ["M9", 151.46, 34.72], ["M9", 151.46, 36.72], ["M9", 151.46, 38.72],
  ["M9", 151.46, 40.72], ["M9", 151.46, 42.72], ["M9", 151.46, 44.72], ["M9", 151.46, 46.72],
  ["M9", 151.46, 48.72], ["M9", 151.46, 72.72], ["M9", 151.46, 74.72], ["M9", 151.46, 76.72],
  ["M9", 151.46, 78.72], ["M9", 151.46, 80.72], ["M9", 151.46, 82.72], ["M9", 151.46, 84.72],
  ["M9", 151.46, 86.72], ["M9", 151.46, 88.72], ["M9", 151.46, 112.72], ["M9", 151.46, 114.72],
  ["M9", 151.46, 116.72], ["M9", 151.46, 118.72], ["M9", 151.46, 120.72], ["M9", 151.46, 122.72],
  ["M9", 151.46, 124.72], ["M9", 151.46, 126.72], ["M9", 151.46, 128.72], ["M9", 151.46, 152.72],
  ["M9", 151.46, 154.72], ["M9", 151.46, 156.72], ["M9", 151.46, 158.72], ["M9", 151.46, 160.72],
  ["M9", 151.46, 162.72], ["M9", 151.46, 164.72], ["M9", 151.46, 166.72], ["M9", 151.46, 168.72],
  ["M9", 191.46, 32.72], ["M9", 191.46, 34.72], ["M9", 191.46, 36.72], ["M9", 191.46, 38.72],
  ["M9", 191.46, 40.72], ["M9", 191.46, 42.72], ["M9", 191.46, 44.72], ["M9", 191.46, 46.72],
  ["M9", 191.46, 48.72], ["M9", 191.46, 72.72], ["M9", 191.46, 74.72], ["M9", 191.46, 76.72],
  ["M9", 191.46, 78.72], ["M9", 191.46, 80.72], ["M9", 191.46, 82.72], ["M9", 191.46, 84.72],
  ["M9", 191.46, 86.72], ["M9", 191.46, 88.72], ["M9", 191.46, 112.72], ["M9", 191.46, 114.72],
  ["M9", 191.46, 116.72], ["M9", 191.46, 118.72], ["M9", 191.46, 120.72], ["M9", 191.46, 122.72],
  ["M9", 191.46, 124.72], ["M9", 191.46, 126.72], ["M9", 191.46, 128.72], ["M9", 191.46, 152.72],
  ["M9", 191.46, 154.72], ["M9", 191.46, 156.72], ["M9", 191.46, 158.72], ["M9", 191.46, 160.72],
  ["M9", 191.46, 162.72], ["M9", 191.46, 164.72], ["M9", 191.46, 166.72], ["M9", 191.46, 168.72],
  ["M9", 231.46, 32.72], ["M9", 231.46, 34.72], ["M9", 231.46, 36.72], ["M9", 231.46, 38.72],
  ["M9", 231.46, 40.72], ["M9", 231.46, 42.72], ["M9", 231.46, 44.72], ["M9", 231.46, 46.72],
  ["M9", 231.46, 48.72], ["M9", 231.46, 72.72], ["M9", 231.46, 74.72], ["M9", 231.46, 76.72],
  ["M9", 231.46, 78.72], ["M9", 231.46, 80.72], ["M9", 231.46, 82.72], ["M9", 231.46, 84.72],
  ["M9", 231.46, 86.72], ["M9", 231.46, 88.72], ["M9", 231.46, 112.72], ["M9", 231.46, 114.72],
  ["M9", 231.46, 116.72], ["M9", 231.46, 118.72], ["M9", 231.46, 120.72], ["M9", 231.46, 122.72],
  ["M9", 231.46, 124.72], ["M9", 231.46, 126.72], ["M9", 231.46, 128.72], ["M9", 231.46, 152.72],
  ["M9", 231.46, 154.72], ["M9", 231.46, 156.72], ["M9", 231.46, 158.72], ["M9", 231.46, 160.72],
  ["M9", 231.46, 162.72], ["M9", 231.46, 164.72], ["M9", 231.46, 166.72], ["M9", 231.46, 168.72],
  ["M9", 271.46, 32.72], ["M9", 271.46, 34.72], ["M9", 271.46, 36.72], ["M9", 271.46, 38.72],
  ["M9", 271.46, 40.72], ["M9", 271.46, 42.72], ["M9", 271.46, 44.72], ["M9", 271.46, 46.72],
  ["M9", 271.46, 48.72], ["M9", 271.46, 72.72], ["M9", 271.46, 74.72], ["M9", 271.46, 76.72],
  ["M9", 271.46, 78.72], ["M9", 271.46, 80.72], ["M9", 271.46, 82.72], ["M9", 271.46, 84.72],
  ["M9", 271.46, 86.72], ["M9", 271.46, 88.72], ["M9", 271.46, 112.72], ["M9", 271.46, 114.72],
  ["M9", 271.46, 116.72], ["M9", 271.46, 118.72], ["M9", 271.46, 120.72], ["M9", 271.46, 122.72],
  ["M9", 271.46, 124.72], ["M9", 271.46, 126.72], ["M9", 271.46, 128.72], ["M9", 271.46, 152.72],
  ["M9", 271.46, 154.72], ["M9", 271.46, 156.72], ["M9", 271.46, 158.72], ["M9", 271.46, 160.72],
  ["M9", 271.46, 162.72], ["M9", 271.46, 164.72], ["M9", 271.46, 166.72], ["M9", 271.46, 168.72],
]
