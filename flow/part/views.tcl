# timing view of one corner: make part-views runs this once for each corner, with CORNERS holding that corner
# alone, since with several corners loaded every view gets the slow corner's clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(PART_VIEW_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# constraints of the stage without the clock port's driver, which write_timing_model would count into every arc
set channel [open $::env(RESULTS_DIR)/$stage.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell .*\[get_ports \{clk\}\]$}]
if {[llength $kept] != [llength $lines] - 1} {
  utl::error FLW 951 "expected one driver on the clock port in $stage.sdc"
}
set sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $sdc

# The top derates the view's arcs itself, so the view is written without the partition's derates.
unset_timing_derate

source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name demod_part_$corner $::env(RESULTS_DIR)/demod_part_$corner.lib
