include = ["signoff/ofdm_cfr.limits.toml", "signoff/ofdm_cfr.$variant.toml", "signoff/ofdm_cfr.bumps.$variant.toml"]
name = "ofdm_cfr-$variant"
design = "design.json"
patience = 3

# the outline, the build folder, the full outline's layout and the slice's own sign-off run within it
[vars]
variant = "full"
build = "build/flow"
full_layout = "ofdm_cfr-full"
slice_signoff = "signoff/cfr_slice"

[[mode]]
name = "func"
sdc = ["constraints/ofdm_cfr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofdm_cfr.shift.sdc"]

# functional ports keep their functional budgets in shift mode
[[timing.port]]
name = "pc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sym_strobe"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "uc_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "cfr_slice"
lef = "$build/cfr_slice/views/cfr_slice.lef"
gds = "$build/cfr_slice/7_eco.gds"
lib = { slow = "$build/cfr_slice/views/cfr_slice_SS.lib", typical = "$build/cfr_slice/views/cfr_slice_TT.lib", fast = "$build/cfr_slice/views/cfr_slice_FF.lib" }
report = "$build/$slice_signoff/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

# unread port bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, and the interface ignores address bits 1:0 by definition, so the bridge captures apb_paddr[11:2] alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# resets in the functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each released through two plain flip-flops in its own clock"

# resets in shift mode
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode drives the reset nets from the pins, past the synchronizers"

# scan inputs of the slices in the functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "the functional SDC leaves the scan inputs untimed, and a slice samples its scan inputs only with scan_en high, in shift mode, where they are timed against clk"

# register access between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_target.acknowledge", "u_reset_pipeline.register_file_reset_n"]
reason = "the four-phase request and acknowledge of the register access, and the register file's reset seen from the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_word", "u_apb_bridge.request_write", "u_apb_bridge.request_data", "u_apb_target.response_data", "u_apb_target.response_error"]
reason = "held from the request until the acknowledge falls, and read only behind the synchronized handshake"

[files]
synth = "$build/ofdm_cfr/1_synth.v"
def = "$build/ofdm_cfr-$variant/6_final.def"
gds = "$build/ofdm_cfr-$variant/6_final.gds"
