# ----------------------------------------------------------------------------
# restitch.tcl : new scan flops into the chains of their domain
# ----------------------------------------------------------------------------
# Sourced by edit.tcl once the patch cells are legal.

# chain list of release 1.1
set members [dict create]
set stream [open $::env(ECO_CHAINS)]
foreach line [split [read $stream] \n] {
  if {[string match #* [string trim $line]] || [string trim $line] eq ""} continue
  lassign [regexp -all -inline {\S+} $line] chain position kind clock inverted name
  dict lappend members $chain [list $kind $clock $name]
}
close $stream

# The domain is the clock port behind the flop, through buffers and gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "restitch: no clock port behind [[$iterm getInst] getName]"
}

set domain_of [dict create]
foreach inst $new_cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set domain_of [$inst getName] [clock_port [$inst findITerm CLK]]
  }
}

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

set inserted 0
foreach name [lsort [dict keys $domain_of]] {
  set inst [$block findInst $name]
  set domain [dict get $domain_of $name]
  lassign [centre $inst] x y
  set best ""
  set distance Inf
  dict for {chain entries} $members {
    foreach entry $entries {
      lassign $entry kind clock member
      if {$kind ne "flop" || $clock ne $domain} continue
      set other [$block findInst $member]
      if {$other eq "NULL" || [dict exists $domain_of $member]} continue
      lassign [centre $other] other_x other_y
      set reach [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$reach < $distance} {
        set distance $reach
        set best [list $chain $member $other]
      }
    }
  }
  if {$best eq ""} {
    error "restitch: no chain holds $domain flops for $name"
  }
  lassign $best chain member other

  # the new flop takes the member's scan input, and the member its output
  set scan_input [$other findITerm SI]
  set shifted [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $shifted
  $scan_input connect [qn_net $inst]
  [$inst findITerm SE] connect [[$other findITerm SE] getNet]

  set entries [dict get $members $chain]
  set at [lsearch -exact -index 2 $entries $member]
  dict set members $chain [linsert $entries $at [list flop $domain $name]]
  incr inserted
}

# chain list of release 1.2: a flop inverts, a lockup latch does not
set record [open $stage_out/scan_chains.txt w]
puts $record [format "# %-5s %-8s %-6s %-8s %-9s %s" chain position kind clock inverted instance]
dict for {chain entries} $members {
  set inversions 0
  set position 0
  foreach entry $entries {
    lassign $entry kind clock name
    puts $record [format "  %-5d %-8d %-6s %-8s %-9d %s" $chain $position $kind $clock [expr {$inversions % 2}] $name]
    if {$kind eq "flop"} {
      incr inversions
    }
    incr position
  }
  puts "restitch: chain $chain has [llength $entries] cells"
}
close $record
puts "restitch: $inserted flops inserted"
