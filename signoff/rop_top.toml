# ----------------------------------------------------------------------------
# rop_top.toml : sign-off configuration of the assembled design
# ----------------------------------------------------------------------------
include = "signoff/rop_top.limits.toml"
design  = "designs/rop_top.json"

[files]
synth = "build/rop_top/synth/rop_top.v"
def   = "build/rop_top/final/rop_top.def"
gds   = "build/rop_top/final/rop_top.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/rop_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rop_top_shift.sdc"]

# hardened slice
[[macro]]
name = "rop_slice"
lef  = "build/rop_slice/abstract/rop_slice.lef"
gds  = "build/rop_slice/final/rop_slice.gds"
lib  = { slow = "build/rop_slice/abstract/rop_slice_SS.lib", typical = "build/rop_slice/abstract/rop_slice_TT.lib", fast = "build/rop_slice/abstract/rop_slice_FF.lib" }

# memories inside the slice
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"
