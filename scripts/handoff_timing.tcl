set handoff [file normalize $::env(HANDOFF_DIR)]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out [file normalize $::env(HANDOFF_OUT)]
file mkdir $out
set name ${level}_${mode}_$corner

set failures {}
proc fail {key message} {
  lappend ::failures $key
  puts "FAIL ($key): $message"
}
proc stop {key message} {
  puts "FAIL ($key): $message"
  puts "read-back $::name: fail"
  exit 1
}

# views of the corner
# The memories have no -40 C view, so their -55 C one stands in at the fast corner, as in both flows.
switch $corner {
  slow {
    set cell_view slow_1p08V_125C
    set sram_view slow_1p08V_125C
    set conditions {1.08 125}
  }
  typ {
    set cell_view typ_1p20V_25C
    set sram_view typ_1p20V_25C
    set conditions {1.2 25}
  }
  fast {
    set cell_view fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
    set conditions {1.32 -40}
  }
  default {
    stop setup "corner $corner is none of slow, typ and fast"
  }
}

# hand-off files, which a case may replace
set netlist $handoff/$level/$level.v
set spef $handoff/$level/${level}_$corner.spef
set sdc $handoff/$level/$level.$mode.sdc
set level_liberty $handoff/$level/${level}_$corner.lib
set libraries [list $::env(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$cell_view.lib]
if {$level eq "demod_top"} {
  lappend libraries $handoff/demod_part/demod_part_$corner.lib $handoff/demod_pll/demod_pll_$cell_view.lib
}
set edit [expr {[info exists ::env(HANDOFF_EDIT)] ? $::env(HANDOFF_EDIT) : ""}]
if {$edit ne ""} {
  source $edit
}

foreach path [concat [list $netlist $spef $sdc $level_liberty] $libraries] {
  if {![file readable $path]} {
    stop missing "$path is missing"
  }
}

# liberty and netlist
set stream [open $netlist]
set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $stream]]]
close $stream
foreach macro $macros {
  lappend libraries $::env(HANDOFF_SRAM_LIBS)/${macro}_$sram_view.lib
}
foreach path $libraries {
  if {[catch {read_liberty $path} message]} {
    stop liberty "$path does not read: $message"
  }
}
if {[catch {read_verilog $netlist} message]} {
  stop netlist "$netlist does not read: $message"
}
if {[catch {link_design -no_black_boxes $level} linked] || !$linked} {
  stop netlist "$level does not link, a cell or module is missing"
}
set cells [llength [get_cells -hierarchical *]]

# parasitics
# A driver without a load (a clock tree's dummy load, an SRAM's unused read port) has no routed net and
# nothing to time, so it is left out of the count.
set stream [open $spef]
set header [read $stream 400]
close $stream
if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> spef_design] || $spef_design ne $level} {
  fail spef "$spef is not a SPEF of $level"
}
proc read_parasitics {} {
  if {[catch {read_spef $::spef} message]} {
    stop spef "$::spef does not read: $message"
  }
}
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
read_parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    set pin [sta::find_pin $driver]
    if {$section eq "partial" || ($section eq "none" && ($pin eq "NULL" || [loaded $pin]))} {
      lappend unannotated $driver
    }
  }
}
set stream [open $out/annotation_$name.rpt w]
puts $stream $annotation
close $stream
if {[llength $unannotated]} {
  fail spef "[llength $unannotated] loaded nets are not or only partly annotated: [lrange $unannotated 0 4]"
}

# constraints, with the tree built
# The SPEF is read again after the constraints, because a set_load that follows the SPEF can be timed
# wrongly until the SPEF is read again.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop sdc "$sdc does not read: $message"
}
set_propagated_clock [all_clocks]
set sdc_edit [expr {[info exists ::env(HANDOFF_SDC_EDIT)] ? $::env(HANDOFF_SDC_EDIT) : ""}]
if {$sdc_edit ne ""} {
  source $sdc_edit
}
read_parasitics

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
set listed [lrange [split [sta::redirect_string_end] \n] 1 end]
set endpoints {}
foreach line $listed {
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
if {[llength $endpoints]} {
  fail unconstrained "[llength $endpoints] unconstrained endpoints: [lrange $endpoints 0 4]"
}

# slack, for the record only, since sign-off and flat timing judge closure
set slack {}
foreach side {max min} {
  lappend slack [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}

# the level's own Liberty of this corner, against the netlist's ports
set stream [open $level_liberty]
set text [read $stream]
close $stream
foreach {key expected} [list nom_voltage [lindex $conditions 0] nom_temperature [lindex $conditions 1]] {
  if {![regexp "\\m$key\\s*:\\s*(\[-0-9.\]+)" $text -> value] || $value != $expected} {
    fail liberty "$level_liberty gives no $key of $expected"
  }
}
if {[catch {read_liberty $level_liberty} message]} {
  stop liberty "$level_liberty does not read: $message"
}
set model [lindex [get_lib_cells -quiet */$level] end]
if {$model eq "" || [get_full_name [$model liberty_library]] ne "${level}_$corner"} {
  stop liberty "$level_liberty has no cell $level in a library ${level}_$corner"
}
set model_ports {}
foreach port [get_lib_pins [get_full_name $model]/*] {
  if {![$port is_bus] && ![$port is_bundle] && ![$port is_pwr_gnd]} {
    dict set model_ports [get_name $port] [get_property $port direction]
  }
}
set netlist_ports {}
foreach port [get_ports *] {
  if {![$port is_bus]} {
    dict set netlist_ports [get_full_name $port] [get_property $port direction]
  }
}
set differing {}
foreach port [lsort -unique [concat [dict keys $model_ports] [dict keys $netlist_ports]]] {
  if {![dict exists $model_ports $port] || ![dict exists $netlist_ports $port]
      || [dict get $model_ports $port] ne [dict get $netlist_ports $port]} {
    lappend differing $port
  }
}
# write_timing_model lists the supply pins among the signal pins, and the netlist has none
set differing [lmap port $differing {
  if {$port in {VDD VSS VDDA VSSA}} continue
  set port
}]
if {[llength $differing]} {
  fail liberty "[llength $differing] ports differ between $level_liberty and the netlist: [lrange $differing 0 4]"
}
set arcs [llength [$model timing_arc_sets]]
if {!$arcs} {
  fail liberty "$level_liberty has no timing arc"
}

# coverage of the model for the record, with the ports that no arc reaches and the arcs that start at an output
set timed {}
set from_outputs {}
# A clock pin's insertion delay is an arc without a start.
foreach arc_set [$model timing_arc_sets] {
  set to [[$arc_set to] name]
  lappend timed $to
  if {[$arc_set from] eq "NULL"} continue
  set from [[$arc_set from] name]
  lappend timed $from
  if {[dict exists $model_ports $from] && [dict get $model_ports $from] eq "output"} {
    lappend from_outputs $from
  }
}
set untimed {}
foreach port [dict keys $model_ports] {
  if {$port ni $timed && $port ni {VDD VSS VDDA VSSA}} {
    lappend untimed $port
  }
}
set coverage "[llength $untimed] signal ports without an arc"
if {[llength $untimed]} {
  append coverage " ([lrange [lsort -dictionary $untimed] 0 5][expr {[llength $untimed] > 6 ? " ..." : ""}])"
}
if {[llength $from_outputs]} {
  append coverage ", [llength $from_outputs] arcs from the outputs [lsort -unique $from_outputs]"
}

puts [format "%s: %d cells, %d unannotated nets, %d unconstrained endpoints, worst setup %s ns, hold %s ns,\
  Liberty %d ports and %d arc sets, %s" $name $cells [llength $unannotated] [llength $endpoints] {*}$slack \
  [dict size $model_ports] $arcs $coverage]
if {[llength $failures]} {
  puts "read-back $name: fail"
  exit 1
}
puts "read-back $name: pass"
exit 0
