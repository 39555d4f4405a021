# Gemmiform-DEMOD

Gemmiform-DEMOD is the 24-channel Bluetooth LE Coded (S=2, S=8) and IEEE 802.15.4 demodulator of the
concentrator ASIC, built on IHP SG13G2 at 120 MHz. The top `demod_top` holds the PLL (a black box), the sample
input and router, the frequency-drift tracker, the access-address lookup over two 256x64 SRAMs, the packet
buffer over two 512x32 SRAMs with its AXI4-Stream output, and the APB3 register file. The hardened partition
`demod_part` is placed four times and demodulates six channels each, with a correlator bank of six lanes, an
8-state soft Viterbi decoder and a framer, over three SRAMs of its own.

![routed top](doc/images/top_routed.png)

The routed top of run top-10 (`make signoff` from a clean clone), as the flow's final report draws it: the
four partitions above the strip, the PLL in the south-west corner, the top's logic and SRAMs in the strip
and the east column, and the north partitions' nets along the horizontal channel to the vertical one
(`make top-picture` writes it from the final report).

## Status

Run top-14 (records in runs/) was the first `make signoff` on the flows since top-10, in a clean clone of
commit 4a367ae: the partition again signed off with part-08's figures to the last digit, and its release run
passed; the top's sign-off on its ECO had no drc, clocks or electrical miss left (the NW.b1 and M2.b markers
are gone, setup +0.028 ns at slow) but hold in shift at five APB input endpoints (-0.019 ns at slow to
-0.057 ns at fast), and the project's checks found the stream outputs' hold against `stream_clk` missed
by 0.753 ns, the flat clock insertion at 5.392 ns and skew at 0.905 ns at slow, and the partitions' views
off flat timing by up to 0.094 ns of clock latency. The top's ECO now runs in two rounds with hold repair at
the forwarded clocks' ports (commit 0d71dc1); a `make signoff` of that commit in a clean clone is the
closing run. Until it lands, the table below gives the figures of runs part-08 and top-10, and release 1.0
has not been made. CI (`.ci/run`, with an empty HOME) passed on commit 0d71dc1 in 712 s.

Second pass, at RTL freeze. `make signoff` has built both levels from a clean clone to GDS and run the
sign-off of each and the project's checks (runs part-08 and top-10). The partition is signed off:
**SIGNOFF PASS** on its ECO's database. The top is not. The `make signoff` run printed SIGNOFF FAIL for it
(24 checks passed; clocks failed on one register's clock slew, and levels on a pending row that the
partition's pass had emptied), and a second run of the command on the same databases, with signoff/pending
brought up to date, printed SIGNOFF OPEN (26 checks pass; drc, slack, clocks and electrical are open). Every
miss stands in signoff/pending with its figure, or below with its reason. The figures come from the runs
named in the table (records in runs/), on the RTL of commit 87de2f4, which is frozen; part-08 and top-10 ran
the flows of commit 1557948. Since then the top's rows stop six sites from the partitions' sides
(flow/top/rows.tcl), which no run has used yet, and the off-grid check has been withdrawn (runs/top-10). Later RTL changes need a reason from a report, a review
finding or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sample rate, all 24 channels | at least 96 Msps | 96.000 Msps | bench `test=workload` |
| bench, 11 runs against the model | all pass | all pass at both levels, and on both levels' netlists from every start (gatesim) | part-08, top-10 |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 26 of 30 and 17 of 20, partition 27 of 30 and 15 of 20 | part-08, top-10 |
| coverage, lines and branches | 90% | top 98.3% and 97.8%, partition 98.2% and 98.6% | part-08, top-10 |
| estimate to correction, lookup | 8 and 10 cycles | held by the RTL's assertions in every run | bench `test=contention` |
| partition size | about 18,000 cells | 34,217 at synthesis (4,014 flip-flops), 41,399 after the tree | part-08 |
| top's own size | about 12,000 cells | 15,195 at synthesis, 20,087 after the tree | top-10 |
| partition outline, utilization | about 1.5:1, at most 56% after the tree | 1451.04 x 967.68 um (1.50:1), 54.88% after the tree | part-08 |
| top outline, channels | about 1.3:1, channels at most 40 um | 3141.60 x 2373.84 um (1.32:1), 39.84 and 37.80 um | top-10 |
| partition timing, all corners and modes | no setup or hold miss | setup +0.124 ns, hold +0.086 ns (slack 36 of 36) | part-08 |
| top timing | no setup or hold miss | setup -0.646 ns at slow (8 endpoints), hold -0.057 ns (func, fast, one sample input) and -0.380 ns (shift, slow, 35 endpoints at the APB inputs and the PLL request); flat: setup -0.015 ns, functional hold met, shift hold -0.349 ns | top-10 |
| scan chains | 10, at most 1,500 flip-flops each | top's own 1,484 and 1,466; partition's 1,986 and 1,985; all ten shift on the routed top | part-08, top-10 |
| clock insertion, flat | at most 5.1 ns | 3.866 to 4.512 ns at slow, 1.760 to 2.231 ns at fast | top-10 |
| clock skew, flat | at most 0.8 ns | 0.646 ns at slow, 0.471 ns at fast | top-10 |
| static IR drop | 1.5% in each level | partition 0.074%; top 0.165% (with each partition at 38.38 mW) | part-08, top-10 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (27 checks); top SIGNOFF OPEN (26 pass; drc, slack, clocks, electrical pending) | part-08, top-10 |

## Closed

- The specification (with the measured areas, outlines and the RTL freeze), the interface, the design review
  table and the integration notes.
- The reference model, the stimulus generator and the eleven-run testbench, which passes against the model at
  both levels and on the gate-level netlists; the mutant and coverage bars at both levels.
- Both flows from synthesis to GDS with their own floorplan, grid, pin, scan, clock-tree, antenna and repair
  hooks; the partition's scripted ECO against sign-off's parasitics, which buffers each load and driver that
  sign-off puts over its limit; the partition's abstract and timing views written from its routed database
  one corner a session; `make handoff`; and `make signoff`, run end to end from a clean clone.
- The partition: SIGNOFF PASS in run part-08, DRC with the kit's extra rules and LVS included.
- The top's rows stop a row short of the partitions, which cleared its routing shorts, LVS edge faults and
  IR drop (0.165% against 19.34%); the PLL's reference pin is kept off the tree, and the reference and APB
  trees are aligned to the core's for shift (port skew in shift 0.69 ns against 4.57 ns in top-08).
- The project's own checks, each seen to fail on a bad input (runs/checks-01 and checks-02): the floorplan
  check, the scan shift of every chain, the four-state reset simulation, flat timing of both routed levels,
  clock insertion and skew measured flat, and utilization.
- Coverage, the four-state reset simulation and the placed partition's scan shift run in CI.

## Open

- Top timing (signoff/pending `demod_top:slack`): setup -0.646 ns at slow from the lookup's SRAM read register
  `u_aa_lookup.u_aa0.rdata[11]` to the down bus's `dn_data[9]` (8 endpoints), hold up to -0.057 ns at one
  sample input, and in shift hold -0.380 ns at the APB inputs and from `u_apb_regs.pll_req` into the reference
  domain's synchroniser (35 endpoints). Flat (`flat_timing`): setup -0.015 ns on the same path, functional
  hold met, shift hold -0.349 ns. The flow times the functional mode alone.
- Top slew, load and fanout (`demod_top:electrical`): 10, 6 and 1 pins over, on the strip's long nets and the
  shared lines to the four partitions; the flow repairs on its own estimate.
- The top's ECO against sign-off's parasitics in both modes (`make top-eco`, flow/top/eco.tcl) is written and
  repairs on its own estimate, but its incremental global route had not ended after 35 minutes in one thread
  (run top-09), so it has no routed result and `make signoff` leaves it out.
- One register's clock slew, 246 ps at typ against 150 (`demod_top:clocks`).
- Top DRC (`demod_top:drc`): 256 NW.b1 markers along the partitions' east edge, where the partitions' and the
  top's edge cells reach 0.24 um outside their rows in N-well; the rows now stop six sites from the
  partitions' sides, which is committed but not yet run. One M2.b marker under `u_part1`'s pin zone is not
  diagnosed.
- Flat skew met in top-10 (0.646 ns) but not in top-09 (1.080 ns) with the same hooks: the tree's balance
  reads the global routes' estimate, and one branch of top-09 came out 0.6 ns early once routed; the
  partition's views of part-07 gave 0.34 ns less clock latency than its flat tree. A balance on the routed
  parasitics is missing.
- The partition holds 3,971 scan flip-flops in two chains of 1,986 and 1,985 against 1,500
  (`floorplan_chain_length`): a third chain per partition or fewer flip-flops is a plan decision.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the IHP SG13G2
kit, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and KLayout's module.

| Command | What it does |
|---|---|
| `make -j3 ci NUM_CORES=5` | the test command, as CI runs it: lock, design, bench, mutants and coverage of both levels, the four-state reset simulation, and beside them the partition to placement with its floorplan check and the check's bad cases, its scan shift, early sign-off and views, the top's synthesis, floorplan and early sign-off |
| `make bench` | signoff's lock, design, bench, mutants and coverage at both levels |
| `make signoff NUM_CORES=7` | both levels from a clean checkout to GDS, the partition's sign-off of extraction, slack and electrical, its ECO and its full sign-off, beside it the top on the ECO's views, the top's full sign-off and the project's checks (about three hours on this machine, outside CI) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both routed levels and the PLL's views, in build/handoff |
| `make part-gds`, `make top-gds` | each level to GDS (also `-cts`, `-grt`, `-route`, `-final`); `make part-eco` the partition's ECO, `make top-eco` the top's (see Open) |
| `make check-scan`, `make check-reset-x` | the scan shift of every chain (`SCAN_TOP=demod_top` for the top), the four-state reset simulation |
| `make check-timing`, `make check-clock`, `make check-utilization` | flat timing, clock insertion and skew, utilization of the routed levels; `make check-cases` and `make check-sim-cases` their bad inputs |
| `make model-check` | the reference model against the packets the generator sent |
| `make cases` | regenerates tests/cases from the generator |

From a clean clone of commit 530aa88 with an empty HOME, the test command took 17 min 4 s and exited 0 on
this machine while a sign-off run shared it (18 min 32 s for commit b5abdda beside a flow as well).

The documents are in doc/: the specification, the interface (ports, buses, registers), the design review and
the integration notes.
