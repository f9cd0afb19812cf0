# ----------------------------------------------------------------------------
# timing.tcl : flat timing of rop_top and its slices
# ----------------------------------------------------------------------------
set corner   $::env(FLAT_CORNER)
set result   $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $result

# A run that cannot read, link or annotate the whole design ends with exit 2,
# so that it never passes. Negative slack ends it with exit 1.
proc stop {message} {
  puts "FAIL flat $::corner: $message"
  exit 2
}

# Any warning or error that a reading or timing command prints stops the
# run, except the messages that match one of the expected patterns.
proc strictly {command {expected {}}} {
  set ::messages ""
  if {[catch {uplevel #0 [list tee -variable ::messages $command]} message]} {
    regexp -line {^.*(ERROR|Error).*$} $::messages message
    stop "[lindex $command 0]: $message"
  }
  foreach line [split $::messages \n] {
    if {![regexp -nocase {warning|error} $line]} continue
    set known 0
    foreach pattern $expected {
      if {[regexp $pattern $line]} { set known 1 }
    }
    if {!$known} { stop "[lindex $command 0]: $line" }
  }
}

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF
              FLAT_FUNC_SDC FLAT_SHIFT_SDC FLAT_SLICES FLAT_PORT_GROUPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  if {$name ni {FLAT_SLICES FLAT_PORT_GROUPS} && (![file isfile $::env($name)] || [file size $::env($name)] == 0)} {
    stop "missing or empty $name: $::env($name)"
  }
}

# ----------------------------------------------------------------------------
# libraries, one corner
# ----------------------------------------------------------------------------
# The register files have a typical view only. It serves both corners, and
# the constraints derate it by 10%.
set libraries {}
foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
  if {[string match *SRAM* $file] || [string match *250407* $file]} continue
  lappend libraries $file
}
if {[llength $libraries] != 15} {
  stop "[llength $libraries] cell libraries for corner $corner, 15 expected"
}
lappend libraries $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
foreach file $libraries {
  strictly [list read_liberty $file]
}

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------
# No LEF is read, so the fillers, decaps and taps of both netlists have no
# cell and link as empty boxes. Any other cell without a library is a fault.
strictly [list read_verilog $::env(FLAT_SLICE_NETLIST)]
strictly [list read_verilog $::env(FLAT_TOP_NETLIST)]
set physical_cells {^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(L|R|SL)$}
strictly {link_design -hier rop_top} {
  {LPN-0068}
  {STA-0198\] .* line [0-9]+: (FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(L|R|SL) is neither}
}

set unlinked {}
set cells    0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr cells
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  if {[regexp $physical_cells [get_property $cell ref_name]]} continue
  lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] cells without a library, first [lindex $unlinked 0]"
}

# slice instances
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rop_slice" *] { get_full_name $cell }]]
set named  [lsort -dictionary $::env(FLAT_SLICES)]
if {[llength $slices] != 8} {
  stop "[llength $slices] rop_slice instances, 8 expected"
}
puts "flat: $cells leaf cells, slices $slices"

# port groups
# The clock pins carry no data and join no group.
set port_groups {}
foreach path $slices {
  foreach group $::env(FLAT_PORT_GROUPS) {
    set pins {}
    foreach pin [get_pins -quiet $path/$group] {
      if {[get_property $pin name] ni {clk ring_clk}} { lappend pins $pin }
    }
    if {![llength $pins]} {
      stop "port group $group matches no pin of $path"
    }
    dict set port_groups $path $group $pins
  }
}

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------
# Both scenes are made before the parasitics are read, because a scene made
# later times every net without its wires, and report_parasitic_annotation
# does not show it.
set_mode func
define_scene func -mode func -liberty $libraries
set_mode shift
define_scene shift -mode shift -liberty $libraries
set_mode func

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------
# Each file leaves the loads across the slice edge without a resistor path to
# their drivers (STA-3192), because the other level holds the rest of the
# net. The count of drivers left without parasitics judges the files.
strictly [list read_spef $::env(FLAT_TOP_SPEF)] {STA-3192}
foreach path $named {
  strictly [list read_spef -path $path $::env(FLAT_SLICE_SPEF)] {STA-3192}
}
if {$named ne $slices} {
  stop "slice parasitics for {$named}, rop_slice instances are {$slices}"
}

# A driver whose net has no load has no wire to extract and is left out.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set counted 0
set kind    ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found [0-9]+ (unannotated|partially)} $name -> kind]} {
    incr counted
    continue
  }
  if {$name eq "" || $kind eq ""} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  if {$kind eq "unannotated" && $driver ne ""
      && ($net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2)} {
    continue
  }
  set context top
  foreach path $slices {
    if {[string match $path/* $name]} { set context $path }
  }
  dict incr missing "$context $kind"
}
if {$counted != 2} {
  stop "no counts from report_parasitic_annotation"
}
puts "flat: drivers without full parasitics: [expr {[dict size $missing] ? $missing : 0}]"
if {[dict size $missing]} {
  stop "drivers without full parasitics, by level: $missing"
}

# wires in every scene
# One net with loads at each level must have the same wire capacitance in
# both scenes.
proc timed_cells {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[get_property $cell liberty_cell] ne "NULL"} { lappend found $cell }
  }
  return $found
}

proc wire_capacitance {net scene} {
  tee -quiet -variable text [list report_net -scene $scene -digits 4 $net]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]} {
    stop "no wire capacitance of [get_full_name $net] in scene $scene"
  }
  return $capacitance
}

foreach level [concat top $slices] {
  set pattern [expr {$level eq "top" ? "*" : "$level/*"}]
  set sample  ""
  foreach cell [timed_cells $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
        set sample $net
        break
      }
    }
    if {$sample ne ""} break
  }
  if {$sample eq ""} {
    stop "no net with loads in $level"
  }
  set func  [wire_capacitance $sample func]
  set shift [wire_capacitance $sample shift]
  if {$func <= 0 || $shift != $func} {
    stop "[get_full_name $sample] in $level has wire capacitance $func in func and $shift in shift"
  }
}

# ----------------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------------
# Clocks are propagated, and the port budgets count from the mean clock
# arrival of the registers that the flat design holds, slices included.
# free_scan_en stays unset, so scan_en is held low in the functional mode.
set clock_tree_built 1
strictly [list read_sdc -mode func $::env(FLAT_FUNC_SDC)]

# In shift test_mode holds both root clock muxes on scan_clk, but the timer
# keeps the arcs of their functional clock inputs. clk and ring_clk, which
# the shift constraints time as data, then run into both clock trees, get
# clock gating checks at the muxes and close a loop through the reference
# pin of their own input delay. Both ports are held low in this mode alone.
set_mode shift
set_case_analysis 0 [get_ports {clk ring_clk}]
strictly [list read_sdc -mode shift $::env(FLAT_SHIFT_SDC)]
set_mode func

if {[llength [get_lib_cells -quiet */fakeregfile_*]] != 2} {
  stop "the register files' libraries are not loaded, so their derate is lost"
}

# A loop cut or any other warning while the design is timed stops the run.
strictly {report_worst_slack -max}
strictly {report_worst_slack -min}

# ----------------------------------------------------------------------------
# contexts
# ----------------------------------------------------------------------------
# A slice context is every path that starts, ends or passes inside the
# instance. Paths that pass without a start or an end there cross its pins.
# The inside figures keep the paths that start and end in the instance, as
# the slice timed alone has them.
set contexts {}
foreach path $slices {
  set inside [timed_cells $path/*]
  dict set contexts $path all [list [list -from $inside] [list -to $inside] \
                                    [list -through [get_pins $path/*]]]
  dict set contexts $path inside [list [list -from $inside -to $inside]]
}

# The top's own paths start and end outside every slice and pass no slice
# pin. Among the 50 worst of each path group, the worst with no point inside
# a slice is taken.
set spine [timed_cells *]
dict set contexts top all [list [list -from [concat $spine [all_inputs]] \
                                      -to [concat $spine [all_outputs]]]]

proc in_slice {end} {
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    foreach path $::slices {
      if {[string match $path/* $pin]} { return 1 }
    }
  }
  return 0
}

# worst path end of a context, or "" where it has none
proc worst_end {queries scene side {own 0}} {
  set worst ""
  set count [expr {$own ? 50 : 1}]
  foreach query $queries {
    foreach end [find_timing_paths {*}$query -scenes $scene -path_delay $side \
                   -group_path_count $count -sort_by_slack] {
      if {$own && [in_slice $end]} continue
      if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# slack by context, mode and side
# ----------------------------------------------------------------------------
proc figure {end} {
  if {$end eq ""} { return "-" }
  format %.1f [get_property $end slack]
}

set summary  [open $result/summary.txt w]
set negative 0
set empty    {}
puts $summary "flat timing of rop_top, corner $corner, slack in ps"
puts $summary [format "%-10s %-6s %-6s %9s %9s %13s %13s" context mode corner setup hold "setup inside" "hold inside"]

foreach scene {func shift} {
  set paths $result/paths_$scene.rpt
  file delete $paths
  foreach context [concat $slices top] {
    set row {}
    foreach side {max min} {
      set end [worst_end [dict get $contexts $context all] $scene $side [expr {$context eq "top"}]]
      if {$end eq ""} {
        lappend empty "$context $scene $side"
      } elseif {[$end slack] < 0} {
        incr negative
      }
      lappend row [figure $end]
      if {$end ne ""} {
        set report [open $paths a]
        puts $report "==== $context $scene $corner [expr {$side eq "max" ? "setup" : "hold"}]"
        close $report
        tee -quiet -append -file $paths [list sta::report_path_end $end]
      }
    }
    foreach side {max min} {
      if {[dict exists $contexts $context inside]} {
        lappend row [figure [worst_end [dict get $contexts $context inside] $scene $side]]
      } else {
        lappend row -
      }
    }
    set line [format "%-10s %-6s %-6s %9s %9s %13s %13s" $context $scene $corner {*}$row]
    puts $summary $line
    puts "flat: $line"
  }
}
close $summary

# ----------------------------------------------------------------------------
# registers of one input port
# ----------------------------------------------------------------------------
# With FLAT_WINDOW_PORT set, the worst setup and hold into the registers that
# the port reaches and out of them are added to the summary, in each mode.
if {[info exists ::env(FLAT_WINDOW_PORT)] && $::env(FLAT_WINDOW_PORT) ne ""} {
  set window_port [get_ports -quiet $::env(FLAT_WINDOW_PORT)]
  if {$window_port eq ""} {
    stop "FLAT_WINDOW_PORT $::env(FLAT_WINDOW_PORT) matches no port"
  }
  set summary [open $result/summary.txt a]
  puts $summary [format "%-10s %-6s %-6s %9s %9s %13s %13s %9s" registers mode corner \
    "setup in" "hold in" "setup out" "hold out" count]
  foreach scene {func shift} {
    set registers {}
    foreach end [find_timing_paths -from $window_port -scenes $scene -path_delay min \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [$end endpoint]]
      if {[get_property $cell is_sequential]} { lappend registers $cell }
    }
    if {![llength $registers]} {
      stop "$::env(FLAT_WINDOW_PORT) reaches no register in mode $scene"
    }
    set row {}
    foreach query [list [list -from $window_port -to $registers] [list -from $registers]] {
      foreach side {max min} {
        lappend row [figure [worst_end [list $query] $scene $side]]
      }
    }
    set line [format "%-10s %-6s %-6s %9s %9s %13s %13s %9d" $::env(FLAT_WINDOW_PORT) $scene $corner {*}$row \
      [llength $registers]]
    puts $summary $line
    puts "flat: $line"
  }
  close $summary
}

# ----------------------------------------------------------------------------
# slice ports
# ----------------------------------------------------------------------------
# The budgets count a port's outside delay from the mean clock arrival at the
# slice's registers, through a reference pin that the timer takes late where
# the outside delay launches at setup and early where it captures, and the
# reverse at hold. The slice's own constraints see that mean from its clock
# pins, and the top's clock tree up to those pins belongs to the top. So the
# reference is the mean arrival inside the slice, counted from the slice's
# clock pin, placed on the arrival at that pin in the sense of the slice's
# register on the path: late for a capture at hold or a launch at setup,
# early otherwise. The early and late arrivals at the pin differ by the
# derates of the top's tree, which thus count on the top's side.
proc arrival {pin name scene} {
  tee -quiet -variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    stop "no arrival of $name at [get_full_name $pin] in $scene: [string trim $text]"
  }
  list $early $late
}

# The first cell inside the slice on each clock pin's net.
proc clock_pin_load {path port} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $path/$port]] {
    if {[get_property $pin direction] ne "input" || ![string match $path/* [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
    return $pin
  }
  stop "no cell on clock pin $port of $path"
}

# In mode func each register hangs on the slice pin of its clock. In mode
# shift scan_clk enters through both pins, and the register keeps its tree.
proc clock_trees {} {
  set trees {}
  set_mode func
  foreach port {clk ring_clk} {
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $port]] {
      dict set trees [get_full_name [get_cells -of_objects $pin]] $port
    }
  }
  return $trees
}

# Per context, clock and sense, the mean arrival of the slice's registers
# counted from their clock pin, and per context, scene, pin and sense the
# arrival at that pin. The register files are no sinks of the tree and are
# left out.
proc mean_arrivals {scene} {
  set sums {}
  foreach path $::slices {
    foreach port {clk ring_clk} {
      set load [clock_pin_load $path $port]
      set name [expr {$scene eq "shift" ? "scan_clk" : $port}]
      lassign [arrival $load $name $scene] early late
      dict set sums "$path pin $port early" $early
      dict set sums "$path pin $port late" $late
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set path [lindex [split $cell /] 0]
      if {$path ni $::slices} continue
      if {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      if {![dict exists $::trees $cell]} {
        stop "register $cell of $name hangs on no clock pin of $path"
      }
      set port [dict get $::trees $cell]
      lassign [arrival $pin $name $scene] early late
      dict lappend sums "$path $name early" [expr {$early - [dict get $sums "$path pin $port early"]}]
      dict lappend sums "$path $name late" [expr {$late - [dict get $sums "$path pin $port late"]}]
    }
  }
  dict map {key values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
}

# The clock pin of the slice's register on a path. A clock gate or a register
# file at the slice's end counts from the pin of the path's clock, and from
# clk in mode shift.
proc register_tree {end direction clock} {
  set pin  [expr {$direction eq "in" ? [$end endpoint] : [$end startpoint]}]
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::trees $cell]} {
    return [dict get $::trees $cell]
  }
  expr {$clock eq "ring_clk" ? "ring_clk" : "clk"}
}

# The boundary is the first point inside the instance on the way in, and the
# last point inside on the way out, so the wire across the edge counts on the
# top's side. The timer keeps no arrival at a hierarchical pin. The net of
# that inside point names the port.
proc boundary {end path names} {
  set before {}
  foreach point [get_property $end points] {
    set inside [string match $path/* [get_full_name [get_property $point pin]]]
    if {[llength $before] && $inside != [lindex $before 1]} {
      set leaf [expr {$inside ? $point : [lindex $before 0]}]
      set net  [get_full_name [get_nets -of_objects [get_property $leaf pin]]]
      set port [string range $net [string length $path/] end]
      if {$port in $names} {
        return [list $leaf $port [expr {$inside ? "in" : "out"}]]
      }
    }
    set before [list $point $inside]
  }
  stop "[get_full_name [$end startpoint]] to [get_full_name [$end endpoint]] crosses no pin of its group in $path"
}

# Each row splits the worst path through a group's pins at the boundary. The
# launch side runs from the mean arrival to the boundary, and the capture
# side is the rest. The clock uncertainty counts on the slice's side, as in
# the slice's own constraints. At setup, top + slice + slack is the cycle,
# and at hold, top + slice is the slack. A path under set_max_delay without
# clock latency is split from its launch edge.
set table   [open $result/ports.txt w]
set columns "%-10s %-6s %-8s %-9s %8s %8s %8s %7s %-9s %7s %-20s %s"
puts $table "slice ports of rop_top, corner $corner, times in ps"
puts $table [format $columns context mode group check slack top slice cycle clock reference pin direction]
set untimed {}
set trees   [clock_trees]
foreach scene {func shift} {
  set_mode $scene
  set means [mean_arrivals $scene]
  set paths $result/ports_$scene.rpt
  file delete $paths
  foreach path $slices {
    foreach group $::env(FLAT_PORT_GROUPS) {
      foreach way {in out} {
        set pins {}
        foreach pin [dict get $port_groups $path $group] {
          if {([get_property $pin direction] eq "input") == ($way eq "in")} { lappend pins $pin }
        }
        if {![llength $pins]} continue
        set names [lmap pin $pins { get_property $pin name }]
        foreach side {max min} {
          set end [worst_end [list [list -through $pins]] $scene $side]
          if {$end eq ""} {
            set row [list $path $scene $group [expr {$side eq "max" ? "setup" : "hold"}] untimed - - - - - - $way]
            puts $table [format $columns {*}$row]
            lappend untimed "$path $scene $group $way $side"
            continue
          }
          lassign [boundary $end $path $names] point port direction
          set slack   [get_property $end slack]
          set arrival [get_property $point arrival]
          set cycle   [sta::time_sta_ui [$end target_clk_time]]

          # launch edge, mean and uncertainty
          if {[$end is_path_delay]} {
            set check   max_delay
            set clock   -
            set mean    0.0
            set arrival [expr {$arrival - [sta::time_sta_ui [$end source_clk_latency]]}]
            set uncertainty 0.0
          } else {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$point tag] -> launch_clock launch_edge]} {
              stop "no launch clock on the path to [get_full_name [$end endpoint]]: [$point tag]"
            }
            set clock [expr {$direction eq "in" ? [get_name [$end target_clk]] : $launch_clock}]
            set late  [expr {($side eq "max") == ($direction eq "in") ? "late" : "early"}]
            set sense [expr {$late eq "late" ? "early" : "late"}]
            if {![dict exists $means "$path $clock $late"]} {
              stop "no $clock register in $path for the mean arrival"
            }
            set tree [register_tree $end $direction $clock]
            set mean [expr {[dict get $means "$path $clock $late"] + [dict get $means "$path pin $tree $sense"]}]
            set edge [lindex [[get_clocks $launch_clock] waveform] [expr {$launch_edge eq "v"}]]
            set arrival [expr {$arrival - [sta::time_sta_ui $edge]}]
            set cycle   [expr {$cycle - [sta::time_sta_ui $edge]}]
            set sign    [expr {$side eq "max" ? 1 : -1}]
            set uncertainty [sta::time_sta_ui [expr {$sign * ([$end target_clk_arrival] + [$end check_crpr] - [$end required])
                                                     - [$end margin]}]]
          }

          # split at the boundary
          set launch  [expr {$arrival - $mean}]
          set capture [expr {$side eq "max" ? $cycle - $launch - $slack : $slack - $launch}]
          if {$direction eq "in"} {
            set top   $launch
            set slice $capture
          } else {
            set moved [expr {$side eq "max" ? $uncertainty : -$uncertainty}]
            set slice [expr {$launch + $moved}]
            set top   [expr {$capture - $moved}]
          }

          set row [list $path $scene $group $check [format %.1f $slack] [format %.1f $top] [format %.1f $slice] \
                     [expr {$side eq "max" ? [format %.0f $cycle] : "-"}] $clock \
                     [expr {$clock eq "-" ? "-" : [format %.1f $mean]}] $port $direction]
          puts $table [format $columns {*}$row]
          set report [open $paths a]
          puts $report "==== $path $scene $group $check through $port, uncertainty [format %.1f $uncertainty]"
          close $report
          tee -quiet -append -file $paths [list sta::report_path_end $end]
        }
      }
    }
  }
}
set_mode func
close $table
puts "flat: slice ports in $result/ports.txt, [llength $untimed] untimed: $untimed"

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
if {[llength $empty]} {
  stop "no timed path in [join $empty {, }]"
}
if {$negative} {
  puts "FAIL flat $corner: $negative negative slacks, see $result/summary.txt"
  exit 1
}
puts "PASS flat $corner: every context meets setup and hold in both modes"
