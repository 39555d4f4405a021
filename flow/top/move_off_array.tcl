source $::env(DESIGN_DIR)/floorplan_util.tcl

# Global placement leaves some cells over the partitions and in the channels, where the blockages only
# count as dense. Legalization would take each one to the nearest row, which for a register near the
# east end of the horizontal channel is the east column, 900 um from its loads in the hub. Each such
# cell goes instead straight down into the strip or straight across into the east column, whichever
# gives its nets the shorter length, and legalization then only settles it locally.
proc net_length {net inst x y} {
  set x0 $x
  set y0 $y
  set x1 $x
  set y1 $y
  foreach term [$net getITerms] {
    if {[$term getInst] eq $inst} continue
    set box [$term getBBox]
    set term_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set term_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $term_x)}]
    set y0 [expr {min($y0, $term_y)}]
    set x1 [expr {max($x1, $term_x)}]
    set y1 [expr {max($y1, $term_y)}]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

proc inst_length {inst x y} {
  set total 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getITermCount] > 32} continue
    set total [expr {$total + [net_length $net $inst $x $y]}]
  }
  return $total
}

set block [ord::get_db_block]
lassign [lmap value [partition_array_box] {dbu $value}] array_x0 array_y0 array_x1 array_y1
lassign [lmap value [core_box] {dbu $value}] core_x0 core_y0 core_x1 core_y1
set moved_south 0
set moved_east 0
set longest 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set center_x [expr {$x + $width / 2}]
  set center_y [expr {$y + $height / 2}]
  if {$center_x <= $array_x0 || $center_x >= $array_x1 || $center_y <= $array_y0 || $center_y >= $array_y1} continue

  set south_x [expr {min(max($x, $core_x0), $core_x1 - $width)}]
  set south_y [expr {$array_y0 - $height}]
  set east_x $array_x1
  set east_y $y
  set south [inst_length $inst [expr {$south_x + $width / 2}] [expr {$south_y + $height / 2}]]
  set east [inst_length $inst [expr {$east_x + $width / 2}] $center_y]
  if {$south <= $east} {
    $inst setLocation $south_x $south_y
    incr moved_south
    set distance [expr {$y - $south_y}]
  } else {
    $inst setLocation $east_x $east_y
    incr moved_east
    set distance [expr {$east_x - $x}]
  }
  set longest [expr {max($longest, $distance)}]
}
puts [format "cells over the partitions moved into the strip %d, into the east column %d, longest move %.1f um" \
  $moved_south $moved_east [um $longest]]
