source [file join [file dirname [info script]] flat_design.tcl]

set failures {}
proc fail {key message} {
  lappend ::failures $key
  puts "FAIL ($key): $message"
}
set name ${design}_${mode}_$corner
set summary [list design $design mode $mode corner $corner parasitics [expr {$development ? "none" : "spef"}]]

# parasitic annotation
# A driver without a load (a clock tree's dummy load, an SRAM's unused read port) has no routed net and
# nothing to time, so it is left out of the count.
proc loaded {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
    }
  }
  $pins finish
  return $found
}
if {!$development} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set partial {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      set pin [sta::find_pin $driver]
      if {$section eq "partial"} {
        lappend partial $driver
      } elseif {$section eq "none" && ($pin eq "NULL" || [loaded $pin])} {
        lappend unannotated $driver
      }
    }
  }
  set stream [open $out/annotation_$name.rpt w]
  puts $stream $annotation
  close $stream
  lappend summary unannotated_drivers [llength $unannotated] partially_annotated_drivers [llength $partial]
  if {[llength $unannotated] || [llength $partial]} {
    fail annotation "[llength $unannotated] nets are not annotated and [llength $partial] only partly:\
      [lrange [concat $unannotated $partial] 0 4] (annotation_$name.rpt)"
  }
}

# unconstrained endpoints
# check_setup also lists a register input whose only paths are bounded by set_max_delay from an
# unclocked pin (the PLL's LOCK), and leaves out output ports. An endpoint counts here when no constrained
# path ends at it, and an output port when some path does reach it. A forwarded clock's output port is the
# source of its own generated clock, not a data endpoint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoints {}
foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || $endpoint in $clock_sources} {
    continue
  }
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL" || ![llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend endpoints $endpoint
  }
}
foreach port [get_ports -filter "direction == output"] {
  set port_name [get_full_name $port]
  if {$port_name ni $clock_sources && ![llength [find_timing_paths -to $port -path_delay max]]
      && [llength [find_timing_paths -to $port -path_delay max -unconstrained]]} {
    lappend endpoints $port_name
  }
}
set stream [open $out/unconstrained_$name.rpt w]
puts $stream [join $endpoints \n]
close $stream
lappend summary unconstrained_endpoints [llength $endpoints]
if {[llength $endpoints]} {
  fail unconstrained "[llength $endpoints] unconstrained endpoints: [lrange $endpoints 0 4][expr {[llength $endpoints] > 5 ? " ..." : ""}]"
}

# slack
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  set violations [sta::endpoint_violation_count $side]
  lappend summary ${check}_wns_ns [format %.3f [expr {min($worst, 0.0)}]] ${check}_tns_ns [format %.3f $total] \
    ${check}_worst_slack_ns [format %.3f $worst] ${check}_violations $violations
  if {$worst < 0.0} {
    fail $check [format "worst %s slack %.3f ns, total %.3f ns over %d endpoints" $check $worst $total $violations]
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/${check}_$name.rpt
}

# worst paths
foreach {check side} {setup max hold min} {
  set rank 0
  set path_ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 4] {
    lappend summary ${check}_path_[incr rank] [format "%.3f %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# forwarded clocks
# The interface's budgets against sample_clk and stream_clk (scripts/forwarded_budgets.tcl) stand beside the
# constraints' own, and as nothing else launches or captures on a forwarded clock, the group's paths are
# found by its clock. The session holds one corner, since with several a generated clock's latency mixes
# them.
if {$design eq "demod_top" && $mode eq "func"} {
  source [file join [file dirname [info script]] forwarded_budgets.tcl]
  set forwarded $::forwarded_budgets
  foreach {group clock direction budget ports} $forwarded {
    if {![llength [get_clocks -quiet $clock]]} {
      fail forwarded "the constraints create no clock $clock"
      continue
    }
    apply_forwarded_budgets $group $clock $direction $budget $ports
  }
  puts [format "%-16s %-12s %-7s %9s %9s" group clock budget setup hold]
  foreach {group clock direction budget ports} $forwarded {
    if {![llength [get_clocks -quiet $clock]]} continue
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach {check side} {setup max hold min} {
      set path_ends [find_timing_paths $ends [get_clocks $clock] -path_delay $side -sort_by_slack]
      if {![llength $path_ends]} {
        fail forwarded "no $check path [expr {$direction eq "input" ? "from" : "to"}] $clock at the $group ports"
        lappend slacks none
        continue
      }
      set path_end [lindex $path_ends 0]
      set slack [get_property $path_end slack]
      lappend slacks [format %.3f $slack]
      lappend summary forwarded_${group}_${check}_ns [format "%.3f" $slack]
      if {$slack < 0.0} {
        fail forwarded [format "%s %s against %s misses by %.3f ns, %s -> %s" $group $check $clock [expr {-$slack}] \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
      }
      report_checks $ends [get_clocks $clock] -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 > $out/forwarded_${group}_${check}_$name.rpt
    }
    puts [format "%-16s %-12s %-7.3f %9s %9s" $group $clock $budget {*}$slacks]
  }
}

set stream [open $out/timing_$name.txt w]
foreach {key value} $summary {
  puts [format "%-24s %s" $key $value]
  puts $stream [format "%-24s %s" $key $value]
}
puts $stream "result [expr {[llength $failures] ? "fail [lsort -unique $failures]" : "pass"}]"
close $stream
if {[llength $failures]} {
  puts "flat timing $name: fail"
  exit 1
}
puts "flat timing $name: pass"
exit 0
