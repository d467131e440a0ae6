include = "signoff/tsc_top.limits.toml"
design = "designs/tsc_top_enable_guard.json"
patience = 4

[files]
synth = "build/enable_guard/synth/tsc_top.v"
def = "build/enable_guard/final/tsc_top.def"
gds = "build/enable_guard/final/tsc_top.gds"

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

# The new rule taken out of the patched RTL: the copy is made again from an
# RTL patch that leaves the release 1.3 rule, and the bench's guard run must
# fail on it.
[[fault]]
patch = "tests/cases/enable_guard_rule_removed.patch"
build = "make enable-guard-source"
fails = "bench"

# ---------------------------------------------------------------------------
# The metal-only ECO on the rebuilt release 1.3 top: its [frozen] table and
# its own [[goal]] entries.

# Release 1.4 fixes the decoder in metal and vias alone on the rebuilt
# release 1.3 top: the spare cells take the change, and every cell, the clock
# tree, the pins and the layers from M6 up stay as released.
[frozen]
start = "build/tsc_top/final/tsc_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only fix of a released top: M6 and M7 carry the clock trunks and the pass-through bus, M8 and M9 the power grid, and their vias join them; the fix is routed on M1 to M5 only"

# The patch table moves pins and changes no cell. It names 27 nets: 14 new,
# 10 tapped, one cut and the tie nets of the two groups that it uses.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 27
