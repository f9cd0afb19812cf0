# ----------------------------------------------------------------------------
# pdn.tcl : supply grid from the rails to the M9 bumps
# ----------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

# The platform gives M8 and M9 no resistance, and the grid analysis stops
# without it. Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# core grid
# ----------------------------------------------------------------------------
# Rails and the M5 and M6 straps serve the spine and strip rows as the slice
# grid does. M7 straps run over everything and join the slices' M6 grid, and
# the M8 and M9 mesh carries the current from the bumps. M8 and M9 have the
# sheet resistance of M7 at sign-off, and a slice draws about 50 mA a rail
# from four bumps. Their straps are 2 um wide, the widest that the layers
# allow, at twice the bump pitch. With one 1.6 um strap a rail every 21.6 um
# the drop at the slices was 3.2%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.6   -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.6   -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get explicit cut pitches, because the generated arrays break
# the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# ----------------------------------------------------------------------------
# slices
# ----------------------------------------------------------------------------
define_pdn_grid -name slices -macro -cells rop_slice -voltage_domains CORE -halo {1.08 4.32 1.08 4.32}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
if {[llength [info procs ::grade_after_grid]]} {
  grade_after_grid
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# bumps
# ----------------------------------------------------------------------------
# Each rail has a bump on every fourth M9 strap of its own, so 43.2 um apart
# in x, and every 43.2 um in y. VDD and VSS bumps stand on alternate strap
# pairs, 21.6 um apart. A 16 um pad feeds its strap at three points, which
# are written as the sources of the grid analysis.
set bump_pitch 43.2
set bump_step  4
set pad_reach  6.0
set die [$block getDieArea]
set sources [open $result/sources.toml w]
foreach net_name {VDD VSS} offset {0 2} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  set centres [lsort -integer -unique $centres]
  set points {}
  for {set i $offset} {$i < [llength $centres]} {incr i $bump_step} {
    set x [ord::dbu_to_microns [lindex $centres $i]]
    for {set y [expr {$bump_pitch / 2}]} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
      foreach dy [list -$pad_reach 0 $pad_reach] {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
      }
    }
  }
  puts "$net_name: [llength $points] source points"
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

save_stage
