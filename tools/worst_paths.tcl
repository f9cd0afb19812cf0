# ----------------------------------------------------------------------------
# worst_paths.tcl : laypnr report of the worst path of each register
# ----------------------------------------------------------------------------

# Every register bus within 150 ps of failing, with the time that its worst
# path spends in logic, buffers and wire, so the RTL owners see the unit.
proc report_worst_paths {file {scene ""}} {
  if {$scene eq ""} {
    report_failing_paths -format tsv -slack_max 150 -file $file
  } else {
    report_failing_paths -format tsv -slack_max 150 -scene $scene -file $file
  }
  set worst [open $file]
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
}
