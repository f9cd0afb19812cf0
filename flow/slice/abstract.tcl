# ----------------------------------------------------------------------------
# abstract.tcl : slice LEF and timing view for one corner
# ----------------------------------------------------------------------------
# Run once a corner, each in its own session: with several corners loaded the
# fast view takes the slow clock-to-output and hides hold misses at the top.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(ABSTRACT_CORNER)
set out      $::env(ABSTRACT_DIR)

# ----------------------------------------------------------------------------
# libraries of the corner
# ----------------------------------------------------------------------------
read_db $::env(ABSTRACT_DB)
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
  if {[string match *SRAM* $file] || [string match *250407* $file]} continue
  read_liberty $file
}

# The register files have a typical view only, which serves every corner.
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# constraints without driving cells
# ----------------------------------------------------------------------------
# The driving cell of the clock port would be counted into every arc of the
# view (about 25 ps), and the top puts its own driver in front of each pin.
set ::clock_tree_built $::env(ABSTRACT_CLOCK_TREE_BUILT)

# scan_en stays free, as in the flow of both levels, so that the view keeps the
# shift paths for the top's hold repair.
set ::free_scan_en 1
set source [open $::env(ABSTRACT_SDC)]
set text [read $source]
close $source
set kept {}
set command {}
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} continue
  if {![regexp {^\s*set_driving_cell\y} $command]} { append kept $command }
  set command {}
}
set filtered $out/rop_slice_${corner}.sdc
set sink [open $filtered w]
puts -nonewline $sink $kept
close $sink
read_sdc $filtered

# The top derates each slice instance by 5 % as a cell, so the view is written
# without derates to avoid counting them twice. The register files keep 5 % of
# their own, which with the top's derate gives the 10 % that a typical-only
# view needs.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -early 0.95 $register_files
set_timing_derate -cell_delay -late 1.05 $register_files

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# views
# ----------------------------------------------------------------------------
write_timing_model -library_name rop_slice_${corner} $out/rop_slice_${corner}.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/rop_slice.lef

  # The top places the west slices R0 and the east slices MY, so the macro
  # states mirroring about the y axis alone.
  set lef [open $out/rop_slice.lef]
  set text [read $lef]
  close $lef
  if {![regsub -line {^(\s*)(SIZE [^;]*;)$} $text "\\1\\2\n\\1SYMMETRY Y ;" text]} {
    error "no SIZE statement in $out/rop_slice.lef"
  }
  set lef [open $out/rop_slice.lef w]
  puts -nonewline $lef $text
  close $lef
}

# mean clock arrival at the slice's registers
# The view's insertion delay is that of the latest register, while port
# budgets count from the mean. The top aligns each slice's mean with its own.
set latency [open $out/rop_slice_${corner}.latency w]
foreach clock {clk ring_clk} {
  puts $latency [format "%-9s %.1f" $clock [mean_clock_arrival $clock]]
}
close $latency
