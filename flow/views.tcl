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

# a level with several clocks, the top's own model for the hand-off, is written once at its ports' drivers
if {[llength [all_clocks]] > 1} {
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_OUT)/$::env(DESIGN_NAME)_$corner.lib
  utl::info FLW 958 "$corner: one model at the ports' drivers for [llength [all_clocks]] clocks"
  exit
}

# arcs over the clock and data pins' transitions
# The top drives the partitions' pins over wires of different lengths, so the four placements of one pin
# see different transitions, up to 0.8 ns apart on a data pin and 0.37 ns on the clock pin at slow (run
# top-16). The view's arcs are therefore tables over the transitions at the pins. A model is written at
# each point of a grid of clock and data transitions, and view_tables.py merges them: the check arcs over
# both, the clock-to-output arcs and the clock tree paths over the clock's. write_timing_model sets the
# derates aside, while the top's derates reach only the view's delay arcs, so each check arc also takes the
# change in the pin's slack that the level's own derates make (0.13 ns of setup at slow on up_credit).
set derates [lsearch -all -inline -regexp $kept {^set_timing_derate }]
if {![llength $derates]} {
  utl::error FLW 956 "no set_timing_derate in $source.sdc"
}
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $::env(VIEW_CLOCK_PORTS)} {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    lappend data_ports [get_full_name $port]
  }
}

# The port budgets count from a register's clock pin inside the level (-reference_pin) and rst_n is bounded by
# a max delay, so the ports' slacks would also carry derates that flat timing gives the top's side. For the
# slacks every input counts from the clock's edge at its port, as the view's arcs do.
unset_path_exceptions -setup -from [get_ports $data_ports]
set_input_delay 0.0 -clock [all_clocks] [get_ports $data_ports]

proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set pin [sta::find_pin $port]
    foreach quantity {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks $port $quantity [get_property $pin $quantity]
    }
  }
  return $slacks
}

# a placed level's views serve the top's early runs only, on a coarser grid
# The data grid reaches 3.0 ns at slow: a hold delay cell that the top's repair puts on a channel net drives
# it at up to 2.53 ns (u_part3/up_credit, run top-18), and a view read beyond its grid extrapolates (0.148 ns
# early in required time there).
set clock_transitions [dict get {slow {0.04 0.12 0.3 0.6} typ {0.03 0.09 0.2 0.45} fast {0.02 0.06 0.15 0.3}} $corner]
set data_transitions [dict get {slow {0.02 0.1 0.25 0.5 1.0 3.0} typ {0.015 0.07 0.18 0.35 0.7 2.0} \
  fast {0.01 0.05 0.12 0.25 0.5 1.5}} $corner]
if {$stage < 5} {
  set clock_transitions [lrange $clock_transitions 0 end-2]
  set data_transitions [lrange $data_transitions 0 end-4]
}
set models {}
set stream [open $::env(OBJECTS_DIR)/views_${corner}_derates.txt w]
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition [get_ports $::env(VIEW_CLOCK_PORTS)]
  foreach transition $data_transitions {
    foreach line $derates {
      eval $line
    }
    set_input_transition $transition [get_ports $data_ports]
    set derated [port_slacks $data_ports]
    unset_timing_derate
    set plain [port_slacks $data_ports]
    foreach port $data_ports {
      foreach quantity {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        puts $stream [format "%s %s %s %s %s %s" $clock_transition $transition $port $quantity \
          [dict get $plain $port $quantity] [dict get $derated $port $quantity]]
      }
    }
    set model $::env(OBJECTS_DIR)/views_${corner}_${clock_transition}_$transition.lib
    write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model
    lappend models $model
  }
}
close $stream
set channel [open $sdc a]
puts $channel "# clock ports at $clock_transitions ns and data inputs at $data_transitions ns of transition in turn"
close $channel

exec python3 [file join [file dirname [info script]] view_tables.py] \
  --derates $::env(OBJECTS_DIR)/views_${corner}_derates.txt \
  --clock $clock_transitions --data $data_transitions \
  --out $::env(VIEW_OUT)/$::env(DESIGN_NAME)_$corner.lib {*}$models
utl::info FLW 955 [format "%s: arcs over %s ns of clock and %s ns of data transition, check arcs with the level's derates" \
  $corner $clock_transitions $data_transitions]
