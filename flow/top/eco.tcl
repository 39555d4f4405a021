# The flow times the functional mode alone, and its extraction reads the long nets of the strip and the
# channels faster than sign-off does, so each mode is repaired here with sign-off's constraints and
# parasitics. Each mode takes a session of its own, because OpenSTA fails with both modes in one session
# (ORD-2018 once a second mode's port budgets have reference pins) and crashes on delete_generated_clock.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DESIGN_DIR)/eco_util.tcl
set mode $::env(ECO_MODE)

eco_timed "reading the database and parasitics" {
  eco_read_design $::env(ECO_INPUT)
}
eco_timed "reading the $mode constraints" {
  eco_read_constraints $mode
}
# without ECO_OUTPUT the session only reads the figures of its database
if {![info exists ::env(ECO_OUTPUT)]} {
  eco_figures $mode "on [file tail $::env(ECO_INPUT)]"
  exit
}
eco_figures $mode "before the repair"

set instances [eco_instances]

eco_timed "repair_design" {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  eco_repair_misses
  eco_macro_outputs $::env(ECO_MACRO_CAP_FRACTION)
  eco_keep_on_rows $instances
  eco_parasitics
}
eco_timed "setup repair" {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  eco_keep_on_rows $instances
  eco_parasitics
}
eco_timed "hold repair" {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  eco_keep_on_rows $instances
}
eco_timed "hold on estimated nets" {
  eco_estimated_hold $::env(ECO_ESTIMATE_HOLD_MARGIN) $instances
}
eco_timed "legalisation" {
  eco_legalize $instances
  eco_parasitics
}
eco_figures $mode "after the repair"

eco_release_wires $::eco_start_nets
orfs_write_db $::env(ECO_OUTPUT)
