# ----------------------------------------------------------------------------
# cts.tcl : clock trees from the root muxes, then repair
# ----------------------------------------------------------------------------
set both_corners 1
source [file dirname [info script]]/setup.tcl

if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# ----------------------------------------------------------------------------
# root muxes
# ----------------------------------------------------------------------------
# Synthesis flattens rop_clock_mux into one gate fed by the functional clock
# port, test_mode and scan_clk. The gate takes the name of its RTL instance,
# so that the root of each tree is found by name in reports, and is kept as
# it is.
proc port_net {name} { [$::block findBTerm $name] getNet }

foreach {port name} {clk u_clk_mux ring_clk u_ring_clk_mux} {
  set root {}
  foreach iterm [[port_net $port] getITerms] {
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      if {[$other getNet] eq [port_net test_mode]} { lappend root $inst; break }
    }
  }
  set root [lsort -unique $root]
  if {[llength $root] != 1} {
    error "cts: expected one mux of $port and test_mode, found [llength $root]"
  }
  if {[$root getName] ne $name} {
    $root rename $name
  }
  $root setDoNotTouch 1
  puts "cts: $name is [[$root getMaster] getName] at [$root getLocation]"
}

if {[llength [info procs ::grade_before_tree]]} {
  grade_before_tree
}

# ----------------------------------------------------------------------------
# clock trees
# ----------------------------------------------------------------------------
# The slices' clock pins are sinks with the insertion delay of their timing
# views, so the tree reaches them that much ahead of the spine's flops.
# Leaf nets hold most of the clock wire and are routed on M4 and M5, so clock
# wires are estimated on M5. The trunks, which go to M6 and M7, are priced
# by the layers of their routes. Leaves of 24 flops and a 60 ps edge at the
# slow corner follow the slice's tree, whose figures they share.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
  -max_skew 30 -max_slew 60
report_cts -out_file $result/cts.rpt
set_clock_layers

# ----------------------------------------------------------------------------
# constraints behind the tree
# ----------------------------------------------------------------------------
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# ring_clk tree delay
# ----------------------------------------------------------------------------
# In the shift mode scan_clk drives both trees, and paths between them, the
# handshakes into their synchronizers and the ring ports among them, are
# timed for hold. The ring_clk tree is the shallower one by far, so buffers
# behind its mux bring its mean arrival to that of the clk tree at the slow
# corner.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

set delay_buffer BUFx4f_ASAP7_75t_L
set delay_step   18.0
set ring_loads {}
foreach iterm [[[[$block findInst u_ring_clk_mux] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ring_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set added 0
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
while {$gap > $delay_step / 2 && $added < 16} {
  incr added
  insert_buffer -buffer_cell $delay_buffer -load_pins $ring_loads \
    -buffer_name ring_clk_delay_$added -net_name ring_clk_delay_$added
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
}
puts [format "cts: ring_clk tree %d delay buffers, mean %.1f ps ahead of clk" $added $gap]

# ----------------------------------------------------------------------------
# slice clock alignment
# ----------------------------------------------------------------------------
# The tree builder balances a slice's clock pin against the latest register
# inside, which the view gives as the insertion delay, and so the slice's
# registers are clocked some 40 ps ahead of the spine's on average. Port
# budgets at both levels count from the mean arrival. Buffers in front of
# each slice clock pin bring the slice's mean, its pin arrival plus the mean
# latency inside, to within half a buffer of the spine's mean at the slow
# corner.
set inside [dict create {*}[read [open $::env(SLICE_LATENCY)]]]
foreach clock {clk ring_clk} {
  set target [mean_clock_arrival $clock slow]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rop_slice"} continue
    set pin [$inst getName]/$clock
    set added 0
    set gap [expr {$target - [pin_arrival $pin] - [dict get $inside $clock]}]
    while {$gap > $delay_step / 2 && $added < 6} {
      incr added
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pin] \
        -buffer_name [$inst getName]_${clock}_delay_$added -net_name [$inst getName]_${clock}_delay_$added
      estimate_parasitics -placement
      set gap [expr {$target - [pin_arrival $pin] - [dict get $inside $clock]}]
    }
    puts [format "cts: %s %d delay buffers, mean %.1f ps behind the spine's" $pin $added $gap]
  }
}
if {[llength [info procs ::grade_after_alignment]]} {
  grade_after_alignment
}
report_clock_skew > $result/skew.rpt
report_clock_latency -include_internal_latency > $result/latency.rpt
report_slack tree

# ----------------------------------------------------------------------------
# setup and hold repair, both modes at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
settle_regions
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_clock_skew >> $result/skew.rpt
report_slack repaired
report_stage_paths
save_stage
