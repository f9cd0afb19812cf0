# ----------------------------------------------------------------------------
# route.tcl : detailed route of the changed nets, antennas, fill last
# ----------------------------------------------------------------------------
set both_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] .. slice open.tcl]
file delete $stage_out/slack.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router keeps the wires of unchanged nets and routes the rest along
# their new guides.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $stage_out/drc.rpt -verbose 1
set markers 0
if {[file exists $stage_out/drc.rpt]} {
  set report [open $stage_out/drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "route: $markers router violations"

set antenna_nets [check_antennas -verbose]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break antenna rules"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
global_connect
save_stage $design
if {$markers} {
  error "route: $markers router violations left, see drc.rpt"
}
