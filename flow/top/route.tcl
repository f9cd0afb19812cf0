# ----------------------------------------------------------------------------
# route.tcl : detailed route, antennas and repair on extracted wires
# ----------------------------------------------------------------------------
set both_corners 1
set clock_tree_built 1
set bound_scan_ends 1
source [file dirname [info script]]/setup.tcl

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

proc count_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set source [open $report]
    while {[gets $source line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $source
  }
  return $markers
}

# ----------------------------------------------------------------------------
# guides
# ----------------------------------------------------------------------------
# The database keeps no global routes, so they are made again with the
# settings of the global-route stage.
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_report_file $result/congestion.rpt

# ----------------------------------------------------------------------------
# detailed route
# ----------------------------------------------------------------------------
# Signals and clocks stay on M2 to M7. M1 serves pin access alone, and M8
# and M9 carry only the supply mesh.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $result/drc.rpt -verbose 1
puts "route: [count_markers $result/drc.rpt] router violations"

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
# The technology LEF has no antenna rules, so the check runs for the record
# and any finding stops the stage.
set antenna_nets [check_antennas -verbose]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break antenna rules"
}

# ----------------------------------------------------------------------------
# repair on extracted wires
# ----------------------------------------------------------------------------
# Every net is extracted in full, as in the final stage.
set extraction [list -ext_model_file $platform/rcx_patterns.rules -exact]
extract_parasitics {*}$extraction -for_timing

# The port budgets count from the mean clock arrival at the registers, which
# the constraints take from one reference pin chosen when they are read.
# They are read again on the extracted wires, so that the pin is the one
# that sign-off chooses.
read_constraints
report_slack routed
repair_routed_timing -rounds 3 -setup_margin 3 -hold_margin 8 -extract_args $extraction \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $result/drc.rpt]
report_slack repaired

set markers [count_markers $result/drc.rpt]
puts "route: $markers router violations after repair"
report_design_area
report_clock_skew > $result/skew.rpt
report_stage_paths
save_stage
if {$markers} {
  error "route: $markers router violations left, see drc.rpt"
}
