# scan chains stitched by location after the first global placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_width [ord::microns_to_dbu 40]

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set chain_count [llength [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$chain_count == 0 || [llength $flops] < $chain_count} {
  utl::error FLW 931 "[llength $flops] scan flops for $chain_count chains"
}

# serpentine in columns, running from x_start towards the other end
proc ::serpentine {entries x_start direction column_width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set column [expr {abs($x - $x_start) / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $entry]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  if {$direction eq "back"} {
    set ordered [lreverse $ordered]
  }
  return [lmap item $ordered {lindex $item 2}]
}

# each chain takes a band of rows and loops out from the pin zone and back, so both ends stay near its ports
set by_height [lsort -integer -index 2 $flops]
set per_chain [expr {([llength $by_height] + $chain_count - 1) / $chain_count}]
set east [$core xMax]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set band [lrange $by_height [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [serpentine [lrange $band 0 [expr {$half - 1}]] $east out $column_width]
  set inward [serpentine [lrange $band $half end] $east back $column_width]
  lappend chains [concat $outward $inward]
}

proc ::net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set c 0} {$c < $chain_count} {incr c} {
  set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
  set length 0
  lassign [lindex $chains $c 0] first last_x last_y
  foreach entry [lindex $chains $c] {
    lassign $entry inst x y
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set previous [net_of [$inst findITerm Q] "scan_q_[$inst getId]"]
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # the scan output leaves its constant for a buffer from the last flop
  set out_port [$block findBTerm "scan_out\[$c\]"]
  set constant [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_chain_out_$c"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  if {[$constant getBTermCount] == 0 && [$constant getITermCount] == 1} {
    odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
    odb::dbNet_destroy $constant
  }

  set last [lindex $chains $c end 0]
  puts $report [format "chain %d: %d flops, %s to %s, %.0f um" $c [llength [lindex $chains $c]] \
    [$first getName] [$last getName] [ord::dbu_to_microns $length]]
}
close $report
utl::info FLW 932 "[llength $flops] scan flops stitched into $chain_count chains"
