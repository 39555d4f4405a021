# the clock wire into one SRAM made 1.5 ns slow, as a branch left out of the tree's balancing
foreach sink [all_registers -clock_pins] {
  if {[get_property [[$sink instance] liberty_cell] is_memory]} {
    break
  }
}
set pins [[get_nets -of_objects $sink] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
    set driver $pin
  }
}
$pins finish
set_assigned_delay -net -from $driver -to $sink 1.5
puts "clock wire from [get_full_name $driver] to [get_full_name $sink] at 1.5 ns"
