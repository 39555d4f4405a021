include = "signoff/demod_top.limits.toml"
design = "design.json"
patience = 4

# the routed top, or its ECO's first or second round (-D variant=eco or eco2), on the partition's views in part_views
[vars]
part_views = "build/part/results/ihp-sg13g2/demod_part/base"
variant = "base"

[files]
synth = "build/top/results/ihp-sg13g2/demod_top/base/1_2_yosys.v"
odb = "build/top/results/ihp-sg13g2/demod_top/$variant/6_final.odb"
gds = "build/top/results/ihp-sg13g2/demod_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_top.shift.sdc"]

# budgets of the ports in scan shift, and of the scan outputs in functional use, which the specification
# leaves to the implementation: a quarter of the shift period, and the stream's budget
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# the PLL is a black box: abstract and timing views written from the requirements, and the behavioural
# model of the top's testbench
[[macro]]
name = "demod_pll"
lef = "views/pll/demod_pll.lef"
lib = { slow = "views/pll/demod_pll_slow_1p08V_125C.lib", typical = "views/pll/demod_pll_typ_1p20V_25C.lib", fast = "views/pll/demod_pll_fast_1p32V_m40C.lib" }
model = ["model/pll_test_pkg.sv", "model/demod_pll_model.v"]

# the hardened partition, from the partition flow
[[macro]]
name = "demod_part"
lef = "$part_views/demod_part.lef"
gds = "$part_views/6_final.gds"
lib = { slow = "$part_views/demod_part_slow.lib", typical = "$part_views/demod_part_typ.lib", fast = "$part_views/demod_part_fast.lib" }

# SRAMs, inside the partition and at the top
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# feed points: the west and east ends of the TopMetal2 stripes (the strip's lower stripes start east of the
# PLL's ring) and the south ends of the TopMetal1 stripes in the strip and the east column. The table is
# generated from the top's floorplan by scripts/feed_points.tcl (make top-feeds).
[power]
sources.VDD = [
  ["TopMetal1", 1006.80, 1.00], ["TopMetal1", 1066.80, 1.00], ["TopMetal1", 1126.80, 1.00], ["TopMetal1", 1186.80, 1.00],
  ["TopMetal1", 1246.80, 1.00], ["TopMetal1", 1306.80, 1.00], ["TopMetal1", 1366.80, 1.00], ["TopMetal1", 1426.80, 1.00],
  ["TopMetal1", 1486.80, 1.00], ["TopMetal1", 1546.80, 1.00], ["TopMetal1", 1606.80, 1.00], ["TopMetal1", 1666.80, 1.00],
  ["TopMetal1", 1726.80, 1.00], ["TopMetal1", 1786.80, 1.00], ["TopMetal1", 1846.80, 1.00], ["TopMetal1", 1906.80, 1.00],
  ["TopMetal1", 1966.80, 1.00], ["TopMetal1", 2026.80, 1.00], ["TopMetal1", 2086.80, 1.00], ["TopMetal1", 2146.80, 1.00],
  ["TopMetal1", 2206.80, 1.00], ["TopMetal1", 2266.80, 1.00], ["TopMetal1", 2326.80, 1.00], ["TopMetal1", 2386.80, 1.00],
  ["TopMetal1", 2446.80, 1.00], ["TopMetal1", 2506.80, 1.00], ["TopMetal1", 2566.80, 1.00], ["TopMetal1", 2626.80, 1.00],
  ["TopMetal1", 2686.80, 1.00], ["TopMetal1", 2746.80, 1.00], ["TopMetal1", 2806.80, 1.00], ["TopMetal1", 2866.80, 1.00],
  ["TopMetal1", 2926.80, 1.00], ["TopMetal1", 2986.80, 1.00], ["TopMetal1", 3046.80, 1.00], ["TopMetal1", 3106.80, 1.00],
  ["TopMetal1", 406.80, 1.00], ["TopMetal1", 466.80, 1.00], ["TopMetal1", 526.80, 1.00], ["TopMetal1", 586.80, 1.00],
  ["TopMetal1", 646.80, 1.00], ["TopMetal1", 706.80, 1.00], ["TopMetal1", 766.80, 1.00], ["TopMetal1", 826.80, 1.00],
  ["TopMetal1", 886.80, 1.00], ["TopMetal1", 946.80, 1.00], ["TopMetal2", 1.00, 1017.12], ["TopMetal2", 1.00, 1077.12],
  ["TopMetal2", 1.00, 1137.12], ["TopMetal2", 1.00, 1197.12], ["TopMetal2", 1.00, 1257.12], ["TopMetal2", 1.00, 1317.12],
  ["TopMetal2", 1.00, 1377.12], ["TopMetal2", 1.00, 1437.12], ["TopMetal2", 1.00, 1497.12], ["TopMetal2", 1.00, 1557.12],
  ["TopMetal2", 1.00, 1617.12], ["TopMetal2", 1.00, 1677.12], ["TopMetal2", 1.00, 1737.12], ["TopMetal2", 1.00, 1797.12],
  ["TopMetal2", 1.00, 1857.12], ["TopMetal2", 1.00, 1917.12], ["TopMetal2", 1.00, 1977.12], ["TopMetal2", 1.00, 2037.12],
  ["TopMetal2", 1.00, 2097.12], ["TopMetal2", 1.00, 2157.12], ["TopMetal2", 1.00, 2217.12], ["TopMetal2", 1.00, 2277.12],
  ["TopMetal2", 1.00, 2337.12], ["TopMetal2", 1.00, 357.12], ["TopMetal2", 1.00, 417.12], ["TopMetal2", 1.00, 477.12],
  ["TopMetal2", 1.00, 537.12], ["TopMetal2", 1.00, 597.12], ["TopMetal2", 1.00, 657.12], ["TopMetal2", 1.00, 717.12],
  ["TopMetal2", 1.00, 777.12], ["TopMetal2", 1.00, 837.12], ["TopMetal2", 1.00, 897.12], ["TopMetal2", 1.00, 957.12],
  ["TopMetal2", 3140.60, 1017.12], ["TopMetal2", 3140.60, 1077.12], ["TopMetal2", 3140.60, 1137.12], ["TopMetal2", 3140.60, 117.12],
  ["TopMetal2", 3140.60, 1197.12], ["TopMetal2", 3140.60, 1257.12], ["TopMetal2", 3140.60, 1317.12], ["TopMetal2", 3140.60, 1377.12],
  ["TopMetal2", 3140.60, 1437.12], ["TopMetal2", 3140.60, 1497.12], ["TopMetal2", 3140.60, 1557.12], ["TopMetal2", 3140.60, 1617.12],
  ["TopMetal2", 3140.60, 1677.12], ["TopMetal2", 3140.60, 1737.12], ["TopMetal2", 3140.60, 177.12], ["TopMetal2", 3140.60, 1797.12],
  ["TopMetal2", 3140.60, 1857.12], ["TopMetal2", 3140.60, 1917.12], ["TopMetal2", 3140.60, 1977.12], ["TopMetal2", 3140.60, 2037.12],
  ["TopMetal2", 3140.60, 2097.12], ["TopMetal2", 3140.60, 2157.12], ["TopMetal2", 3140.60, 2217.12], ["TopMetal2", 3140.60, 2277.12],
  ["TopMetal2", 3140.60, 2337.12], ["TopMetal2", 3140.60, 237.12], ["TopMetal2", 3140.60, 297.12], ["TopMetal2", 3140.60, 357.12],
  ["TopMetal2", 3140.60, 417.12], ["TopMetal2", 3140.60, 477.12], ["TopMetal2", 3140.60, 537.12], ["TopMetal2", 3140.60, 57.12],
  ["TopMetal2", 3140.60, 597.12], ["TopMetal2", 3140.60, 657.12], ["TopMetal2", 3140.60, 717.12], ["TopMetal2", 3140.60, 777.12],
  ["TopMetal2", 3140.60, 837.12], ["TopMetal2", 3140.60, 897.12], ["TopMetal2", 3140.60, 957.12],
]
sources.VSS = [
  ["TopMetal1", 1036.80, 1.00], ["TopMetal1", 1096.80, 1.00], ["TopMetal1", 1156.80, 1.00], ["TopMetal1", 1216.80, 1.00],
  ["TopMetal1", 1276.80, 1.00], ["TopMetal1", 1336.80, 1.00], ["TopMetal1", 1396.80, 1.00], ["TopMetal1", 1456.80, 1.00],
  ["TopMetal1", 1516.80, 1.00], ["TopMetal1", 1576.80, 1.00], ["TopMetal1", 1636.80, 1.00], ["TopMetal1", 1696.80, 1.00],
  ["TopMetal1", 1756.80, 1.00], ["TopMetal1", 1816.80, 1.00], ["TopMetal1", 1876.80, 1.00], ["TopMetal1", 1936.80, 1.00],
  ["TopMetal1", 1996.80, 1.00], ["TopMetal1", 2056.80, 1.00], ["TopMetal1", 2116.80, 1.00], ["TopMetal1", 2176.80, 1.00],
  ["TopMetal1", 2236.80, 1.00], ["TopMetal1", 2296.80, 1.00], ["TopMetal1", 2356.80, 1.00], ["TopMetal1", 2416.80, 1.00],
  ["TopMetal1", 2476.80, 1.00], ["TopMetal1", 2536.80, 1.00], ["TopMetal1", 2596.80, 1.00], ["TopMetal1", 2656.80, 1.00],
  ["TopMetal1", 2716.80, 1.00], ["TopMetal1", 2776.80, 1.00], ["TopMetal1", 2836.80, 1.00], ["TopMetal1", 2896.80, 1.00],
  ["TopMetal1", 2956.80, 1.00], ["TopMetal1", 3016.80, 1.00], ["TopMetal1", 3076.80, 1.00], ["TopMetal1", 3136.80, 1.00],
  ["TopMetal1", 376.80, 1.00], ["TopMetal1", 436.80, 1.00], ["TopMetal1", 496.80, 1.00], ["TopMetal1", 556.80, 1.00],
  ["TopMetal1", 616.80, 1.00], ["TopMetal1", 676.80, 1.00], ["TopMetal1", 736.80, 1.00], ["TopMetal1", 796.80, 1.00],
  ["TopMetal1", 856.80, 1.00], ["TopMetal1", 916.80, 1.00], ["TopMetal1", 976.80, 1.00], ["TopMetal2", 1.00, 1047.12],
  ["TopMetal2", 1.00, 1107.12], ["TopMetal2", 1.00, 1167.12], ["TopMetal2", 1.00, 1227.12], ["TopMetal2", 1.00, 1287.12],
  ["TopMetal2", 1.00, 1347.12], ["TopMetal2", 1.00, 1407.12], ["TopMetal2", 1.00, 1467.12], ["TopMetal2", 1.00, 1527.12],
  ["TopMetal2", 1.00, 1587.12], ["TopMetal2", 1.00, 1647.12], ["TopMetal2", 1.00, 1707.12], ["TopMetal2", 1.00, 1767.12],
  ["TopMetal2", 1.00, 1827.12], ["TopMetal2", 1.00, 1887.12], ["TopMetal2", 1.00, 1947.12], ["TopMetal2", 1.00, 2007.12],
  ["TopMetal2", 1.00, 2067.12], ["TopMetal2", 1.00, 2127.12], ["TopMetal2", 1.00, 2187.12], ["TopMetal2", 1.00, 2247.12],
  ["TopMetal2", 1.00, 2307.12], ["TopMetal2", 1.00, 327.12], ["TopMetal2", 1.00, 387.12], ["TopMetal2", 1.00, 447.12],
  ["TopMetal2", 1.00, 507.12], ["TopMetal2", 1.00, 567.12], ["TopMetal2", 1.00, 627.12], ["TopMetal2", 1.00, 687.12],
  ["TopMetal2", 1.00, 747.12], ["TopMetal2", 1.00, 807.12], ["TopMetal2", 1.00, 867.12], ["TopMetal2", 1.00, 927.12],
  ["TopMetal2", 1.00, 987.12], ["TopMetal2", 3140.60, 1047.12], ["TopMetal2", 3140.60, 1107.12], ["TopMetal2", 3140.60, 1167.12],
  ["TopMetal2", 3140.60, 1227.12], ["TopMetal2", 3140.60, 1287.12], ["TopMetal2", 3140.60, 1347.12], ["TopMetal2", 3140.60, 1407.12],
  ["TopMetal2", 3140.60, 1467.12], ["TopMetal2", 3140.60, 147.12], ["TopMetal2", 3140.60, 1527.12], ["TopMetal2", 3140.60, 1587.12],
  ["TopMetal2", 3140.60, 1647.12], ["TopMetal2", 3140.60, 1707.12], ["TopMetal2", 3140.60, 1767.12], ["TopMetal2", 3140.60, 1827.12],
  ["TopMetal2", 3140.60, 1887.12], ["TopMetal2", 3140.60, 1947.12], ["TopMetal2", 3140.60, 2007.12], ["TopMetal2", 3140.60, 2067.12],
  ["TopMetal2", 3140.60, 207.12], ["TopMetal2", 3140.60, 2127.12], ["TopMetal2", 3140.60, 2187.12], ["TopMetal2", 3140.60, 2247.12],
  ["TopMetal2", 3140.60, 2307.12], ["TopMetal2", 3140.60, 267.12], ["TopMetal2", 3140.60, 27.12], ["TopMetal2", 3140.60, 327.12],
  ["TopMetal2", 3140.60, 387.12], ["TopMetal2", 3140.60, 447.12], ["TopMetal2", 3140.60, 507.12], ["TopMetal2", 3140.60, 567.12],
  ["TopMetal2", 3140.60, 627.12], ["TopMetal2", 3140.60, 687.12], ["TopMetal2", 3140.60, 747.12], ["TopMetal2", 3140.60, 807.12],
  ["TopMetal2", 3140.60, 867.12], ["TopMetal2", 3140.60, 87.12], ["TopMetal2", 3140.60, 927.12], ["TopMetal2", 3140.60, 987.12],
]
sources.VDDA = [
  ["TopMetal2", 1.00, 275.36],
]
sources.VSSA = [
  ["TopMetal2", 1.00, 287.36],
]

# scan
# The flow replaces every flip-flop by a scan flip-flop, stitches the top's own two chains and passes the
# partitions' chains through, with lockup latches where a chain changes clock tree.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement, and the RTL ties the top's own scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open on the low phase, between the reference, APB and core trees"

[[allow]]
what = "unread_input"
names = ["s_apb_paddr[0]", "s_apb_paddr[1]"]
reason = "registers are word-aligned and the interface ignores the two low address bits"

# clock-domain crossings
# Requests, acknowledges and flags pass through two-stage synchronisers, and the data of each handshake is
# held in its own domain until the acknowledge returns, so the far side takes it on the synchronised request.
[[crossing]]
scheme = "synchroniser"
from = ["u_aa_lookup.sweep_busy", "u_apb_regs.access_req", "u_apb_regs.config_req", "u_apb_regs.core_hold", "u_apb_regs.pll_req", "u_core_regs.access_ack", "u_core_regs.access_done", "u_core_regs.config_ack", "u_pll.LOCK", "u_pll_ctrl.pll_ack"]
reason = "handshake requests and acknowledges, the sweep flag, the core hold and the PLL's lock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.pll_write", "u_apb_regs.pll_wdata", "u_apb_regs.access_write", "u_apb_regs.access_wdata", "u_apb_regs.access_index", "u_apb_regs.access_addr", "u_apb_regs.config_data", "u_apb_regs.config_addr"]
reason = "APB payloads held until acknowledged, taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.access_rdata", "u_pll_ctrl.bypass_reg", "u_pll_ctrl.div_reg", "u_pll_ctrl.en_reg"]
to = ["u_apb_regs.prdata"]
reason = "read data held until the request falls, taken on the synchronised acknowledge"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn", "u_rst_ctrl.u_core_reset_sync.q", "u_rst_ctrl.u_ref_reset_sync.q"]
reason = "asserted asynchronously and released through the reset synchronisers of rst_ctrl"

# In shift, test_mode routes the raw resets past the synchronisers (design review R5), and the tester holds
# them released.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "reset bypass of test mode, held released during shift"

# The die is over 10,000 cells, and a release runs the kit's main rules alone there, so the extra rules,
# which take over an hour on one core at this size, are left out of every run too.
[decks]
extra_rules = false
