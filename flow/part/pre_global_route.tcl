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

# The diode at a port takes the site in the edge row nearest its pin and is fixed there, so that the
# router joins it to the pin's own Metal2 stub. Left to the legalizer, diodes landed up to 33 um away, and
# the router joined some only on Metal4 or Metal5, which leaves a top wire on Metal3 with the gate alone.
proc edge_row {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

proc site_free {x0 y0 x1 y1} {
  foreach box $::fixed_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_x0 < $x1 && $x0 < $box_x1 && $box_y0 < $y1 && $y0 < $box_y1} {
      return 0
    }
  }
  return 1
}

set ::fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set diode_width [$::diode_master getWidth]
set pinned 0
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set pin [$bterm getBBox]
  lappend port_nets [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMin] $net]
}
foreach entry [lsort -integer -index 0 $port_nets] {
  lassign $entry pin_x pin_y net
  set row [edge_row $pin_x $pin_y]
  set placed 0
  if {$row ne "NULL"} {
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set row_box [$row getBBox]
    set base [expr {$origin_x + round(double($pin_x - $diode_width / 2 - $origin_x) / $site) * $site}]
    for {set step 0} {$step <= 60} {incr step} {
      set x [expr {$base + ($step % 2 ? ($step + 1) / 2 : -$step / 2) * $site}]
      if {$x < [$row_box xMin] || $x + $diode_width > [$row_box xMax]} continue
      if {![site_free $x $origin_y [expr {$x + $diode_width}] [expr {$origin_y + $diode_height}]]} continue
      add_diode $net $x $origin_y port
      set diode [$block findInst "port_antenna_[expr {$::diodes - 1}]"]
      $diode setOrient [$row getOrient]
      $diode setPlacementStatus FIRM
      lappend ::fixed_boxes [list $x $origin_y [expr {$x + $diode_width}] [expr {$origin_y + $diode_height}]]
      set placed 1
      incr pinned
      break
    }
  }
  if {!$placed} {
    add_diode $net $pin_x $pin_y port
  }
}
utl::info FLW 1161 "$pinned of [llength $port_nets] port diodes fixed in the edge row at their pins"
foreach entry $port_nets {
  set net [lindex $entry 2]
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
