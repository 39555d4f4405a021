# one corner a session, because with several corners loaded every view gets the slow corner's clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
set stage [string index [file tail $source] 0]
read_db $source.odb

# constraints of the stage without the clock ports' drivers, which write_timing_model would count into every arc
set channel [open $source.sdc]
set lines [split [read $channel] \n]
close $channel
set kept $lines
set drivers {}
foreach port $::env(VIEW_CLOCK_PORTS) {
  set pattern "^set_driving_cell .*\\\[get_ports \\{?[string map {[ \\[ ] \\]} $port]\\}?\\\]\$"
  dict set drivers $port [lsearch -all -inline -regexp $kept $pattern]
  set kept [lsearch -all -inline -not -regexp $kept $pattern]
}
if {[llength $kept] != [llength $lines] - [llength $::env(VIEW_CLOCK_PORTS)]} {
  utl::error FLW 951 "expected one driver on each of the clock ports $::env(VIEW_CLOCK_PORTS) in $source.sdc"
}
set sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $sdc

# write_timing_model sets this level's derates aside in any case, and the top's derates reach only the
# view's delay arcs. The setup and hold arcs therefore lack the 5% on the partition's own tree and input
# paths, which flat timing applies, about 0.15 ns each at slow (make check-views on run top-15).
unset_timing_derate

# parasitics, extracted from the routes once the level is routed, at the corner's capacitance
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. scripts corner_spef.tcl]
if {$stage >= 5} {
  if {![file readable $source.spef]} {
    utl::error FLW 952 "$source.spef is missing, and a routed level's views need its extracted parasitics"
  }
  # a hand-off gives each corner's own extraction (VIEW_SPEF_AT_CORNER=1)
  if {[info exists ::env(VIEW_SPEF_AT_CORNER)] && $::env(VIEW_SPEF_AT_CORNER) eq "1"} {
    read_spef $source.spef
  } else {
    read_spef [corner_spef $source.spef $corner $::env(OBJECTS_DIR)/spef]
  }
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# clock ports' transition, once the tree is built
# Without their drivers the clock ports switch in no time, and the tree's first cells then come out
# faster than any driver at the level above lets them: over the partition's tree, 0.07 to 0.21 ns less
# latency at slow than flat timing of the top gave (make check-views on runs part-08 and top-10). Each
# clock port is given the transition that its driver in the constraints sets up on its net, and the
# driver is then cleared. OpenSTA has no command that removes a driving cell, so its own command is given
# none, and the driver's delay must then be gone from the port's loads.
proc latest_load {port} {
  set latest 0.0
  set pins [[sta::find_pin $port] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  $pins finish
  return $latest
}
foreach port [expr {$stage >= 4 ? $::env(VIEW_CLOCK_PORTS) : {}}] {
  foreach line [dict get $drivers $port] {
    eval $line
  }
  set pin [sta::find_pin $port]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  set driven [latest_load $port]
  sta::set_drive_cell_cmd NULL NULL [get_ports $port] NULL 0 0 NULL rise_fall all
  set_input_transition -rise $rise [get_ports $port]
  set_input_transition -fall $fall [get_ports $port]
  if {[latest_load $port] >= $driven} {
    utl::error FLW 953 "the driver on $port was not cleared"
  }
  set channel [open $sdc a]
  puts $channel [format "set_input_transition -rise %.4f \[get_ports {%s}\]" $rise $port]
  puts $channel [format "set_input_transition -fall %.4f \[get_ports {%s}\]" $fall $port]
  close $channel
  utl::info FLW 954 [format "%s at %s: transition %.3f ns rising and %.3f ns falling, the driver's %.3f ns taken off" \
    $port $corner $rise $fall [expr {$driven - [latest_load $port]}]]
}

# data inputs' transition for the setup arcs
# The view's setup and hold arcs are scalars taken at the transition on each input, and the top drives the
# partitions' data pins over long nets, with a median transition of 0.476, 0.291 and 0.198 ns at slow, typical
# and fast on run top-15 against 0.03 ns from the buffer of the constraints. Taken at that buffer, the setup
# arcs were up to 0.21 ns optimistic at slow (make check-views). The setup arcs are taken at the median, and
# the hold arcs keep the buffer, the faster edge.
set data_transition [dict get {slow 0.48 typ 0.29 fast 0.20} $corner]
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $::env(VIEW_CLOCK_PORTS)} {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall max
    lappend data_ports [get_full_name $port]
  }
}
set_input_transition -max $data_transition [get_ports $data_ports]
set channel [open $sdc a]
puts $channel [format "set_input_transition -max %.4f \[get_ports {%s}\]" $data_transition $data_ports]
close $channel
utl::info FLW 955 [format "data inputs at %s: setup arcs at %.3f ns of transition" $corner $data_transition]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_OUT)/$::env(DESIGN_NAME)_$corner.lib
