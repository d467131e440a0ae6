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

# The op format's bits 67:58 are reserved: the interface says to send 0,
# and the block ignores them.
[[allow]]
what = "unread_input"
names = ["op0_data[58]", "op0_data[59]", "op0_data[60]", "op0_data[61]", "op0_data[62]", "op0_data[63]", "op0_data[64]", "op0_data[65]", "op0_data[66]", "op0_data[67]", "op1_data[58]", "op1_data[59]", "op1_data[60]", "op1_data[61]", "op1_data[62]", "op1_data[63]", "op1_data[64]", "op1_data[65]", "op1_data[66]", "op1_data[67]", "op2_data[58]", "op2_data[59]", "op2_data[60]", "op2_data[61]", "op2_data[62]", "op2_data[63]", "op2_data[64]", "op2_data[65]", "op2_data[66]", "op2_data[67]", "op3_data[58]", "op3_data[59]", "op3_data[60]", "op3_data[61]", "op3_data[62]", "op3_data[63]", "op3_data[64]", "op3_data[65]", "op3_data[66]", "op3_data[67]"]
reason = "reserved bits 67:58 of every op lane, ignored by the block"

# The raw core reset also enters each hardened slice, whose own two-flop
# synchronizer takes it; the slice's own sign-off run checks that chain.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_slice*.u_slice.rst_n"]
modes = ["func"]
reason = "each slice synchronizes the raw core reset itself, checked by the slice's own crossings check"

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

# The slice-enable guard taken out of the decoder: the bench's guard run must
# fail on a decoder that does a write of no enable.
[[fault]]
patch = "tests/cases/enable_guard_rule_removed.patch"
fails = "bench"
