# ----------------------------------------------------------------------------
# taps.tcl : well taps and end caps of the slice
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# The end cap is the tap cell itself, so the short rows beside the macros
# get a tap at each end.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Rows without a tap
# ----------------------------------------------------------------------------
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps_at [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [$box xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach x [expr {[dict exists $taps_at [$box yMin]] ? [dict get $taps_at [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    puts "taps: row [$row getName] has no tap"
    incr bare
  }
}
if {$bare} {
  error "taps: $bare rows have no tap"
}

save_stage $design
