# ----------------------------------------------------------------------------
# floorplan.tcl : slice outline, rows, tracks and macros
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] hold_room.tcl]
check_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The area counts every flop at the size of its scan twin, which it takes
# right after the floorplan, and the hold buffers at the register files.
foreach {flop scan} $scan_swap {
  set flop_master [[ord::get_db] findMaster $flop]
  set scan_master [[ord::get_db] findMaster $scan]
  set scan_growth($flop) [expr {[$scan_master getWidth] - [$flop_master getWidth]}]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [$master getWidth]
  if {[info exists scan_growth([$master getName])]} {
    incr width $scan_growth([$master getName])
  }
  set area [expr {double($width) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign [hold_allowance] hold_pins hold_area
set die_area [expr {($cell_area + $hold_area + $macro_area) / $utilization}]
set height   [expr {round(sqrt($die_area / $aspect_target) / $height_step) * $height_step}]
set width    [expr {ceil($die_area / $height / $width_step) * $width_step}]
while {$width / $height > $aspect_max} {
  set height [expr {$height + $height_step}]
  set width  [expr {ceil($die_area / $height / $width_step) * $width_step}]
}
while {$width / $height < $aspect_min} {
  set height [expr {$height - $height_step}]
  set width  [expr {ceil($die_area / $height / $width_step) * $width_step}]
}
puts [format "outline: cells %.1f um2, hold room %.1f um2 for %d pins, macros %.1f um2" \
  $cell_area $hold_area $hold_pins $macro_area]
puts [format "outline: derived die %.3f x %.3f um, aspect %.2f" $width $height [expr {$width / $height}]]
set width  $frozen_width
set height $frozen_height
puts [format "outline: fixed die %.3f x %.3f um, %.1f %% of it used at synthesis" $width $height \
  [expr {100.0 * ($cell_area + $hold_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc macros_like {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "floorplan: no macro matches $pattern"
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# A column is stacked north to south in name order and centred in y.
proc place_column {macros x orient} {
  set stack 0.0
  foreach inst $macros {
    set stack [expr {$stack + [[$inst getMaster] getHeight] / double($::dbu)}]
  }
  set y [snap_up [expr {($::height - $stack) / 2}] $::macro_grid_y]
  foreach inst [lreverse $macros] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [snap_up [expr {$y + [[$inst getMaster] getHeight] / double($::dbu)}] $::macro_grid_y]
  }
}

proc column_width {macros} {
  set widest 0
  foreach inst $macros {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  expr {$widest / double($::dbu)}
}

set shaded   [macros_like $shaded_pattern]
set dispatch [macros_like $dispatch_pattern]
set tile     [macros_like $tile_pattern]

set shaded_x   [snap_up $shader_strip $macro_grid_x]
set dispatch_x [snap_up [expr {$shaded_x + [column_width $shaded] + $column_gap}] $macro_grid_x]
set tile_x     [expr {floor(($width - $spine_strip - [column_width $tile]) / $macro_grid_x) * $macro_grid_x}]

place_column $shaded   $shaded_x   $shaded_orient
place_column $dispatch $dispatch_x $dispatch_orient
place_column $tile     $tile_x     $tile_orient

foreach inst [concat $shaded $dispatch $tile] {
  set box [$inst getBBox]
  puts [format "macro %-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

save_stage $design
