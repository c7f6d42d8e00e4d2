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
