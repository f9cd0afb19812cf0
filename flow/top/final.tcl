# ----------------------------------------------------------------------------
# final.tcl : fillers, checks, extracted timing and hand-off files
# ----------------------------------------------------------------------------
set both_corners 1
set clock_tree_built 1
set bound_scan_ends 1
source [file dirname [info script]]/setup.tcl

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# ----------------------------------------------------------------------------
# fillers
# ----------------------------------------------------------------------------
# Plain fillers have nothing but the rails, so they go in after routing and
# leave every wire as it is. Decaps would bring M1 shapes among the wires.
# Each gap takes the threshold flavour of its neighbours, so all three are
# offered.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# rule check
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $result/drc.rpt
set markers 0
set source [open $result/drc.rpt]
while {[gets $source line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $source
puts "final: $markers router violations"
check_antennas

# ----------------------------------------------------------------------------
# hand-off files
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage
write_verilog $result/rop_top.v

# ----------------------------------------------------------------------------
# extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -exact -for_timing
write_spef $result/rop_top.spef
read_constraints
report_design_area
report_clock_skew > $result/skew.rpt
report_clock_latency -include_internal_latency > $result/latency.rpt
report_slack extracted
report_stage_paths
if {$markers} {
  error "final: $markers router violations, see drc.rpt"
}
