# ----------------------------------------------------------------------------
# final.tcl : routed slice, extracted timing and hand-off files
# ----------------------------------------------------------------------------

set both_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
file delete $stage_out/slack.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The database and DEF are written first, because extraction drops the
# router's patches.
save_stage $design
write_verilog $stage_out/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_out/$design.spef
read_spef $stage_out/$design.spef
report_design_area
report_clock_skew > $stage_out/skew.rpt
report_corners extracted
foreach corner $corner_names {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $stage_out/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -digits 1 \
    > $stage_out/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt
report_worst_paths $stage_out/worst.tsv [lindex $corner_names 0]
