proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the one instance of a master whose name matches a pattern (a macro behind its wrapper)
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

proc bloat {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# the partitions' array with both channels, the PLL with its keep-out ring reaching the die's corner,
# and the feed straps of the analog supply (inside the ring)
proc partition_array_box {} {
  set south_west [inst_box [find_macro demod_part *u_part0]]
  set north_east [inst_box [find_macro demod_part *u_part3]]
  return [list [lindex $south_west 0] [lindex $south_west 1] [lindex $north_east 2] [lindex $north_east 3]]
}

proc pll_keepout_box {} {
  lassign [bloat [inst_box [find_macro demod_pll *u_pll]] $::pll_keepout] x0 y0 x1 y1
  lassign [die_box] die_x0 die_y0
  return [list $die_x0 $die_y0 $x1 $y1]
}

set ::pll_keepout 30.0
