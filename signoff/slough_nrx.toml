include = ["signoff/slough_nrx.limits.toml", "signoff/slough_nrx.bumps.toml"]
design = "designs/slough_nrx.json"
patience = 8

[files]
synth = "build/slough_nrx/1_synth.v"
odb = "build/slough_nrx/6_final.odb"
gds = "build/slough_nrx/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slough_nrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slough_nrx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "nrx_lane"
lef = "build/nrx_lane/views/nrx_lane.lef"
gds = "build/nrx_lane/6_final.gds"
lib = { slow = "build/nrx_lane/views/nrx_lane_slow.lib", fast = "build/nrx_lane/views/nrx_lane_fast.lib", typical = "build/nrx_lane/views/nrx_lane_typical.lib" }

[[macro]]
name = "nrx_head"
lef = "build/nrx_head/views/nrx_head.lef"
gds = "build/nrx_head/6_final.gds"
lib = { slow = "build/nrx_head/views/nrx_head_slow.lib", fast = "build/nrx_head/views/nrx_head_fast.lib", typical = "build/nrx_head/views/nrx_head_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each AXI4-Lite response is always 0"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in is read in the shift mode only; in the functional mode scan_en holds every scan flop on its D input, so scan_in reaches no register, and its setup is waived there (hold kept)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the only asynchronous input, synchronized by nrx_reset_sync"

[power]
workload = "test=workload"
