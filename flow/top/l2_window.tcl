# ----------------------------------------------------------------------------
# l2_window.tcl : l2_ready capture window, one mode and corner
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(WINDOW_CORNER)
set mode     $::env(WINDOW_MODE)
set out      $::env(WINDOW_OUT)
file mkdir $out

# libraries of the corner
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
  if {[string match *SRAM* $file] || [string match *250407* $file]} continue
  read_liberty $file
}
read_liberty $::env(WINDOW_SLICE_LIB)

# design and parasitics
read_db $::env(WINDOW_DB)
if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
  read_spef $::env(WINDOW_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# constraints as sign-off reads them
# No port guard and no free scan enable, so that the budgets and the case
# analysis are those of sign-off.
set clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
if {$mode eq "shift"} {
  set clock scan_clk
} else {
  set clock clk
}

# ----------------------------------------------------------------------------
# endpoints of l2_ready
# ----------------------------------------------------------------------------
set flops {}
foreach end [find_timing_paths -from [get_ports l2_ready] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [$end endpoint]]
  if {[get_property $cell is_sequential]} {
    lappend flops [get_full_name $cell]
  }
}
set flops [lsort -unique -dictionary $flops]

proc arrival {pin name} {
  with_output_to_variable text [list report_arrival -digits 2 [get_pins $pin]]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "l2_window: no arrival of $name at $pin"
  }
  list $early $late
}

proc ps {time} { format %.1f [sta::time_sta_ui $time] }

# reference of the input delay
set outside [at_mean_arrival $clock]
set reference [get_full_name [lindex $outside [expr {[lsearch $outside -reference_pin] + 1}]]]
set mean [mean_clock_arrival $clock]

# ----------------------------------------------------------------------------
# window of each endpoint
# ----------------------------------------------------------------------------
# Each endpoint is timed with the constraints' derates, and its clock arrival
# again without them, which splits the clock offset at hold into the offset
# of the trees, the spread of the early and late arcs, and the derates.
set rows {}
set worst_hold ""
foreach flop $flops {
  set hold_end  [find_timing_paths -from [get_ports l2_ready] -to [get_pins $flop/D] -path_delay min]
  set setup_end [find_timing_paths -from [get_ports l2_ready] -to [get_pins $flop/D] -path_delay max]
  if {$hold_end eq "" || $setup_end eq ""} {
    error "l2_window: no timed path from l2_ready to $flop/D"
  }
  set data_min [ps [$hold_end data_arrival_time]]
  set data_max [ps [$setup_end data_arrival_time]]
  lassign [arrival $flop/CLK $clock] early late
  dict set rows $flop [list $late $data_min $data_max [ps [$hold_end slack]] [ps [$setup_end slack]]]
  if {$worst_hold eq "" || [$hold_end slack] < [$worst_hold slack]} {
    set worst_hold $hold_end
  }
}
lassign [arrival $reference $clock] reference_early reference_late
dict for {flop row} $rows {
  lassign $row late data_min data_max hold setup
  dict set rows $flop [list $late [expr {$data_min - $reference_early}] [expr {$data_max - $reference_late}] $hold $setup]
}

# worst hold path, cell by cell and wire by wire
with_output_to_variable text {
  report_checks -path_delay min -from [get_ports l2_ready] -to [get_pins [$worst_hold endpoint]] \
    -fields {slew cap input_pins fanout} -digits 1
}
set report [open $out/path_${mode}_${corner}.rpt w]
puts $report $text
close $report

# arrivals without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [arrival $reference $clock] plain_reference_early plain_reference_late

set table [open $out/window_${mode}_${corner}.txt w]
puts $table "l2_ready window, mode $mode, corner $corner, times in ps"
puts $table [format "reference %s, early %.1f (%.1f without derates), mean arrival %.1f" \
  $reference $reference_early $plain_reference_early $mean]
set columns "%-36s %7s %7s %7s %7s %7s %7s %7s %7s"
set columns "%-36s %7s %7s %7s %7s %7s %7s %7s %7s %7s"
puts $table [format $columns endpoint "clock" offset trees arcs derates "data" "data" "hold" "setup"]
puts $table [format $columns "" late late-ref mid-mid late-mid "" min max slack slack]
foreach flop $flops {
  lassign [dict get $rows $flop] late data_min data_max hold setup
  lassign [arrival $flop/CLK $clock] plain_early plain_late
  set offset  [expr {$late - $reference_early}]
  set trees   [expr {($plain_early + $plain_late - $plain_reference_early - $plain_reference_late) / 2}]
  set arcs    [expr {($plain_late - $plain_early + $plain_reference_late - $plain_reference_early) / 2}]
  set derates [expr {$offset - $trees - $arcs}]
  puts $table [format $columns $flop [format %.1f $late] [format %+.1f $offset] [format %+.1f $trees] \
    [format %+.1f $arcs] [format %+.1f $derates] [format %.1f $data_min] [format %.1f $data_max] $hold $setup]
}
close $table
puts "l2_window: [llength $flops] endpoints, $out/window_${mode}_${corner}.txt"
