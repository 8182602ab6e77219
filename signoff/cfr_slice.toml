include = "signoff/cfr_slice.limits.toml"
design = "designs/cfr_slice.json"

# the build folder, for a run on another one: -D build=FOLDER
[vars]
build = "build/flow"

[[mode]]
name = "func"
sdc = ["constraints/cfr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_slice.shift.sdc"]

# every slice port is registered on both sides, so the period is split evenly with the top
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

# unread port
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode bypasses only the top's reset synchronizers, and the slice has none, so nothing inside reads it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[files]
synth = "$build/cfr_slice/1_synth.v"
def = "$build/cfr_slice/7_eco.def"
gds = "$build/cfr_slice/7_eco.gds"
