# pin zone on the south edge at the channel end, 300 um wide and clear of the corner
set die [[ord::get_db_block] getDieArea]
set zone_end [expr {[ord::dbu_to_microns [$die xMax]] - 9.6}]
set zone_start [expr {$zone_end - 300.0}]

set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names -region bottom:$zone_start-$zone_end
utl::info FLW 921 "[llength $names] ports between $zone_start and $zone_end um on the south edge"
