# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------

# key=value words
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set option($key) $value
}
foreach key {top out sdc rtl} {
  if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
foreach {key default} {boxes "" box_libs "" threads 4 unit_names 0 parameters "" like ""} {
  if {![info exists option($key)]} { set option($key) $default }
}

set platform $env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set top      $option(top)
set out      $option(out)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT at the slow corner first, since the first library sets the units and the
# flops and clock buffers are LVT. Memories and boxes come last.
read_liberty [list \
  $libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $libs/fakeregfile_64x64.lib \
  $libs/fakeregfile_128x64.lib]
if {$option(box_libs) ne ""} {
  read_liberty $option(box_libs)
}
read_lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and the scan flops and extra clock gates come
# later. Weak xp cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $option(threads)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and values, so that sign-off's checks on the RTL
# and the equivalence check pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach box $option(boxes) {
  lappend rtl_options -blackbox $box
}
foreach parameter $option(parameters) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$option(rtl)

# ----------------------------------------------------------------------------
# Unit names, for placement by region (rop_top)
# ----------------------------------------------------------------------------
# With unit_names=1 every module stays a group while logic is still optimised
# across its borders, and the flat netlist names each made-up cell under the
# path of its unit (u_gather._123_), so that the floorplan finds all of a
# unit's cells by name.
if {$option(unit_names)} {
  set_keep_hierarchy -all -across
}

set free_scan_en 1
read_sdc -read_dir /opt/signoff $option(sdc)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# With like= the operators are built as in an earlier run's choices, so
# that an edited text proves against the earlier netlist and its layout.
file mkdir $out/stages
set synthesize_options [list -effort medium -stages $out/stages]
if {$option(like) ne ""} {
  lappend synthesize_options -like $option(like)
}
synthesize {*}$synthesize_options

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
if {$option(unit_names)} {
  write_netlist -flat -paths $out/$top.v
} else {
  write_netlist $out/$top.v
}
write_register_record $out/$top.registers.tsv
report_choices > $out/choices.txt
report_results             > $out/results.rpt
report_cell_usage -flat    > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20  > $out/paths.rpt
report_results
