# ----------------------------------------------------------------------------
# route.tcl : fillers, detailed route and antenna check
# ----------------------------------------------------------------------------

set both_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
file delete $stage_out/slack.txt

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Rows are filled before routing, so that the router sees the fillers' rails.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# M1 serves pin access alone, and nothing goes above M6.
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

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The technology LEF has no antenna rules and the kit no diode cell, so the
# check is run for the record and any finding stops the flow.
set antenna_nets [check_antennas -verbose]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break antenna rules"
}

save_stage $design
if {$markers} {
  error "route: $markers router violations left, see drc.rpt"
}
