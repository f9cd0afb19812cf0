# ----------------------------------------------------------------------------
# open.tcl : libraries, design and constraints for a slice stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. .. tools worst_paths.tcl]

set stage_out $::env(STAGE_OUT)
file mkdir $stage_out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# Stages from the clock tree on set both_corners and time both corners.
if {[info exists both_corners]} {
  define_corners {*}$corner_names
  foreach lib $slow_libs {
    read_liberty -corner [lindex $corner_names 0] $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner [lindex $corner_names 1] $lib
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

if {[info exists ::env(STAGE_NETLIST)]} {
  read_verilog $::env(STAGE_NETLIST)
  link_design $design
} else {
  read_db $::env(STAGE_IN)
}

# With both corners the shift mode is timed too, in scenes of its own, so
# that hold repair sees the shift paths between the clk and ring_clk trees.
if {[info exists both_corners]} {
  set_mode func
  set_mode shift
  foreach corner $corner_names libs [list $slow_libs $fast_libs] {
    define_scene shift_$corner -mode shift -liberty $libs
  }
  set_mode func
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning while the constraints are read is fatal: it is a name that
# matches nothing or a command that did not take. Behind the clock tree the
# port budgets follow the tree, so stages set clock_tree_built and read the
# constraints again once the tree stands.
proc read_mode {arguments} {
  uplevel #0 [list tee -variable ::sdc_messages [concat read_sdc $arguments]]
  foreach line [split $::sdc_messages \n] {
    if {[regexp -nocase {warning|error} $line] && ![string match *STA-1556* $line]} {
      error "constraints: $line"
    }
  }
}

proc read_constraints {} {
  set ::free_scan_en 1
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
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ----------------------------------------------------------------------------
# Constraint gaps
# ----------------------------------------------------------------------------
# An unconstrained endpoint, a port without delay, an unclocked register or a
# loop stops the flow.
proc check_constraints {} {
  tee -variable gaps {check_setup -verbose}
  if {[string trim $gaps] ne ""} {
    error "constraints: check_setup found gaps"
  }
}

# ----------------------------------------------------------------------------
# Slack at each corner
# ----------------------------------------------------------------------------
# One line a scene (mode and corner) in the log and in slack.txt of the
# stage, in ps.
proc report_corners {step} {
  set summary [open $::stage_out/slack.txt a]
  foreach scene [sta::scenes] {
    set line [format "slack: %-10s %-10s setup %8.1f tns %10.1f  hold %8.1f tns %10.1f" $step [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $line
    puts $summary $line
  }
  close $summary
}

# ----------------------------------------------------------------------------
# Save a stage as database and DEF
# ----------------------------------------------------------------------------
proc save_stage {name} {
  write_db  $::stage_out/$name.odb
  write_def $::stage_out/$name.def
}
