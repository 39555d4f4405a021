# timing and electrical repair on the routed top, with sign-off's parasitics, in both modes
# The flow times the functional mode alone, and its extraction reads the long nets of the strip and the
# channels faster than sign-off does. Here the routed top is repaired against sign-off's extraction of
# each corner: hold in shift mode first, with the shift constraints that sign-off reads, then the loads
# over their slew limit, slew, load, setup and hold in the flow's functional constraints. Only the nets
# around a changed cell are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} {
      utl::error FLW 971 "expected one parasitics file of corner $corner in $::env(ECO_SPEF_DIR), found [llength $spef]"
    }
    read_spef -corner $corner [lindex $spef 0]
  }
}

# loads over their slew limit with sign-off's parasitics (as in the partition's ECO)
proc sign_off_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  set pins {}
  set flagged 0
  foreach line [split $text "\n"] {
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    incr flagged
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      utl::error FLW 972 "unparsed line of the $check report: $line"
    }
    lappend pins $pin
  }
  utl::info FLW 973 "$check: $flagged lines over the limit, [llength [lsort -unique $pins]] pins"
  return [lsort -unique $pins]
}

# shift mode
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
read_parasitics
utl::info FLW 974 "shift mode before the repair"
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# functional mode
# Reading the flow's constraints replaces the shift clock on ref_clk, and with it the shift mode's port
# delays; the case analysis and exceptions of the functional mode are set again over the shift mode's.
read_sdc $source_dir/6_final.sdc
set_propagated_clock [all_clocks]
read_parasitics
utl::info FLW 975 "functional mode before its repair"
report_worst_slack -max
report_worst_slack -min
set slew_loads {}
foreach name [sign_off_violators max_slew] {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "input"} {
    lappend slew_loads $pin
  } else {
    utl::info FLW 976 "$name drives its net over the slew limit and is left to repair_design"
  }
}
set index 0
foreach pin $slew_loads {
  set iterm [$block findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 977 "[get_full_name $pin] has no shape to place a buffer beside"
  }
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net $net -load_pins [list $pin] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                    [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name eco_load_buf_$index -net_name eco_load_net_$index
  incr index
}
utl::info FLW 978 "$index loads given a buffer of their own"
# drivers over their load limit: a buffer beside each, which drives the net in its place
set index 0
foreach name [sign_off_violators max_capacitance] {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    utl::info FLW 980 "$name is over its load limit as a load and is left to repair_design"
    continue
  }
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    utl::info FLW 981 "$name is a port and is left to repair_design"
    continue
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net [get_nets -of_objects $pin] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                    [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name eco_driver_buf_$index -net_name eco_driver_net_$index
  incr index
}
utl::info FLW 982 "$index drivers given a buffer in their place"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# nets of every new, resized or moved cell lose their wires, so that the router takes them again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 979 "[dict size $touched] nets routed again"
global_route -end_incremental

# routing, antenna repair and fill, as after the flow's own detailed routing
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
