# ----------------------------------------------------------------------------
# hold_room.tcl : room kept for hold buffers at the register files
# ----------------------------------------------------------------------------

# Every macro input that a tie cell does not hold, through buffers or not,
# counts hold_per_pin buffers. The floorplan sizes the outline with it and
# the check holds the placed design to the same figure.
proc tied_off {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
        set input [[$iterm getInst] findITerm A]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match TIE* [$driver getName]]} {
      return 1
    }
    if {![string match BUF* [$driver getName]] || $input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc hold_allowance {} {
  set buffer [[ord::get_db] findMaster $::hold_buffer]
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $::dbu / $::dbu}]
  set pins 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![tied_off [$iterm getNet]]} {
        incr pins
      }
    }
  }
  list $pins [expr {$pins * $::hold_per_pin * $buffer_area}]
}
