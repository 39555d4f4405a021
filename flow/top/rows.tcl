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
set keepouts [list [partition_array_box] [pll_keepout_box]]
foreach pattern {*u_pkt0* *u_pkt1*} {
  lappend keepouts [bloat [inst_box [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist $pattern]] $sram_halo]
}
foreach pattern {*u_aa0* *u_aa1*} {
  lappend keepouts [bloat [inst_box [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist $pattern]] $sram_halo]
}
cut_rows_at $keepouts

# PLL ring
# The ring around the PLL holds no cells and no Metal1 to Metal5 routing. Its signal and supply pins are
# reached across it on TopMetal1.
set block [ord::get_db_block]
lassign [lmap value [pll_keepout_box] {dbu $value}] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}
puts "rows: [llength [$block getRows]], PLL keep-out [pll_keepout_box]"
