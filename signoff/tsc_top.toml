include = "signoff/tsc_top.limits.toml"
design = "designs/tsc_top.json"
patience = 4

[files]
synth = "build/tsc_top/synth/tsc_top.v"
def = "build/tsc_top/final/tsc_top.def"
gds = "build/tsc_top/final/tsc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "tsc_slice"
lef = "build/tsc_slice/views/tsc_slice.lef"
gds = "build/tsc_slice/final/tsc_slice.gds"
lib = { slow = "build/tsc_slice/views/tsc_slice_slow.lib", fast = "build/tsc_slice/views/tsc_slice_fast.lib", typical = "build/tsc_slice/views/tsc_slice_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "bus_rst_n"]
modes = ["func"]
reason = "each raw reset enters a two-flop synchronizer in its own clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
