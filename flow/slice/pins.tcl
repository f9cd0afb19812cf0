# ----------------------------------------------------------------------------
# pins.tcl : slice pins by side and track
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# The shader link leaves by the outer (west) edge and every other port by the
# spine (east) edge, on horizontal tracks only, so that a mirrored copy puts
# each pin on the same track. Pins go in after the grid, so that none lands
# on an M6 strap.
set shader_pins {}
set spine_pins  {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[string match $shader_ports [$term getName]]} {
    lappend shader_pins [$term getName]
  } else {
    lappend spine_pins [$term getName]
  }
}
set_io_pin_constraint -pin_names $shader_pins -region left:*
set_io_pin_constraint -pin_names $spine_pins  -region right:*
place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance $pin_corner_keep \
  -exclude top:* -exclude bottom:*
grade_step pins

save_stage $design
