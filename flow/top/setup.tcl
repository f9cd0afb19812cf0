# ----------------------------------------------------------------------------
# setup.tcl : libraries, design and constraints of a top stage
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

proc cell_libraries {corner} {
  set files {}
  foreach file [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
    if {[string match *SRAM* $file] || [string match *250407* $file]} continue
    lappend files $file
  }
  return $files
}

# corners
# Stages up to placement time the slow corner alone. From the clock tree on a
# stage sets both_corners and times the fast corner too, for hold.
if {[info exists ::both_corners]} {
  define_corners slow fast
  foreach corner {slow fast} tag {SS FF} slice_lib [list $::env(SLICE_LIB) $::env(SLICE_LIB_FAST)] {
    foreach file [cell_libraries $tag] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $slice_lib
  }
} else {
  foreach file [cell_libraries SS] {
    read_liberty $file
  }
  read_liberty $::env(SLICE_LIB)
}

# design
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(SLICE_LEF)
  read_verilog $::env(STAGE_NETLIST)
  link_design rop_top
}

# shift mode
# With both corners the shift mode is timed too, in scenes of its own, so
# that hold repair sees the paths that scan_clk times between the clk and
# ring_clk trees.
if {[info exists ::both_corners]} {
  set_mode func
  set_mode shift
  define_scene shift_slow -mode shift -liberty [concat [cell_libraries SS] $::env(SLICE_LIB)]
  define_scene shift_fast -mode shift -liberty [concat [cell_libraries FF] $::env(SLICE_LIB_FAST)]
  set_mode func
}

# constraints
# The flow leaves scan_en free in the functional mode. Any warning while the
# constraints are read is a name that matches nothing or a command that did
# not take. Three warnings are expected. STA-1122: the fast RVT library
# gives XOR2x2 and XNOR2x2 a non-unate arc besides the unate ones of the slow
# library, and the timer drops the extra arc when the fast corner is linked.
# STA-1556: a mode with a scene for each corner. STA-3792 and STA-3793:
# slice pins on one net or one constant, such as both clock pins under
# scan_clk or scan_en in the shift mode, which a slice view cannot know to
# switch together.
proc read_mode {arguments} {
  uplevel #0 [list tee -variable ::sdc_messages [concat read_sdc $arguments]]
  foreach line [split $::sdc_messages \n] {
    if {[regexp -nocase {warning|error} $line] && ![regexp {STA-1122|STA-1556|STA-379[23]} $line]} {
      error "constraints: $line"
    }
  }
}

proc read_constraints {} {
  set ::free_scan_en 1
  set ::port_guard {60 10}
  if {[info exists ::grade_port_guard]} {
    set ::port_guard $::grade_port_guard
  }
  if {[info exists ::both_corners]} {
    read_mode [list -mode func $::env(STAGE_SDC)]
    read_mode [list -mode shift $::env(STAGE_SHIFT_SDC)]
    set_mode func
  } else {
    read_mode [list $::env(STAGE_SDC)]
  }
}
read_constraints
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# Flops stay LVT, so repair recovers leakage in the logic alone.
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# M1 carries only cell pins and rails.
proc set_top_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[info exists ::env(STAGE_IN)]} {
  set_top_layers
}

set block [ord::get_db_block]
set result $::env(STAGE_OUT)
file mkdir $result

proc save_stage {} {
  write_db  $::result/rop_top.odb
  write_def $::result/rop_top.def
}

# Buffers from the placer's and the repair's own steps can stand outside the
# region of their group, or in a region without one, and the legalizer would
# carry them across the die. Each movable cell takes the group of the region
# that it stands in, and none outside every region.
proc settle_regions {} {
  set boxes {}
  foreach region [$::block getRegions] {
    set group [$::block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set moved 0
  foreach inst [$::block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set home NULL
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set home $group
        break
      }
    }
    set current [$inst getGroup]
    if {$current eq $home} continue
    if {$current ne "NULL"} { $current removeInst $inst }
    if {$home ne "NULL"} { $home addInst $inst }
    incr moved
  }
  puts "cells that changed region: $moved"
}

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------
# One line a corner, in ps, in the log and in slack.txt of the stage.
proc report_slack {step} {
  set summary [open $::result/slack.txt a]
  foreach scene [sta::scenes] {
    set line [format "slack: %-9s %-5s setup %8.1f tns %10.1f  hold %8.1f tns %10.1f" $step [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $line
    puts $summary $line
  }
  close $summary
}

proc report_stage_paths {} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $::result/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
      -digits 1 > $::result/hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::result/electrical.rpt

  # threshold voltage mix of the top's own cells
  set flavours {L 0 R 0 SL 0}
  set cells 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
      incr cells
    }
  }
  dict for {flavour count} $flavours {
    puts [format "cells %-2s %6d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
}

# ----------------------------------------------------------------------------
# clock layers
# ----------------------------------------------------------------------------
# Trunk nets of the trees, which drive only tree buffers, run on M6 and M7.
# Their resistance is about 60 % of M5's, and they carry the clock along the
# spine's lane from the north pins to the south strip, some 390 um. Leaf nets
# keep to M4 and M5 beside their registers, so that the via stacks to the
# clock pins stop low. The split goes by what each net drives.
proc set_clock_layers {} {
  set trunks {}
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves [get_nets [$net getName]]
    } else {
      lappend trunks [get_nets [$net getName]]
    }
  }
  set_net_routing -layers M6-M7 $trunks
  set_net_routing -layers M4-M5 $leaves
  puts "clock layers: [llength $trunks] trunk nets on M6-M7, [llength $leaves] leaf nets on M4-M5"
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_layers
}

# speed grade
# A speed grade names a file of its own settings in TOP_GRADE, read last.
if {[info exists ::env(TOP_GRADE)]} {
  source $::env(TOP_GRADE)
}
