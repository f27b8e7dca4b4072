# Anser-CMP slice partition
include = "signoff/anser_slice.limits.toml"
design = "designs/anser_slice.json"

[files]
synth = "build/anser_slice/synth.v"
odb = "build/anser_slice/final.odb"
gds = "build/anser_slice/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/anser_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anser_slice_shift.sdc"]

# control and scan inputs, driven over the south strip: a driver weaker than
# the BUFx4 for setup, ahead of "*" so that it binds
[[timing.port]]
name = "core_rst_n"
driver = "HB1xp67_ASAP7_75t_R"
input_ns = [0.0, 0.41]

[[timing.port]]
name = "cfg_*"
driver = "HB1xp67_ASAP7_75t_R"
input_ns = [0.0, 0.54]

[[timing.port]]
name = "scan_en"
driver = "HB1xp67_ASAP7_75t_R"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "test_mode"
driver = "HB1xp67_ASAP7_75t_R"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "HB1xp67_ASAP7_75t_R"
input_ns = [-0.01, 0.72]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
driver = "HB1xp67_ASAP7_75t_R"

# port budgets from flat timing of the routed top. "*" carries the smallest
# budget each way, since a named entry can only tighten it.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
input_ns = [0.03, 0.26]
output_ns = [0.0, 0.14]

[[timing.port]]
name = "ing_*"
input_ns = [-0.01, 0.672]

[[timing.port]]
name = "egr_credit"
input_ns = [0.0, 0.67]

[[timing.port]]
name = "egr_*"
output_ns = [-0.05, 0.64]

[[timing.port]]
name = "ing_credit"
output_ns = [-0.02, 0.65]

[[timing.port]]
name = "ftc_ing_*"
input_ns = [-0.02, 0.44]

[[timing.port]]
name = "fto_ing_credit"
input_ns = [0.0, 0.34]

[[timing.port]]
name = "fto_egr_*"
input_ns = [0.03, 0.36]

[[timing.port]]
name = "ftc_egr_credit"
input_ns = [0.0, 0.26]

[[timing.port]]
name = "fto_ing_*"
output_ns = [0.0, 0.305]

[[timing.port]]
name = "ftc_ing_credit"
output_ns = [-0.02, 0.17]

[[timing.port]]
name = "ftc_egr_*"
output_ns = [-0.05, 0.38]

[[timing.port]]
name = "fto_egr_credit"
output_ns = [0.0, 0.31]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.01, 4.22]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.16]

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# the slice's reset comes synchronized and bypassed from the top, so its test
# mode input is kept only to give every level the same scan ports
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's reset synchronizer holds both resets inactive in test mode; the slice reads no test mode of its own and keeps the port for the common scan port list"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after global placement"

[power]
macro_mw = { fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.8 }
