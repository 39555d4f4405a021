set project [file dirname [file dirname [file normalize [info script]]]]
set odb $project/build/part/results/ihp-sg13g2/demod_part/base/6_final.odb
if {[info exists ::env(UTILIZATION_ODB)] && $::env(UTILIZATION_ODB) ne ""} {
  set odb $::env(UTILIZATION_ODB)
}
if {![file readable $odb]} {
  puts "FAIL: $odb is missing"
  exit 1
}
read_db $odb
if {[info exists ::env(UTILIZATION_EDIT)] && $::env(UTILIZATION_EDIT) ne ""} {
  source $::env(UTILIZATION_EDIT)
}
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# keep-outs of each macro with its halo, and every hard placement blockage
set halo 10.0
if {[info exists ::env(UTILIZATION_HALO)] && $::env(UTILIZATION_HALO) ne ""} {
  set halo $::env(UTILIZATION_HALO)
}
set margin [expr {round($halo * $um)}]
proc clip {box} {
  lassign $box x0 y0 x1 y1
  lassign $::core_box cx0 cy0 cx1 cy1
  list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]
}
set keepouts {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY]) / $um / $um}]
  lappend keepouts [clip [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}

# area of the keep-outs' union, strip by strip between their x edges
set edges [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
set keepout_area 0.0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set spans {}
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right && $y1 > $y0} {
      lappend spans [list $y0 $y1]
    }
  }
  set covered 0
  set reach -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    set y0 [expr {max($y0, $reach)}]
    if {$y1 > $y0} {
      incr covered [expr {$y1 - $y0}]
      set reach $y1
    }
  }
  set keepout_area [expr {$keepout_area + ($right - $left) * double($covered) / $um / $um}]
}

# standard cells without fill, decap and taps
set cell_area 0.0
set left_out 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $um / $um}]
  if {[$master isFiller] || [string match *decap* [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
    set left_out [expr {$left_out + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}

set max_utilization 56.0
set core_area [expr {[$core dx] * double([$core dy]) / $um / $um}]
set free_area [expr {$core_area - $keepout_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "%-24s %s" design [$block getName]]
puts [format "%-24s %s" database $odb]
puts [format "%-24s %.0f um2" core_area $core_area]
puts [format "%-24s %.0f um2 (macros %.0f um2, halo %.2f um)" keepout_area $keepout_area $macro_area $halo]
puts [format "%-24s %.0f um2" free_area $free_area]
puts [format "%-24s %.0f um2 in %d cells" cell_area $cell_area $cells]
puts [format "%-24s %.0f um2" fill_decap_tap_area $left_out]
puts [format "%-24s %.2f%%" utilization $utilization]
if {$utilization > $max_utilization} {
  puts [format "FAIL: utilization %.2f%% is over %.1f%%" $utilization $max_utilization]
  exit 1
}
puts "utilization: pass"
exit 0
