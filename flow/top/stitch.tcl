# ----------------------------------------------------------------------------
# stitch.tcl : scan chains of the top, by placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chains_per_slice 4
set spine_first 32
set spine_chains 8

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# A port net loses its tie cell, and a tie cell left without loads goes.
proc free_port_net {port} {
  set term [$::block findBTerm $port]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $term connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $inst }
    }
  }
  return $net
}

# A port buffer between a chain and its port, at the port's place. Repair
# would take it out as a plain buffer, so it is kept as it is.
proc port_buffer {name input output port} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {max(0, [$box yMin] - 2000)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

# ----------------------------------------------------------------------------
# chains 0 to 31, through the slices
# ----------------------------------------------------------------------------
# scan_in already reaches each slice. Its scan outputs drive the top's ports.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_slice"} continue
  regexp {u_slice_(\d+)$} [$inst getName] -> index
  for {set bit 0} {$bit < $chains_per_slice} {incr bit} {
    set chain [expr {$chains_per_slice * $index + $bit}]
    set port_net [free_port_net "scan_out\[$chain\]"]
    set slice_net [net_of [$inst findITerm "scan_out\[$bit\]"]]
    port_buffer "scan_out_buffer_$chain" $slice_net $port_net "scan_out\[$chain\]"
    incr joined
  }
}
puts "slice chains joined to ports: $joined"

# ----------------------------------------------------------------------------
# chains 32 to 39, through the spine
# ----------------------------------------------------------------------------
# The spine's scan flops are ordered by the cell that drives their clock pin,
# a clock gate or the root mux, and within each such group in a serpentine
# of 8.64 um bands from north to south. The chains are then cut to even
# lengths. Neighbours in a chain thus share a branch of the clock tree, and
# hold between them pays no skew between the branches of different gates.
# The ring_clk flops form the last chain of their own, so that no chain
# crosses between the two clock trees.
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return [$net getName]
}

set top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins "[$inst getName]/CLK"]
  set names [lmap clock [get_property $pin clocks] { get_property $clock full_name }]
  lassign [$inst getLocation] x y
  set band [expr {($top - $y) / [ord::microns_to_dbu 8.64]}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend clocks([lindex $names 0]) [list [clock_driver $inst] $band $key $inst]
}
foreach name [array names clocks] {
  set groups [lsort -unique [lmap entry $clocks($name) { lindex $entry 0 }]]
  puts "scan flops on $name: [llength $clocks($name)] behind [llength $groups] clock drivers"
}
if {![info exists clocks(clk)] || ![info exists clocks(ring_clk)]} {
  error "scan flops of clk and ring_clk expected, found [array names clocks]"
}

proc serpentine {entries} {
  set order [lsort -dictionary -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $entries]]]
  lmap entry $order { lindex $entry 3 }
}

set main [serpentine $clocks(clk)]
set ring [serpentine $clocks(ring_clk)]
set main_chains [expr {$spine_chains - 1}]
set length [expr {([llength $main] + $main_chains - 1) / $main_chains}]
set orders {}
for {set k 0} {$k < $main_chains} {incr k} {
  lappend orders [lrange $main [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
}
lappend orders $ring

# A chain must not end on the first stage of a synchronizer, so such a flop
# moves one place back from the end.
set chain $spine_first
foreach order $orders {
  set last [lindex $order end]
  if {[string match *stage_1* [$last getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set in_net [free_port_net "scan_in\[$chain\]"]
  set head [odb::dbNet_create $block "scan_head_$chain"]
  port_buffer "scan_in_buffer_$chain" $in_net $head "scan_in\[$chain\]"

  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$inst findITerm QN]]
  }
  set out_net [free_port_net "scan_out\[$chain\]"]
  port_buffer "scan_out_buffer_$chain" $previous $out_net "scan_out\[$chain\]"
  puts "chain $chain: [llength $order] flops, ends at [[lindex $order end] getName]"
  incr chain
}

save_stage
