# outline on the track and row grid
foreach {name step} {PART_CORE_WIDTH 0.48 PART_CORE_HEIGHT 3.78} {
  set steps [expr {$::env($name) / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    utl::error FLW 942 "$name of $::env($name) um is not a multiple of $step um"
  }
}

# every endpoint constrained, every register clocked
set report_file $::env(REPORTS_DIR)/2_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report_file
set channel [open $report_file]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  utl::error FLW 941 "check_setup is not clean, see $report_file"
}

# scan flops in place of plain ones, before the grid is built
scan_replace
