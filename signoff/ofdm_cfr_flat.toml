include = ["signoff/ofdm_cfr_flat.limits.toml", "signoff/ofdm_cfr.$variant.toml", "signoff/ofdm_cfr.bumps.$variant.toml"]
name = "ofdm_cfr_flat-$variant"
design = "design.json"
patience = 6

# the outline, the build folder and the full outline's flat layout within it
[vars]
variant = "full"
build = "build/flow"
full_layout = "ofdm_cfr_flat-full"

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

# the slices are merged into the layout, so the SRAMs are the only macros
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
reason = "scan flops are swapped in after the floorplan and stitched after global placement, at both levels"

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

# The hierarchical top lists the scan inputs into the slices' pins as a crossing in the functional mode.
# Flat, they reach only the SI pins of scan flip-flops, which scan_en = 0 shuts in that mode, so there is
# no crossing to list.

# register access between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_target.acknowledge", "u_reset_pipeline.register_file_reset_n"]
reason = "the four-phase request and acknowledge of the register access, and the register file's reset seen from the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_word", "u_apb_bridge.request_write", "u_apb_bridge.request_data", "u_apb_target.response_data", "u_apb_target.response_error"]
reason = "held from the request until the acknowledge falls, and read only behind the synchronized handshake"

# both levels' netlists from synthesis, the flat layout, and the top's stream with the slice's merged in
[files]
synth = "$build/ofdm_cfr_flat-$variant/1_synth.v"
def = "$build/ofdm_cfr_flat-$variant/6_final.def"
gds = "$build/ofdm_cfr-$variant/6_final.gds"
