# the forwarded clocks' buffers stay, and are free again for the later stages
unset_dont_touch [get_cells *_clock_out.u_cell]

# scan flops in place of plain ones, before the grid is built
scan_replace

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && [$master findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 961 "[llength $plain] flip-flops without a scan input, [lindex $plain 0] the first"
}
