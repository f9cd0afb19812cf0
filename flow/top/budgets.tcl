# ----------------------------------------------------------------------------
# budgets.tcl : slice port budgets from the eight slice contexts
# ----------------------------------------------------------------------------
# On the placed top the clocks are ideal. On the routed top the stage sets
# clock_tree_built, and each figure counts from the slice's own mean clock
# arrival, its pin arrival plus the mean latency inside, as the slice's
# constraints do.
if {[info exists ::env(BUDGETS_ROUTED)]} {
  set both_corners 1
  set clock_tree_built 1
}
source [file dirname [info script]]/setup.tcl
if {[info exists clock_tree_built]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -exact -for_timing
  set inside [dict create {*}[read [open $::env(SLICE_LATENCY)]]]
} else {
  estimate_parasitics -placement
}

proc slice_reference {inst clock} {
  if {![info exists ::clock_tree_built]} { return 0.0 }
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $inst/$clock]]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "budgets: no clock arrival at $inst/$clock"
  }
  expr {($early + $late) / 2 + [dict get $::inside $clock]}
}

# Ports of a group share one budget in the slice constraints.
set groups {
  shader_in   {sh_req_ready sh_rsp_valid sh_rsp_index* sh_rsp_data*}
  shader_out  {sh_req_valid sh_req_index* sh_req_record* sh_rsp_ready}
  spine_in    {rst_n disp_valid disp_record* flush_valid flush_slot* flush_index*}
  spine_out   {disp_credit flush_data_valid flush_data* done_valid done_slot* done_copy}
  ring_in     {ring_rst_n ring_in*}
  ring_out    {ring_out*}
  scan_in     {scan_en scan_in*}
  scan_out    {scan_out*}
}

# {clock rise_early rise_late fall_early fall_late} of one report line
proc times {command pin} {
  set scene [expr {[info exists ::clock_tree_built] ? [list -scene slow] : {}}]
  with_output_to_variable text [list $command {*}$scene -digits 3 $pin]
  set number {-?[0-9.]+}
  if {![regexp "\\((\\S+) \\^\\) r ($number):($number) f ($number):($number)" $text -> clock re rl fe fl]} {
    return {}
  }
  list $clock $re $rl $fe $fl
}

set uncertainty 35
set report [open $result/budgets.rpt w]
puts $report [format "%-11s %-9s %9s %9s %9s  %-18s %s" group clock period "min ps" "max ps" "worst pin" "ports"]

foreach {group patterns} $groups {
  set worst ""
  set least ""
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rop_slice"} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set match 1; break }
      }
      if {!$match} continue
      set pin [get_pins [$inst getName]/$name]
      incr count
      if {[string match *_in $group]} {
        # input budget: latest and earliest arrival at the slice pin
        set found [times report_arrival $pin]
        if {$found eq ""} continue
        lassign $found clock re rl fe fl
        set reference [slice_reference [$inst getName] [expr {$clock eq "ring_clk" ? "ring_clk" : "clk"}]]
        set late [expr {max($rl, $fl) - $reference}]
        set early [expr {min($re, $fe) - $reference}]
      } else {
        # output budget: time the top needs after the slice pin, setup included
        set found [times report_required $pin]
        if {$found eq ""} continue
        lassign $found clock re rl fe fl
        set reference [slice_reference [$inst getName] [expr {$clock eq "ring_clk" ? "ring_clk" : "clk"}]]
        set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
        set late [expr {$period - $uncertainty - (min($rl, $fl) - $reference)}]
        set early [expr {-(max($re, $fe) - $reference)}]
      }
      if {$worst eq "" || $late > [lindex $worst 0]} { set worst [list $late $clock [$inst getName]/$name] }
      if {$least eq "" || $early < $least} { set least $early }
    }
  }
  if {$worst eq ""} {
    puts $report [format "%-11s %-9s %9s %9s %9s  %-18s %d" $group - - - - - $count]
    continue
  }
  lassign $worst late clock pin
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  puts $report [format "%-11s %-9s %9.0f %9.1f %9.1f  %-18s %d" $group $clock $period $least $late $pin $count]
}
close $report
puts [read [open $result/budgets.rpt]]
