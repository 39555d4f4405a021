set level $::env(HANDOFF_LEVEL)
set lef $::env(HANDOFF_LEF)
set liberty $::env(HANDOFF_LIBERTY)
set out [file normalize $::env(HANDOFF_OUT)]
file mkdir $out

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL (lef): $message"
}

# what each level's abstract must show
# supply gives each pin's use, layer and the edges that it must reach, and blocked the layers whose
# obstruction covers the whole outline.
switch $level {
  demod_part {
    set supply {VDD POWER TopMetal1 {south north} VSS GROUND TopMetal1 {south north}}
    set blocked {Metal1 Metal2 Metal3 Metal4 Metal5}
    set size {}
  }
  demod_top {
    set supply {VDD POWER TopMetal2 {west east} VSS GROUND TopMetal2 {west east}
      VDDA POWER TopMetal2 west VSSA GROUND TopMetal2 west}
    set blocked {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
    set size {}
  }
  demod_pll {
    set supply {VDDA POWER TopMetal1 north VSSA GROUND TopMetal1 north}
    set blocked {Metal1 Metal2 Metal3 Metal4 Metal5}
    set size {280 220}
  }
  default {
    puts "FAIL (lef): level $level is unknown"
    exit 1
  }
}

set edit [expr {[info exists ::env(HANDOFF_EDIT)] ? $::env(HANDOFF_EDIT) : ""}]
if {$edit ne ""} {
  source $edit
}

foreach path [list $::env(HANDOFF_TECH_LEF) $lef $liberty] {
  if {![file readable $path]} {
    puts "FAIL (lef): $path is missing"
    exit 1
  }
}

# The partition's abstract must be the one that the top was built on.
set built [expr {[info exists ::env(HANDOFF_BUILT_LEF)] ? $::env(HANDOFF_BUILT_LEF) : ""}]
if {$built ne ""} {
  if {![file readable $built]} {
    puts "FAIL (lef): $built is missing"
    exit 1
  }
  set streams [lmap path [list $lef $built] {open $path}]
  if {[read [lindex $streams 0]] ne [read [lindex $streams 1]]} {
    fail "$lef differs from the abstract the top was built on ($built)"
  }
  foreach stream $streams { close $stream }
}

# read back
read_lef -tech $::env(HANDOFF_TECH_LEF)
if {[catch {read_lef -library $lef} message]} {
  puts "FAIL (lef): $lef does not read: $message"
  exit 1
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "FAIL (lef): $lef holds no macro $level"
  exit 1
}
if {[catch {read_liberty $liberty} message]} {
  puts "FAIL (lef): $liberty does not read: $message"
  exit 1
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {[$master getType] ne "BLOCK"} {
  fail "$level is of class [$master getType], not BLOCK"
}
if {$size ne "" && ($width != [lindex $size 0] || $height != [lindex $size 1])} {
  fail "$level is $width x $height um, not [join $size { x }]"
}

# edges that a box reaches
proc edges {box} {
  set found {}
  if {[$box xMin] <= 0} { lappend found west }
  if {[$box yMin] <= 0} { lappend found south }
  if {[$box xMax] >= [$::master getWidth]} { lappend found east }
  if {[$box yMax] >= [$::master getHeight]} { lappend found north }
  return $found
}

# pins against the Liberty
set cell [lindex [get_lib_cells */$level] 0]
if {$cell eq ""} {
  puts "FAIL (lef): $liberty has no cell $level"
  exit 1
}
set timing_ports {}
foreach port [get_lib_pins [get_full_name $cell]/*] {
  if {![$port is_bus] && ![$port is_bundle] && ![$port is_pwr_gnd]} {
    dict set timing_ports [get_name $port] [get_property $port direction]
  }
}

set signal_pins 0
set supply_in_liberty {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  if {$use in {POWER GROUND}} {
    if {[dict exists $timing_ports $name]} {
      lappend supply_in_liberty $name
      dict unset timing_ports $name
    }
    continue
  }
  incr signal_pins
  if {![dict exists $timing_ports $name]} {
    fail "pin $name is not in $liberty"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  set expected [dict get $timing_ports $name]
  if {$direction ne $expected && !($direction eq "inout" && $expected eq "bidirect")} {
    fail "pin $name is $direction in the abstract and $expected in the Liberty"
  }
  dict unset timing_ports $name
  if {![llength [concat {*}[lmap box $boxes {edges $box}]]]} {
    fail "pin $name does not reach the outline"
  }
}
if {[dict size $timing_ports]} {
  fail "[dict size $timing_ports] Liberty pins have no pin in the abstract: [lrange [dict keys $timing_ports] 0 4]"
}

# supply pins
foreach {name use layer reach} $supply {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "supply pin $name is missing"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    fail "supply pin $name is [$mterm getSigType], not $use"
  }
  set reached {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend reached {*}[edges $box]
      }
    }
  }
  foreach edge $reach {
    if {$edge ni $reached} {
      fail "supply pin $name does not reach the $edge edge on $layer"
    }
  }
}

# obstructions
# A pin may lie under an obstruction that covers the whole outline on its layer, as write_abstract_lef
# leaves it. Anywhere else an obstruction must keep off the pins.
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered [$layer getName]
    continue
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] eq $layer && [$box xMin] < [$pin_box xMax] && [$box xMax] > [$pin_box xMin]
            && [$box yMin] < [$pin_box yMax] && [$box yMax] > [$pin_box yMin]} {
          fail "the obstruction on [$layer getName] covers pin [$mterm getName]"
        }
      }
    }
  }
}
foreach layer $blocked {
  if {$layer ni $covered} {
    fail "the obstruction on $layer does not cover the outline"
  }
}

set summary "$level: [format %g $width] x [format %g $height] um, $signal_pins signal pins,\
  [expr {[llength $supply] / 4}] supply pins, outline blocked on [lsort -unique $covered]"
if {[llength $supply_in_liberty]} {
  append summary ", the Liberty lists the supply pins [lsort $supply_in_liberty] as signal pins"
}
puts $summary
if {$failures} {
  puts "LEF $level: fail"
  exit 1
}
puts "LEF $level: pass"
exit 0
