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

# ----------------------------------------------------------------------------
# root muxes
# ----------------------------------------------------------------------------
# Synthesis maps each root mux to OA222 with the consensus term, so each
# clock reaches the root through two pins. The timer takes the faster pin for
# early arrivals and the slower for late ones, which spreads every register's
# clock at SS by about 29 ps under clk and more under scan_clk, and a port's
# reference register gets no pessimism credit for it. Each root becomes AO22
# with one pin a clock. test_mode is static in every mode, so the consensus
# term guards no edge.
proc grade_before_tree {} {
  set test_mode [$::block findNet test_mode]
  set inverse NULL
  foreach iterm [$test_mode getITerms] {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set inverse [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$inverse eq "NULL"} {
    error "grade: no inverter on test_mode"
  }
  set ao22 [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
  foreach name {u_clk_mux u_ring_clk_mux} {
    set old [$::block findInst $name]
    set nets {}
    foreach iterm [$old getITerms] {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set functional NULL
    set scan NULL
    foreach pair {{A1 A2} {B1 B2} {C1 C2}} {
      lassign $pair first second
      foreach {this other} [list $first $second $second $first] {
        if {[dict get $nets $this] eq $test_mode} { set functional [dict get $nets $other] }
        if {[dict get $nets $this] eq $inverse} { set scan [dict get $nets $other] }
      }
    }
    set consensus [lsort [list [[dict get $nets C1] getName] [[dict get $nets C2] getName]]]
    if {$functional eq "NULL" || $scan eq "NULL" || \
        $consensus ne [lsort [list [$functional getName] [$scan getName]]]} {
      error "grade: $name is not the mux of test_mode that OA222 was mapped to"
    }
    set new [odb::dbInst_create $::block $ao22 ${name}_ao22]
    $new setOrient [$old getOrient]
    $new setLocation {*}[$old getLocation]
    $new setPlacementStatus PLACED
    foreach {pin net} [list A1 $functional A2 $inverse B1 $scan B2 $test_mode Y [dict get $nets Y]] {
      [$new findITerm $pin] connect $net
    }
    $old setDoNotTouch 0
    odb::dbInst_destroy $old
    $new rename $name
    $new setDoNotTouch 1
    puts "grade: $name is AO22, [$functional getName] and [$scan getName] on one pin each"
  }
  global_connect
}

# ----------------------------------------------------------------------------
# port guard
# ----------------------------------------------------------------------------
# With the roots as AO22 the flow's view of the l2_ready paths and sign-off's
# agreed within 1 ps at the slow corner (run T29), so from the clock tree on
# the inputs are guarded by 20 ps at setup in place of 60, and by 10 ps at
# hold as before. The L2 outputs are guarded by 20 ps at setup, for flat
# timing's view of them (grade constraints).
set grade_port_guard {20 10 20}

# ----------------------------------------------------------------------------
# L2 input branch
# ----------------------------------------------------------------------------
# The registers that l2_ready reaches capture against a register at the mean
# clock arrival, where the input delay counts from. The derates of both
# clock paths, some 450 ps each, come off their window at SS, and what is
# left is centred when they are clocked about 25 ps ahead of the mean. A
# branch of their own hangs from the tree net within 60 um that comes
# nearest to that, padded by delay buffers, which keeps them inside the port
# skew limit of 52.6 ps around the port registers' mean.
set grade_l2_lead 25.0

proc grade_after_alignment {} {
  set clock_pins {}
  set xs {}
  set ys {}
  foreach end [find_timing_paths -from [get_ports l2_ready] -path_delay min -scenes slow \
                 -group_path_count 1000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$end endpoint]]
    if {![get_property $cell is_sequential]} continue
    set inst [$::block findInst [get_full_name $cell]]
    set iterm [$inst findITerm CLK]
    lappend clock_pins $iterm
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $clock_pins] != 19} {
    error "grade: l2_ready reaches [llength $clock_pins] registers, 19 expected"
  }
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / 54 * 54}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / 270 * 270}]

  # branch buffer
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] l2_branch]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $::block l2_branch_clk]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  set old_nets {}
  foreach iterm $clock_pins {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $branch
  }
  global_connect

  # leaf buffers left without a load go, and the nets up to them
  set emptied 0
  foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match clkbuf_* [$driver getName]]} break
      set upper [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr emptied
      set net $upper
    }
  }
  puts "grade: $emptied tree buffers left without a load removed"

  # candidate nets: the clk tree behind its root, without gates
  set candidates {}
  set front [list [[[$::block findInst u_clk_mux] findITerm Y] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net ne $branch} { lappend candidates $net }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![string match BUF* [[$load getMaster] getName]]} continue
      lappend front [[$load findITerm Y] getNet]
    }
  }


  # tried from the nearest prediction: 25 ps for the buffer and its leaf,
  # and the wire from the net's nearest pin at 0.5 ps a micron
  set target [expr {[mean_clock_arrival clk slow] - $::grade_l2_lead}]
  set ranked {}
  foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found px py
      set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    set distance [expr {$distance / 1000.0}]
    if {$distance > 60.0} continue
    set predicted [expr {[pin_arrival $pin] + 25.0 + 0.5 * $distance}]
    lappend ranked [list [expr {abs($predicted - $target)}] $net $predicted $distance]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 11] {
    lassign $entry error net predicted distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [branch_arrival $clock_pins]
    puts [format "grade: l2 branch from %s, %.1f um away, %.1f ps against %.1f, %.1f predicted" \
      [$net getName] $distance $arrival $target $predicted]
    if {$arrival <= $target + 3.0 && ($best eq "" || $arrival > [lindex $best 0])} {
      set best [list $arrival $net]
    }
  }
  if {$best eq ""} {
    error "grade: no tree net brings the l2 branch to $target ps"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 1]
  estimate_parasitics -placement

  # delay buffers, as in front of the slices
  set added 0
  set gap [expr {$target - [branch_arrival $clock_pins]}]
  while {$gap > $::delay_step / 2 && $added < 6} {
    incr added
    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins l2_branch/A] \
      -buffer_name l2_branch_delay_$added -net_name l2_branch_delay_$added
    estimate_parasitics -placement
    set gap [expr {$target - [branch_arrival $clock_pins]}]
  }
  puts [format "grade: l2 branch from %s, %d delay buffers, %.1f ps ahead of the mean" \
    [[lindex $best 1] getName] $added [expr {$::grade_l2_lead + $gap}]]
}

proc branch_arrival {clock_pins} {
  set sum 0.0
  foreach iterm $clock_pins {
    set sum [expr {$sum + [pin_arrival [get_pins [[$iterm getInst] getName]/CLK]]}]
  }
  expr {$sum / [llength $clock_pins]}
}
