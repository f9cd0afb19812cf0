# ----------------------------------------------------------------------------
# edit.tcl : release 1.2 patch on the routed slice, placed and repaired
# ----------------------------------------------------------------------------
set both_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] .. slice open.tcl]
file delete $stage_out/slack.txt
report_corners start

set db [ord::get_db]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Fill goes first and comes back last. Every start cell's master and place,
# and every net's pins, are kept to find what the round changed.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

# Start cells stay locked and untouched until the round ends, so that only
# patch cells and their repair buffers are placed and sized.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Names come from a Verilog netlist, where brackets are plain, and the
# database keeps them escaped.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [database_name $name]]
  }
  if {$inst eq "NULL"} {
    error "edit: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [database_name $name]]
  }
  if {$net eq "NULL"} {
    error "edit: no net $name"
  }
  return $net
}

set scan_twin [dict create {*}$scan_swap]
set new_cells {}
set new_names [dict create]
set clock_pins {}

proc eco_net {name} {
  odb::dbNet_create $::block [database_name $name]
}

proc eco_cell {name master} {
  if {[dict exists $::scan_twin $master]} {
    set master [dict get $::scan_twin $master]
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [database_name $name]]
  lappend ::new_cells $inst
  dict set ::new_names [$inst getName] 1
}

proc eco_pin {name pin net} {
  [[find_inst $name] findITerm $pin] connect [find_net $net]
}

proc eco_clock_pin {name pin kind} {
  lappend ::clock_pins [list [find_inst $name] $pin $kind]
}

proc eco_move_loads {from to} {
  set target [find_net $to]
  foreach iterm [[find_net $from] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $target
    }
  }
}

proc eco_move_pin {name pin to} {
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $to]
}

source $::env(ECO_EDITS)
puts "edit: [llength $new_cells] patch cells, $fill_removed fill cells removed"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------
# Each patch cell starts at the mean of the placed pins on its nets, in
# rounds, so that cells reached only through other patch cells follow.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $new_names [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} continue
        lassign [centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      set master [$inst getMaster]
      $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
        [expr {$sum_y / $count - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "edit: [$inst getName] has no placed neighbour"
  }
}

# ----------------------------------------------------------------------------
# Clocks and scan enable
# ----------------------------------------------------------------------------
# A new register takes the clock net of the nearest register of its kind in
# release 1.1: the state pipeline for clk, the active copies for the gated
# clk, the shadow gates' net for ring_clk. The new gate drives its flops
# through a buffer, as every shadow gate does after the tree.
set clock_sources [dict create \
  clk        {u_tile_buffer.record_stage_state* u_tile_buffer.hold_state* u_tile_buffer.state*} \
  active_clk {u_config.active_state* u_config.active_clear*} \
  ring_clk   {u_config.g_shadow_*.u_gate.u_cell}]
set clock_candidates [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  dict for {kind patterns} $clock_sources {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend clock_candidates $kind $inst
        break
      }
    }
  }
  if {[$inst findITerm SE] ne "NULL" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
  }
}

proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set distance Inf
  foreach other $candidates {
    lassign [centre $other] other_x other_y
    set reach [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$reach < $distance} {
      set distance $reach
      set best $other
    }
  }
  return $best
}

foreach entry $clock_pins {
  lassign $entry inst pin kind
  if {$kind eq "scan_en"} {
    set source [nearest $inst $scan_flops]
    [$inst findITerm $pin] connect [[$source findITerm SE] getNet]
    continue
  }
  set source [nearest $inst [dict get $clock_candidates $kind]]
  [$inst findITerm $pin] connect [[$source findITerm CLK] getNet]
}

set gate [find_inst u_config.u_constant_gate.u_cell]
set gated [[$gate findITerm GCLK] getNet]
set buffer [odb::dbInst_create $block [$db findMaster $cts_root_buffer] constant_clock_buffer]
lassign [centre $gate] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
lappend new_cells $buffer
dict set new_names [$buffer getName] 1
set buffered [odb::dbNet_create $block constant_clock]
foreach iterm [$gated getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $buffered
  }
}
[$buffer findITerm A] connect $gated
[$buffer findITerm Y] connect $buffered
foreach net [list $gated $buffered] {
  $net setSigType CLOCK
}
global_connect

# ----------------------------------------------------------------------------
# Legal places, start cells locked
# ----------------------------------------------------------------------------
proc legalize {} {
  detailed_placement
  check_placement -verbose
}
legalize

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A new flop enters the chain of its domain just ahead of the nearest flop
# there, so the chain keeps its domains in one run each.
source [file join [file dirname [info script]] restitch.tcl]

# ----------------------------------------------------------------------------
# Setup and hold repair in both modes, both corners
# ----------------------------------------------------------------------------
# Start cells keep their sizes, so repair sizes the patch and buffers nets.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
read_constraints
check_constraints
estimate_parasitics -placement
report_corners placed

# At the flow's margin of 10 ps the patch's cells kept their synthesis sizes
# and its worst path ended 21.5 ps above zero after extraction, so the patch
# is repaired to a margin of its own. Nothing is sized after the route.
set eco_setup_margin 30
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
    $inst setDoNotTouch 0
  }
}

estimate_parasitics -placement
report_corners repaired

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# A net whose pins changed, or that reaches a new, resized or moved cell,
# loses its wires and is routed again.
set changed_cells [dict create]
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    dict set changed_cells $name added
    dict incr counts added
    continue
  }
  lassign [dict get $start_cells $name] master location orient status
  if {[[$inst getMaster] getName] ne $master} {
    dict set changed_cells $name resized
    dict incr counts resized
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict set changed_cells $name moved
    dict incr counts moved
  }
}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL" && [[$db findMaster [lindex $entry 0]] getType] ne "CORE_SPACER"} {
    dict incr counts removed
  }
}

set rerouted 0
set report [open $stage_out/changed_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $report $name
    incr rerouted
  }
}
close $report

global_route -end_incremental -congestion_report_file $stage_out/congestion.rpt
check_placement -verbose
global_connect

set figures [open $stage_out/figures.txt w]
dict for {kind count} $counts {
  puts $figures "cells_$kind $count"
}
puts $figures "nets_rerouted $rerouted"
puts $figures "fill_removed $fill_removed"
close $figures
set cells [open $stage_out/changed_cells.txt w]
dict for {name kind} $changed_cells {
  puts $cells "$kind $name"
}
close $cells
puts "edit: [join [split [string trim [exec cat $stage_out/figures.txt]] \n] {, }]"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_clock_skew > $stage_out/skew.rpt
report_corners routed
foreach corner $corner_names {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $stage_out/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -digits 1 \
    > $stage_out/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt
report_worst_paths $stage_out/worst.tsv [lindex $corner_names 0]
save_stage $design
