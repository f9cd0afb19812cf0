# ----------------------------------------------------------------------------
# global_place.tcl : port buffers and timing-driven global placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

# Sign-off wants a buffer at every switching port. They go in first, so that
# the placer puts the shader-link buffers into the side strips.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# buffer_ports passes over scan_clk, which the functional constraints hold at
# 0, and the shift mode clocks both trees from it.
set scan_clk_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_clk] \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered]
[$block findInst [get_full_name $scan_clk_buffer]] setDoNotTouch 1

# The slice's shader budgets count on the edge buffer as placed here, so the
# buffers of the shader links keep their size through repair.
set kept 0
foreach term [$block getBTerms] {
  if {![string match sh* [$term getName]]} continue
  foreach iterm [[$term getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
    incr kept
  }
}
puts "shader-link port buffers kept: $kept"

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
