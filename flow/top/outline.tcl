# partition size from its abstract
lassign $argv lef vertical_channel horizontal_channel strip_height east_column

set channel [open $lef]
set text [read $channel]
close $channel
if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> part_width part_height]} {
  error "no SIZE in $lef"
}

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Across, the core holds two partitions, the vertical channel and the east column widened to the Metal2
# pitch. Upward it holds the south strip, grown to whole rows so that the partitions start on a row, then
# two partitions with the horizontal channel between them. The margins outside the core hold the pins (ten
# Metal2 pitches at the sides, four rows at the bottom and top).
set pitch 0.48
set row 3.78
set margin_x [expr {10 * $pitch}]
set margin_y [expr {4 * $row}]
set core_width [expr {2 * $part_width + $vertical_channel + [round_up $east_column $pitch]}]
set core_height [expr {[round_up $strip_height $row] + 2 * $part_height + $horizontal_channel}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# DIE_AREA then CORE_AREA, in um
puts [format "0 0 %.2f %.2f %.2f %.2f %.2f %.2f" $die_width $die_height $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
