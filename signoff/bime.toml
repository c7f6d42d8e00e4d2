include = "signoff/bime.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/bime.v"
def = "build/flow/bime_placed.def"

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
