read_db $::env(FEEDS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set um [expr {double([$block getDbUnitsPerMicron])}]

# digital supplies at the TopMetal2 stripes' ends on the west and east edges and the TopMetal1 stripes'
# south ends, each 1 um inside the die
proc point {layer x y} {
  return [format {["%s", %.2f, %.2f]} $layer $x $y]
}
set sources {}
foreach name {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $um}]
        if {[$shape xMin] == [$die xMin]} { lappend points [point $layer [expr {[$die xMin] / $um + 1.0}] $y] }
        if {[$shape xMax] == [$die xMax]} { lappend points [point $layer [expr {[$die xMax] / $um - 1.0}] $y] }
      }
      if {$layer eq "TopMetal1" && [$shape yMin] == [$die yMin]} {
        lappend points [point $layer [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $um}] [expr {[$die yMin] / $um + 1.0}]]
      }
    }
  }
  if {![llength $points]} {
    error "no feed point on $name"
  }
  lappend sources $name [lsort -unique $points]
}

# analog supplies at their own pins on the west edge
foreach name {VDDA VSSA} {
  set points {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend points [point [[$box getTechLayer] getName] [expr {[$box xMin] / $um + 1.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]]
    }
  }
  lappend sources $name $points
}

set channel [open $::env(FEEDS_TOML)]
set text [read $channel]
close $channel
set start [string first "\n\[power\]" $text]
if {$start < 0} {
  error "no \[power\] table in $::env(FEEDS_TOML)"
}
set table "\[power\]\n"
foreach {name points} $sources {
  set lines {}
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    lappend lines "  [join [lrange $points $i [expr {$i + 3}]] {, }],"
  }
  append table "sources.$name = \[\n[join $lines \n]\n\]\n"
}
# The [power] table ends where the next table begins, less the blank and comment lines that lead into it,
# which are kept with the tables after it.
set next [string first "\n\[" $text [expr {$start + 1}]]
set after ""
if {$next >= 0} {
  set lines [split [string range $text [expr {$start + 1}] $next] \n]
  set keep [llength $lines]
  while {$keep > 0 && [regexp {^\s*(#.*)?$} [lindex $lines [expr {$keep - 1}]]]} {
    incr keep -1
  }
  set after "[join [lrange $lines $keep end] \n][string range $text [expr {$next + 1}] end]"
}
set channel [open $::env(FEEDS_TOML) w]
puts -nonewline $channel "[string range $text 0 $start]$table$after"
close $channel
puts "feed points of [dict keys $sources] written to $::env(FEEDS_TOML)"
