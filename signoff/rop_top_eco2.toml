# ----------------------------------------------------------------------------
# rop_top_eco2.toml : sign-off of the 850 MHz top with the spine repairs
# ----------------------------------------------------------------------------
include = ["signoff/rop_top_eco2.limits.toml", "signoff/rop_top_power.toml"]
design  = "designs/rop_top_eco2.json"

# The slice's views are release 1.2's. CI's early run, which has no routed
# slice, names release 1.1's placed slice here instead (same ports and outline).
[vars]
slice_views = "build/rop_slice_eco1"

[files]
synth = "build/rop_top_eco2/synth/rop_top.v"
def   = "build/rop_top_eco2/final/rop_top.def"
gds   = "build/rop_top_eco2/final/rop_top.gds"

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
lef  = "$slice_views/abstract/rop_slice.lef"
gds  = "$slice_views/final/rop_slice.gds"
lib  = { slow = "$slice_views/abstract/rop_slice_SS.lib", typical = "$slice_views/abstract/rop_slice_TT.lib", fast = "$slice_views/abstract/rop_slice_FF.lib" }

# memories inside the slice
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# unread inputs
[[allow]]
what   = "unread_input"
names  = ["rast_record[31]", "rast_record[63]", "rast_record[95]", "rast_record[127]"]
reason = "bit 31 of each rasterizer lane is reserved and ignored (Interface specification, section 4.1 Rasterizer record)"

# scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_reset_sync.stage_1", "u_ring_reset_sync.stage_1"]
reason = "both resets are asynchronous inputs, each synchronized and stretched in its own domain before any register sees it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request_q", "u_scheduler.commit_ack", "u_config.latency_request", "u_config.latency_ack"]
gated_by = ["u_reset_sync.rst", "u_ring_reset_sync.rst"]
reason = "levels of the commit and latency-read handshakes, each held until the other side's answer returns through its own two-stage synchronizer. The stages clear with the receiving domain's synchronized reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.rst"]
to     = ["u_config.u_clk_reset_sync.stage_1"]
reason = "the clk domain's reset tells the ring root that no copy is outstanding, so a deferred ring reset can complete while clk is held in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_config.last_snapshot", "u_config.max_snapshot"]
to     = ["u_config.last_copy", "u_config.max_copy"]
reason = "the clk side loads the latency snapshot before raising its acknowledge and holds it until the request falls, and the ring side copies it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
reason = "scan_in reaches only the scan data pin of the first flop of a slice chain, which scan_en held low deselects in this mode"

# outline, release 1.1's, fixed at RTL freeze (to 1 nm)
[[goal]]
figure = "die_width_um"
min    = 246.509
max    = 246.511

[[goal]]
figure = "die_height_um"
min    = 388.799
max    = 388.801
