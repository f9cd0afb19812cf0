# ----------------------------------------------------------------------------
# rop_slice_950_shift.sdc : scan shift mode constraints of the slice
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# In shift the top's clock muxes send scan_clk into both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]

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
# Sign-off holds scan_en high in this mode. The flow sets free_scan_en and
# leaves it free, as in the functional constraints.
if {![info exists free_scan_en]} {
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Outside delays in ps from the mean scan_clk arrival at the slice's
# registers, derived from the grade's eight contexts. The top gives its own
# scan and shader pins half the scan_clk period, so the wire from those pins
# to the slice's edge comes on top of it. Each row: group, inputs, outputs,
# input max and min, output max and min.
set budgets {
  {shader   {sh_req_ready sh_rsp_valid sh_rsp_index[*] sh_rsp_data[*]}
            {sh_req_valid sh_req_index[*] sh_req_record[*] sh_rsp_ready} 5180  -35  5270  -25}
  {dispatch {disp_valid disp_record[*]}   {disp_credit}                      5000   -5  5000  -20}
  {flush    {flush_valid flush_slot[*] flush_index[*]}
            {flush_data_valid flush_data[*]}                                 5000  -15  5000  -30}
  {done     {}                            {done_valid done_slot[*] done_copy} 5000    0  5000  -25}
  {reset    {rst_n}                       {}                                 5000    0  5000    0}
  {ring     {ring_rst_n ring_in[*]}       {ring_out[*]}                      5000  -20  5000    0}
  {scan     {scan_en scan_in[*]}          {scan_out[*]}                      6010    0  5800    0}
}

foreach budget $budgets {
  lassign $budget name inputs outputs input_max input_min output_max output_min
  if {[llength $inputs]} {
    set_input_delay  {*}$scan_outside -max $input_max  [get_ports $inputs]
    set_input_delay  {*}$scan_outside -min $input_min  [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$scan_outside -max $output_max [get_ports $outputs]
    set_output_delay {*}$scan_outside -min $output_min [get_ports $outputs]
  }
}
