set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc ::sram_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one instance of $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# the edge that carries the signal pins in R0, read from the abstract
proc ::pin_edge {master} {
  set height [$master getHeight]
  set lowest $height
  set highest 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set lowest [expr {min($lowest, [$box yMin])}]
    set highest [expr {max($highest, [$box yMax])}]
  }
  if {$highest < $height / 2} {
    return bottom
  }
  if {$lowest > $height / 2} {
    return top
  }
  utl::error FLW 902 "[$master getName] has signal pins on both halves"
}

# orientation that turns the pin edge south or north
proc ::facing {inst direction} {
  set edge [pin_edge [$inst getMaster]]
  if {($direction eq "south") == ($edge eq "bottom")} {
    return R0
  }
  return MX
}

proc ::place_sram {inst x y direction} {
  set orientation [facing $inst $direction]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 903 [format "%s at %.3f %.3f %s, pins facing %s" [$inst getName] $x $y $orientation $direction]
}

# history at the outer end and survivor at the channel end, both under the north edge, pins facing the logic
set hist [sram_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set hist_height [ord::dbu_to_microns [[$hist getMaster] getHeight]]
place_sram $hist $core_left [expr {$core_top - $hist_height}] south

set surv [sram_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set surv_width [ord::dbu_to_microns [[$surv getMaster] getWidth]]
set surv_height [ord::dbu_to_microns [[$surv getMaster] getHeight]]
place_sram $surv [expr {$core_right - $surv_width}] [expr {$core_top - $surv_height}] south

# context memory on the south edge at the outer end, mirrored so its pins face north
set ctx [sram_of RM_IHPSG13_1P_64x64_c2_bm_bist]
place_sram $ctx $core_left $core_bottom north

# macro legality
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    utl::error FLW 904 "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 905 "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % [[ord::get_db_tech] getManufacturingGrid] || [$box yMin] % [[ord::get_db_tech] getManufacturingGrid]} {
    utl::error FLW 906 "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
      utl::error FLW 907 "[$inst getName] lies within the halo of [$other getName]"
    }
  }
  lappend macros $inst
}
