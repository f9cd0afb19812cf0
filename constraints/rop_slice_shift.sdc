# ----------------------------------------------------------------------------
# rop_slice_shift.sdc : scan shift mode constraints of the slice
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
# Every port
# ----------------------------------------------------------------------------
set data_inputs [get_ports -filter "direction == input" {rst_n ring_rst_n scan_en scan_in[*] disp_* flush_* ring_in[*] sh_*}]
set outputs     [all_outputs]

set_input_delay  {*}$scan_outside -max 5000 $data_inputs
set_input_delay  {*}$scan_outside -min 0    $data_inputs
set_output_delay {*}$scan_outside -max 5000 $outputs
set_output_delay {*}$scan_outside -min 0    $outputs
