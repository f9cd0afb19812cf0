# ----------------------------------------------------------------------------
# taps.tcl : row cuts, end caps and well taps
# ----------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

# The vertical halo covers half a channel, so the channels between slice rows
# keep no rows and stay plain.
set channel {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rop_slice"} continue
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne "rop_slice"} continue
    set gap [expr {[[$other getBBox] yMin] - [$box yMax]}]
    if {$gap > 0 && [[$other getBBox] xMin] == [$box xMin] && ($channel eq "" || $gap < $channel)} {
      set channel $gap
    }
  }
}
set halo_y [ord::dbu_to_microns [expr {($channel + 1) / 2}]]

set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# port strips
# ----------------------------------------------------------------------------
# Row pieces in the side strips are shorter than the tap pitch, and the tap
# step can leave them bare. Each such piece gets a tap at its start.
set master [[ord::get_db] findMaster $tap_master]
set taps_at {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lassign [$inst getLocation] x y
    dict lappend taps_at $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bare 1
  foreach x [expr {[dict exists $taps_at [$box yMin]] ? [dict get $taps_at [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} { set bare 0; break }
  }
  if {!$bare} continue
  set inst [odb::dbInst_create $block $master "PORT_TAP_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIXED
  incr added
}
puts "taps added in bare row pieces: $added"

save_stage
