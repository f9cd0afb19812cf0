# ----------------------------------------------------------------------------
# cts.tcl : clock trees, then setup and hold repair
# ----------------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] open.tcl]
file delete $stage_out/slack.txt

# ----------------------------------------------------------------------------
# Register files off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the register files on a macro tree of their
# own, clocked well before the flops. Their clock pins leave the net now and
# join the register tree beside its nearest leaf once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# ----------------------------------------------------------------------------
# Register files onto the tree
# ----------------------------------------------------------------------------
# Leaves are the tree nets that reach flop or gate clock pins. A register
# file's clock pins load 50 fF, four leaf clusters' worth, so each one
# gets a buffer of its own, driven from the net that feeds the leaf buffer
# nearest its pins. The buffer stands outside the halo, level with the pins.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pins_of [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm net
  dict lappend pins_of [[$iterm getInst] getName] $entry
}

set index 0
dict for {name entries} $pins_of {
  lassign [lindex $entries 0] iterm net
  lassign [centre_of [$iterm getBBox]] x y
  set nearest ""
  set distance Inf
  foreach leaf [tree_leaves $net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [centre_of [[$driver getInst] getBBox]] leaf_x leaf_y
      set reach [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$reach < $distance} {
        set distance $reach
        set nearest [$driver getInst]
      }
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf of [$net getName] for $name"
  }
  set feed [[$nearest findITerm A] getNet]

  set macro [$block findInst $name]
  set master [[ord::get_db] findMaster $macro_clock_cell]
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
  set outward [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {[$macro getOrient] in {MY R180}} {
    set buffer_x [expr {[[$macro getBBox] xMax] + $outward}]
  } else {
    set buffer_x [expr {[[$macro getBBox] xMin] - $outward - [$master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "macro_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach entry $entries {
    [lindex $entry 0] connect $clock_net
  }
  puts [format "cts: %s on macro_clock_buffer_%d, fed from %s beside %s" $name $index \
    [$feed getName] [$nearest getName]]
  incr index
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
set clock_tree_built 1
read_constraints
check_constraints
estimate_parasitics -placement
report_clock_skew > $stage_out/skew.rpt
report_corners tree

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
grade_step before_repair
repair_timing -setup -setup_margin $setup_margin
grade_step after_setup_repair
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_clock_skew >> $stage_out/skew.rpt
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
