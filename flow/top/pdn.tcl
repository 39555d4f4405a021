source $::env(DESIGN_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set pll [find_macro demod_pll *u_pll]
foreach {name type} {VDDA POWER VSSA GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  [$pll findITerm $name] connect $net
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# keep-outs of the digital grid
# The PLL, its ring and the analog feed straps take no digital grid, and TopMetal1 belongs to the
# partitions over the array and its channels. The obstructions only steer pdngen, and the
# step after it removes them.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [partition_array_box] array_x0 array_y0 array_x1 array_y1

# The PLL's signal pins leave its north edge on TopMetal1 and can only come down to the lower layers
# beyond the ring, so TopMetal1 stays free for another 40 um above the ring over their span.
set pll_pins {}
foreach iterm [[find_macro demod_pll *u_pll] getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set pin [$iterm getBBox]
  lappend pll_pins [um [$pin xMin]] [um [$pin xMax]]
}
lassign [pll_keepout_box] ring_x0 ring_y0 ring_x1 ring_y1
set pin_exit [list [expr {[tcl::mathfunc::min {*}$pll_pins] - 10.0}] $ring_y1 \
  [expr {[tcl::mathfunc::max {*}$pll_pins] + 10.0}] [expr {$ring_y1 + 40.0}]]

foreach {layer box} [list \
  TopMetal1 [pll_keepout_box] \
  TopMetal2 [pll_keepout_box] \
  TopMetal1 $pin_exit \
  TopMetal1 [list $die_x0 $array_y0 $array_x1 $die_y1]] {
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# core grid
# TopMetal2 runs the die's width, over the partitions too, and is fed at both ends. TopMetal1 runs in the
# strip and the east column and is fed at its south ends. Both carry 6 um stripes, one pair every 60 um.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 24.0 -pitch 60.0 -offset 12.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 24.0 -pitch 60.0 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4 in two bands (periphery and array). Metal5 stripes every
# 20 um cross both bands and are joined by via stacks to the TopMetal1 stripes and so to TopMetal2.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions
# Their supply pins are TopMetal1 stripes, joined from the top's TopMetal2 stripes only.
define_pdn_grid -macro -name partition -cells demod_part -halo 0.0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
