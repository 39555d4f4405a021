include = "signoff/demod_part.limits.toml"
design = "designs/demod_part.json"

# the routed partition, or its ECO (-D variant=eco)
[vars]
variant = "base"

[files]
synth = "build/part/results/ihp-sg13g2/demod_part/base/1_2_yosys.v"
odb = "build/part/results/ihp-sg13g2/demod_part/$variant/6_final.odb"
gds = "build/part/results/ihp-sg13g2/demod_part/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_part.shift.sdc"]

# the top takes 60% of the period for the wire between its register and the partition's
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 30

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop by a scan flip-flop and stitches the two chains after placement"

# the top's bench runs the partition in place, so the PLL's model stands in its simulation
[[macro]]
name = "demod_pll"
model = ["model/pll_test_pkg.sv", "model/demod_pll_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# reset and test inputs
# The top's reset synchroniser releases rst_n on the core clock, so the partition takes it as a timed
# asynchronous reset of every flip-flop, whose release set_max_delay bounds in each mode.
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "released on clk by the top's reset synchroniser, release timed by set_max_delay"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the plan's port list carries test_mode to each partition, whose reset bypass sits at the top, so nothing inside reads it"

# the partition at its own ports, with up credits withheld from its first packet beat, a slot whose block 2
# waits for its coding behind two other slots' tracebacks (part_coding), and six slots whose lookup requests
# queue while two of them end at a bad CI, answered 1 to 6 cycles late (part_lookup), and six slots whose
# 802.15.4 packets end together while credits are held back for 200 cycles, which must not hold the intake, or
# for 3,000, which must (part_ends)
[[extra_bench]]
top = "part_tb"
files = ["tb/part_tb.sv"]
plusargs = ["+hold=20000", "+hold=2000", "+case=part_coding +hold=0", "+case=part_lookup +hold=0 +latest=6",
            "+case=part_ends +hold=200 +most_wait=10", "+case=part_ends +hold=3000"]
