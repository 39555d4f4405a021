source $::env(DESIGN_DIR)/floorplan_util.tcl

set strip_height $::env(TOP_STRIP_HEIGHT)
set vertical_channel $::env(TOP_VERTICAL_CHANNEL)
set horizontal_channel $::env(TOP_HORIZONTAL_CHANNEL)
set ref_clock_gap 30.0
set sram_gap 10.0
set lookup_band 40.0

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set row_height [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]

proc snap {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc place {inst x y orientation {exact {}}} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation {*}$exact
  $inst setPlacementStatus FIRM
  puts [format "placed %-28s %-3s at %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

# partitions
# All four pin zones face the vertical channel, so the east ones are mirrored about the y axis. The rows
# start on the row grid above the strip, so the mirrored copies stay on the track grid.
set parts {}
foreach index {0 1 2 3} {
  lappend parts [find_macro demod_part *u_part$index]
}
set part_master [[lindex $parts 0] getMaster]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
set west_x $core_x0
set east_x [expr {$core_x0 + $part_width + $vertical_channel}]
set south_y [snap [expr {$core_y0 + $strip_height}] $row_height $core_y0]
set north_y [expr {$south_y + $part_height + $horizontal_channel}]
place [lindex $parts 0] $west_x $south_y R0
place [lindex $parts 1] $east_x $south_y MY
place [lindex $parts 2] $west_x $north_y R0
place [lindex $parts 3] $east_x $north_y MY

set column_x [expr {$east_x + $part_width}]
set column_width [expr {$core_x1 - $column_x}]
set top_gap [expr {$core_y1 - $north_y - $part_height}]
puts [format "strip %.2f um, east column %.2f um, above the north row %.2f um" \
  [expr {$south_y - $core_y0}] $column_width $top_gap]
if {$top_gap < -0.001 || $column_width < $::env(TOP_EAST_COLUMN) - 0.001} {
  utl::error FLW 2 "the partitions do not fit the core"
}

# PLL
# It sits a keep-out ring inside the south-west corner, on a multiple of 9.12 um (Metal2 and TopMetal1
# pitches) so that its TopMetal1 pins land on the top's tracks.
set pll [find_macro demod_pll *u_pll]
set pll_x [snap [expr {$core_x0 + $::pll_keepout}] 9.12 0.0]
set pll_y [snap [expr {$core_y0 + $::pll_keepout}] $row_height $core_y0]
place $pll $pll_x $pll_y R0 -exact
set ring_x1 [expr {$pll_x + [um [[$pll getMaster] getWidth]] + $::pll_keepout}]

# access-address banks
# Stacked face to face at the strip's west end, a gap for ref_clk east of the PLL's ring, with the read
# registers and compare in the band between them. Their east end lies 315 um from the vertical channel's
# mouth, where the down bus leaves for the partitions. At the east end (run top-10) the read registers lay
# up to 1,470 um from the channel and missed setup into the down bus by 0.646 ns. Centred under the mouth
# (run top-11) the stack left the strip's east-west traffic only the 80 um of rows above it, and global
# routing did not clear its overflow there.
set lookup0 [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *u_aa0*]
set lookup1 [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *u_aa1*]
set lookup_width [um [[$lookup0 getMaster] getWidth]]
set lookup_height [um [[$lookup0 getMaster] getHeight]]
set lookup_x [snap [expr {$ring_x1 + $ref_clock_gap}] 0.48 0.0]
place $lookup0 $lookup_x $core_y0 MX -exact
place $lookup1 $lookup_x [snap [expr {$core_y0 + $lookup_height + $lookup_band}] $row_height $core_y0] R0 -exact

# packet buffers
# Side by side at the strip's east end against the east column, where the stream leaves the die,
# mirrored so that their pins face the logic above them. The SRAMs' pins are off the top's track grid
# whatever their place, so they are placed exactly.
set packet0 [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_pkt0*]
set packet1 [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_pkt1*]
set packet_width [um [[$packet0 getMaster] getWidth]]
set packet1_x [expr {floor(($column_x - $packet_width) / 0.48 + 1e-6) * 0.48}]
set packet0_x [expr {floor(($packet1_x - $sram_gap - $packet_width) / 0.48 + 1e-6) * 0.48}]
place $packet0 $packet0_x $core_y0 MX -exact
place $packet1 $packet1_x $core_y0 MX -exact

set hub_width [expr {$packet0_x - $lookup_x - $lookup_width}]
puts [format "hub between the lookup banks and the packet buffers %.2f um" $hub_width]
if {$hub_width < 100.0} {
  utl::error FLW 4 "the strip's macros do not fit between the PLL's ring and the east column"
}
