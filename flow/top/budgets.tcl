# ----------------------------------------------------------------------------
# budgets.tcl : slice port budgets from the eight placed contexts
# ----------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl
estimate_parasitics -placement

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
  with_output_to_variable text [list $command -digits 3 $pin]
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
        set late [expr {max($rl, $fl)}]
        set early [expr {min($re, $fe)}]
      } else {
        # output budget: time the top needs after the slice pin, setup included
        set found [times report_required $pin]
        if {$found eq ""} continue
        lassign $found clock re rl fe fl
        set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
        set late [expr {$period - $uncertainty - min($rl, $fl)}]
        set early [expr {-max($re, $fe)}]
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
