# ----------------------------------------------------------------------------
# rop_top_shift.sdc : assembled design, scan shift mode
# ----------------------------------------------------------------------------
# Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# mode
# ----------------------------------------------------------------------------
# The root muxes select scan_clk for both functional trees.
set_case_analysis 1 [get_ports test_mode]

# Chains shift, and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# The flow times clk and ring_clk as data in this mode, into the clock gating
# checks that it infers at the root muxes, although test_mode holds both
# muxes on scan_clk. Its repair leaves these paths alone.
if {[info exists free_scan_en]} {
  set_false_path -from [get_ports {clk ring_clk}]
}

# ----------------------------------------------------------------------------
# drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files inside the slices have a typical view only. They are
# seen only when the slices are timed flat.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late  -cell_delay 1.10 $register_files
}

# ----------------------------------------------------------------------------
# scan_clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n ring_rst_n}} { lappend inputs $port }
}
set_input_delay  {*}$outside -max 5000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# ----------------------------------------------------------------------------
# asynchronous resets
# ----------------------------------------------------------------------------
# Each reset enters a two-stage synchronizer, so only a bound of one period is
# kept, and hold does not apply.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
