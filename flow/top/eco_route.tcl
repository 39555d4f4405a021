# The repair sessions leave every net they changed without wires. The global router takes only nets
# without wires and keeps the others' guides, so it routes the ECO's nets alone, with the tracks and the
# layer adjustments of the flow's global route stage (pre_global_route.tcl), which the database keeps.
# Those adjustments, not fastroute.tcl's, keep Metal4 and TopMetal1 whole in the vertical channel.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DESIGN_DIR)/eco_util.tcl

eco_timed "reading the database" {
  read_db $::env(ECO_INPUT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set settings {}
for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 1111 "[$layer getName] has no tracks"
  }
  lappend settings [format "%s %.2f (tracks %.2f by %.2f um)" [$layer getName] [$layer getLayerAdjustment] \
    [dbu_to_um [lindex [$grid getGridPatternX 0] 2]] [dbu_to_um [lindex [$grid getGridPatternY 0] 2]]]
}
utl::info FLW 1112 "routing layers and adjustments: [join $settings {, }]"

# nets with the channel rule
# The ECO's detailed router rips up a wide wire that meets its new neighbours and does not route it again
# whole. In run top-17 that left the north partitions' clock nets open over the vertical channel (1,075 um
# of Metal2 gone, 0.069 pF extracted against 0.186 pF) while the router reported no violation. Those nets,
# the ones with the rule clock_channel (post_cts.tcl), lose their rule and their wires here, and are routed
# again at the default width with the ECO's nets. The tree's upper nets keep the rules that the tree stage
# gives them (CTS_NDR_*) and their wires: taking those off as well moved the top's registers up to 0.6 ns
# later at slow, a flat skew of 1.022 ns in run top-18, and the last round has no tree session to balance
# them again.
set released 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
  if {[[$net getNonDefaultRule] getName] ne "clock_channel"} {
    incr kept
    continue
  }
  $net setNonDefaultRule NULL
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr released
}
utl::info FLW 1115 "$released nets with the channel rule routed again at the default width, $kept with a tree rule kept"

set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted [$net getName]
  }
}
utl::info FLW 1113 "[llength $unrouted] nets without wires"

eco_timed "global route" {
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt -verbose
}

# antenna repair
# New nets can break the antenna rules, and every repair after detailed routing costs another full run
# of the detailed router (7 minutes on four threads). The diodes are therefore placed on the global
# routes first, as the flow's global route stage does, and the check after detailed routing repeats the
# repair only for what the detailed routes still break. With the other nets routed, repair_antennas
# leaves its wires from the global routes on the nets that it checked, which the detailed router then
# takes for finished routes (DRT-1231 on a pin of such a net), so they are removed again.
eco_timed "antenna repair on the global routes" {
  repair_antennas -iterations 1
  check_placement -verbose
  set removed 0
  foreach name $unrouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::info FLW 1114 "wires from the global routes removed again on $removed nets"
}
eco_timed "detailed route" {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
  incr rounds
  eco_timed "antenna repair and detailed route, round $rounds" {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  }
}

eco_timed "fill" {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# the routed database keeps the flow's own constraints
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
