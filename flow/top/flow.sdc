# ORFS reads a copy of this file from its results folder, so the constraints are sourced by their path
source $::env(TOP_FUNC_SDC_FILE)

# scan inputs
# The flow leaves scan_en and scan_in free, so that the shift paths between neighbouring flip-flops of a
# chain get hold repair on the tree that shift uses too. Sign-off's modes hold them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 1.0 $scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $scan_inputs

# The lockup latches hand a chain from one tree to the next only in shift, where clk_scan times them.
# Their paths into the next tree are not timed for setup at the core period. They exist from placement on.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups]} {
  set_false_path -setup -through $lockups
}
