# scan chains of the top's own flip-flops, stitched by location after the first global placement
set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 40]
set longest_chain 1500

# chains on the scan ports that no partition takes
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getITermCount] == 0} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]

# flip-flops by clock tree, the tree named by the net on their clock pins
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  dict lappend domains [$clock getName] [list $inst {*}[$inst getLocation]]
  if {[regexp {_sync\.stage1\$} [$inst getName]]} {
    lappend first_stages $inst
  }
}
if {$chain_count == 0 || [dict size $domains] == 0} {
  utl::error FLW 971 "no top chains ($chain_count scan ports free) or no scan flip-flops"
}

# A synchronizer's second stage follows its first in the chain, so the first stage drives nothing else
# and no chain ends on it.
set second_of {}
set is_second {}
foreach inst $first_stages {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"} {
    utl::error FLW 972 "[$inst getName] drives more than a second stage"
  }
  dict set second_of $inst [$load getInst]
  dict set is_second [$load getInst] 1
}

# the largest tree is the core's, and the others go to the chains from west to east
set core_domain ""
set core_flops {}
set others {}
set total 0
dict for {clock entries} $domains {
  incr total [llength $entries]
  set kept {}
  foreach entry $entries {
    if {![dict exists $is_second [lindex $entry 0]]} { lappend kept $entry }
  }
  dict set domains $clock $kept
}
dict for {clock entries} $domains {
  if {[llength $entries] > [llength $core_flops]} {
    set core_domain $clock
    set core_flops $entries
  }
}
dict for {clock entries} $domains {
  if {$clock eq $core_domain} continue
  set x_sum 0
  foreach entry $entries { incr x_sum [lindex $entry 1] }
  lappend others [list $clock [expr {$x_sum / [llength $entries]}]]
}
set others [lsort -integer -index 1 $others]

set chain_others [lrepeat $chain_count {}]
set index 0
foreach other $others {
  set c [expr {min($index, $chain_count - 1)}]
  lset chain_others $c [concat [lindex $chain_others $c] [list [lindex $other 0]]]
  incr index
}

# serpentine through columns counted from x_start
proc ::serpentine {entries x_start column_width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set column [expr {abs($x - $x_start) / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $entry]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

proc ::x_range {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# The core's flip-flops are shared out by position from west to east, so that every chain has the same
# length. Each chain runs out along the lower half of its share, through its other trees at the far
# end, and back along the upper half.
set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
set core_by_x [lsort -integer -index 1 $core_flops]
set taken 0
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set foreign {}
  foreach clock [lindex $chain_others $c] {
    lappend foreign [dict get $domains $clock]
  }
  set foreign_count [llength [concat {*}$foreign]]
  set share [expr {$c == $chain_count - 1 ? [llength $core_by_x] - $taken : max(0, $per_chain - $foreign_count)}]
  set core_share [lrange $core_by_x $taken [expr {$taken + $share - 1}]]
  incr taken $share

  lassign [x_range $core_share] low_x high_x
  set west 1
  if {[llength $foreign]} {
    set west [expr {[lindex [x_range [lindex $foreign 0]] 0] < ($low_x + $high_x) / 2}]
  }
  set by_height [lsort -integer -index 2 $core_share]
  set half [expr {[llength $by_height] / 2}]
  set outward [lrange $by_height 0 [expr {$half - 1}]]
  set inward [lrange $by_height $half end]
  if {$west} {
    set order [list [serpentine $outward $high_x $column_width]]
    foreach group $foreign {
      lappend order [serpentine $group [lindex [x_range $group] 1] $column_width]
    }
    lappend order [lreverse [serpentine $inward $high_x $column_width]]
  } else {
    set order [list [serpentine $outward $low_x $column_width]]
    foreach group $foreign {
      lappend order [serpentine $group [lindex [x_range $group] 0] $column_width]
    }
    lappend order [lreverse [serpentine $inward $low_x $column_width]]
  }
  set chain {}
  foreach group $order {
    foreach entry $group {
      set inst [lindex $entry 0]
      lappend chain $inst
      if {[dict exists $second_of $inst]} {
        lappend chain [dict get $second_of $inst]
      }
    }
  }
  lappend chains $chain
}

# a tree is named by its source, the clock port or the driving pin
proc ::tree_name {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return [$net getName]
}

proc ::output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# removes the driver of a net that no longer has a load, and so on up a chain of buffers and ties
proc ::prune {net} {
  if {[$net getBTermCount] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs { prune $input }
}

# stitching
# Where a chain passes from one tree to another, a latch open while the launching tree's clock is low
# holds the bit for half a shift period, whatever the skew between the trees.
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster sg13g2_buf_2]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set c 0} {$c < $chain_count} {incr c} {
  set port [lindex $chain_ports $c]
  set chain [lindex $chains $c]
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_chain_in_$port"]
    [$block findBTerm "scan_in\[$port\]"] connect $previous
  }
  set previous_clock ""
  set lockups {}
  set length 0
  lassign [[lindex $chain 0] getLocation] last_x last_y
  foreach inst $chain {
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name "scan_lockup_${port}_[llength $lockups]"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set high [odb::dbNet_create $block ${name}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      set previous [output_net [$latch findITerm Q] ${name}_q]
      foreach cell [list $latch $tie] {
        $cell setLocation $last_x $last_y
        $cell setPlacementStatus PLACED
      }
      lappend lockups "$name ([tree_name $previous_clock] to [tree_name $clock])"
    }
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set previous [output_net [$inst findITerm Q] "scan_q_[$inst getId]"]
    set previous_clock $clock
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # the scan output leaves its constant for a buffer from the chain's last flip-flop
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set constant [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_chain_out_$port"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED
  if {$constant ne "NULL"} { prune $constant }

  set flop_count [llength $chain]
  puts $report [format "chain %d: %d flops, %s to %s, %.0f um" $port $flop_count [[lindex $chain 0] getName] \
    [[lindex $chain end] getName] [ord::dbu_to_microns $length]]
  puts $report "  lockups: [expr {[llength $lockups] ? [join $lockups {, }] : {none}}]"
  if {$flop_count > $longest_chain} {
    utl::warn FLW 973 "chain $port holds $flop_count flip-flops, more than $longest_chain"
  }
}
close $report
utl::info FLW 974 "$total scan flip-flops stitched into $chain_count chains"
