source $::env(DESIGN_DIR)/floorplan_util.tcl

proc ports_matching {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 3 "no port matches $patterns"
  }
  return $names
}

proc pin_region {edge from to patterns} {
  set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $from $to] -pin_names [ports_matching $patterns]
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [pll_keepout_box] ring_x0 ring_y0 ring_x1 ring_y1
lassign [partition_array_box] array_x0 array_y0 array_x1 array_y1
set lookup_x0 [lindex [inst_box [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *u_aa0*]] 0]
set lookup_x1 [lindex [inst_box [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *u_aa0*]] 2]
set packet_x0 [lindex [inst_box [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_pkt0*]] 0]

# west, beside the sample input stage above the PLL ring
pin_region left [expr {$ring_y1 + 5.0}] [expr {$array_y0 - 5.0}] {smp_* sample_clk}

# south, the reference and reset between the ring and the lookup banks, the test controls under the hub
pin_region bottom [expr {$ring_x1 + 5.0}] [expr {$lookup_x0 - 5.0}] {ref_clk rst_n}
pin_region bottom [expr {$lookup_x1 + 20.0}] [expr {$packet_x0 - 20.0}] {test_mode scan_en scan_in* scan_out*}

# east, the stream beside the strip's east end, APB in the column above it
pin_region right [expr {$core_y0 + 10.0}] [expr {$array_y0 + 200.0}] {m_axis_* stream_clk stream_reset_n}
pin_region right [expr {$array_y0 + 220.0}] [expr {$array_y0 + 900.0}] {pclk presetn s_apb_*}
