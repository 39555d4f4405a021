# pin zone on the south edge at the channel end, 300 um wide and clear of the corner
set block [ord::get_db_block]
set die [$block getDieArea]
set zone_end [expr {[ord::dbu_to_microns [$die xMax]] - 9.6}]
set zone_start [expr {$zone_end - 300.0}]

set names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names -region bottom:$zone_start-$zone_end
utl::info FLW 921 "[llength $names] ports between $zone_start and $zone_end um on the south edge"

# no pin under a TopMetal1 stripe
# The stripes' via stacks land on the rail along the south edge and cover Metal2 there, so a Metal2 pin
# below a stripe shorts to the grid.
set excluded 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box yMin] > [$die yMin]} {
        continue
      }
      set left [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}]
      set right [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
      if {$right > $zone_start && $left < $zone_end} {
        exclude_io_pin_region -region bottom:$left-$right
        incr excluded
      }
    }
  }
}
if {$excluded == 0} {
  utl::error FLW 922 "no TopMetal1 stripe found across the pin zone"
}
utl::info FLW 923 "$excluded stripes kept free of pins"
