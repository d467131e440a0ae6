include = "signoff/tsc_slice.limits.toml"
design = "designs/tsc_slice.json"

[files]
synth = "build/tsc_slice/synth/tsc_slice.v"
def = "build/tsc_slice/final/tsc_slice.def"
gds = "build/tsc_slice/final/tsc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_slice_shift.sdc"]

# The slice's port budgets are its own, derived in its SDC: every port is
# registered at the pin, and the top's wiring gets the rest of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.88]
output_ns = [0.0, 0.88]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The bench of designs/tsc_slice.json is the slice's own, driven at its
# ports, so the release counts its mutants and its workload run gives the
# slice's power. It is not repeated as an extra bench. The top's bench no
# longer reaches into the slice here, because an extra bench must hold the
# slice itself as dut, and the top's own run already tests the slice's RTL
# through the crossbars.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset enters the slice's own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
