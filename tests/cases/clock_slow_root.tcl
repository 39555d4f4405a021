# every wire from the PLL's output made 6 ns slow, as a root buffered far from the tree
set root [get_pins u_pll/CLKOUT]
set loads {}
set pins [[get_nets -of_objects $root] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
    lappend loads $pin
  }
}
$pins finish
set_assigned_delay -net -from $root -to $loads 6.0
puts "[llength $loads] wires from [get_full_name $root] at 6 ns"
