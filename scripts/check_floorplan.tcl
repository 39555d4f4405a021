# floorplan targets
set halo 10.0
set zone_width 300.0
set zone_slack 20.0
set max_utilization 56.0
set max_chain 2000
set chain_count 2
set signal_layers {Metal2 Metal5}
set pin_layers {Metal2 Metal4}
set supply_pin_layer TopMetal1
# each SRAM's master, orientation, edge and end
set placements {
  RM_IHPSG13_1P_512x32_c2_bm_bist R0 north west
  RM_IHPSG13_2P_256x32_c2_bm_bist R0 north east
  RM_IHPSG13_1P_64x64_c2_bm_bist  MX south west
}

# a failure under a key of its own may stand open in signoff/pending, as the sign-off's own rows do
set failures 0
set failed_keys {}
proc fail {message {key ""}} {
  global failures failed_keys
  if {$key ne ""} {
    lappend failed_keys $key
    puts "FAIL ($key): $message"
    return
  }
  puts "FAIL: $message"
  incr failures
}
proc near {a b} {
  expr {abs($a - $b) < 0.003}
}

# settings, a later file overriding an earlier one
set settings {}
foreach config $::env(CHECK_CONFIG) {
  set channel [open $config]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}
foreach {name wanted} [list MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers 1]] {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $wanted} {
    fail "$name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], not $wanted"
  }
}
foreach {name step} {PART_CORE_WIDTH 0.48 PART_CORE_HEIGHT 3.78} {
  if {![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]]} {
    fail "$name is not set to a size"
    dict set settings $name 0.0
  }
  set steps [expr {[dict get $settings $name] / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    fail "$name of [dict get $settings $name] um is not a multiple of $step um"
  }
}
set core_width [dict get $settings PART_CORE_WIDTH]
set core_height [dict get $settings PART_CORE_HEIGHT]
foreach name {DIE_AREA CORE_AREA} {
  if {![dict exists $settings $name] || [dict get $settings $name] ni [list {0 0 $(PART_CORE_WIDTH) $(PART_CORE_HEIGHT)} {$(DIE_AREA)}]} {
    fail "$name does not follow PART_CORE_WIDTH and PART_CORE_HEIGHT"
  }
}

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set left [expr {[$core xMin] / double($um)}]
set bottom [expr {[$core yMin] / double($um)}]
set right [expr {[$core xMax] / double($um)}]
set top [expr {[$core yMax] / double($um)}]
if {![near [expr {$right - $left}] $core_width] || ![near [expr {$top - $bottom}] $core_height]} {
  fail "core is [expr {$right - $left}] x [expr {$top - $bottom}] um"
}
if {[$die xMin] != [$core xMin] || [$die yMin] != [$core yMin] || [$die xMax] != [$core xMax] || [$die yMax] != [$core yMax]} {
  fail "die and core differ"
}
puts [format "core %.2f x %.2f um" [expr {$right - $left}] [expr {$top - $bottom}]]

# macros
set macro_area 0.0
set keepouts {}
foreach {master_name orientation edge end} $placements {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  if {[llength $insts] != 1} {
    fail "[llength $insts] instances of $master_name"
    continue
  }
  set inst [lindex $insts 0]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($um)}]
  set y0 [expr {[$box yMin] / double($um)}]
  set x1 [expr {[$box xMax] / double($um)}]
  set y1 [expr {[$box yMax] / double($um)}]
  puts [format "%-16s %-32s %s at (%.2f %.2f) (%.2f %.2f) %s" [$inst getName] $master_name [$inst getOrient] $x0 $y0 $x1 $y1 [$inst getPlacementStatus]]
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], not $orientation"
  }
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
  if {$edge eq "north" ? ![near $y1 $top] : ![near $y0 $bottom]} {
    fail "[$inst getName] is not flush with the $edge edge"
  }
  if {$end eq "west" ? ![near $x0 $left] : ![near $x1 $right]} {
    fail "[$inst getName] is not at the $end end"
  }
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
  lappend keepouts [list [expr {max($left, $x0 - $halo)}] [expr {max($bottom, $y0 - $halo)}] \
    [expr {min($right, $x1 + $halo)}] [expr {min($top, $y1 + $halo)}]]
}

# keep-outs around the macros hold no row and no cell
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 * $um && [$box xMax] > $x0 * $um && [$box yMin] < $y1 * $um && [$box yMax] > $y0 * $um} {
      fail "row [$row getName] enters the keep-out $keepout"
    }
  }
}

# utilization over the core less the macros and their halos
set cell_area 0.0
set keepout_area 0.0
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  set keepout_area [expr {$keepout_area + ($x1 - $x0) * ($y1 - $y0)}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match {*decap*} [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($um) / $um}]
}
set free_area [expr {($right - $left) * ($top - $bottom) - $keepout_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 free of macros and halos)" $utilization $cell_area $free_area]
if {$utilization > $max_utilization} {
  fail [format "utilization %.1f%% is over %.1f%%" $utilization $max_utilization] floorplan_utilization
}

# pins
set zone_start $right
set zone_end $left
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {$supply} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
      if {[$box yMin] != [$die yMin]} {
        fail "[$bterm getName] is not on the south edge"
      }
      set zone_start [expr {min($zone_start, $x)}]
      set zone_end [expr {max($zone_end, $x)}]
    }
  }
  if {![llength $layers]} {
    fail "[$bterm getName] has no pin"
  } elseif {$supply && [lsort -unique $layers] ne $supply_pin_layer} {
    fail "supply pin [$bterm getName] on [lsort -unique $layers], not $supply_pin_layer"
  }
  foreach layer [lsort -unique $layers] {
    if {!$supply && $layer ni $pin_layers} {
      fail "[$bterm getName] on $layer"
    }
  }
}
puts [format "pins from %.2f to %.2f um on the south edge" $zone_start $zone_end]
if {$zone_end - $zone_start > $zone_width || $zone_start < $right - $zone_width - $zone_slack} {
  fail [format "pins span %.2f to %.2f um, not the %.0f um at the east end" $zone_start $zone_end $zone_width]
}

# scan chains, traced from each scan input through buffers to its scan output
proc next_stop {net out_net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq $out_net} {
      return [list out $net]
    }
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return [list none {}]
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master_name]} {
    fail "[$inst getName] is a $master_name, not a scan flop"
  }
}
set chained 0
set ports [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]
if {[llength $ports] != $chain_count} {
  fail "[llength $ports] scan inputs, not $chain_count"
}
for {set c 0} {$c < [llength $ports]} {incr c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set flops 0
  while 1 {
    lassign [next_stop $net $out_net] kind inst
    if {$kind ne "flop" || $flops > $scan_flops} {
      break
    }
    incr flops
    set net [[$inst findITerm Q] getNet]
  }
  puts "chain $c: $flops flops[expr {$kind eq {out} ? {} : {, not reaching its scan output}}]"
  if {$kind ne "out"} {
    fail "chain $c ends after $flops flops without reaching scan_out\[$c\]"
  }
  if {$flops > $max_chain} {
    fail "chain $c holds $flops flops, over $max_chain" floorplan_chain_length
  }
  incr chained $flops
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

# open items
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set listed {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match floorplan_* $key]} {
      lappend listed $key
    }
  }
  close $stream
}
set open_items 0
foreach key [lsort -unique $failed_keys] {
  if {$key in $listed} {
    puts "OPEN: $key is listed in $pending_file"
    incr open_items
  } else {
    puts "FAIL: $key is not listed in $pending_file"
    incr failures
  }
}
foreach key $listed {
  if {$key ni $failed_keys} {
    puts "FAIL: $pending_file lists $key, which passes: remove the row"
    incr failures
  }
}
if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
if {$open_items} {
  puts "floorplan check: open, $open_items items pending"
  exit 0
}
puts "floorplan check: pass"
exit 0
