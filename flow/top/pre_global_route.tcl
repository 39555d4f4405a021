source $::env(DESIGN_DIR)/floorplan_util.tcl

# routing resources by layer
# Metal2 and Metal3 take most of the cells' pin access, so they are derated most where the cells are, in
# the strip and the east column. The channels hold no cells, and the vertical one carries the north
# partitions' 124 nets and their clocks on 83 tracks each of Metal2 and Metal4 and 17 of TopMetal1, so
# every layer keeps all its tracks in the channels. With Metal2 derated there as well (run top-12),
# global routing took u_part3's clock round by the east column, 3,400 um, and estimated 3.65 ns of slew
# at its pin. With 0.15 on Metal4 and TopMetal1 the router took nets straight across a partition.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [partition_array_box] array_x0 array_y0 array_x1 array_y1
foreach box [list [list $core_x0 $core_y0 $core_x1 $array_y0] [list $array_x1 $array_y0 $core_x1 $core_y1]] {
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.5
  set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.4
}

# antenna diodes at the partitions' edges
# The partition's abstract has no antenna areas, so the router and check_antennas count no gate behind
# its inputs and no diffusion behind its outputs. A diode goes on each input net just south of the
# partition array under the pin, which for the north partitions is where their nets leave the vertical
# channel, and one beside each gate that a partition output drives. Nets from tie cells need none.
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0
set diode_height [$::diode_master getHeight]
lassign [partition_array_box] array_x0 array_y0
set array_bottom [dbu $array_y0]

proc add_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "partition_antenna_$::diodes"]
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

foreach index {0 1 2 3} {
  set part [find_macro demod_part *u_part$index]
  foreach term [$part getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$term isInputSignal]} {
      if {[driven_by_tie $net]} continue
      set pin [$term getBBox]
      add_diode $net [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {$array_bottom - $diode_height}]
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
set partition_diodes $::diodes

# antenna diodes at the memories' inputs
# The memories' views carry no metal area of their own wires, which take up to two fifths of the limit,
# so a diode goes just outside the memory's edge beside each input that no tie cell drives.
set diode_block [ord::get_db_block]
foreach inst [$diode_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [driven_by_tie $net]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - $diode_height}]
    } else {
      set y [$box yMax]
    }
    add_diode $net $x $y
  }
}
utl::info FLW 981 "$partition_diodes antenna diodes at the partitions' pins and the gates they drive,\
  [expr {$::diodes - $partition_diodes}] at the memories' inputs"

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
