# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed slice against floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow slice settings.tcl]
source [file join [file dirname [info script]] .. flow slice hold_room.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [$die xMax]
set die_height [$die yMax]

set failures 0
set passes   0

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Report one check: its name, whether it holds and the evidence.
proc verdict {name holds detail} {
  if {$holds} {
    incr ::passes
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr ::failures
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc layer_number {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set aspect [expr {double($die_width) / $die_height}]
verdict outline \
  [expr {[$die xMin] == 0 && [$die yMin] == 0
         && $die_height % [dbu $height_step] == 0
         && $die_width % [dbu $width_step] == 0
         && $aspect >= $aspect_min && $aspect <= $aspect_max}] \
  [format "%.3f x %.3f um, aspect %.3f" [um $die_width] [um $die_height] $aspect]

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------
set macros {}
set taps   {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getName] eq $tap_cell} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

set cell_area  0.0
set macro_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The room kept for hold buffers counts as used. Port buffers, taps and
# placement repair add a few points to the outline's share.
lassign [hold_allowance] hold_pins hold_area
set used [expr {($cell_area + $hold_area + $macro_area) / ([um $die_width] * [um $die_height])}]
verdict utilization \
  [expr {$used >= $utilization - 0.01 && $used <= $utilization + 0.05}] \
  [format "%.1f%% of the core (target %.0f%%): cells %.1f, hold room %.1f, macros %.1f um2" \
     [expr {100 * $used}] [expr {100 * $utilization}] $cell_area $hold_area $macro_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set legal 1
set notes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_width || [$box yMax] > $die_height} {
    set legal 0
    lappend notes "[$inst getName] outside the die"
  }
  if {[$box xMin] % [dbu $macro_grid_x] || [$box yMin] % [dbu $macro_grid_y]} {
    set legal 0
    lappend notes "[$inst getName] off the macro grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    lappend notes "[$inst getName] is [$inst getPlacementStatus]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] < [$second getName] && [overlaps [$first getBBox] [$second getBBox]]} {
      set legal 0
      lappend notes "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macro_legality $legal [expr {$legal ? "[llength $macros] macros inside the die, on grid, apart" : [join $notes "; "]}]

proc group {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc column_edges {insts} {
  set west {}
  set east {}
  foreach inst $insts {
    lappend west [[$inst getBBox] xMin]
    lappend east [[$inst getBBox] xMax]
  }
  list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$east] [llength [lsort -unique $west]]
}

set shaded   [group $shaded_pattern]
set dispatch [group $dispatch_pattern]
set tile     [group $tile_pattern]
set oriented 1
set notes {}
foreach {insts orient} [list $shaded $shaded_orient $dispatch $dispatch_orient $tile $tile_orient] {
  foreach inst $insts {
    if {[$inst getOrient] ne $orient} {
      set oriented 0
      lappend notes "[$inst getName] is [$inst getOrient], not $orient"
    }
  }
}
verdict macro_orientation $oriented [expr {$oriented ? "shaded $shaded_orient, dispatch $dispatch_orient, tile $tile_orient" : [join $notes "; "]}]

set counts [list [llength $shaded] [llength $dispatch] [llength $tile]]
set columns [expr {[llength $shaded] == 2 && [llength $dispatch] == 1 && [llength $tile] == 2}]
if {$columns} {
  lassign [column_edges $shaded]   shaded_west   shaded_east   shaded_lines
  lassign [column_edges $dispatch] dispatch_west dispatch_east dispatch_lines
  lassign [column_edges $tile]     tile_west     tile_east     tile_lines
  set columns [expr {$shaded_lines == 1 && $tile_lines == 1
                     && $shaded_west >= [dbu $shader_strip]
                     && $dispatch_west >= $shaded_east
                     && $tile_west > $dispatch_east
                     && $tile_east <= $die_width - [dbu $spine_strip]}]
  set detail [format "shaded %.2f-%.2f, dispatch %.2f-%.2f, tile %.2f-%.2f um" \
    [um $shaded_west] [um $shaded_east] [um $dispatch_west] [um $dispatch_east] [um $tile_west] [um $tile_east]]
} else {
  set detail "shaded, dispatch and tile macros found: $counts"
}
verdict macro_columns $columns $detail

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [dbu $macro_halo]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep [odb::Rect]
  $keep init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    if {[overlaps $keep [$cell getBBox]]} {
      lappend intruders "[$cell getName] in [$inst getName]"
    }
  }
}
verdict keep_out [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "no cell within $macro_halo um of a macro"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set supply_shapes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict lappend supply_shapes [[$box getTechLayer] getName] $box
      }
    }
  }
}

set misplaced {}
set shorted {}
set pin_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr pin_count
  set west [string match $shader_ports [$term getName]]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set grid [$block findTrackGrid [$box getTechLayer]]
      set on_track [expr {$grid ne "NULL" && $centre in [$grid getGridY]}]
      set edge_ok [expr {$west ? [$box xMin] == 0 : [$box xMax] == $die_width}]
      if {$layer ni $pin_layers || !$on_track || !$edge_ok} {
        lappend misplaced "[$term getName] on $layer at [um [$box xMin]] [um $centre]"
      }
      set space [[$box getTechLayer] getSpacing]
      foreach shape [expr {[dict exists $supply_shapes $layer] ? [dict get $supply_shapes $layer] : {}}] {
        if {[$shape xMin] < [$box xMax] + $space && [$box xMin] < [$shape xMax] + $space
            && [$shape yMin] < [$box yMax] + $space && [$box yMin] < [$shape yMax] + $space} {
          lappend shorted "[$term getName] at [um $centre]"
        }
      }
    }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins off side or track, such as [lindex $misplaced 0]" : "$pin_count pins, $shader_ports west, others east, on $pin_layers tracks"}]
verdict pin_clearance [expr {![llength $shorted]}] \
  [expr {[llength $shorted] ? "[llength $shorted] pins on or beside a supply strap, such as [lindex $shorted 0]" : "no pin within spacing of a supply strap"}]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set netlist [open $::env(CHECK_NETLIST)]
set synthesized 0
while {[gets $netlist line] >= 0} {
  foreach {flop scan} $scan_swap {
    if {[regexp "^\\s*$flop\\s" $line]} {
      incr synthesized
    }
  }
}
close $netlist

set enable_term [$block findBTerm $scan_enable_port]
set scan_flops 0
set plain {}
set unhooked {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master getName] eq $scan_lockup} continue
  if {[$master findMTerm SE] eq "NULL" || [$master findMTerm SI] eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  incr scan_flops
  # SE must reach the scan enable port through buffers and pairs of
  # inverters alone.
  set net [[$inst findITerm SE] getNet]
  set reached 0
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {$enable_term ne "NULL" && [$enable_term getNet] eq $net} {
      set reached [expr {!$inverted}]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {[BI][UN][FV]*} [[$driver getMaster] getName]]} break
    if {[string match INV* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {!$reached || [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend unhooked [$inst getName]
  }
}
verdict scan_flops \
  [expr {$scan_flops == $synthesized && ![llength $plain] && ![llength $unhooked]}] \
  [format "%d scan flops for %d synthesized flops, %d without a twin, %d with SE or SI loose%s" \
    $scan_flops $synthesized [llength $plain] [llength $unhooked] \
    [expr {[llength $unhooked] ? ", such as [lindex $unhooked 0]" : ""}]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through buffers and inverters
# to a flop's SI or a lockup latch's D, and on from the flop's QN or the
# latch's Q, until it reaches its scan_out port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return "none"
}

# The next chain element on a net: {kind object} of a scan input, a latch
# input or the port, through buffers and inverters.
proc chain_next {net port} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port} {
        lappend found [list port $term]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$cell getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $cell]
      } elseif {$master eq $::scan_lockup && $pin eq "D"} {
        lappend found [list latch $cell]
      } elseif {[string match {[BI][UN][FV]*} $master]} {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc barred_end {name} {
  foreach pattern $::scan_last_barred {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set chain_faults {}
set lengths {}
set lockups 0
set chained [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_term  [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_name "$scan_out_port\[$chain\]"
  if {$in_term eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$in_term getNet]
  set flops 0
  set last ""
  set last_domain ""
  set latch_domain ""
  set ended 0
  while {!$ended} {
    set next [chain_next $net $out_name]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain breaks after $flops flops ([llength $next] next elements)"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        set ended 1
      }
      latch {
        incr lockups
        set latch_domain [clock_domain $object]
        set net [[$object findITerm Q] getNet]
      }
      flop {
        if {[dict exists $chained [$object getName]]} {
          lappend chain_faults "chain $chain meets [$object getName] twice"
          break
        }
        dict set chained [$object getName] $chain
        set domain [clock_domain $object]
        if {$last_domain ne "" && $domain ne $last_domain && $latch_domain ne $last_domain} {
          lappend chain_faults "chain $chain goes from $last_domain to $domain at [$object getName] without a lockup latch"
        }
        set last_domain $domain
        set latch_domain ""
        set last $object
        incr flops
        set net [[$object findITerm QN] getNet]
      }
    }
  }
  if {$ended && $last ne "" && [barred_end [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $flops
}

set unchained 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
if {$unchained} {
  lappend chain_faults "$unchained scan flops in no chain"
}
if {[llength $lengths] == $scan_chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > $scan_balance * $longest} {
    lappend chain_faults "lengths $lengths differ by more than [expr {round(100 * $scan_balance)}]%"
  }
}
verdict scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "$scan_chains chains of [join $lengths {, }] flops, $lockups lockup latches"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
}
set limit [layer_number $top_layer]
set signal_top [layer_number [lindex [split $signal_layers -] end]]
set clock_top  [layer_number [lindex [split $clock_layers -] end]]
verdict routing_layers \
  [expr {$highest <= $limit && $signal_top <= $limit && $clock_top <= $limit && [layer_number $grid_pin_layer] <= $limit}] \
  "signals $signal_layers, clocks $clock_layers, wires up to M$highest, limit $top_layer"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set taps_at [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend taps_at [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set reach [dbu $tap_reach]
set far {}
foreach inst $cells {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set near 0
  if {[dict exists $taps_at [$box yMin]]} {
    foreach x [dict get $taps_at [$box yMin]] {
      if {abs($x - $centre) <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    lappend far [$inst getName]
  }
}
verdict taps [expr {![llength $far]}] \
  [expr {[llength $far] ? "[llength $far] cells beyond $tap_reach um of a tap, such as [lindex $far 0]" : "[llength $taps] taps, every cell within $tap_reach um"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] supply pins loose, such as [lindex $loose 0]" : "every supply pin on VDD or VSS"}]

# Each register file's M4 supply bars must meet the grid by vias.
set unfed {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set vias 0
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] || ![overlaps $shape $box]} continue
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M4"} {
            incr vias
          }
        }
      }
    }
    if {!$vias} {
      lappend unfed "[$inst getName]/$name"
    }
  }
}
verdict macro_supplies [expr {![llength $unfed]}] \
  [expr {[llength $unfed] ? "no via reaches [join $unfed {, }]" : "both supplies of every macro joined to the grid on M4"}]

puts "check_floorplan: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
