# ORFS reads a copy of this file from its results folder, so the constraints are sourced from their own folder
source $::env(PART_SDC_FILE)

# output load of the flow
# The north partitions' outputs reach the top's hub through the channels, which hold no cells, over up to
# about 1.8 mm of wire with the top's antenna diodes on it. Behind the sg13g2_buf_1 port drivers that the
# specification's 30 fF load gives, one such net had 4.7 ns of slew at the top (run top-08). The flow sizes
# the output stage for that wire, and sign-off keeps the specification's load.
set_load 0.5 [all_outputs]
