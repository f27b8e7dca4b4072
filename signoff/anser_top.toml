# Anser-CMP top level
include = "signoff/anser_top.limits.toml"
design = "designs/anser_top.json"
patience = 4

[files]
synth = "build/anser_top/synth.v"
odb = "build/anser_top/final.odb"
gds = "build/anser_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/anser_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anser_top_shift.sdc"]

# scan ports in functional mode, and every port in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# hardened slice, placed four times
[[macro]]
name = "anser_slice"
lef = "build/anser_slice/views/anser_slice.lef"
gds = "build/anser_slice/final.gds"
lib = { slow = "build/anser_slice/views/anser_slice_slow.lib", typical = "build/anser_slice/views/anser_slice_typical.lib", fast = "build/anser_slice/views/anser_slice_fast.lib" }
report = "build/signoff/anser_slice/report.json"

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after global placement"

# asynchronous inputs and the register crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through reset synchronizers"

[power]
macro_mw = { fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.8, fakeram_256x64 = 2.0, fakeram_256x128 = 3.0 }
