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
save_stage global

# ----------------------------------------------------------------------------
# Electrical repair and detailed placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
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
# Every register bus within 150 ps of failing, with the time that its worst
# path spends in logic, buffers and wire, so the RTL owners see the unit.
report_failing_paths -format tsv -slack_max 150 -file $stage_out/worst.tsv
set worst [open $stage_out/worst.tsv]
gets $worst header
set columns [split $header \t]
puts [format "%-44s %-44s %7s %6s %6s %6s %6s" end start slack logic buffer wire um]
for {set line 0} {$line < 15 && [gets $worst row] >= 0} {incr line} {
  foreach name $columns value [split $row \t] {
    set field($name) $value
  }
  puts [format "%-44s %-44s %7s %6s %6s %6s %6s" $field(register) $field(start_register) \
    $field(slack) $field(logic) $field(buffer) $field(wire) $field(distance)]
}
close $worst

save_stage $design
write_verilog $stage_out/$design.v
