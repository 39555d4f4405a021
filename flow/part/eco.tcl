# The flow's own extraction reads the routed partition faster than sign-off does, so the last misses are
# repaired against sign-off's extraction of each corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# sign-off's parasitics, one file for each corner
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    utl::error FLW 961 "expected one parasitics file of corner $corner in $::env(ECO_SPEF_DIR), found [llength $spef]"
  }
  read_spef -corner $corner [lindex $spef 0]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# loads over their slew limit with sign-off's parasitics
# repair_design estimates every net's parasitics again, and in run part-07 it left a memory input within its
# margin that sign-off's extraction put over its limit. Each such load gets a buffer of its own beside it,
# so that the long wire is driven by the buffer's input rather than loaded on the weak driver's output.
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
      utl::error FLW 963 "unparsed line of the $check report: $line"
    }
    lappend pins $pin
  }
  utl::info FLW 964 "$check: $flagged lines over the limit, [llength [lsort -unique $pins]] pins"
  return [lsort -unique $pins]
}
set slew_loads {}
foreach name [sign_off_violators max_slew] {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "input"} {
    lappend slew_loads $pin
  } else {
    utl::info FLW 965 "$name drives its net over the slew limit and is left to repair_design"
  }
}

# drivers over their load limit with sign-off's parasitics
# repair_design may read such a net under the limit, so each one gets a buffer beside its driver, which then
# drives only that buffer's input.
set load_drivers {}
foreach name [sign_off_violators max_capacitance] {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} {
    lappend load_drivers $pin
  } else {
    utl::info FLW 969 "$name is over its load limit as a load and is left to repair_design"
  }
}

# nets over the Liberty fanout limit
# sign-off passes the partition's fanout, and repair_design reads nets on wire-load estimates here. In run
# part-15 it hung nine of a reset tree driver's ten loads on a sg13g2_buf_1, which then drove 417 fF and made
# every reset release miss its recovery by up to 1.72 ns, so such nets are left as they are.
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_text [sta::redirect_string_end]
foreach line [split $fanout_text "\n"] {
  if {[string first VIOLATED $line] < 0} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+[0-9]+\s+[0-9]+\s+(-[0-9]+\s+)?\(VIOLATED\)\s*$} $line -> name]} {
    utl::error FLW 1149 "unparsed line of the max_fanout report: $line"
  }
  set_dont_touch [get_nets -of_objects [get_pins $name]]
  utl::info FLW 1148 "$name: over the fanout limit, its net left to stand"
}

# cells and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
remove_fillers
global_route -start_incremental
set index 0
foreach pin $slew_loads {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 966 "[get_full_name $pin] has no shape to place a buffer beside"
  }
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net $net -load_pins [list $pin] \
    -location [list [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
                    [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]] \
    -buffer_name eco_load_buf_$index -net_name eco_load_net_$index
  utl::info FLW 967 "[get_full_name $pin]: buffer eco_load_buf_$index"
  incr index
}
set index 0
foreach pin $load_drivers {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 970 "[get_full_name $pin] has no shape to place a buffer beside"
  }
  insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net [get_nets -of_objects $pin] \
    -location [list [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
                    [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]] \
    -buffer_name eco_driver_buf_$index -net_name eco_driver_net_$index
  utl::info FLW 968 "[get_full_name $pin]: buffer eco_driver_buf_$index"
  incr index
}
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
utl::info FLW 962 "[dict size $touched] nets routed again"
global_route -end_incremental

# routing, antenna repair and fill
# Nets routed again can break the antenna rules where they did not before, so the repair and routing are
# repeated as after the flow's own detailed routing.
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
