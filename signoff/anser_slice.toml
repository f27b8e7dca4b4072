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

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after global placement"

[power]
macro_mw = { fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.8 }
