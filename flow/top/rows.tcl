source $::env(DESIGN_DIR)/floorplan_util.tcl

set sram_halo 5.0

proc cut_rows_at {boxes} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y0 [$row_box yMin]
    set row_y1 [$row_box yMax]
    set spans [list [list [$row_box xMin] [$row_box xMax]]]
    foreach box $boxes {
      lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
      if {$y0 >= $row_y1 || $y1 <= $row_y0} continue
      set kept {}
      foreach span $spans {
        lassign $span start end
        if {$x1 <= $start || $x0 >= $end} {
          lappend kept $span
          continue
        }
        if {$x0 > $start} { lappend kept [list $start $x0] }
        if {$x1 < $end} { lappend kept [list $x1 $end] }
      }
      set spans $kept
    }
    if {[llength $spans] == 1 && $spans eq [list [list [$row_box xMin] [$row_box xMax]]]} continue

    set site [$row getSite]
    set site_width [$site getWidth]
    set origin [$row_box xMin]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
      lassign $span start end
      set first [expr {$origin + (($start - $origin + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {($end - $first) / $site_width}]
      if {$sites < 10} continue
      odb::dbRow_create $block ${name}_$piece $site $first $row_y0 $orient HORIZONTAL $sites $site_width
      incr piece
    }
  }
}

# keep-outs
# The top's rows stop a row short of the partitions' array and six sites short of its sides, so that no
# rail, well or diffusion of the top's rows meets the partitions' own at their edges (run top-08 had
# shorts, Act.b, M1.b, NW.b and edge faults in LVS where the rows abutted them). The partitions' edge cells
# reach 0.24 um outside the outline in N-well, and so do the top's, so four sites (1.92 um) left 1.44 um of
# P-well between them against NW.b1's 1.8 um along the east edge (run top-10); six sites leave 2.40 um.
set row_height [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
lassign [partition_array_box] array_x0 array_y0 array_x1 array_y1
set array_keepout [list [expr {$array_x0 - 6 * $site_width}] [expr {$array_y0 - $row_height}] \
  [expr {$array_x1 + 6 * $site_width}] [expr {$array_y1 + $row_height}]]
set keepouts [list $array_keepout [pll_keepout_box]]
foreach pattern {*u_pkt0* *u_pkt1*} {
  lappend keepouts [bloat [inst_box [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist $pattern]] $sram_halo]
}
foreach pattern {*u_aa0* *u_aa1*} {
  lappend keepouts [bloat [inst_box [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist $pattern]] $sram_halo]
}
cut_rows_at $keepouts

# placement blockages
# Every stretch of the core without rows (the partitions' array with both channels, the PLL ring and the
# SRAMs with their halos) gets a hard blockage. Stretches with the same ends in successive rows make one
# rectangle.
proc spans_without_rows {y0 y1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set covered {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend covered [list [$box xMin] [$box xMax]]
    }
  }
  set spans {}
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span start end
    if {$start - $x >= $site_width} { lappend spans [list $x $start] }
    set x [expr {max($x, $end)}]
  }
  if {[$core xMax] - $x >= $site_width} { lappend spans [list $x [$core xMax]] }
  return $spans
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set open {}
set blockages {}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $row_step} {
  set y1 [expr {min($y + $row_step, [$core yMax])}]
  set spans [spans_without_rows $y $y1]
  set still_open {}
  foreach rectangle $open {
    lassign $rectangle x0 y0 x1
    if {[list $x0 $x1] in $spans} {
      lappend still_open $rectangle
    } else {
      lappend blockages $rectangle
    }
  }
  set open {}
  foreach span $spans {
    set found 0
    foreach rectangle $still_open {
      if {[lindex $rectangle 0] == [lindex $span 0] && [lindex $rectangle 2] == [lindex $span 1]} {
        lappend open [lreplace $rectangle 3 3 $y1]
        set found 1
      }
    }
    if {!$found} { lappend open [list [lindex $span 0] $y [lindex $span 1] $y1] }
  }
}
lappend blockages {*}$open
foreach rectangle $blockages {
  lassign $rectangle x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "placement blockage %9.2f %9.2f %9.2f %9.2f" [um $x0] [um $y0] [um $x1] [um $y1]]
}

# PLL ring
# The ring around the PLL holds no Metal1 to Metal5 routing. Its signal and supply pins are reached
# across it on TopMetal1.
lassign [lmap value [pll_keepout_box] {dbu $value}] x0 y0 x1 y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}
puts "rows: [llength [$block getRows]], PLL keep-out [pll_keepout_box]"
