source $::env(DESIGN_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the grid's keep-outs on the top metals are only for pdngen
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {TopMetal1 TopMetal2}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# analog feed
# VDDA and VSSA each leave the PLL's north edge on TopMetal1, cross the ring and turn west on a
# TopMetal2 strap of their own to a feed point on the west edge. The straps stay inside the ring, so the
# digital grid keeps clear of them. Their centres lie 12 um apart, so the 6 um straps keep the 5 um that
# the kit asks beside a TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR).
set strap_width 6.0
set cut 0.9
set cut_space 1.06
set enclosure 0.5
set via [odb::dbVia_create $block pll_feed_via]
set array [expr {3 * $cut + 2 * $cut_space}]
set half [expr {$array / 2 + $enclosure}]
odb::dbBox_create $via [$tech findLayer TopMetal1] [dbu -$half] [dbu -$half] [dbu $half] [dbu $half]
odb::dbBox_create $via [$tech findLayer TopMetal2] [dbu -$half] [dbu -$half] [dbu $half] [dbu $half]
foreach i {0 1 2} {
  foreach j {0 1 2} {
    set x [expr {-$array / 2 + $i * ($cut + $cut_space)}]
    set y [expr {-$array / 2 + $j * ($cut + $cut_space)}]
    odb::dbBox_create $via [$tech findLayer TopVia2] [dbu $x] [dbu $y] [dbu [expr {$x + $cut}]] [dbu [expr {$y + $cut}]]
  }
}

set pll [find_macro demod_pll *u_pll]
lassign [die_box] die_x0
lassign [inst_box $pll] pll_x0 pll_y0 pll_x1 pll_y1
foreach {name offset} {VDDA 10.0 VSSA 22.0} {
  set net [$block findNet $name]
  set pin [[$pll findITerm $name] getBBox]
  set pin_x0 [$pin xMin]
  set pin_x1 [$pin xMax]
  set strap_y [dbu [expr {$pll_y1 + $offset}]]
  set strap_half [dbu [expr {$strap_width / 2}]]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [$tech findLayer TopMetal1] $pin_x0 [$pin yMin] $pin_x1 [expr {$strap_y + $strap_half}] STRIPE
  odb::dbSBox_create $wire [$tech findLayer TopMetal2] [dbu $die_x0] [expr {$strap_y - $strap_half}] $pin_x1 [expr {$strap_y + $strap_half}] STRIPE
  odb::dbSBox_create $wire $via [expr {($pin_x0 + $pin_x1) / 2}] $strap_y STRIPE

  set term [odb::dbBTerm_create $net $name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  set feed [odb::dbBPin_create $term]
  odb::dbBox_create $feed [$tech findLayer TopMetal2] [dbu $die_x0] [expr {$strap_y - $strap_half}] [dbu [expr {$die_x0 + $strap_width}]] [expr {$strap_y + $strap_half}]
  $feed setPlacementStatus FIRM
  puts [format "%s feed point at %.2f %.2f on TopMetal2" $name $die_x0 [um $strap_y]]
}

# every supply pin on a net of its kind, and the digital grid reaching its pins and cells
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      utl::warn FLW 11 "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 12 "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
