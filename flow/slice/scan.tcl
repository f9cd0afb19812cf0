# ----------------------------------------------------------------------------
# scan.tcl : swap every flop for its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# Synthesis maps every flop to DFFHQN, whose QN matches the scan flop SDFH,
# so D, CLK and QN carry over unchanged. SE goes to the scan enable. SI takes
# the flop's own D until the chains are stitched after a first placement, so
# no tie cells or nets are added and shift and capture load the same value.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
foreach {flop scan} $scan_swap {
  set flop_master [[ord::get_db] findMaster $flop]
  set scan_master [[ord::get_db] findMaster $scan]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $flop_master} {
      lappend flops $inst
    }
  }

  # The twin has two more pins, so each flop is made anew under its name.
  foreach inst $flops {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect [dict get $pins D]
    incr swapped
  }
}
global_connect

# ----------------------------------------------------------------------------
# Flops left over
# ----------------------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && ![$master isBlock]
      && ![string match SDFH* $name] && ![string match ICG* $name]} {
    puts "scan: [$inst getName] ($name) has no scan twin"
    incr plain
  }
}
puts "scan: $swapped flops swapped, $plain left"
if {$plain} {
  error "scan: $plain flops have no scan twin"
}

save_stage $design
