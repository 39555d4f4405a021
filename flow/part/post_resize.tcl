# scan_en and rst_n reach every flip-flop, and repair_design leaves their trees of buf_1 too weak for the
# 5.0 ns that the port budget leaves, so setup is repaired once here instead of only after the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
report_worst_slack -max
