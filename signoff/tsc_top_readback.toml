include = "signoff/tsc_top.limits.toml"
design = "designs/tsc_top_readback.json"
patience = 4

[files]
synth = "build/readback/synth/tsc_top.v"
def = "build/readback/final/tsc_top.def"
gds = "build/readback/final/tsc_top.gds"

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

# The read-back is an ECO on the routed top of release 1.1, which make
# rebuilds from the released sources.
[frozen]
start = "build/tsc_top/final/tsc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 adds the configuration read-back to the signed-off top of release 1.1 as a functional ECO"
# The netlist update of the ECO replaces the data select of answer bits
# 10:3 in each response lane's port buffer (47 cells) and one cell of the
# decoder's done bit, which the read changes. ECO runs E1 to E7 of the
# record of the ECO top removed exactly these.
except = ["_55361_", "_55362_", "_55365_", "_55371_", "_55372_", "_55373_",
  "_55375_", "_55377_", "_55380_", "_55382_", "_55385_", "_55391_",
  "_55392_", "_55395_", "_57279_", "_57280_", "_57284_", "_57285_",
  "_57289_", "_57290_", "_57294_", "_57295_", "_57299_", "_57304_",
  "_57309_", "_57310_", "_57314_", "_57315_", "_57619_", "_57624_",
  "_57631_", "_57632_", "_57636_", "_57637_", "_57641_", "_57642_",
  "_57645_", "_57650_", "_57655_", "_57947_", "_57952_", "_57957_",
  "_57962_", "_57967_", "_57972_", "_57977_", "_57982_", "rebuffer84122"]

# Bounds of the ECO from its trial runs: E6 and E7 added 164 cells and
# removed 48, E7 moved none and routed 504 nets again. The margins on the
# added cells and the nets allow for a change of the router's choices.
[[goal]]
figure = "cells_added"
max = 170

[[goal]]
figure = "cells_removed"
max = 48

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 530
