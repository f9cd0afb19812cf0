# ----------------------------------------------------------------------------
# rop_slice_eco1.toml : sign-off of the slice after its first ECO
# ----------------------------------------------------------------------------
include = "signoff/rop_slice_eco1.limits.toml"
design  = "designs/rop_slice_eco1.json"

[files]
synth = "build/rop_slice_eco1/synth/rop_slice.v"
def   = "build/rop_slice_eco1/final/rop_slice.def"
gds   = "build/rop_slice_eco1/final/rop_slice.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/rop_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rop_slice_shift.sdc"]

# port budgets, derived from the eight placed contexts in the slice port
# budget notes; a negative minimum is held by the slice
[[timing.port]]
name      = ["sh_*"]
modes     = ["func"]
input_ns  = [-0.030, 0.640]
output_ns = [-0.020, 0.750]

[[timing.port]]
name      = ["disp_*"]
modes     = ["func"]
input_ns  = [-0.005, 0.588]
output_ns = [-0.040, 0.588]

[[timing.port]]
name      = ["flush_*"]
modes     = ["func"]
input_ns  = [-0.005, 0.588]
output_ns = [-0.020, 0.690]

[[timing.port]]
name      = ["done_*"]
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [-0.035, 0.588]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

# the scan ports carry no data in this mode: paths within clk are false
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
name      = ["sh_*"]
modes     = ["shift"]
input_ns  = [-0.025, 5.180]
output_ns = [-0.025, 5.270]

[[timing.port]]
name      = ["disp_*"]
modes     = ["shift"]
input_ns  = [-0.005, 5.000]
output_ns = [-0.040, 5.000]

[[timing.port]]
name      = ["flush_*"]
modes     = ["shift"]
input_ns  = [-0.005, 5.000]
output_ns = [-0.020, 5.000]

[[timing.port]]
name      = ["done_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.000]
output_ns = [-0.035, 5.000]

[[timing.port]]
name      = ["ring_*"]
modes     = ["shift"]
input_ns  = [-0.015, 5.000]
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
files     = ["build/eco1/src/tb/rop_ref_model.sv", "build/eco1/src/tb/rop_stimulus.sv", "build/eco1/src/tb/rop_shader_model.sv",
             "build/eco1/src/tb/rop_slice_tb.sv"]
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

# outline, fixed at RTL freeze (to 1 nm)
[[goal]]
figure = "die_width_um"
min    = 98.927
max    = 98.929

[[goal]]
figure = "die_height_um"
min    = 77.759
max    = 77.761

# ECO: release 1.1's routed slice is the start
[frozen]
start  = "build/rop_slice/final/rop_slice.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.shadow_constant*", "u_config.active_constant*", "u_tile_buffer.record_stage_constant*",
          "u_tile_buffer.hold_constant*", "u_tile_buffer.constant*", "u_config.u_constant_gate*",
          "constant_clock_buffer"]
reason = "the 160 registers of BLEND_CONSTANT, its active copy and its three pipeline copies are new sinks of the clk and ring_clk trees, and the constant's clock gate and the buffer behind it are new cells of the ring_clk tree, as every shadow register's gate has one"

# ECO targets, derived from the patch's own synthesis of 768 cells in the
# ECO run record: the patch and at most one repair cell for each of its
# cells, no start cell removed or moved, and at most two nets for each cell
# added
[[goal]]
figure = "cells_added"
max    = 1536

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3072
