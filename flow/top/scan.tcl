# ----------------------------------------------------------------------------
# scan.tcl : scan twins for the spine's flops
# ----------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

# Synthesis maps every flop to DFFHQN, whose QN matches the scan flop SDFH, so
# D, CLK and QN carry over. SE goes to scan_en, and SI takes the flop's own D
# until the spine's chains are stitched after placement.
set twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach {flop scan} $twins {
  set flop_master [[ord::get_db] findMaster $flop]
  set scan_master [[ord::get_db] findMaster $scan]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $flop_master} continue
    set name  [$inst getName]
    set group [$inst getGroup]
    set pins  {}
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
    if {$group ne "NULL"} { $group addInst $twin }
    incr swapped
  }
}

# ----------------------------------------------------------------------------
# flops left over
# ----------------------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
      && ![string match ICG* [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
puts "scan: $swapped flops swapped, $plain left"
if {$plain} {
  error "scan: $plain flops have no scan twin"
}

save_stage
