# ----------------------------------------------------------------------------
# detail_place.tcl : electrical repair and legal placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

# Settings of the tools' own go in a hook outside the flow.
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

settle_regions
estimate_parasitics -placement
repair_design
repair_timing -setup
settle_regions

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $result/setup.rpt
report_checks -path_delay min -group_path_count 5 > $result/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result/electrical.rpt

# threshold voltage mix of the top's own cells
set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
dict for {flavour count} $flavours {
  puts [format "cells %-2s %6d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}

save_stage
