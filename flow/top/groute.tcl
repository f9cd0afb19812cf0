# ----------------------------------------------------------------------------
# groute.tcl : global route, repair on routed wires, route gate
# ----------------------------------------------------------------------------
set both_corners 1
set clock_tree_built 1
set bound_scan_ends 1
source [file dirname [info script]]/setup.tcl

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# ----------------------------------------------------------------------------
# congestion map of the south end
# ----------------------------------------------------------------------------
# The 540 L2 pins leave the south edge on M5 and M7. The map splits the south
# strip into bins and gives, for each bin, the share of the tracks that the
# routing guides take on the busiest horizontal and vertical layer. A guide is
# one gcell wide and stands for one track along its length. The supply straps
# are not taken off the tracks, so a bin under a strap is fuller than shown.
proc report_congestion_map {guides out} {
  set pitch {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  set horizontal {M2 M4 M6}
  set dbu     [$::block getDbUnitsPerMicron]
  set width   [expr {double([[$::block getDieArea] xMax]) / $dbu}]
  set height  34.56
  set columns 20
  set rows    8
  set bin_x   [expr {$width / $columns}]
  set bin_y   [expr {$height / $rows}]
  set gcell   Inf
  set used    [dict create]

  set source [open $guides]
  while {[gets $source line] >= 0} {
    if {[scan $line "%d %d %d %d %s" x0 y0 x1 y1 layer] != 5 || ![dict exists $pitch $layer]} continue
    set gcell [expr {min($gcell, ($x1 - $x0) / double($dbu), ($y1 - $y0) / double($dbu))}]
    if {$y0 >= $height * $dbu} continue
    set x0 [expr {$x0 / double($dbu)}]
    set x1 [expr {$x1 / double($dbu)}]
    set y0 [expr {$y0 / double($dbu)}]
    set y1 [expr {min($y1 / double($dbu), $height)}]
    for {set column [expr {int($x0 / $bin_x)}]} {$column < $columns && $column * $bin_x < $x1} {incr column} {
      set dx [expr {min($x1, ($column + 1) * $bin_x) - max($x0, $column * $bin_x)}]
      for {set row [expr {int($y0 / $bin_y)}]} {$row < $rows && $row * $bin_y < $y1} {incr row} {
        set dy [expr {min($y1, ($row + 1) * $bin_y) - max($y0, $row * $bin_y)}]
        if {$dx <= 0 || $dy <= 0} continue
        set key "$layer $column $row"
        set area [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
        dict set used $key [expr {$area + $dx * $dy}]
      }
    }
  }
  close $source

  set map [open $out w]
  puts $map [format "South end, %.2f um high, bins of %.2f x %.2f um, in %% of tracks (H/V)" $height $bin_x $bin_y]
  set worst {0 {} 0 {}}
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%6.2f" [expr {$row * $bin_y}]]
    for {set column 0} {$column < $columns} {incr column} {
      set share {H 0 V 0}
      dict for {layer step} $pitch {
        set key "$layer $column $row"
        if {![dict exists $used $key]} continue
        set usage [expr {100.0 * [dict get $used $key] * $step / ($gcell * $bin_x * $bin_y)}]
        set side [expr {$layer in $horizontal ? "H" : "V"}]
        if {$usage > [dict get $share $side]} { dict set share $side $usage }
        if {$usage > [lindex $worst 0]} { set worst [list $usage "$layer bin $column,$row"] }
      }
      append line [format " %3.0f/%-3.0f" [dict get $share H] [dict get $share V]]
    }
    puts $map $line
  }
  puts $map [format "busiest: %.0f %% on %s" {*}$worst]
  close $map
  puts [format "south end: busiest bin %.0f %% of tracks on %s" {*}$worst]
}

# ----------------------------------------------------------------------------
# global route
# ----------------------------------------------------------------------------
# A route that still overflows stops the stage, because global_route fails.
set route_adjustment 0.2
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -congestion_report_file $result/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack routed
write_guides $result/first.guide
report_congestion_map $result/first.guide $result/south_map.rpt

# ----------------------------------------------------------------------------
# repair on routed estimates
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
settle_regions
detailed_placement
global_route -end_incremental -congestion_report_file $result/congestion.rpt
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_clock_skew > $result/skew.rpt
report_slack repaired
report_stage_paths
write_guides $result/rop_top.guide
save_stage

# ----------------------------------------------------------------------------
# route gate
# ----------------------------------------------------------------------------
# Detailed routing starts only while setup at the slow corner misses by less
# than route_gate_wns.
set route_gate_wns -20
if {[info exists top_route_gate_wns]} {
  set route_gate_wns $top_route_gate_wns
}
set slow [sta::find_scene slow]
set setup [expr {1e12 * [sta::worst_slack_scene $slow max]}]
if {$setup < $route_gate_wns} {
  error [format "groute: setup slack %.1f ps is below the route gate of %.1f ps" $setup $route_gate_wns]
}
