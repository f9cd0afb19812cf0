# ----------------------------------------------------------------------------
# grade_950.tcl : top settings of the 950 MHz grade
# ----------------------------------------------------------------------------

# outline
# The grade's slice is 3.024 um wider than release 1.1's, so the die is
# 6.048 um wider, rounded up to the site, with the strips and channels kept.
set top_frozen_outline {252.558 388.800}

# threshold voltages
# Repair sizes and buffers with LVT and SLVT cells alone. An RVT buffer is
# about a fifth slower than its LVT twin, and the port paths that the faster
# clock leaves short are chains of such buffers.
set_dont_use {*_ASAP7_75t_R}

# strips
# The L2 output stage adds a line of flops and muxes to the south strip. Both
# strips keep their 25.92 um at 42%, so that the die keeps its height.
set top_strip_utilization 0.42

# route gate
# The grade's first pass is routed as it stands, so that sign-off, flat
# timing and the own checks read a whole layout. Its clock tree leaves the
# l2_ready paths some 70 ps short at global routing.
set top_route_gate_wns -100

# grid ends
# At this width the grid stops the M6 straps that meet a shader pin on the
# east edge 0.07 um short of it, which breaks M6 spacing. Those straps are cut
# back to 0.4 um inside the edge. Straps that reach the edge keep their ports.
proc grade_after_grid {} {
  set die_edge [[$::block getDieArea] xMax]
  set edge [expr {$die_edge - [ord::microns_to_dbu 0.4]}]
  set cut 0
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
        if {[$wire xMax] <= $edge || [$wire xMax] >= $die_edge} continue
        set box [list [$wire xMin] [$wire yMin] $edge [$wire yMax]]
        set layer [$wire getTechLayer]
        set shape [$wire getWireShapeType]
        odb::dbSBox_destroy $wire
        odb::dbSBox_create $swire $layer {*}$box $shape
        incr cut
      }
    }
  }
  puts "grid: $cut M6 straps cut back from the shader pins of the east edge"
}
