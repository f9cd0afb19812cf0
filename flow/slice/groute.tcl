# ----------------------------------------------------------------------------
# groute.tcl : global route, repair on routed estimates, route gate
# ----------------------------------------------------------------------------

set both_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
file delete $stage_out/slack.txt

# ----------------------------------------------------------------------------
# Register file pin columns
# ----------------------------------------------------------------------------
# The M4 pins of an R0 register file lie under an M5 track, and the router
# then drops a via onto each from one M5 wire along the edge, which shorts
# its neighbours. M5 is blocked over every pin column, so that the pins are
# entered on M4 alone.
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  set keep [expr {round($pin_column_keep * $dbu)}]
  odb::dbObstruction_create $block [$tech findLayer $pin_column_layer] \
    [expr {$edge - $keep}] [$box yMin] [expr {$edge + $keep}] [$box yMax]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A route with overflow stops here, since global_route then fails.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $stage_out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners routed

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
grade_step before_repair
repair_timing -setup -setup_margin $setup_margin
grade_step after_setup_repair
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $stage_out/congestion.rpt
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_clock_skew > $stage_out/skew.rpt
report_corners repaired
foreach corner $corner_names {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $stage_out/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -digits 1 \
    > $stage_out/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt
report_worst_paths $stage_out/worst.tsv [lindex $corner_names 0]

save_stage $design

# ----------------------------------------------------------------------------
# Route gate
# ----------------------------------------------------------------------------
# The stage fails, and detailed routing does not start, while setup at the
# slow corner misses by more than route_gate_wns.
set slow [sta::find_scene [lindex $corner_names 0]]
set setup [expr {1e12 * [sta::worst_slack_scene $slow max]}]
if {$setup < $route_gate_wns} {
  error [format "groute: setup slack %.1f ps is below the route gate of %.1f ps" $setup $route_gate_wns]
}
