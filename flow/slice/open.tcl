# ----------------------------------------------------------------------------
# open.tcl : libraries, design and constraints for a slice stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage_out $::env(STAGE_OUT)
file mkdir $stage_out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

if {[info exists ::env(STAGE_NETLIST)]} {
  read_verilog $::env(STAGE_NETLIST)
  link_design $design
} else {
  read_db $::env(STAGE_IN)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning while the constraints are read is fatal: it is a name that
# matches nothing or a command that did not take.
set ::free_scan_en 1
tee -variable sdc_messages [list read_sdc $::env(STAGE_SDC)]
if {[regexp -nocase -line {^.*(warning|error).*$} $sdc_messages line]} {
  error "constraints: $line"
}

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
# Save a stage as database and DEF
# ----------------------------------------------------------------------------
proc save_stage {name} {
  write_db  $::stage_out/$name.odb
  write_def $::stage_out/$name.def
}
