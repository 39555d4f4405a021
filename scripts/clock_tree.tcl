set ::env(FLAT_MODE) func
source [file join [file dirname [info script]] flat_design.tcl]

set name ${design}_$corner
if {$design eq "demod_top"} {
  set root [get_pins u_pll/CLKOUT]
} else {
  set root [sta::find_pin clk]
}

# The arrival of clk_core's rising edge at a pin, in ns, with the pin's transition that carries it, which
# is a fall where the tree inverts. Pin arrival properties are not used, since they take the latest of
# every clock that reaches the pin.
proc arrival {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop\)} [$path tag]]} {
        lappend found [list [expr {[$path arrival] * 1e9}] $transition]
      }
    }
    $paths finish
  }
  set found [lsort -real -index 0 $found]
  if {$side eq "max"} {
    return [lindex $found end]
  }
  return [lindex $found 0]
}
sta::find_timing
set root_late [lindex [arrival $root max] 0]
set root_early [lindex [arrival $root min] 0]
if {$root_late eq "" || $root_early eq ""} {
  puts "FAIL: clk_core does not reach [get_full_name $root]"
  exit 1
}

# sinks: every register and SRAM clock pin that clk_core reaches
set sinks {}
set failures 0
foreach pin [all_registers -clock_pins] {
  lassign [arrival $pin max] late edge
  lassign [arrival $pin min] early
  if {$late eq ""} {
    continue
  }
  set late [expr {$late - $root_late}]
  set early [expr {$early - $root_early}]
  set pin_name [get_full_name $pin]
  set level [lindex [split $pin_name /] 0]
  if {![regexp {^u_part\d$} $level]} {
    set level [expr {$design eq "demod_top" ? "top" : $design}]
  }
  set kind [expr {[get_property [[$pin instance] liberty_cell] is_memory] ? "memories" : "registers"}]
  lappend sinks [list $late $early $pin_name "$level $kind" $edge]
}
if {![llength $sinks]} {
  puts "FAIL: no register is clocked by clk_core"
  exit 1
}

# insertion and skew, on late arrivals
set sinks [lsort -real -index 0 $sinks]
set earliest [lindex $sinks 0]
set latest [lindex $sinks end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
set early_values [lmap sink $sinks {lindex $sink 1}]
set lines {}
lappend lines [format "%-24s %s" design $design] [format "%-24s %s" corner $corner] \
  [format "%-24s %s" root [get_full_name $root]] [format "%-24s %d" sinks [llength $sinks]] \
  [format "%-24s %d" inverted [llength [lsearch -all -index 4 $sinks fall]]] \
  [format "%-24s %.3f" insertion_min_ns [lindex $earliest 0]] \
  [format "%-24s %.3f" insertion_max_ns $insertion] \
  [format "%-24s %.3f" skew_ns $skew] \
  [format "%-24s %.3f %.3f" early_insertion_ns [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$early_values]]

# each level and kind of sink
foreach group [lsort -unique [lmap sink $sinks {lindex $sink 3}]] {
  set members [lsearch -all -inline -index 3 $sinks $group]
  set low [lindex $members 0 0]
  set high [lindex $members end 0]
  lappend lines [format "%-24s %5d sinks, %.3f to %.3f ns, skew %.3f ns" $group [llength $members] $low $high \
    [expr {$high - $low}]]
}

# latest and earliest pins
foreach sink [lreverse [lrange $sinks end-4 end]] {
  lappend lines [format "%-24s %.3f %s" latest [lindex $sink 0] [lindex $sink 2]]
}
foreach sink [lrange $sinks 0 4] {
  lappend lines [format "%-24s %.3f %s" earliest [lindex $sink 0] [lindex $sink 2]]
}

set max_insertion 5.1
set max_skew 0.8
if {$insertion > $max_insertion} {
  puts [format "FAIL: insertion delay %.3f ns at %s is over %.1f ns" $insertion [lindex $latest 2] $max_insertion]
  incr failures
}
if {$skew > $max_skew} {
  puts [format "FAIL: skew %.3f ns is over %.1f ns" $skew $max_skew]
  incr failures
}
lappend lines "result [expr {$failures ? "fail" : "pass"}]"
set stream [open $out/clock_$name.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
