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
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the bus releases HRESETn synchronously to hclk, so it clears the register block's hclk flops without a synchronizer; the constraints bound it to one hclk period as an asynchronous input"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.ack"]
modes = ["func"]
reason = "four-phase request and acknowledge of the register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized core reset reaches hclk through the CORE_READY synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_index", "u_regs.hold_wdata", "u_regs.hold_write"]
modes = ["func"]
reason = "the request's index and write data are held in hclk until the acknowledge returns, and core_clk takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["ahb_hrdata"]
modes = ["func"]
reason = "the core holds the read data until the request falls, and hclk takes it on the synchronized acknowledge"

# bus inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word accesses are decoded, so the byte address is unused; NONSEQ and SEQ are told from IDLE and BUSY by HTRANS[1] alone; no writable register bit lies at write data bits 2, 3 or 10 to 31"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 3.0 }
