# ----------------------------------------------------------------------------
# setup.tcl : libraries, design and constraints of a top stage
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
  if {[string match *SRAM* $file] || [string match *250407* $file]} continue
  read_liberty $file
}
read_liberty $::env(SLICE_LIB)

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

# constraints
# The flow leaves scan_en free, as the constraints read it. Any warning while
# they are read is a name that matches nothing or a command that did not take.
set ::free_scan_en 1
tee -variable sdc_messages [list read_sdc $::env(STAGE_SDC)]
if {[regexp -nocase -line {^.*(warning|error).*$} $sdc_messages line]} {
  error "constraints: $line"
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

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
