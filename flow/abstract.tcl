# abstract of a level, from the database that its views target names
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
