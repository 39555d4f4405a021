# wire parasitics of each corner
# With two corners in a session, the estimator gives TopMetal1 and TopMetal2 neither resistance nor
# capacitance unless they are set, so the strip and channel nets that the router takes up to TopMetal1
# were timed as ideal wires until extraction. Each routing layer is set here for every corner, from the
# platform's figures or, where it has none, from the technology LEF. Capacitance follows sign-off's RC
# corners, whose parasitics in run top-10 were the flow's extraction at 1.12 times its capacitance at slow
# and 0.88 times at fast.
source $::env(PLATFORM_DIR)/setRC.tcl

set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]

# nominal figures, kept for a second reading of this file in the same session
if {![info exists ::nominal_layer_rc]} {
  set ::nominal_layer_rc {}
  set scene [sta::cmd_scene]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    # estimator figures in ohm/m and F/m, commands in kohm/um and pF/um
    set resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}]
    set capacitance [expr {[est::layer_capacitance $layer $scene] * 1e6}]
    if {$resistance == 0.0 || $capacitance == 0.0} {
      set width [expr {double([$layer getWidth]) / $microns}]
      set resistance [expr {[$layer getResistance] / $width * 1e-3}]
      set capacitance [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
    }
    dict set ::nominal_layer_rc [$layer getName] [list $resistance $capacitance]
  }
  dict set ::nominal_layer_rc signal [list [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
    [expr {[est::wire_signal_capacitance $scene] * 1e6}]]
  dict set ::nominal_layer_rc clock [list [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
    [expr {[est::wire_clk_capacitance $scene] * 1e6}]]
}

foreach corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}] {
  set scale [dict get $capacitance_scale $corner]
  dict for {name figures} $::nominal_layer_rc {
    lassign $figures resistance capacitance
    set scaled [expr {$capacitance * $scale}]
    if {$name in {signal clock}} {
      set_wire_rc -$name -resistance $resistance -capacitance $scaled -corner $corner
    } else {
      set_layer_rc -layer $name -resistance $resistance -capacitance $scaled -corner $corner
    }
  }
}
