# placed timing at the one corner in CORNERS
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(DESIGN_DIR)/floorplan_util.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_timing_$::env(CORNERS).rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach clock {clk_core clk_ref clk_apb} {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay max -through [get_pins u_pll/LOCK] -digits 3 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_design_area >> $report

# macro legality
set macros $::env(REPORTS_DIR)/3_macros.rpt
set channel [open $macros w]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [inst_box $inst] x0 y0 x1 y1
  set inside [expr {$x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1}]
  set grid [expr {[[$inst getBBox] xMin] % 5 == 0 && [[$inst getBBox] yMin] % 5 == 0}]
  puts $channel [format "%-30s %-28s %-3s %9.2f %9.2f %9.2f %9.2f %-6s inside %d grid %d" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] $x0 $y0 $x1 $y1 [$inst getPlacementStatus] $inside $grid]
  lappend blocks [list [$inst getName] $x0 $y0 $x1 $y1]
}
set overlaps 0
foreach first $blocks {
  foreach second $blocks {
    if {[string compare [lindex $first 0] [lindex $second 0]] >= 0} continue
    lassign [lrange $first 1 end] ax0 ay0 ax1 ay1
    lassign [lrange $second 1 end] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts $channel "overlap: [lindex $first 0] [lindex $second 0]"
      incr overlaps
    }
  }
}
puts $channel "macro overlaps: $overlaps"

# keep-outs without rows, each under one hard placement blockage
set hard {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [inst_box [find_macro demod_part *u_part0]] west_x0 south_y0 west_x1 south_y1
lassign [inst_box [find_macro demod_part *u_part3]] east_x0 north_y0 east_x1 north_y1
lassign [core_box] core_x0 core_y0
lassign [pll_keepout_box] ring_x0 ring_y0 ring_x1 ring_y1
set keepouts [list \
  "vertical channel" [list $west_x1 $south_y0 $east_x0 $north_y1] \
  "horizontal channel" [list $west_x0 $south_y1 $east_x1 $north_y0] \
  "partition array" [partition_array_box] \
  "PLL ring" [list [expr {max($ring_x0, $core_x0)}] [expr {max($ring_y0, $core_y0)}] $ring_x1 $ring_y1]]
foreach {name box} $keepouts {
  lassign $box x0 y0 x1 y1
  set covered 0
  foreach blockage $hard {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} { set covered 1 }
  }
  puts $channel [format "%-18s %9.2f %9.2f %9.2f %9.2f hard blockage %s" $name $x0 $y0 $x1 $y1 \
    [expr {$covered ? "yes" : "NO"}]]
}
set legal [expr {[catch {check_placement -verbose} message] ? "check_placement: $message" : "check_placement: clean"}]
puts $channel $legal
close $channel

# channel tracks
# A track counts when a wire of minimum width on it keeps the layer's spacing to both partitions and
# crosses no supply wire of the top.
proc free_tracks {layer_name box vertical} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set low [expr {$vertical ? $x0 : $y0}]
  set high [expr {$vertical ? $x1 : $y1}]
  set total 0
  set free 0
  foreach position $positions {
    if {$position - $half < $low || $position + $half > $high} continue
    incr total
    set blocked 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
          if {$vertical && [$shape xMin] - $half < $position && [$shape xMax] + $half > $position
              && [$shape yMin] < $y1 && [$shape yMax] > $y0} { set blocked 1 }
          if {!$vertical && [$shape yMin] - $half < $position && [$shape yMax] + $half > $position
              && [$shape xMin] < $x1 && [$shape xMax] > $x0} { set blocked 1 }
        }
      }
    }
    if {!$blocked} { incr free }
  }
  return [list $total $free]
}

lassign [inst_box [find_macro demod_part *u_part0]] west_x0 south_y0 west_x1 south_y1
lassign [inst_box [find_macro demod_part *u_part3]] east_x0 north_y0 east_x1 north_y1
set vertical [list $west_x1 $south_y0 $east_x0 $north_y1]
set horizontal [list $west_x0 $south_y1 $east_x1 $north_y0]

set tracks $::env(REPORTS_DIR)/3_channels.rpt
set channel [open $tracks w]
puts $channel [format "vertical channel %.2f um wide, horizontal channel %.2f um tall" \
  [expr {$east_x0 - $west_x1}] [expr {$north_y0 - $south_y1}]]
set vertical_free 0
foreach layer {Metal2 Metal4 TopMetal1} {
  lassign [free_tracks $layer $vertical 1] total free
  puts $channel [format "vertical   %-9s tracks %3d free %3d" $layer $total $free]
  incr vertical_free $free
}
foreach layer {Metal3 Metal5} {
  lassign [free_tracks $layer $horizontal 0] total free
  puts $channel [format "horizontal %-9s tracks %3d free %3d" $layer $total $free]
}

# signals of the north partitions, which all come down the vertical channel
set north_nets {}
foreach index {2 3} {
  foreach term [[find_macro demod_part *u_part$index] getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set north_nets [$net getName] 1
  }
}
puts $channel "north partitions' signal nets [dict size $north_nets], vertical tracks free $vertical_free"
close $channel

# north partitions' nets
# Length is the net's half perimeter at placement and delay the wire's share at the slow corner, from
# the driving pin to the partition's pin or from the partition's pin to its nearest load.
proc pin_arrival {pin} {
  set arrivals {}
  foreach value [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
    if {[string is double -strict $value] && $value > -1e9} { lappend arrivals $value }
  }
  return [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : ""}]
}

set nets_report $::env(REPORTS_DIR)/3_north_nets.rpt
set channel [open $nets_report w]
set lengths {}
set delays {}
foreach index {2 3} {
  set part [find_macro demod_part *u_part$index]
  foreach term [$part getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    set length [um [expr {[$box dx] + [$box dy]}]]
    set part_pin [get_pins [$part getName]/[[$term getMTerm] getName]]
    set part_arrival [pin_arrival $part_pin]
    if {$part_arrival eq "" || [llength [get_property $part_pin clocks]]} continue
    if {[$term isOutputSignal]} {
      set delay 1e9
      foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set load_arrival [pin_arrival $load]
        if {$load_arrival ne ""} { set delay [expr {min($delay, $load_arrival - $part_arrival)}] }
      }
      if {$delay == 1e9} continue
    } else {
      set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
      if {![llength $driver] || [pin_arrival $driver] eq ""} continue
      set delay [expr {$part_arrival - [pin_arrival $driver]}]
    }
    puts $channel [format "%-8s %-16s %-28s %8.1f um %6.3f ns" [$part getName] [[$term getMTerm] getName] \
      [$net getName] $length $delay]
    lappend lengths $length
    lappend delays $delay
  }
}
set lengths [lsort -real $lengths]
set delays [lsort -real $delays]
set middle [expr {[llength $lengths] / 2}]
puts $channel [format "nets %d, length %.1f / %.1f / %.1f um, wire delay %.3f / %.3f / %.3f ns (least / median / most)" \
  [llength $lengths] [lindex $lengths 0] [lindex $lengths $middle] [lindex $lengths end] \
  [lindex $delays 0] [lindex $delays $middle] [lindex $delays end]]
close $channel

foreach file [list $report $macros $tracks $nets_report] {
  set channel [open $file]
  puts [read $channel]
  close $channel
}
