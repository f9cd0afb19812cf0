# ----------------------------------------------------------------------------
# rop_slice_950_func.sdc : functional mode constraints of the slice, 950 MHz grade
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1052  [get_ports clk]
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
set clk_outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Outside delays in ps from the mean clock arrival at the slice's registers,
# derived from the grade's eight contexts. Every maximum of release 1.2, with
# half of 1,052 ps for its half-period rows, covers the top's side there, so
# it stands. A negative minimum lets the top's side end before that edge,
# and the slice then holds its port against it.
# Each row: group, inputs, outputs, clock, input max and min, output max
# and min.
set budgets {
  {shader   {sh_req_ready sh_rsp_valid sh_rsp_index[*] sh_rsp_data[*]}
            {sh_req_valid sh_req_index[*] sh_req_record[*] sh_rsp_ready} clk      640    -35     750      -15}
  {dispatch {disp_valid disp_record[*]}   {disp_credit}                      clk      526     -5     526      -15}
  {flush    {flush_valid flush_slot[*] flush_index[*]}
            {flush_data_valid flush_data[*]}                                 clk      526    -15     690      -25}
  {done     {}                            {done_valid done_slot[*] done_copy} clk      526      0     526      -20}
  {reset    {rst_n}                       {}                                 clk      526      0     526        0}
  {ring     {ring_rst_n ring_in[*]}       {ring_out[*]}                      ring_clk 5000    -5    5000        0}
}

foreach budget $budgets {
  lassign $budget name inputs outputs clock input_max input_min output_max output_min
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $input_max  [get_ports $inputs]
    set_input_delay  {*}$outside -min $input_min  [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_max [get_ports $outputs]
    set_output_delay {*}$outside -min $output_min [get_ports $outputs]
  }
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$clk_outside -max 526 $scan_inputs
set_input_delay  {*}$clk_outside -min 0   $scan_inputs
set_output_delay {*}$clk_outside -max 526 $scan_outputs
set_output_delay {*}$clk_outside -min 0   $scan_outputs

# With scan_en held low every scan flop selects its data input, and scan_en
# reaches only scan enables. So scan_in is never captured in this mode and
# scan_out is read only in shift, which times both. The paths within clk are
# false here. The flow and the timing views leave scan_en free and keep them.
if {![info exists free_scan_en]} {
  set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -to [get_ports {scan_out[*]}]
}

# The first scan chain starts on ring_clk flops, and with scan_en free the
# flow also reaches the ring_clk flops and clock gates from scan_en. Both
# stand still in this mode and shift mode times them against scan_clk, so
# here they are bounded like a crossing.
set_max_delay 1052 -ignore_clock_latency -from $scan_inputs -to [get_clocks ring_clk]
set_false_path -hold -from $scan_inputs -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Crossings between ring_clk and clk
# ----------------------------------------------------------------------------
# The shadow registers reach the active copies without a synchronizer. The
# ring refuses shadow writes while a commit is pending, so they stand still
# for many clk cycles before a copy marker loads them. One clk period bounds
# the spread among their bits, and hold has no meaning across the unrelated
# clocks.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
