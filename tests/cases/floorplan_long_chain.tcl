# chain 0 lengthened to 2,001 flops by moving the first flops of chain 1 to its end
set block [ord::get_db_block]

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# the flops of a chain in order, through the buffers between them
proc chain_flops {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set next {}
    set queue [list $net]
    while {[llength $queue] && ![llength $next]} {
      set queue [lassign $queue current]
      set next [scan_loads $current]
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|dlyb)} [[[$iterm getInst] getMaster] getName]]} {
          lappend queue [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    if {![llength $next]} {
      return $flops
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
}

set first [chain_flops $block 0]
set second [chain_flops $block 1]
set moved [expr {2001 - [llength $first]}]
if {$moved < 1 || $moved >= [llength $second]} {
  error "chains of [llength $first] and [llength $second] flops cannot give one of 2,001"
}

# chain 1 starts after the moved flops
set scan_in_net [[[lindex $second 0] findITerm SCD] getNet]
set resumed [lindex $second $moved]
[$resumed findITerm SCD] disconnect
[$resumed findITerm SCD] connect $scan_in_net

# the moved flops follow the last flop of chain 0, and the last moved flop drives scan_out[0]
set out_term [$block findBTerm "scan_out\[0\]"]
set out_net [$out_term getNet]
set tail_net [[[lindex $first end] findITerm Q] getNet]
set head [lindex $second 0]
[$head findITerm SCD] disconnect
[$head findITerm SCD] connect $tail_net
set last_net [[[lindex $second [expr {$moved - 1}]] findITerm Q] getNet]
$out_term disconnect
$out_term connect $last_net
puts "chain 0 now [expr {[llength $first] + $moved}] flops, chain 1 [expr {[llength $second] - $moved}]"
