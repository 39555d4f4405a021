# In run top-14 the stream outputs missed hold against stream_clk by 0.753 ns at slow and 0.361 ns at fast.
# stream_clk is balanced to the core registers' mean arrival, the m_axis registers are clocked 0.8 ns (slow)
# before that mean, and the port's buffer and wire add 0.5 ns to the forwarded clock. The clock cannot move
# instead, because at fast the outputs' hold and m_axis_tready's hold against the same clock leave a window
# of 15 ps. Each output port that misses gets delay cells ahead of its port buffer, where its setup budget
# has 3 ns to spare. With both corners loaded the forwarded clocks' latency mixes them (hold -3.900 ns at
# fast where flat timing reads -0.361), so a session holds one corner, and eco.tcl's repair_timing, which
# needs both, leaves these ports alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DESIGN_DIR)/eco_util.tcl
source $::env(DESIGN_DIR)/../../scripts/forwarded_budgets.tcl
set ::corner $::env(CORNERS)
if {[llength $::corner] != 1} {
  utl::error FLW 1120 "the forwarded clocks' session holds one corner, not '$::corner'"
}

eco_timed "reading the database and parasitics" {
  eco_read_design $::env(ECO_INPUT)
}
eco_timed "reading the func constraints and the forwarded budgets" {
  eco_read_constraints func
  foreach {group clock direction budget ports} $::forwarded_budgets {
    apply_forwarded_budgets $group $clock $direction $budget $ports
  }
}

# worst setup and hold of each group against its forwarded clock
proc forwarded_figures {label} {
  foreach {group clock direction budget ports} $::forwarded_budgets {
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach side {max min} {
      set path_end [lindex [find_timing_paths $ends [get_clocks $clock] -path_delay $side -sort_by_slack] 0]
      if {$path_end eq ""} {
        utl::error FLW 1121 "no [expr {$side eq "max" ? "setup" : "hold"}] path at the $group ports against $clock"
      }
      lappend figures [expr {[get_property $path_end slack]}]
    }
    utl::info FLW 1122 [format "forwarded %s against %s %s at %s: setup %.3f ns, hold %.3f ns" \
      $group $clock $label $::corner {*}$figures]
  }
}
forwarded_figures "before the repair"

# without ECO_OUTPUT the session only reads the figures
if {![info exists ::env(ECO_OUTPUT)]} {
  exit
}

# worst hold slack of one output port against its forwarded clock
proc port_hold_slack {port clock} {
  set path_end [lindex [find_timing_paths -to $port -path_delay min -sort_by_slack] 0]
  if {$path_end eq ""} {
    utl::error FLW 1123 "no hold path to [get_full_name $port]"
  }
  return [get_property $path_end slack]
}

# the cell that drives the port, and its input pin, ahead of which the delay cells go
proc port_buffer_input {port} {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs [$inst getName]/[[$other getMTerm] getName]
      }
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 1124 "$name is driven by [$inst getName], which has [llength $inputs] inputs"
    }
    return [get_pins [lindex $inputs 0]]
  }
  utl::error FLW 1125 "no cell drives $name"
}

set margin $::env(ECO_FORWARD_HOLD_MARGIN)
set instances [eco_instances]
# delays of the delay cells at fast, less than their slow delays in clock_balance.tcl's table
set cells {{0.22 sg13g2_dlygate4sd3_1} {0.11 sg13g2_dlygate4sd2_1} {0.06 sg13g2_dlygate4sd1_1} {0.03 sg13g2_buf_2}}
set inserted 0
eco_timed "hold at the forwarded clocks' outputs" {
  for {set round 1} {$round <= 6} {incr round} {
    set short 0
    foreach {group clock direction budget ports} $::forwarded_budgets {
      if {$direction ne "output"} continue
      foreach port [get_ports $ports] {
        set slack [port_hold_slack $port $clock]
        if {$slack >= $margin} continue
        incr short
        set need [expr {$margin - $slack}]
        set cell [lindex $cells end 1]
        foreach entry $cells {
          lassign $entry delay name
          if {$delay <= $need} {
            set cell $name
            break
          }
        }
        set input [port_buffer_input $port]
        set origin [[sta::sta_to_db_inst [get_cells -of_objects $input]] getLocation]
        insert_buffer -buffer_cell $cell -load_pins $input -location [lmap v $origin {dbu_to_um $v}] \
          -buffer_name eco_forward_hold_$inserted -net_name eco_forward_hold_net_$inserted
        incr inserted
      }
    }
    utl::info FLW 1126 "round $round: $short output ports under the margin of $margin ns, $inserted delay cells in all"
    if {$short == 0} break
    eco_keep_on_rows $instances
    eco_parasitics
  }
}
eco_timed "legalisation" {
  eco_legalize $instances
  eco_parasitics
}
forwarded_figures "after the repair"
eco_figures func "after the forwarded repair"

eco_release_wires $::eco_start_nets
orfs_write_db $::env(ECO_OUTPUT)
