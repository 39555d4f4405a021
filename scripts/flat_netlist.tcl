read_db $::env(NETLIST_ODB)

# Fill, decap and tap cells have nothing to time and are left out. The antenna diodes stay, because the
# SPEF joins some loads to their driver through a diode's pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_FEEDTHROUGH} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
