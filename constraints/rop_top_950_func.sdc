# ----------------------------------------------------------------------------
# rop_top_950_func.sdc : assembled design, functional mode, 950 MHz grade
# ----------------------------------------------------------------------------
# Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1052  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# mode
# ----------------------------------------------------------------------------
# The root muxes select the functional clocks, and scan_clk is idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clk]

# Sign-off holds scan_en low in this mode. The flow sets free_scan_en and
# leaves it free, so that shift paths through the scan flops and the clock
# gates' test enables are timed and get hold repair.
if {![info exists free_scan_en]} {
  set_case_analysis 0 [get_ports scan_en]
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
# clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The flow's timer and sign-off's choose the reference register each on its
# own and take its edge differently. The flow sets port_guard, which moves
# the input edges later at setup and hold and the output edges earlier at
# hold. Up to placement the guards are 60 ps at setup and 10 ps at hold.
# From the clock tree on the grade's roots are AO22, and the two views of
# the l2_ready paths then agreed within 1 ps (run T29), so the grade's flow
# takes 20 ps at setup and 10 ps at hold. A third guard moves the L2
# outputs' edge earlier at setup. Flat timing, which takes its reference
# among the slices' registers too, read +7.1 ps on these outputs at run T31,
# where sign-off read at least +25.8 ps, and the guard of 20 ps lets the
# flow repair them to the flat view.
# Sign-off reads the budgets as they stand.
set setup_guard  0
set hold_guard   0
set output_guard 0
if {[info exists port_guard]} {
  lassign $port_guard setup_guard hold_guard output_guard
  if {$output_guard eq ""} { set output_guard 0 }
}

# L2 write
set_input_delay  {*}$outside -max [expr {765 + $setup_guard}] [get_ports l2_ready]
set_input_delay  {*}$outside -min $hold_guard [get_ports l2_ready]
set_output_delay {*}$outside -max [expr {765 + $output_guard}] [get_ports {l2_valid l2_addr* l2_data*}]
set_output_delay {*}$outside -min [expr {-$hold_guard}] [get_ports {l2_valid l2_addr* l2_data*}]

# rasterizer dispatch and tile list
set_input_delay  {*}$outside -max [expr {590 + $setup_guard}] [get_ports {rast_valid* rast_record* rast_last tile_valid tile_x* tile_y* tile_clear*}]
set_input_delay  {*}$outside -min $hold_guard [get_ports {rast_valid* rast_record* rast_last tile_valid tile_x* tile_y* tile_clear*}]
set_output_delay {*}$outside -max 590 [get_ports {rast_ready tile_ready}]
set_output_delay {*}$outside -min [expr {-$hold_guard}] [get_ports {rast_ready tile_ready}]

# shader links
set_input_delay  {*}$outside -max [expr {470 + $setup_guard}] [get_ports {sh*_req_ready sh*_rsp_valid sh*_rsp_index* sh*_rsp_data*}]
set_input_delay  {*}$outside -min $hold_guard [get_ports {sh*_req_ready sh*_rsp_valid sh*_rsp_index* sh*_rsp_data*}]
set_output_delay {*}$outside -max 470 [get_ports {sh*_req_valid sh*_req_index* sh*_req_record* sh*_rsp_ready}]
set_output_delay {*}$outside -min [expr {-$hold_guard}] [get_ports {sh*_req_valid sh*_req_index* sh*_req_record* sh*_rsp_ready}]

# scan
# The flow leaves scan_en free and times the chain ends for hold against
# clk, so that they get hold repair. scan_en changes only between shift and
# capture, and the shift mode times it against scan_clk, ten times slower.
if {[info exists free_scan_en]} {
  set_input_delay  {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
  set_input_delay  {*}$outside -max 0 [get_ports scan_en]
  set_input_delay  {*}$outside -min 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set outside [at_mean_arrival ring_clk]

set_input_delay  {*}$outside -max 5000 [get_ports ring_in*]
set_input_delay  {*}$outside -min 0    [get_ports ring_in*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out*]
set_output_delay {*}$outside -min 0    [get_ports ring_out*]

# ----------------------------------------------------------------------------
# asynchronous resets
# ----------------------------------------------------------------------------
# Each reset enters a two-stage synchronizer of its own clock, so only a bound
# of one receiving period is kept, and hold does not apply.
set_max_delay 1052 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# scan chain ends
# ----------------------------------------------------------------------------
# The chains carry no data in this mode, and the scan ports have no budget
# here. The slice views keep their scan arcs for the shift mode, so the chain
# ends are only bounded, to one clk period without clock latency. The slices'
# scan pins lie up to 320 um from the north-edge ports, and a slice takes
# some 400 ps from its clock to scan_out, so half a period with the latency
# counted does not hold. The flow applies the bound from global routing on,
# where the routes of these nets are known. Repair against it during
# placement crowded the strip west of the slices until global routing failed.
if {[info exists free_scan_en] && ![info exists bound_scan_ends]} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
} else {
  set_max_delay 1052 -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay 1052 -ignore_clock_latency -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# clock crossings
# ----------------------------------------------------------------------------
# clk and ring_clk are asynchronous. The commit request and acknowledge cross
# through synchronizers, and the configuration and latency registers that are
# read across change only while the handshake keeps the reader away. Each path
# is bounded by one clk period, so that a value settles within a cycle of the
# synchronizer that announces it.
set_max_delay 1052 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
