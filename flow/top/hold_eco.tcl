# ----------------------------------------------------------------------------
# hold_eco.tcl : hold pads on the routed top, placed and routed in one round
# ----------------------------------------------------------------------------
# The stage reads the routed top before fill and a list of pads, hold_pads,
# from the file that TOP_HOLD_ECO names. Each entry names a load pin, the
# pin that must drive its net, and the cell that is put in front of the load.
# Every other cell keeps its place and size, and only the nets whose pins
# changed are routed again. The final stage then fills and checks the result.
set both_corners 1
set clock_tree_built 1
set bound_scan_ends 1
source [file dirname [info script]]/setup.tcl

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
source $::env(TOP_HOLD_ECO)
if {![info exists hold_pads] || [llength $hold_pads] == 0} {
  error "hold eco: $::env(TOP_HOLD_ECO) sets no hold_pads"
}
file delete $result/slack.txt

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

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set extraction [list -ext_model_file $platform/rcx_patterns.rules -exact]

# ----------------------------------------------------------------------------
# start state
# ----------------------------------------------------------------------------
extract_parasitics {*}$extraction -for_timing
read_constraints
report_slack start

# Each pad's net must be the one that the list names, or the routed top is
# not the layout that the list was written for.
foreach pad $hold_pads {
  lassign $pad load driver cell
  set pin [get_pins -quiet $load]
  if {[llength $pin] != 1} {
    error "hold eco: no pin $load"
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_full_name [get_pins -quiet -of_objects $net -filter "direction == output"]]
  if {$drivers ne [list $driver]} {
    error "hold eco: the net of $load is driven by {$drivers}, not $driver"
  }
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "hold eco: no cell $cell"
  }
}

# Start cells are locked, so that the legalizer moves the pads alone.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
set start_nets [dict create]
set start_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set start_wires [$net getName] [list [$wire getLength] [$wire count]]
  }
}

# The clock nets' layer ranges from the stage setup are dropped. Some 50
# tree nets of the routed top keep wire outside them, and the router would
# route those again, and their neighbours with them, on any call.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [get_nets [$net getName]] }
}
set_net_routing -reset $clock_nets

set_global_routing_layer_adjustment M2-M7 0.2
global_route -start_incremental

# ----------------------------------------------------------------------------
# pads
# ----------------------------------------------------------------------------
set number 0
foreach pad $hold_pads {
  lassign $pad load driver cell
  incr number
  insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
    -buffer_name hold_eco_$number -net_name hold_eco_net_$number
  # The pad starts on its load, and the legalizer takes it to the nearest
  # free sites.
  set net [get_nets -of_objects [get_pins $load]]
  set buffer_name [get_full_name [get_cells -of_objects \
    [get_pins -of_objects $net -filter "direction == output"]]]
  set buffer [$block findInst $buffer_name]
  set target [$block findInst [get_full_name [get_cells -of_objects [get_pins $load]]]]
  if {$buffer eq "NULL" || $target eq "NULL" || [[$buffer getMaster] getName] ne $cell} {
    error "hold eco: $load is not driven by a new $cell"
  }
  $buffer setLocation {*}[$target getLocation]
  $buffer setPlacementStatus PLACED
  puts "hold eco: $cell $buffer_name in front of $load, driven by $driver"
}
settle_regions
detailed_placement
check_placement -verbose

dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold eco: start cell $name is gone"
  }
  lassign $entry location status
  if {[$inst getLocation] ne $location} {
    error "hold eco: start cell $name moved"
  }
  $inst setPlacementStatus $status
}
global_connect

# ----------------------------------------------------------------------------
# changed nets
# ----------------------------------------------------------------------------
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "hold eco: [llength $hold_pads] pads, [llength $rerouted] nets routed again: [join $rerouted {, }]"
if {[llength $rerouted] != 2 * [llength $hold_pads]} {
  error "hold eco: [llength $rerouted] changed nets, [expr {2 * [llength $hold_pads]}] expected"
}
global_route -end_incremental -congestion_report_file $result/congestion.rpt

# ----------------------------------------------------------------------------
# detailed route
# ----------------------------------------------------------------------------
# The router keeps the wires of unchanged nets and routes the changed ones
# along their new guides.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $result/drc.rpt -verbose 1
set markers [count_markers $result/drc.rpt]
puts "hold eco: $markers router violations"

# Every net that the round did not change keeps its wire.
set moved {}
dict for {name figures} $start_wires {
  if {$name in $rerouted} continue
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire getLength] [$wire count]] ne $figures} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "hold eco: the router changed the wires of [llength $moved] other nets, first [lindex $moved 0]"
}
puts "hold eco: every other net keeps its wire"

set antenna_nets [check_antennas -verbose]
if {$antenna_nets > 0} {
  error "hold eco: $antenna_nets nets break antenna rules"
}

# ----------------------------------------------------------------------------
# timing after the round
# ----------------------------------------------------------------------------
extract_parasitics {*}$extraction -for_timing
read_constraints
report_slack eco
file delete $result/pads.rpt
foreach pad $hold_pads {
  lassign $pad load driver cell
  foreach scene {fast slow} {
    report_checks -path_delay min -through [get_pins $load] -scenes $scene -digits 1 >> $result/pads.rpt
  }
}
report_design_area
report_stage_paths
save_stage
if {$markers} {
  error "hold eco: $markers router violations left, see drc.rpt"
}
