# ----------------------------------------------------------------------------
# place.tcl : global and detailed placement of the slice
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ----------------------------------------------------------------------------
# Scan chains and scan enable tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] stitch.tcl]
save_stage global

# ----------------------------------------------------------------------------
# Electrical repair and detailed placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
grade_step placed
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_constraints
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout input_pins} -digits 1 \
  > $stage_out/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $stage_out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt

# ----------------------------------------------------------------------------
# Worst paths by register
# ----------------------------------------------------------------------------
report_worst_paths $stage_out/worst.tsv

save_stage $design
write_verilog $stage_out/$design.v
