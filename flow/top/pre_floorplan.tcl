# The forwarded clocks keep their wrappers' buffers, which remove_buffers would otherwise take out and leave
# both clock ports on the PLL's output net. floorplan.tcl frees them again after the removal.
set_dont_touch [get_cells *_clock_out.u_cell]
