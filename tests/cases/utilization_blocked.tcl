# a hard placement blockage over the southern half of the core, as a floorplan that leaves the cells half
# of their rows
set block [ord::get_db_block]
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {([$core yMin] + [$core yMax]) / 2}]
