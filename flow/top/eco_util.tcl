proc eco_timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  utl::info FLW 1101 [format "%s: %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# design and parasitics
# Every net that keeps its wires is timed with sign-off's extraction of its corner. A net that an earlier
# session of the ECO changed has lost its wires, so sign-off's parasitics no longer fit it, and it is
# estimated from placement like every net that this session changes.
proc eco_read_design {odb} {
  read_db $odb
  remove_fillers
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_dont_use $::env(DONT_USE_CELLS)
  # nets that lost their wires differ from sign-off's parasitics, which is expected
  suppress_message STA 1651
  set ::eco_start_nets [eco_net_signatures]
  eco_parasitics
}

# The estimator keeps a list of nets to estimate again after any move outside the resizer, and the
# resizer stops on it (EST-0104). The whole design is therefore estimated afresh after such moves, and
# sign-off's parasitics then replace the estimate on every net that this or an earlier session left
# unchanged.
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} {
      utl::error FLW 1102 "expected one parasitics file of corner $corner in $::env(ECO_SPEF_DIR), found [llength $spef]"
    }
    read_spef -corner $corner [lindex $spef 0]
  }
  set estimated 0
  dict for {name pins} [eco_net_signatures] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL" && [dict exists $::eco_start_nets $name] && [dict get $::eco_start_nets $name] eq $pins} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL"} {
      utl::error FLW 1108 "net $name not found by the timer"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  utl::info FLW 1103 "$estimated nets changed by the ECO estimated from placement"
}

# sign-off's constraints of one mode, read once the parasitics are in, since the port budgets follow the
# clock tree's arrivals
proc eco_read_constraints {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_CONSTRAINTS_DIR)/demod_top.$mode.sdc
  set_propagated_clock [all_clocks]
}

# worst setup and hold at each corner and the electrical misses, as figures of one line each
proc eco_figures {mode label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 1104 [format "%s %s at %s: setup %.3f ns, hold %.3f ns" $mode $label $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  }
  utl::info FLW 1105 [format "%s %s: %d slew, %d capacitance and %d fanout misses" $mode $label \
    [eco_misses max_slew] [eco_misses max_capacitance] [eco_misses max_fanout]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# pins over a limit at any corner (sta::max_fanout_violation_count crashes here)
proc eco_misses {check} {
  return [llength [eco_violators $check]]
}

# every signal net's pins with their cells, places and orientations
proc eco_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set signatures [$net getName] [eco_net_signature $net]
  }
  return $signatures
}

proc eco_instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $found
}

# rows and the nearest place on them
proc eco_rows {} {
  if {![info exists ::eco_rows]} {
    set ::eco_rows {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend ::eco_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $::eco_rows
}

proc eco_on_row {x y width} {
  foreach row [eco_rows] {
    lassign $row x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x + $width <= $x1} {
      return 1
    }
  }
  return 0
}

# {distance x y} of the nearest row origin for a cell of the given width
proc eco_nearest_row {x y width} {
  set best {}
  foreach row [eco_rows] {
    lassign $row x0 y0 x1 y1
    set to_x [expr {min(max($x, $x0), $x1 - $width)}]
    set distance [expr {abs($to_x - $x) + abs($y0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $to_x $y0]
    }
  }
  return $best
}

# new cells off the rows
# The partitions' array with its channels, the PLL ring and the SRAMs' halos have no rows, so a buffer
# that the repair puts there is legalised to the nearest row, which across a channel is hundreds of
# microns away. Each such cell is moved to the nearest place on a row at once, so that the next repair
# step times it where it will stand.
proc eco_keep_on_rows {before} {
  set moved 0
  set farthest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {[eco_on_row $x $y $width]} continue
    lassign [eco_nearest_row $x $y $width] distance to_x to_y
    $inst setLocation $to_x $to_y
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
  utl::info FLW 1106 [format "%d new cells moved onto rows, the farthest %.1f um" $moved [dbu_to_um $farthest]]
}

# misses that repair_design leaves
# On run top-10's database repair_design left a driver 300 um from its load over the slew limit, an SRAM
# input over its own 0.6 ns limit, an SRAM output over its load limit and a buffer driving 11 SRAM pins,
# all of which sign-off's parasitics put over a limit. Each such pin is mended directly. A driver over its
# slew or load limit, or a load whose driver is, gets a buffer beside the driver, and a macro input gets a
# buffer beside the input. A driver over the fanout limit hands its farther half of the loads to a
# buffer among them. Ports and pins more than ECO_ROW_REACH um from a row, such as the partitions' pins
# on the channels, are left as they are.
proc eco_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      utl::error FLW 1109 "unparsed line of the $check report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# pins whose capacitance is at least FRACTION of their limit at some corner
# report_check_types -violators lists no pin that misses its limit by less than the timer's tolerance:
# u_pkt0's A_DOUT[18] carried 64.2 fF against the SRAM's 64 through three rounds (runs top-17 and top-18),
# which sign-off fails. The verbose report gives the COUNT worst pins with their limits.
proc eco_near_limit {fraction count} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -verbose -max_count $count -digits 6
  set text [sta::redirect_string_end]
  set pins {}
  set pin ""
  set limit ""
  foreach line [split $text "\n"] {
    if {[regexp {^Pin (\S+) } $line -> name]} {
      set pin $name
      set limit ""
    } elseif {[regexp {^max capacitance\s+(\S+)$} $line -> value]} {
      set limit $value
    } elseif {[regexp {^capacitance\s+(\S+)$} $line -> value]} {
      if {$pin eq "" || ![string is double -strict $limit] || ![string is double -strict $value]} {
        utl::error FLW 1116 "unparsed capacitance report at: $line"
      }
      if {$value >= $fraction * $limit} {
        lappend pins $pin
      }
      set pin ""
    }
  }
  return [lsort -unique $pins]
}

# A macro's output pin near its capacitance limit gets a buffer beside it, which then drives the wire.
# Sign-off extracts the whole net again after each round, and a kept wire's capacitance moves a little
# with its new neighbours, so the ECO leaves the pin a margin (ECO_MACRO_CAP_FRACTION of the limit).
proc eco_macro_outputs {fraction} {
  set ::eco_buffers [expr {[info exists ::eco_buffers] ? $::eco_buffers : 0}]
  set buffered {}
  foreach name [eco_near_limit $fraction 200] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      utl::error FLW 1117 "pin $name of the capacitance report not found"
    }
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 1118 "pin $name has no shape"
    }
    eco_buffer [get_nets -of_objects $pin] [list $x $y] {}
    lappend buffered $name
  }
  utl::info FLW 1119 "[llength $buffered] macro outputs at [format %.2f $fraction] of their capacitance limit or more buffered: $buffered"
}

# the database pin behind a timing pin, its place, and whether a buffer can stand beside it
proc eco_pin_place {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst eq ""} {
    return {}
  }
  set iterm [[sta::sta_to_db_inst $inst] findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return {}
  }
  if {[lindex [eco_nearest_row $x $y 0] 0] > $::env(ECO_ROW_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return {}
  }
  return [list $iterm $x $y]
}

proc eco_net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc eco_buffer {net location load_pins} {
  set index $::eco_buffers
  set args [list -buffer_cell $::env(ECO_LOAD_BUFFER) -buffer_name eco_buf_$index -net_name eco_net_$index \
    -location [list [dbu_to_um [lindex $location 0]] [dbu_to_um [lindex $location 1]]]]
  if {[llength $load_pins] == 1} {
    lappend args -load_pins $load_pins
  } elseif {[llength $load_pins]} {
    lappend args -net $net -load_pins $load_pins
  } else {
    lappend args -net $net
  }
  insert_buffer {*}$args
  incr ::eco_buffers
}

# A net of the clock network carries the signal type CLOCK in the database, the tree's own and the balance's
# nets alike.
proc eco_clock_net {net} {
  return [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
}

# Pins of the clock network are left to the tree and its balance. A buffer there delays part of the tree
# outside any balance, and the third round has none: in run top-20 the second round split
# clkbuf_6_17_0_clk_core_regs, whose loads' fanout_load sums to 32 against the timer's limit of 8 while
# sign-off counts its 7 pins against the same 8, and three buffers in a row took its sinks from 4.96 to
# 5.42 ns at slow, over the tree's 5.1 ns.
proc eco_repair_misses {} {
  set ::eco_buffers [expr {[info exists ::eco_buffers] ? $::eco_buffers : 0}]
  set first $::eco_buffers
  set left {}
  set clock_pins {}
  set done {}
  foreach name [lsort -unique [concat [eco_violators max_slew] [eco_violators max_capacitance]]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend left $name
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[eco_clock_net $net]} {
      lappend clock_pins $name
      continue
    }
    set net_name [get_full_name $net]
    if {$net_name in $done} continue
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[get_property $pin direction] eq "input" && [$master isBlock]} {
      set place [eco_pin_place $pin]
      if {![llength $place]} {
        lappend left $name
        continue
      }
      eco_buffer $net [lrange $place 1 2] [list $pin]
      continue
    }
    set driver [expr {[get_property $pin direction] eq "output" ? $pin : [eco_net_driver $net]}]
    set place [expr {$driver eq "" ? {} : [eco_pin_place $driver]}]
    if {![llength $place]} {
      lappend left $name
      continue
    }
    eco_buffer $net [lrange $place 1 2] {}
    lappend done $net_name
  }
  foreach name [eco_violators max_fanout] {
    set driver [get_pins -quiet $name]
    if {$driver ne "" && [eco_clock_net [get_nets -of_objects $driver]]} {
      lappend clock_pins $name
      continue
    }
    set place [expr {$driver eq "" ? {} : [eco_pin_place $driver]}]
    if {![llength $place]} {
      lappend left $name
      continue
    }
    lassign $place iterm x y
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
      if {[get_property $pin direction] ne "input"} continue
      set load_place [eco_pin_place $pin]
      if {![llength $load_place]} continue
      lassign $load_place load_iterm load_x load_y
      lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $pin $load_x $load_y]
    }
    set farther [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    if {![llength $farther]} {
      lappend left $name
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $farther {
      set sum_x [expr {$sum_x + [lindex $load 2]}]
      set sum_y [expr {$sum_y + [lindex $load 3]}]
    }
    eco_buffer [get_nets -of_objects $driver] [list [expr {$sum_x / [llength $farther]}] [expr {$sum_y / [llength $farther]}]] \
      [lmap load $farther {lindex $load 1}]
  }
  utl::info FLW 1110 "[expr {$::eco_buffers - $first}] buffers at pins over a limit, left: [lsort -unique $left]"
  utl::info FLW 1147 "[llength [lsort -unique $clock_pins]] clock network pins over a limit left to the tree: [lsort -unique $clock_pins]"
}

# legalisation of new and resized cells alone
# Unchanged cells are locked, so that the placer moves only the repair's cells and no other net loses its
# wires.
proc eco_legalize {before} {
  set block [ord::get_db_block]
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status $name PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose
}

# nets whose pins changed, were moved or are new lose their wires, so that the routing session takes them
proc eco_release_wires {before} {
  set released 0
  dict for {name pins} [eco_net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  utl::info FLW 1107 "$released nets lost their wires"
}

# hold on estimated nets
# The nets that the ECO changes are timed on estimates from placement, which on the long nets from the APB
# inputs read hold up to 0.12 ns better at fast and 0.20 ns better at slow than sign-off does on their
# routes (run top-14), so repair_timing's margin left five endpoints short there. Each endpoint whose hold
# path crosses such a net, with less than the given margin, gets delay cells at its own pin, where only
# its own paths see them, as long as its setup slack keeps room for the same cells at slow.
proc eco_changed_nets {} {
  set changed [dict create]
  dict for {name pins} [eco_net_signatures] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] eq "NULL" || ![dict exists $::eco_start_nets $name] || [dict get $::eco_start_nets $name] ne $pins} {
      dict set changed $name 1
    }
  }
  return $changed
}

proc eco_path_crosses {path_end changed} {
  foreach point [get_property $path_end points] {
    if {[catch {get_property $point pin} pin] || $pin eq "NULL" || [catch {get_nets -of_objects $pin} nets]} continue
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[dict exists $changed [get_full_name $net]]} {
        return 1
      }
    }
  }
  return 0
}

proc eco_estimated_hold {margin instances} {
  # delays at fast, which are about 2.5 times longer at slow
  set cells {{0.22 sg13g2_dlygate4sd3_1} {0.11 sg13g2_dlygate4sd2_1} {0.06 sg13g2_dlygate4sd1_1} {0.03 sg13g2_buf_2}}
  set inserted 0
  set skipped {}
  eco_parasitics
  for {set round 1} {$round <= 5} {incr round} {
    set changed [eco_changed_nets]
    # the path ends are read out before any edit or new search, which leaves them dangling
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set endpoint [get_property $path_end endpoint]
      if {[catch {get_cells -of_objects $endpoint} cell] || ![llength $cell]} continue
      if {![eco_path_crosses $path_end $changed]} continue
      lappend candidates [list [get_full_name $endpoint] [get_property $path_end slack]]
    }
    set short 0
    foreach candidate $candidates {
      lassign $candidate name slack
      if {$name in $skipped} continue
      set endpoint [get_pins $name]
      set cell [get_cells -of_objects $endpoint]
      set need [expr {$margin - $slack}]
      set cell_name [lindex $cells end 1]
      set delay [lindex $cells end 0]
      foreach entry $cells {
        if {[lindex $entry 0] <= $need} {
          lassign $entry delay cell_name
          break
        }
      }
      set setup [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
      set setup_slack [expr {$setup eq "" || $setup eq "NULL" ? "inf" : [get_property $setup slack]}]
      if {$setup_slack ne "inf" && $setup_slack < 2.5 * $delay + 0.1} {
        lappend skipped $name
        utl::warn FLW 1131 [format "%s: hold %.3f ns on an estimated net, setup %.3f ns leaves no room" \
          $name $slack $setup_slack]
        continue
      }
      incr short
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      insert_buffer -buffer_cell $cell_name -load_pins $endpoint -location [list [dbu_to_um $x] [dbu_to_um $y]] \
        -buffer_name eco_estimate_hold_$inserted -net_name eco_estimate_hold_net_$inserted
      incr inserted
    }
    utl::info FLW 1130 "round $round: $short endpoints on estimated nets under the margin of $margin ns, $inserted delay cells in all"
    if {$short == 0} break
    eco_keep_on_rows $instances
    eco_parasitics
  }
}
