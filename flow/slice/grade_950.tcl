# ----------------------------------------------------------------------------
# grade_950.tcl : slice settings of the 950 MHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Repair may take SLVT combinational cells on paths short of setup. The SLVT
# sequential library stays out, so flops, latches and clock gates keep LVT,
# and the tree takes its LVT buffers by name.
lappend cell_lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach group {INVBUF SIMPLE AO OA} date {220122 211120 211120 211120} {
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_${date}.lib.gz
}
set fast_libs [string map {_SS_ _FF_} $slow_libs]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set frozen_width  101.952
set frozen_height 77.760

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# An SLVT cell's implant needs SLVT fillers beside it.
set fill_cells [concat $fill_cells [lmap cell $fill_cells { string map {_75t_L _75t_SL} $cell }]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin keeps the layer and height that it has in release 1.1, so that
# the mirrored copies meet the top's tracks and straps as before. Only the
# east edge moves with the width.
proc grade_pins {} {
  set die_width [ord::dbu_to_microns [[$::block getDieArea] xMax]]
  foreach pin $::release_pins {
    lassign $pin name edge layer y
    if {[$::block findBTerm $name] eq "NULL"} {
      error "pins: release 1.1 pin $name is not a port of the grade's slice"
    }
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    dict set placed $name 1
  }
  foreach term [$::block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$term getName]]} {
      error "pins: [$term getName] has no place in release 1.1"
    }
  }
}
