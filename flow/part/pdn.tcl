# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose TopMetal1 stripes are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# core Metal5 stripes, joined to TopMetal1 only
# Metal5 runs along the rows, so in the core grid pdngen would look for rails joined to it, find none and fail
# to repair them (PDN-0179). In a grid of their own the stripes lie in the middle of a row, clear of the rails'
# via stacks to TopMetal1 (0.58 um on Metal5), with the two nets five rows apart.
define_pdn_grid -name core_metal5 -voltage_domains CORE
add_pdn_stripe -grid core_metal5 -layer Metal5 -width 2.0 -pitch 37.8 -spacing 16.9 -offset 1.89
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# sram grid, Metal5 across the memories' upright Metal4 supply pins
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
