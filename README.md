# Gemmiform-DEMOD

Gemmiform-DEMOD is the 24-channel Bluetooth LE Coded (S=2, S=8) and IEEE 802.15.4 demodulator of the
concentrator ASIC, built on IHP SG13G2 at 120 MHz. The top `demod_top` holds the PLL (a black box), the sample
input and router, the frequency-drift tracker, the access-address lookup over two 256x64 SRAMs, the packet
buffer over two 512x32 SRAMs with its AXI4-Stream output, and the APB3 register file. The hardened partition
`demod_part` is placed four times and demodulates six channels each, with a correlator bank of six lanes, an
8-state soft Viterbi decoder and a framer, over three SRAMs of its own.

![routed top](doc/images/top_routed.png)

The routed top of run top-08, as the flow's final report draws it: the four partitions above the strip, the
PLL in the south-west corner, the top's logic and SRAMs in the strip and the east column.

## Status

First full pass, and RTL freeze. Both levels are built from synthesis to GDS, and each has been through the
full `signoff run` once. Neither is signed off: every miss stands in signoff/pending with its figure, or below
with its reason. The figures come from the runs named in the table (records in runs/), on the RTL of commit
87de2f4, which is frozen, the partition's flow of commit 73b0138 and the top's flow of commit cab8151. Later
RTL changes need a reason from a report, a review finding or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sample rate, all 24 channels | at least 96 Msps | 96.000 Msps | bench `test=workload` |
| bench, 11 runs against the model | all pass | all pass at both levels, and on both levels' netlists from every start (gatesim) | part-07, top-08 |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 26 of 30 and 17 of 20, partition 27 of 30 and 15 of 20 | `make bench` |
| coverage, lines and branches | 90% | top 98.3% and 97.7%, partition 98.3% and 98.6% | `make bench` |
| estimate to correction, lookup | 8 and 10 cycles | held by the RTL's assertions in every run | bench `test=contention` |
| partition size | about 18,000 cells | 34,217 at synthesis (4,014 flip-flops), 41,475 routed | part-07 |
| top's own size | about 12,000 cells | 15,204 at synthesis (2,950 flip-flops), 20,658 routed | top-08 |
| partition outline, utilization | about 1.5:1, at most 56% after the tree | 1451.04 x 967.68 um (1.50:1), 54.7% after the tree, 54.95% routed | part-07 |
| top outline, channels | about 1.3:1, channels at most 40 um | 3141.60 x 2373.84 um (1.32:1), 39.84 and 37.80 um | top-08 |
| partition timing, all corners and modes | no setup or hold miss | met after the ECO (slack 36 of 36) | part-07 |
| top timing | no setup or hold miss | setup -2.375 ns through a lockup latch, hold -0.175 ns (func, fast), shift hold -3.365 ns | top-08 |
| scan chains | 10, at most 1,500 flip-flops each | top's own 1,484 and 1,466; partition's 1,986 and 1,985; every chain shifts | part-07, top-08 |
| clock insertion, flat | at most 5.1 ns | 3.619 to 4.527 ns at slow, 1.718 to 2.245 ns at fast | top-08 |
| clock skew, flat | at most 0.8 ns | 0.907 ns at slow, 0.527 ns at fast | top-08 |
| static IR drop | 1.5% in each level | partition passes (`ir`); top 19.34% on one rail stub under `u_part0` | part-07, top-08 |
| sign-off | SIGNOFF PASS at both levels | partition: 27 checks pass, electrical fails (one slew); top: 20 pass, 10 fail (see Open) | part-07, top-08 |

## Closed

- The specification (with the measured areas, outlines and the RTL freeze), the interface, the design review
  table and the integration notes.
- The reference model, the stimulus generator and the eleven-run testbench, which passes against the model at
  both levels and on the gate-level netlists; the mutant and coverage bars at both levels.
- Both flows from synthesis to GDS with their own floorplan, grid, pin, scan, clock-tree, antenna and repair
  hooks, the partition's scripted ECO against sign-off's parasitics, the partition's abstract and timing views
  written from its routed database one corner a session, and `make handoff`, `make signoff`.
- The project's own checks, each seen to fail on a bad input (runs/checks-01 and checks-02): the floorplan
  check, the scan shift of every chain, the four-state reset simulation, flat timing of both routed levels,
  clock insertion and skew measured flat, and utilization.
- Coverage, the four-state reset simulation and the placed partition's scan shift run in CI.

## Open

- Top timing (signoff/pending `demod_top:slack`): setup through the lockup latches in functional mode, hold at
  the PLL's control pins at fast, and the reference and APB registers against each other in shift, where the
  shift clock reaches the trees up to 4.6 ns apart (`demod_top:clocks`, port skew).
- Top slew and load on the strip's long nets to the four partitions (`demod_top:electrical`).
- The top's rows abut the partitions, which gives two routing shorts, 368 LVS faults and most DRC markers
  along the partitions' edges, and an unfed rail stub with a 19.34% drop (`demod_top:routing`, `lvs`, `drc`,
  `ir`); a gap of one row at every partition edge is the fix. 6,144 off-grid Metal1 pin shapes inside the
  north-east partition (`demod_top:drc`) are not diagnosed yet.
- The top's sign-off ran before the partition's ECO had passed, so `levels` fails; structure and crossings
  failed in that run for want of listings, which a rerun of those two checks passes.
- Flat skew of 0.907 ns at slow against 0.8: the partitions' registers arrive about 0.3 ns after the top's.
- One memory input in the partition 0.011 ns over its slew limit (`demod_part:electrical`).
- The partition holds 3,971 scan flip-flops in two chains of 1,986 and 1,985 against 1,500
  (`floorplan_chain_length`): a third chain per partition or fewer flip-flops is a plan decision.
- `make signoff` has not been run end to end from a clean checkout; each of its steps has been run by hand
  in this pass, in the order it gives.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the IHP SG13G2
kit, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make -j3 ci NUM_CORES=5` | the test command, as CI runs it: lock, design, bench, mutants and coverage of both levels, the four-state reset simulation, and beside them the partition to placement with its floorplan check and the check's bad cases, its scan shift, early sign-off and views, the top's synthesis, floorplan and early sign-off |
| `make bench` | signoff's lock, design, bench, mutants and coverage at both levels |
| `make signoff` | both levels to GDS, the partition's sign-off, ECO and sign-off again, the top's sign-off and the project's checks (hours, outside CI) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both routed levels and the PLL's views, in build/handoff |
| `make part-gds`, `make top-gds` | each level to GDS (also `-cts`, `-grt`, `-route`, `-final`); `make part-eco` the partition's ECO |
| `make check-scan`, `make check-reset-x` | the scan shift of every chain (`SCAN_TOP=demod_top` for the top), the four-state reset simulation |
| `make check-timing`, `make check-clock`, `make check-utilization` | flat timing, clock insertion and skew, utilization of the routed levels; `make check-cases` and `make check-sim-cases` their bad inputs |
| `make model-check` | the reference model against the packets the generator sent |
| `make cases` | regenerates tests/cases from the generator |

From a clean clone of commit c1ac015 with an empty HOME, the test command took 19 min 11 s and exited 0 on
this machine while two sign-off runs shared it.

The documents are in doc/: the specification, the interface (ports, buses, registers), the design review and
the integration notes.
