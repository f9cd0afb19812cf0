# ----------------------------------------------------------------------------
# rop_slice_func.sdc : functional mode constraints of the slice
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1176  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off holds scan_en low in this mode. The flow sets free_scan_en and
# leaves it free, so that repair sees the shift paths through the scan flops
# and the clock gates' test enables.
if {![info exists free_scan_en]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Shader link
# ----------------------------------------------------------------------------
set shader_inputs  [get_ports {sh_req_ready sh_rsp_valid sh_rsp_index[*] sh_rsp_data[*]}]
set shader_outputs [get_ports {sh_req_valid sh_req_index[*] sh_req_record[*] sh_rsp_ready}]

set_input_delay  {*}$clk_outside -max 500 $shader_inputs
set_input_delay  {*}$clk_outside -min 0   $shader_inputs
set_output_delay {*}$clk_outside -max 500 $shader_outputs
set_output_delay {*}$clk_outside -min 0   $shader_outputs

# ----------------------------------------------------------------------------
# Spine edge: reset, dispatch, flush, done
# ----------------------------------------------------------------------------
set spine_inputs  [get_ports {rst_n disp_valid disp_record[*] flush_valid flush_slot[*] flush_index[*]}]
set spine_outputs [get_ports {disp_credit flush_data_valid flush_data[*] done_valid done_slot[*] done_copy}]

set_input_delay  {*}$clk_outside -max 588 $spine_inputs
set_input_delay  {*}$clk_outside -min 0   $spine_inputs
set_output_delay {*}$clk_outside -max 588 $spine_outputs
set_output_delay {*}$clk_outside -min 0   $spine_outputs

# ----------------------------------------------------------------------------
# Spine edge: ring
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_rst_n ring_in[*]}]
set ring_outputs [get_ports {ring_out[*]}]

set_input_delay  {*}$ring_outside -max 5000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Spine edge: scan
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$clk_outside -max 588 $scan_inputs
set_input_delay  {*}$clk_outside -min 0   $scan_inputs
set_output_delay {*}$clk_outside -max 588 $scan_outputs
set_output_delay {*}$clk_outside -min 0   $scan_outputs

# The first scan chain starts on ring_clk flops, and with scan_en free the
# flow also reaches the ring_clk flops and clock gates from scan_en. Both
# stand still in this mode and shift mode times them against scan_clk, so
# here they are bounded like a crossing.
set_max_delay 1176 -ignore_clock_latency -from $scan_inputs -to [get_clocks ring_clk]
set_false_path -hold -from $scan_inputs -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Crossings between ring_clk and clk
# ----------------------------------------------------------------------------
# The shadow registers reach the active copies without a synchronizer. The
# ring refuses shadow writes while a commit is pending, so they stand still
# for many clk cycles before a copy marker loads them. One clk period bounds
# the spread among their bits, and hold has no meaning across the unrelated
# clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
