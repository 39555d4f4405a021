# timing view of one corner: the views targets run this once for each corner, with CORNERS holding that corner
# alone, since with several corners loaded every view gets the slow corner's clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
read_db $source.odb

# constraints of the stage without the clock ports' drivers, which write_timing_model would count into every arc
set channel [open $source.sdc]
set lines [split [read $channel] \n]
close $channel
set kept $lines
foreach port $::env(VIEW_CLOCK_PORTS) {
  set pattern "^set_driving_cell .*\\\[get_ports \\{?[string map {[ \\[ ] \\]} $port]\\}?\\\]\$"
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

# The level above derates the view's arcs itself, so the view is written without this level's derates.
unset_timing_derate

source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $source.spef]} {
  read_spef $source.spef
} else {
  estimate_parasitics -placement
}
if {[string index [file tail $source] 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_OUT)/$::env(DESIGN_NAME)_$corner.lib
