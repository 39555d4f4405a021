# routing resources by layer
# Crowding Metal2 slows detailed routing most, so the global router leaves it the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# antenna diodes at the ports and the memories
# The partition's abstract carries no antenna areas, so the top's router and check_antennas count no gate
# behind its inputs, and the top's wire to an input can reach the pin on a layer that joins no driver. A
# diode goes beside each input port, and one beside each gate that the port drives, so that the top's wire
# meets a diode on the pin's own layer or below. The memories' views carry no metal area of their own
# wires, which take up to two fifths of the limit, so a diode also goes beside each memory input. Nets
# from tie cells need none: the shared tie sits within PART_TIE_SQUARE of its loads and is itself the
# diffusion that the rule asks for.
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0
set block [ord::get_db_block]
set diode_height [$::diode_master getHeight]

proc add_diode {net x y prefix} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "${prefix}_antenna_$::diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set port_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set pin [$bterm getBBox]
  add_diode $net [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMin] port
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [string match *_antenna_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    add_diode $net $x $y port
  }
}
set port_diodes $::diodes

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [driven_by_tie $net]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    # just outside the memory's edge nearest the pin
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - $diode_height}]
    } else {
      set y [$box yMax]
    }
    add_diode $net $x $y memory
  }
}
utl::info FLW 1160 "$port_diodes antenna diodes at the input ports and the gates they drive,\
  [expr {$::diodes - $port_diodes}] at the memories' inputs"

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
