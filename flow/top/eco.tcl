# timing and electrical repair on the routed top, with sign-off's parasitics, in both modes
# The flow times the functional mode alone, and its extraction reads the long nets of the strip and the
# channels faster than sign-off does. Here the routed top is repaired against sign-off's extraction of
# each corner: the loads over their slew limit, slew, load, setup and hold in the flow's functional
# constraints first, then hold in shift mode, with the shift constraints that sign-off reads. Only the nets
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

# the pin of a database instance behind a timing pin, or NULL for a port
proc db_iterm {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst eq ""} {
    return NULL
  }
  return [[sta::sta_to_db_inst $inst] findITerm [get_property $pin lib_pin_name]]
}

# a pin where a buffer can stand beside it: not a port, nor a pin of a partition, which sits where the
# channels hold no rows, nor an antenna diode, which is only a load of the net beside another
proc bufferable {pin} {
  set iterm [db_iterm $pin]
  if {$iterm eq "NULL"} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && ![string match *antenna* [$master getName]]}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# functional mode
# The flow's own constraints of the routed database, with sign-off's parasitics read first, since the
# port budgets follow the clock tree's arrivals.
set ::clock_tree_built 1
read_parasitics
read_sdc $source_dir/6_final.sdc
set_propagated_clock [all_clocks]
utl::info FLW 975 "functional mode before the repair"
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# loads over their slew limit get a buffer of their own beside them, and drivers over their load limit a
# buffer in their place, as in the partition's ECO
set index 0
foreach name [sign_off_violators max_slew] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input" || ![bufferable $pin]} {
    utl::info FLW 976 "$name is over its slew limit as a driver, a port, a partition's pin or a diode, and is left to repair_design"
    continue
  }
  lassign [[db_iterm $pin] getAvgXY] found x y
  if {!$found} {
    utl::error FLW 977 "$name has no shape to place a buffer beside"
  }
  insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name eco_load_buf_$index -net_name eco_load_net_$index
  incr index
}
utl::info FLW 978 "$index loads given a buffer of their own"
set index 0
foreach name [sign_off_violators max_capacitance] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output" || ![bufferable $pin]} {
    utl::info FLW 980 "$name is over its load limit as a load, a port or a partition's pin, and is left to repair_design"
    continue
  }
  lassign [[db_iterm $pin] getAvgXY] found x y
  if {!$found} {
    utl::error FLW 981 "$name has no shape to place a buffer beside"
  }
  insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net [get_nets -of_objects $pin] \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name eco_driver_buf_$index -net_name eco_driver_net_$index
  incr index
}
utl::info FLW 982 "$index drivers given a buffer in their place"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
utl::info FLW 983 "functional mode after the repair"
report_worst_slack -max
report_worst_slack -min

# shift mode
# The shift constraints put clk_scan on ref_clk in place of clk_ref. The functional generated clocks stay,
# since deleting them crashed OpenSTA here, so the core's registers keep clk_core in this session and the
# repair's view of shift is not sign-off's; the sign-off run of the ECO's database judges shift mode.
# Hold is repaired last, so that its buffers go only where shift needs them: between the reference, APB
# and core trees and at the ports.
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
utl::info FLW 974 "shift mode before the repair"
report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -min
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
# the session holds the shift constraints now, so the database keeps the flow's own
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
