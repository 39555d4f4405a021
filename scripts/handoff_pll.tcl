set views [file normalize $::env(HANDOFF_PLL)]
set corner $::env(HANDOFF_CORNER)
set out [file normalize $::env(HANDOFF_OUT)]
file mkdir $out

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL (pll): $message"
}

# the PLL's figures
set width 280.0
set height 220.0
set setup_ns 2.0
set hold_ns 1.0
set supply_ma 4.0
set controls {EN BYPASS DIV[0] DIV[1] DIV[2] DIV[3]}
set reference_period 25.0

switch $corner {
  slow { set view slow_1p08V_125C; set voltage 1.08 }
  typ { set view typ_1p20V_25C; set voltage 1.2 }
  fast { set view fast_1p32V_m40C; set voltage 1.32 }
  default {
    puts "FAIL (pll): corner $corner is none of slow, typ and fast"
    exit 1
  }
}
set liberty $views/demod_pll_$view.lib

set edit [expr {[info exists ::env(HANDOFF_EDIT)] ? $::env(HANDOFF_EDIT) : ""}]
if {$edit ne ""} {
  source $edit
}

# views against their generator
set generated $out/generated
file delete -force $generated
if {[catch {exec tclsh $::env(HANDOFF_GENERATOR) $generated} message]} {
  puts "FAIL (pll): the generator did not run: $message"
  exit 1
}
set names [lsort [lmap path [glob -nocomplain -directory $views *] {file tail $path}]]
set expected [lsort [lmap path [glob -nocomplain -directory $generated *] {file tail $path}]]
if {$names ne $expected} {
  fail "$views holds {$names}, the generator writes {$expected}"
}
foreach file $expected {
  if {![file exists $views/$file]} continue
  set streams [lmap path [list $views/$file $generated/$file] {open $path}]
  if {[read [lindex $streams 0]] ne [read [lindex $streams 1]]} {
    fail "$views/$file differs from what the generator writes"
  }
  foreach stream $streams { close $stream }
}

# timing against the figures, in a harness around one PLL
if {[catch {read_liberty $liberty} message]} {
  puts "FAIL (pll): $liberty does not read: $message"
  exit 1
}
set harness $out/pll_harness.v
set stream [open $harness w]
puts $stream "module pll_harness (REF, EN, BYPASS, DIV, CLKOUT, LOCK);"
puts $stream "  input REF;\n  input EN;\n  input BYPASS;\n  input \[3:0\] DIV;\n  output CLKOUT;\n  output LOCK;"
puts $stream "  demod_pll u_pll (.REF(REF), .EN(EN), .BYPASS(BYPASS), .DIV(DIV), .CLKOUT(CLKOUT), .LOCK(LOCK));"
puts $stream "endmodule"
close $stream
read_verilog $harness
if {[catch {link_design pll_harness} linked] || !$linked} {
  puts "FAIL (pll): the harness does not link to $liberty"
  exit 1
}
set cell [get_lib_cells */demod_pll]
if {[get_property $cell area] != $width * $height} {
  fail "the area is [get_property $cell area] um2, not $width x $height"
}

# The inputs change exactly on the reference edge, so the setup slack is the period less the setup time
# and the hold slack is minus the hold time. A search frees the paths of the one before, so each slack is
# taken at once.
proc worst_slack {pin side} {
  set paths [find_timing_paths -to [get_pins u_pll/$pin] -path_delay $side]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
create_clock -name reference -period $reference_period [get_ports REF]
set_input_delay 0.0 -clock reference [get_ports {EN BYPASS DIV[*]}]
foreach pin $controls {
  set setup_slack [worst_slack $pin max]
  set hold_slack [worst_slack $pin min]
  if {$setup_slack eq "" || $hold_slack eq ""} {
    fail "$pin has no setup or no hold check to REF"
    continue
  }
  set setup [expr {$reference_period - $setup_slack}]
  set hold [expr {-$hold_slack}]
  if {abs($setup - $setup_ns) > 1e-3 || abs($hold - $hold_ns) > 1e-3} {
    fail [format "%s has %.3f ns setup and %.3f ns hold to REF, not %.1f and %.1f" $pin $setup $hold $setup_ns $hold_ns]
  }
}

# arcs of the control checks above, the bypass from REF to CLKOUT, and none at LOCK
foreach arc_set [$cell timing_arc_sets] {
  set from [[$arc_set from] name]
  set to [[$arc_set to] name]
  set role [$arc_set role]
  if {$from eq "LOCK" || $to eq "LOCK"} {
    fail "LOCK has a $role arc $from -> $to, but it is asynchronous"
  } elseif {$to eq "CLKOUT" && ($from ne "REF" || $role ne "combinational")} {
    fail "CLKOUT has a $role arc from $from"
  } elseif {$to ne "CLKOUT" && ($from ne "REF" || $to ni $controls || $role ni {setup hold})} {
    fail "unexpected $role arc $from -> $to"
  }
}

# analog supply, given as the cell's leakage
set supplies {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    dict set supplies [$port name] [get_property $port direction]
  }
}
$ports finish
if {[lsort -stride 2 $supplies] ne {VDDA power VSSA ground}} {
  fail "the supply pins are {$supplies}, not VDDA power and VSSA ground"
}
sta::redirect_string_begin
report_power -instances [get_cells u_pll]
set report [sta::redirect_string_end]
if {![regexp -line {^\s*\S+\s+\S+\s+(\S+)\s+\S+\s+u_pll$} $report -> leakage]} {
  fail "no power reported for the PLL"
  set leakage 0.0
}
set current [expr {$leakage / $voltage * 1e3}]
if {abs($current - $supply_ma) > 1e-3} {
  fail [format "the analog supply draws %.3f mA at %s, not %.1f" $current $view $supply_ma]
}

if {$failures} {
  puts "PLL views $view: fail"
  exit 1
}
puts [format "demod_pll %s: %d views equal to the generator, %.1f x %.1f um, control pins %.1f ns setup and %.1f ns hold\
  to REF, %.3f mA at %.2f V, LOCK without arcs" $view [llength $expected] $width $height $setup_ns $hold_ns $current $voltage]
puts "PLL views $view: pass"
exit 0
