# ----------------------------------------------------------------------------
# rop_slice_950.toml : sign-off of the slice at the 950 MHz speed grade
# ----------------------------------------------------------------------------
include = "signoff/rop_slice_950.limits.toml"
design  = "designs/rop_slice_950.json"

[files]
synth = "build/rop_slice_950/synth/rop_slice.v"
def   = "build/rop_slice_950/final/rop_slice.def"
gds   = "build/rop_slice_950/final/rop_slice.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/rop_slice_950_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rop_slice_950_shift.sdc"]

# port budgets, derived from the grade's eight contexts in the slice port
# budget notes; a negative minimum is held by the slice
[[timing.port]]
name      = ["sh_*"]
modes     = ["func"]
input_ns  = [-0.035, 0.640]
output_ns = [-0.015, 0.750]

[[timing.port]]
name      = ["disp_*"]
modes     = ["func"]
input_ns  = [-0.005, 0.526]
output_ns = [-0.015, 0.526]

[[timing.port]]
name      = ["flush_*"]
modes     = ["func"]
input_ns  = [-0.015, 0.526]
output_ns = [-0.025, 0.690]

[[timing.port]]
name      = ["done_*"]
modes     = ["func"]
input_ns  = [0.0, 0.526]
output_ns = [-0.020, 0.526]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.526]
output_ns = [0.0, 0.526]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [-0.005, 5.000]
output_ns = [0.0, 5.000]

# the scan ports carry no data in this mode: paths within clk are false
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name      = ["sh_*"]
modes     = ["shift"]
input_ns  = [-0.035, 5.180]
output_ns = [-0.025, 5.270]

[[timing.port]]
name      = ["disp_*"]
modes     = ["shift"]
input_ns  = [-0.005, 5.000]
output_ns = [-0.020, 5.000]

[[timing.port]]
name      = ["flush_*"]
modes     = ["shift"]
input_ns  = [-0.015, 5.000]
output_ns = [-0.030, 5.000]

[[timing.port]]
name      = ["done_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.000]
output_ns = [-0.025, 5.000]

[[timing.port]]
name      = ["ring_*"]
modes     = ["shift"]
input_ns  = [-0.020, 5.000]
output_ns = [0.0, 5.000]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 6.010]
output_ns = [0.0, 5.800]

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

# slice bench, driving the slice at its own ports
[[extra_bench]]
top       = "rop_slice_tb"
files     = ["build/g950/src/tb/rop_ref_model.sv", "build/g950/src/tb/rop_stimulus.sv", "build/g950/src/tb/rop_shader_model.sv",
             "build/g950/src/tb/rop_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=flush",
  "+test=markers",
  "+test=reset_pulse",
  "+test=reset_clk",
  "+test=reset_ring",
  "+test=random +seed=3",
  "+test=random +seed=4",
  "+test=random +seed=5",
  "+test=constant_factors",
  "+test=constant_register",
  "+test=constant_refused",
  "+test=constant_boundary +then=saturate_window",
]

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# latches
[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "scan lockup latch where chain 0 passes from its ring_clk flops to its clk flops"

# crossings
[[crossing]]
scheme = "other"
from   = ["u_config.g_shadow_state[*].value", "u_config.g_shadow_clear[*].value", "u_config.shadow_constant"]
to     = ["u_config.active_state", "u_config.active_clear", "u_config.active_constant"]
reason = "The active copies load the shadows when a copy marker retires. The root refuses every shadow write while a commit is pending and raises the request into clk only 24 ring cycles after the commit write, so the shadows hold still from before the copy marker exists until after the copy is acknowledged."

# outline, fixed at the grade's RTL freeze (to 1 nm)
[[goal]]
figure = "die_width_um"
min    = 101.951
max    = 101.953

[[goal]]
figure = "die_height_um"
min    = 77.759
max    = 77.761
