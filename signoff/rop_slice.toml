# ----------------------------------------------------------------------------
# rop_slice.toml : sign-off configuration of the hardened slice
# ----------------------------------------------------------------------------
include = "signoff/rop_slice.limits.toml"
design  = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/synth/rop_slice.v"
def   = "build/rop_slice/final/rop_slice.def"
gds   = "build/rop_slice/final/rop_slice.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/rop_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rop_slice_shift.sdc"]

# port budgets, derived from the top in the slice budget notes
[[timing.port]]
name      = ["sh_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["rst_n", "disp_*", "flush_*", "done_*"]
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name       = ["ring_*", "scan_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name     = ["*"]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 4.0

# memories
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"
