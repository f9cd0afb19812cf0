# ----------------------------------------------------------------------------
# pins.tcl : port placement by interface and edge
# ----------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# vertical tracks {offset pitch}
set track(M5) {0.012 0.048}
set track(M7) {0.016 0.064}

proc ports {patterns} {
  set names {}
  foreach term [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} { lappend names [$term getName]; break }
    }
  }
  lsort -dictionary $names
}

# Spread ports evenly over a stretch of the north or south edge, alternating
# between the layers given, each on its nearest track.
proc spread {names edge from to layers} {
  set count [llength $names]
  if {$count == 0} { error "no ports to place on the $edge edge at $from um" }
  set y [expr {$edge eq "north" ? $::die_height : 0.0}]
  set step [expr {($to - $from) / $count}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign $::track($layer) offset pitch
    set x [expr {$from + ($i + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr i
  }
}

# Scan ports of slice s, which passes chains 4s to 4s+3.
proc slice_scan {sides} {
  set names {}
  foreach index {0 1 2 3 4 5 6 7} {
    if {(($index & 2) ? "east" : "west") ni $sides} continue
    for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# north edge
# ----------------------------------------------------------------------------
# Clocks, resets and the spine's own scan chains sit over the spine, the
# rasterizer west of it and the tile list and ring east of it. Scan ports of
# the slices sit above their slice column.
set middle [expr {$die_width / 2}]
set spine_scan {}
for {set bit 32} {$bit < 40} {incr bit} {
  lappend spine_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set control [concat {clk ring_clk scan_clk rst_n ring_rst_n test_mode scan_en} $spine_scan]

spread [slice_scan west] north 4.0 [expr {$middle - 80}] {M5 M7}
spread [ports {rast_*}] north [expr {$middle - 76}] [expr {$middle - 8}] {M5 M7}
spread $control north [expr {$middle - 6}] [expr {$middle + 6}] {M5 M7}
spread [ports {tile_*}] north [expr {$middle + 8}] [expr {$middle + 24}] {M5 M7}
spread [ports {ring_in* ring_out*}] north [expr {$middle + 26}] [expr {$middle + 76}] {M5 M7}
spread [slice_scan east] north [expr {$middle + 80}] [expr {$die_width - 4.0}] {M5 M7}

# ----------------------------------------------------------------------------
# south edge
# ----------------------------------------------------------------------------
# The L2 data bits run in order across the edge, with the handshake and the
# address in the middle, under the output registers of the gather unit.
set low  {}
set high {}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit < 256} { lappend low "l2_data\[$bit\]" } else { lappend high "l2_data\[$bit\]" }
}
spread $low south 4.0 [expr {$middle - 10}] {M5 M7}
spread [ports {l2_valid l2_ready l2_addr*}] south [expr {$middle - 10}] [expr {$middle + 10}] {M5 M7}
spread $high south [expr {$middle + 10}] [expr {$die_width - 4.0}] {M5 M7}

# ----------------------------------------------------------------------------
# side edges
# ----------------------------------------------------------------------------
# Each shader-link port faces the outer pin of its slice, on the same layer
# and track: west for slices 0, 1, 4 and 5, east for 2, 3, 6 and 7.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_slice"} continue
  regexp {u_slice_(\d+)$} [$inst getName] -> index
  set x [expr {($index & 2) ? $die_width : 0.0}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match sh_* $pin]} continue
    set port "sh${index}_[string range $pin 3 end]"
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr placed
  }
}
puts "shader-link ports placed: $placed"

# ----------------------------------------------------------------------------
# every port placed
# ----------------------------------------------------------------------------
set loose {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend loose [$term getName] }
}
if {[llength $loose]} { error "ports left unplaced: [lrange $loose 0 9]" }

save_stage
