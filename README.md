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
and the east column, and the north partitions' nets along the horizontal channel to the vertical one (`make top-picture`
writes it from the final report).

## Status

Second pass, at RTL freeze. `make signoff` has built both levels from a clean clone to GDS and run the sign-off
of each and the project's checks (runs part-08 and top-10). The partition is signed off: **SIGNOFF PASS** on
its ECO's database. The top is not: @@TOPVERDICT@@ Every miss stands in signoff/pending with its figure, or
below with its reason. The figures come from the runs named in the table (records in runs/), on the RTL of
commit 87de2f4, which is frozen; part-08 and top-10 ran the flows of commit 1557948. Later RTL changes need a
reason from a report, a review finding or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sample rate, all 24 channels | at least 96 Msps | 96.000 Msps | bench `test=workload` |
| bench, 11 runs against the model | all pass | all pass at both levels, and on both levels' netlists from every start (gatesim) | part-08, top-10 |
| mutants caught | 85% of 30, 70% of 20 in control logic | top @@TOPMUT@@, partition 27 of 30 and 15 of 20 | part-08, top-10 |
| coverage, lines and branches | 90% | top @@TOPCOV@@, partition 98.2% and 98.6% | part-08, top-10 |
| estimate to correction, lookup | 8 and 10 cycles | held by the RTL's assertions in every run | bench `test=contention` |
| partition size | about 18,000 cells | 34,217 at synthesis (4,014 flip-flops), 41,399 after the tree | part-08 |
| top's own size | about 12,000 cells | @@TOPSYNTH@@ at synthesis, 20,087 after the tree | top-10 |
| partition outline, utilization | about 1.5:1, at most 56% after the tree | 1451.04 x 967.68 um (1.50:1), 54.88% after the tree | part-08 |
| top outline, channels | about 1.3:1, channels at most 40 um | 3141.60 x 2373.84 um (1.32:1), 39.84 and 37.80 um | top-10 |
| partition timing, all corners and modes | no setup or hold miss | setup +0.124 ns, hold +0.086 ns (slack 36 of 36) | part-08 |
| top timing | no setup or hold miss | @@TOPTIMING@@ | top-10 |
| scan chains | 10, at most 1,500 flip-flops each | @@SCAN@@ | part-08, top-10 |
| clock insertion, flat | at most 5.1 ns | 3.866 to 4.512 ns at slow, 1.760 to 2.231 ns at fast | top-10 |
| clock skew, flat | at most 0.8 ns | 0.646 ns at slow, 0.471 ns at fast | top-10 |
| static IR drop | 1.5% in each level | partition 0.074%; top @@TOPIR@@ | part-08, top-10 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (27 checks); top @@TOPSIGNOFF@@ | part-08, top-10 |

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
  trees are aligned to the core's for shift (port skew in shift 0.62 ns against 4.57 ns).
- The project's own checks, each seen to fail on a bad input (runs/checks-01 to checks-03): the floorplan
  check, the scan shift of every chain, the four-state reset simulation, flat timing of both routed levels,
  clock insertion and skew measured flat, utilization, and the off-grid check that stands in for one DRC
  rule.
- Coverage, the four-state reset simulation and the placed partition's scan shift run in CI.

## Open

@@OPEN@@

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
| `make check-timing`, `make check-clock`, `make check-utilization`, `make check-offgrid` | flat timing, clock insertion and skew, utilization of the routed levels, the kit's off-grid SRAM shapes in the top's GDS; `make check-cases` and `make check-sim-cases` their bad inputs |
| `make model-check` | the reference model against the packets the generator sent |
| `make cases` | regenerates tests/cases from the generator |

From a clean clone of commit b5abdda with an empty HOME, the test command took 18 min 32 s and exited 0 on
this machine while a sign-off run and a flow shared it.

The documents are in doc/: the specification, the interface (ports, buses, registers), the design review and
the integration notes.
