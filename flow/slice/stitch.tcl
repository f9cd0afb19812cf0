# ----------------------------------------------------------------------------
# stitch.tcl : scan chains and scan enable tree by location
# ----------------------------------------------------------------------------
# Sourced by place.tcl between global placement and repair.

set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

# New cells stand at the given centre, inside the die. Detailed placement
# makes them legal.
proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set die    [$::block getDieArea]
  set x [expr {min(max($x - $width / 2, [$die xMin]), [$die xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$die yMin]), [$die yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set flops_in [dict create]
foreach domain $scan_domains {
  dict set flops_in $domain {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SI] eq "NULL"} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops_in $domain]} {
    error "stitch: [$inst getName] is clocked from '$domain', which no chain serves"
  }
  dict lappend flops_in $domain $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Bands of scan_band run across the slice, west to east and back, from the
# north edge down. Each domain is ordered on its own.
set band [expr {round($scan_band * $dbu)}]
set order {}
foreach domain $scan_domains {
  set keyed {}
  foreach inst [dict get $flops_in $domain] {
    lassign [centre $inst] x y
    set row [expr {([[$block getDieArea] yMax] - $y) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
}

# ----------------------------------------------------------------------------
# Cut into chains
# ----------------------------------------------------------------------------
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

proc barred_last {inst} {
  foreach pattern $::scan_last_barred {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A chain that would end on a synchronizer's first stage ends on the last
# flop before it instead, which moves to the end.
set reordered {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  set keep $last
  while {$keep >= 0 && [barred_last [lindex $members $keep]]} {
    incr keep -1
  }
  if {$keep < 0} {
    error "stitch: a chain holds only synchronizer first stages"
  }
  if {$keep != $last} {
    set moved [lindex $members $keep]
    set members [concat [lreplace $members $keep $keep] [list $moved]]
  }
  lappend reordered $members
}
set chains $reordered

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has QN alone, so every flop inverts the shifted value. The lockup
# latch opens while the launching clock is low and adds no inversion.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set record [open $stage_out/scan_chains.txt w]
puts $record [format "# %-5s %-8s %-6s %-8s %-9s %s" chain position kind clock inverted instance]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set in_term  [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "stitch: no port $scan_in_port\[$chain\] or $scan_out_port\[$chain\]"
  }

  # port buffers
  set in_box [lindex [$in_term getBPins] 0]
  lassign [list [[$in_box getBBox] xMin] [[$in_box getBBox] yMin]] x y
  set in_buffer [new_cell $scan_port_buffer "scan_in_buffer_$chain" $x $y]
  [$in_buffer findITerm A] connect [$in_term getNet]
  set shifted [new_net "scan_chain_${chain}_head"]
  [$in_buffer findITerm Y] connect $shifted

  set inversions 0
  set position 0
  set previous ""
  foreach inst $members {
    set domain [clock_port [$inst findITerm CLK]]
    if {$previous ne "" && [clock_port [$previous findITerm CLK]] ne $domain} {
      lassign [centre $previous] x y
      set latch [new_cell $scan_lockup "scan_lockup_$chain" $x $y]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $shifted
      set shifted [new_net "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $shifted
      puts $record [format "  %-5d %-8d %-6s %-8s %-9d %s" $chain $position latch \
        [clock_port [$previous findITerm CLK]] [expr {$inversions % 2}] [$latch getName]]
      incr position
      incr latches
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $shifted
    puts $record [format "  %-5d %-8d %-6s %-8s %-9d %s" $chain $position flop $domain \
      [expr {$inversions % 2}] [$inst getName]]
    set shifted [output_net $inst QN]
    incr inversions
    incr position
    set previous $inst
  }

  # The output was tied low until now.
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set out_box [lindex [$out_term getBPins] 0]
  set out_buffer [new_cell $scan_port_buffer "scan_out_buffer_$chain" \
    [[$out_box getBBox] xMin] [[$out_box getBBox] yMin]]
  [$out_buffer findITerm A] connect $shifted
  [$out_buffer findITerm Y] connect $out_net
  puts $record [format "  %-5d %-8d %-6s %-8s %-9d %s" $chain $position port - \
    [expr {$inversions % 2}] [$out_term getName]]
  puts [format "stitch: chain %d, %d flops, %s to %s, ends on %s" $chain [llength $members] \
    [$in_term getName] [$out_term getName] [[lindex $members end] getName]]
}
close $record
puts "stitch: $total flops in $scan_chains chains, $latches lockup latches"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Loads are split in halves across the longer side until a group holds at
# most scan_en_fanout, and each group gets a buffer at its centre. The same
# is done to those buffers, level by level, up to the port buffer.
proc split_group {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_group [lrange $sorted $half end] $limit]
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set root $enable_net
set port_loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set root [[$port_buffer findITerm Y] getNet]
  }
}

# Buffers and inverter pairs that placement put on the net, clock inverters
# among them, give way to the tree.
proc enable_sinks {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match *INV* $master]} {
      set below [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      lappend sinks {*}[enable_sinks $below [expr {$inverted ^ [string match *INV* $master]}]]
      odb::dbNet_destroy $below
    } elseif {$inverted} {
      error "stitch: [$inst getName] takes the scan enable inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set loads {}
foreach iterm [enable_sinks $root] {
  lassign [centre [$iterm getInst]] x y
  lappend loads [list $x $y $iterm]
}
puts "stitch: scan enable reaches [llength $loads] pins"
set level 0
set buffers 0
while {[llength $loads] > $scan_en_fanout} {
  set next {}
  set index 0
  foreach group [split_group $loads $scan_en_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set buffer [new_cell $scan_en_buffer "scan_en_buffer_${level}_$index" $x $y]
    set net [new_net "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}
global_connect
puts "stitch: scan enable tree of $buffers buffers in $level levels below [$root getName]"
