# ----------------------------------------------------------------------------
# floorplan.tcl : top outline, slice placement and regions
# ----------------------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

set site_width 0.054

# ----------------------------------------------------------------------------
# slice master and row pitch
# ----------------------------------------------------------------------------
# Slice origins sit on an 8.64 um grid in y, the common multiple of the row
# height and of the M4 and M6 pitches, so that the spine-edge pins of R0 and
# MY copies meet the same horizontal tracks.
set slice_master [[ord::get_db] findMaster rop_slice]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set origin_grid  8.64
set row_pitch    [snap_up [expr {$slice_height + 2.0}] $origin_grid]
set channel      [expr {$row_pitch - $slice_height}]
if {$channel > 10.0} {
  error "channel of $channel um between slice rows is over 10 um"
}

# ----------------------------------------------------------------------------
# widths
# ----------------------------------------------------------------------------
# A strip of rows at each side edge holds the shader-link port buffers, and a
# halo keeps rows off the slice edges.
set port_strip  3.24
set halo        1.08
set spine_width 40.0
set west_x      [expr {$port_strip + $halo}]
set die_width   [snap_up [expr {2 * ($west_x + $slice_width) + $spine_width}] $site_width]
set east_x      [expr {$die_width - $west_x - $slice_width}]
set spine_x0    [expr {$west_x + $slice_width + $halo}]
set spine_x1    [expr {$east_x - $halo}]

# ----------------------------------------------------------------------------
# heights of the end strips
# ----------------------------------------------------------------------------
# Each strip spans the full width and is sized for its units' cells at the
# strip utilization, rounded up to the origin grid. Two grid steps at least
# leave room for the pin buffers of the edge.
set strip_utilization 0.4
if {[info exists top_strip_utilization]} {
  set strip_utilization $top_strip_utilization
}
set strip_least [expr {2 * $origin_grid}]

proc cell_area {patterns} {
  set area 0.0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

set north_units  {u_steer.* u_scheduler.* u_config.*}
set south_units  {u_gather.*}
set north_area   [cell_area $north_units]
set south_area   [cell_area $south_units]
set north_height [snap_up [expr {max($strip_least, $north_area / $strip_utilization / $die_width + $channel / 2)}] $origin_grid]
set south_height [snap_up [expr {max($strip_least, $south_area / $strip_utilization / $die_width + $channel / 2)}] $origin_grid]
puts [format "cell area %.1f um2 in the north strip, %.1f um2 in the south strip" $north_area $south_area]
set die_height   [expr {$south_height + 3 * $row_pitch + $slice_height + $north_height}]

# The outline was fixed at RTL freeze, with both strips 25.92 um tall. A
# netlist or slice that no longer fits it stops the floorplan.
set frozen_width  246.510
set frozen_height 388.800
if {[info exists top_frozen_outline]} {
  lassign $top_frozen_outline frozen_width frozen_height
}
if {abs($die_width - $frozen_width) > 1e-3 || abs($die_height - $frozen_height) > 1e-3} {
  error [format "derived outline %.3f x %.3f um differs from the fixed %.3f x %.3f um" \
    $die_width $die_height $frozen_width $frozen_height]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_top_layers

# ----------------------------------------------------------------------------
# slices
# ----------------------------------------------------------------------------
# Slice s sits in row {s[2], s[0]}, counted from the north, on the west side
# for s[1] = 0 as drawn and on the east side mirrored about y.
proc slice_row {index} { expr {(($index >> 2) & 1) * 2 + ($index & 1)} }

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_slice"} { lappend slices $inst }
}
if {[llength $slices] != 8} {
  error "expected 8 instances of rop_slice, found [llength $slices]"
}

foreach inst $slices {
  regexp {u_slice_(\d+)$} [$inst getName] -> index
  set row [slice_row $index]
  set y [expr {$south_height + (3 - $row) * $row_pitch}]
  if {$index & 2} {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x_dbu y_dbu
  if {$y_dbu % [dbu $origin_grid] != 0} {
    error "[$inst getName] at y [um $y_dbu] is off the origin grid"
  }
}

# ----------------------------------------------------------------------------
# regions
# ----------------------------------------------------------------------------
# Each spine unit is held to its own area: the row stages beside their slice
# rows, the steering, scheduler and ring root in the north strip, and the
# gather unit in the south strip. The placer closes a region to all other
# cells, so a lane down the middle of the spine and a band along the north and
# south edges stay free for port buffers, the clock trunk and repair buffers.
set lane      8.0
set pin_band  2.16
set middle    [expr {$die_width / 2}]

proc make_region {name boxes patterns} {
  set region [odb::dbRegion_create $::block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count cells in $boxes"
  if {$count == 0} { error "region $name holds no cells" }
}

set north_y0 [expr {$die_height - $north_height + $channel / 2}]
set south_y1 [expr {$south_height - $channel / 2}]
make_region north [list [list 0 $north_y0 $die_width [expr {$die_height - $pin_band}]]] $north_units
make_region south [list [list 0 $pin_band $die_width $south_y1]] $south_units

for {set row 0} {$row < 4} {incr row} {
  set y0 [expr {$south_height + (3 - $row) * $row_pitch - $channel / 2}]
  set y1 [expr {$y0 + $row_pitch}]
  set boxes [list \
    [list $spine_x0 $y0 [expr {$middle - $lane / 2}] $y1] \
    [list [expr {$middle + $lane / 2}] $y0 $spine_x1 $y1]]
  make_region row_$row $boxes [list u_row_${row}.*]
}

puts [format "outline %.3f x %.3f um, slice %.3f x %.3f um, row pitch %.2f um, channel %.2f um" \
  $die_width $die_height $slice_width $slice_height $row_pitch $channel]
puts [format "west x %.3f, east x %.3f, spine %.3f to %.3f um, north strip %.2f um, south strip %.2f um" \
  $west_x $east_x $spine_x0 $spine_x1 $north_height $south_height]

save_stage
