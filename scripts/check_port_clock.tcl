# ----------------------------------------------------------------------------
# check_port_clock.tcl : clock skew and insertion delay at port registers
# ----------------------------------------------------------------------------

set skew_limit 60.0

# inputs
# CHECK_SKIP holds port patterns that are no port paths (clocks, resets,
# scan). At the top, CHECK_SLICE_LOG names this script's log of the slice.
foreach name {CHECK_DB CHECK_SDC CHECK_SPEF CHECK_LIBS CHECK_SKIP} {
  if {![info exists ::env($name)]} {
    puts "FAIL  port_clock: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_SPEF) $::env(CHECK_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL  port_clock: cannot read $file"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Routed design, slow corner
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set design [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# A register is a port register when its data pin is reached from an input
# port or its clock pin starts a path to an output port. Hardened blocks
# count at their own level.
proc skipped {port} {
  foreach pattern $::env(CHECK_SKIP) {
    if {[string match $pattern [get_full_name $port]]} {
      return 1
    }
  }
  return 0
}

proc register_clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

set clock_pins [dict create]
foreach port [get_ports *] {
  if {[skipped $port]} continue
  if {[get_property $port direction] eq "input"} {
    set found [get_fanout -from $port -endpoints_only -flat]
  } else {
    set found [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $found {
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set clock_pin [register_clock_pin $inst]
    if {$clock_pin ne ""} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
if {[dict size $clock_pins] == 0} {
  puts "FAIL  port_clock/$design: no port register found"
  exit 2
}

# ----------------------------------------------------------------------------
# Arrival at each clock pin, by clock
# ----------------------------------------------------------------------------
# The late rising arrival at the slow corner stands for the insertion delay.
set arrivals [dict create]
dict for {name pin} $clock_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "FAIL  port_clock/$design: $name has [llength $clocks] clocks"
    exit 2
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL  port_clock/$design: no arrival at $name"
    exit 2
  }
  dict lappend arrivals [get_property [lindex $clocks 0] full_name] [list $arrival $name]
}

set status 0
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $sorted]}]
  set skew [expr {$late - $early}]
  puts [format "FIGURE port_skew_%s_%s_ps %.1f" $design $clock $skew]
  puts [format "FIGURE port_insertion_%s_%s_ps %.1f" $design $clock $mean]
  puts [format "FIGURE port_insertion_%s_%s_early_ps %.1f" $design $clock $early]
  puts [format "FIGURE port_insertion_%s_%s_late_ps %.1f" $design $clock $late]
  puts [format "      %s: %d port registers, insertion %.1f to %.1f ps (mean %.1f)" \
    $clock [llength $sorted] $early $late $mean]
  puts "      earliest $early_pin, latest $late_pin"

  # The slice budgets keep 60 ps of skew for clk alone. Ring ports have half
  # the ring period, so their skew is only reported.
  if {$clock eq "clk"} {
    set passed [expr {$skew <= $skew_limit}]
    if {!$passed} {
      set status 1
    }
    puts [format "%s  port_clock/%-8s skew %.1f ps (at most %.0f ps) over %d clk port registers, insertion %.1f ps mean" \
      [expr {$passed ? "PASS" : "FAIL"}] $design $skew $skew_limit [llength $sorted] $mean]
  }
}
if {![dict exists $arrivals clk]} {
  puts "FAIL  port_clock/$design: no port register on clk"
  exit 2
}
if {![info exists ::env(CHECK_SLICE_LOG)]} {
  exit $status
}

# ----------------------------------------------------------------------------
# Slice against spine registers
# ----------------------------------------------------------------------------
# A slice port register sees the arrival at the slice's clk pin plus the
# slice's own insertion delay, read from the slice's log. The spine registers
# that face a slice are those on paths to and from its pins.
if {[catch {open $::env(CHECK_SLICE_LOG)} log]} {
  puts "FAIL  port_clock/slices: cannot read $::env(CHECK_SLICE_LOG)"
  exit 2
}
set text [read $log]
close $log
if {![regexp {FIGURE port_insertion_rop_slice_clk_early_ps (\S+)} $text -> inner_early] ||
    ![regexp {FIGURE port_insertion_rop_slice_clk_late_ps (\S+)} $text -> inner_late]} {
  puts "FAIL  port_clock/slices: no slice insertion delay in $::env(CHECK_SLICE_LOG)"
  exit 2
}

set worst 0.0
set worst_text ""
set slices 0
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![$master isBlock] || [$master getName] ne "rop_slice"} continue
  incr slices
  set name [get_full_name $inst]
  set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set slice_early [expr {$pin_arrival + $inner_early}]
  set slice_late [expr {$pin_arrival + $inner_late}]

  set facing {}
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property [get_property $pin liberty_port] name]
    if {[string match *clk $port] || [string match scan_* $port] || [string match ring_* $port]} continue
    if {[get_property $pin direction] eq "input"} {
      set found [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set found [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach other $found {
      if {[get_property $other is_port]} continue
      set other_inst [get_property $other instance]
      if {[[[sta::sta_to_db_inst $other_inst] getMaster] isBlock]} continue
      set clock_pin [register_clock_pin $other_inst]
      if {$clock_pin eq ""} continue
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks] == 1 && [get_property [lindex $clocks 0] full_name] eq "clk"} {
        lappend facing [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  if {![llength $facing]} {
    puts "FAIL  port_clock/slices: no clk register of the spine faces $name"
    exit 2
  }
  set facing [lsort -real $facing]
  set spine_early [lindex $facing 0]
  set spine_late [lindex $facing end]
  set skew [expr {max($spine_late - $slice_early, $slice_late - $spine_early)}]
  puts [format "      %s: slice registers %.1f to %.1f ps (clk pin %.1f), %d spine registers %.1f to %.1f ps, skew %.1f ps" \
    $name $slice_early $slice_late $pin_arrival [llength $facing] $spine_early $spine_late $skew]
  if {$skew > $worst} {
    set worst $skew
    set worst_text $name
  }
}
if {$slices != 8} {
  puts "FAIL  port_clock/slices: $slices slice instances, expected 8"
  exit 2
}
puts [format "FIGURE slice_spine_skew_ps %.1f" $worst]
set passed [expr {$worst <= $skew_limit}]
if {!$passed} {
  set status 1
}
puts [format "%s  port_clock/slices skew %.1f ps (at most %.0f ps) between slice and spine registers, worst at %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $worst $skew_limit $worst_text]
exit $status
