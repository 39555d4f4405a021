# abstract
read_db $::env(VIEW_SOURCE).odb
set lef $::env(VIEW_OUT)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# obstructions clipped to the outline
# The bloated obstructions reach 0.63 um beyond the edge, where they leave the router no way into a pin on
# it (DRT-0073 on the partitions' clk pins at the top).
set die [[ord::get_db_block] getDieArea]
set limits [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set in_obs 0
set clipped 0
set result {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
    lassign $limits left bottom right top
    set box [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
    if {$box ne [list $x0 $y0 $x1 $y1]} {
      incr clipped
    }
    set line "$lead[join [lmap value $box {format %g $value}] { }] ;"
  }
  lappend result $line
}
set channel [open $lef w]
puts -nonewline $channel [join $result \n]
close $channel
utl::info FLW 971 "$clipped obstructions clipped to the outline"

# supply shapes beyond the outline
# The edge rows' rails and the via stacks on them reach up to 0.22 um outside the outline, which the clipped
# obstructions no longer show, and a top wire met one such via pad at 0.175 um (M2.b in run top-10). Each
# part of a supply shape outside the outline on Metal1 to Metal5 becomes an obstruction of its exact size.
set block [ord::get_db_block]
set outside {}
proc add_outside {layer box} {
  global outside limits
  lassign $limits left bottom right top
  set name [$layer getName]
  if {$name ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    return
  }
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
  foreach piece [list \
    [list $x0 $y0 $x1 [expr {min($y1, $bottom)}]] \
    [list $x0 [expr {max($y0, $top)}] $x1 $y1] \
    [list $x0 [expr {max($y0, $bottom)}] [expr {min($x1, $left)}] [expr {min($y1, $top)}]] \
    [list [expr {max($x0, $right)}] [expr {max($y0, $bottom)}] $x1 [expr {min($y1, $top)}]]] {
    lassign $piece px0 py0 px1 py1
    if {$px1 - $px0 > 1e-6 && $py1 - $py0 > 1e-6} {
      dict lappend outside $name [format "      RECT %g %g %g %g ;" $px0 $py0 $px1 $py1]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} continue
          set moved [odb::Rect]
          $moved init [expr {[$shape xMin] + $via_x}] [expr {[$shape yMin] + $via_y}] \
            [expr {[$shape xMax] + $via_x}] [expr {[$shape yMax] + $via_y}]
          add_outside $layer $moved
        }
      } else {
        add_outside [$sbox getTechLayer] $sbox
      }
    }
  }
}
set added 0
dict for {name rects} $outside {
  set rects [lsort -unique $rects]
  dict set outside $name $rects
  incr added [llength $rects]
}
if {$added} {
  set insert {}
  dict for {name rects} $outside {
    lappend insert "    LAYER $name ;" {*}$rects
  }
  set obs_start [lsearch -regexp $result {^\s*OBS\s*$}]
  if {$obs_start < 0} {
    utl::error FLW 972 "the abstract has no obstructions to add the supply shapes to"
  }
  set obs_end [lsearch -start $obs_start -regexp $result {^\s*END\s*$}]
  set result [linsert $result $obs_end {*}$insert]
  set channel [open $lef w]
  puts -nonewline $channel [join $result \n]
  close $channel
}
utl::info FLW 973 "$added obstructions for supply shapes outside the outline"
