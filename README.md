# Gemmiform-DEMOD

Gemmiform-DEMOD is the 24-channel Bluetooth LE Coded (S=2, S=8) and IEEE 802.15.4 demodulator of the
concentrator ASIC, built on IHP SG13G2 at 120 MHz. The top `demod_top` holds the PLL (a black box), the sample
input and router, the frequency-drift tracker, the access-address lookup over two 256x64 SRAMs, the packet
buffer over two 512x32 SRAMs with its AXI4-Stream output, and the APB3 register file. The hardened partition
`demod_part` is placed four times and demodulates six channels each, with a correlator bank of six lanes, an
8-state soft Viterbi decoder and a framer, over three SRAMs of its own.

![routed top](doc/images/top_routed.png)

The routed top of run top-21 (the closing run of `make signoff`, see Status), as the flow's final report
draws it: the four partitions above the strip, the PLL in the south-west corner, the top's logic and SRAMs in
the strip and the east column, and the north partitions' nets along the horizontal channel to the vertical
one (`make top-picture` writes it from the final report).

## Status

Release 1.2 is the design and flows of commit 4e0d732 (with commit 4fc6cab, which removes the views row from
signoff/pending), and replaces release 1.1 (commit 1985401), on the RTL of commit 87de2f4, which is frozen.
The partition's timing views carry every arc as a table over the transitions at its pins, with the
partition's own derates folded into the setup and hold arcs, and the top's balance, its ECO and the views
check read the clock latency at each pin's transition. Every partition clock pin has a driver of its own.
The port budgets are measured for each placement (`make budgets`), the top's hand-off Liberty times its
interfaces against the forwarded clocks, the hand-off carries the SPEF that sign-off extracted, the
testbench follows the specification's CORDIC, the packet buffer has a full-load run (`make check-load`), and
`make signoff`'s runs have content stamps.

**Release 1.2 is signed off.** `make signoff NUM_CORES=8` in a clean clone of commit 4e0d732, with the locked
limits beside it, ran uninterrupted for 1 h 55 min and exited 0 (runs part-14 and top-21): **SIGNOFF PASS**
for `demod_part` (28 checks) and for `demod_top` (29), and every project check passed: flat timing of both
modes at slow and fast with the forwarded clocks' budgets, the views against flat timing at all four
placements, flat clock insertion and skew, the partition's tree alone, utilization, the four-state reset
simulation, the scan shift of the partition's chains and of all ten chains on the routed top, and the
full-load run. `make release` then ran in the same clone on commit 4fc6cab: SIGNOFF PASS in both release
runs (29 and 30 checks) and the hand-off written and read back (run release-04). The clean run before it, of
commit c96f786 (runs part-13 and top-20), passed everything but flat clock insertion at slow (5.641 ns),
which commit 4e0d732 fixed at its cause (runs/top-20). Every figure below comes from the run named beside it.
CI (`.ci/run`, with an empty HOME) passed; see Use.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sample rate, all 24 channels | at least 96 Msps | 96.000 Msps | testbench `test=workload` |
| testbench, 12 runs against the model | all pass | all pass at both levels, and on both levels' netlists from every start (gatesim) | part-14, top-21 |
| offset estimate against the model | one of the model's listed values, within 64 units where the tracker's feedback leaves them open | exact in `test=acquisition` and `test=decisions`; listed values in the other runs except 61 packets of eight runs, 1 to 7 units outside and within 64 units of the model's, printed in each bench log | part-12, top-18 (RTL and bench unchanged since) |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 26 of 30 and 17 of 20, partition 27 of 30 and 15 of 20 | part-14, top-21 |
| coverage, lines and branches | 90% | top 98.3% and 97.8%, partition 98.2% and 98.6% | part-14, top-21 |
| packet buffer at full load | drops only as the drop rule demands | 32 of 32 pages at the peak, 14 drops as the rule demands, 0 it forbids, 10 packets delivered and matched | top-21 (`make check-load`) |
| estimate to correction, lookup | 8 and 10 cycles | held by the RTL's assertions in every run | testbench `test=contention` |
| partition size | about 18,000 cells | 34,217 at synthesis (4,014 flip-flops), 41,633 placed | part-14 |
| top's own size | about 12,000 cells | 15,195 at synthesis, 21,265 placed after the ECO | top-21 |
| partition outline, utilization | about 1.5:1, at most 56% after the tree | 1451.04 x 967.68 um (1.50:1), 55.16% routed | part-08 (outline), part-14 |
| top outline, channels | about 1.3:1, channels at most 40 um | 3141.60 x 2373.84 um (1.32:1), 39.84 and 37.80 um | top-10 (unchanged since) |
| partition timing, all corners and modes | no setup or hold miss | setup +0.124 ns, hold +0.086 ns | part-14 |
| top timing, all corners and modes | no setup or hold miss | sign-off setup +0.112 ns, hold +0.061 ns; flat setup +0.112 ns, hold +0.059 ns, forwarded clocks' budgets met (setup +0.191 ns at `m_axis_tready`, hold +0.174 ns at the sample inputs, the least) | top-21 |
| partition views against flat timing | latency within 0.05 ns, arrival and required within 0.10 ns, at every placement | latency within 0.028 ns, arrival within 0.074 ns, required within 0.046 ns, at every placement at slow and fast | top-21 |
| partition port budgets | each group's slack at every placement | positive setup and hold slack for every group at every placement, both modes at slow and fast, alone, on the views and flat (tables in the integration notes) | part-14, top-21 (`make budgets`) |
| scan chains | 10, at most 2,000 flip-flops each | top's own 1,482 and 1,468, partition's 1,986 and 1,985; all ten shift on the routed top, every bit as in the chain reports | part-14, top-21 |
| clock insertion, flat | at most 5.1 ns | 4.574 to 4.994 ns at slow, 2.029 to 2.277 ns at fast | top-21 |
| clock skew, flat | at most 0.8 ns | 0.420 ns at slow, 0.249 ns at fast | top-21 |
| static IR drop | 1.5% in each level | partition 0.074%; top 0.166% (with each partition at 38.38 mW, estimate) | part-14, top-21 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (28, release 29); top SIGNOFF PASS (29, release 30) | part-14, top-21, release-04 |

## Closed

- The specification (with the measured areas, outlines and the RTL freeze), the interface, the design review
  table and the integration notes, with the partitions' port budgets measured at every placement.
- The reference model, whose discriminator follows the specification's CORDIC bit for bit, the stimulus
  generator and the twelve-run testbench, which passes against the model at both levels and on the
  gate-level netlists; the mutant and coverage bars at both levels; the full-load run of the packet buffer
  (design review R4).
- Both flows from synthesis to GDS with their own floorplan, grid, pin, scan, clock-tree, antenna and repair
  hooks; the partition's abstract and timing views written from its routed database one corner a session,
  as tables over the transitions at its pins; `make handoff`; `make release`; and `make signoff` with
  content stamps on its runs.
- The scripted ECOs against sign-off's parasitics: the partition's, and the top's in three rounds, the first
  two balancing the routed core tree on the extraction at each partition's own clock pin transition, then
  repairing both modes and hold at the forwarded clocks' output ports, the third repairing both modes only.
  The ECO buffers SRAM outputs at 95% of their capacitance limit, leaves the clock network to the tree, and
  takes the non-default rule off the two north partitions' clock nets alone.
- Sign-off of both levels in one uninterrupted `make signoff` from a clean clone: SIGNOFF PASS for
  `demod_part` and `demod_top` (runs part-14 and top-21), and both release runs (release-04).
- Flat timing of both routed levels in both modes at slow and fast, with the interface's budgets against the
  forwarded clocks; the partition's views against flat timing at all four placements; flat clock insertion
  and skew at slow and fast; utilization; the scan shift of every chain; and the four-state reset simulation
  (run top-21).
- The top's hand-off Liberty times the sample, stream and ready interfaces against the forwarded clocks,
  checked in a consuming OpenSTA session against flat timing, and the hand-off carries the SPEF that sign-off
  extracted.
- The project's own checks, each seen to fail on a bad input (runs/checks-01, checks-02 and the cases of
  `make check-cases`, `make check-sim-cases` and `make check-load-cases`).
- Coverage, the four-state reset simulation and the placed partition's scan shift run in CI.

## Open

- The offset field is compared exactly only where the tracker is off; 61 packets of eight runs lie 1 to 7
  units outside the model's listed values, within the 64 units that remain the bound there.
- The hand-off's interface arcs are measured from flat timing, so the consuming session checks their form
  and currency rather than an independent characterization. The scan ports, `test_mode` and the unread
  `s_apb_paddr[1:0]` have no arc (the shift mode is timed on the netlist and SPEF with its own constraints),
  and the APB interface and resets are not in the consuming session.
- The top's hold repair drives `u_part3/up_credit`'s 1,660 um channel net with a delay cell, which leaves
  2.53 ns of transition at the partition's pin at slow. It passes sign-off and the views check (the views'
  grid reaches 3.0 ns), and a buffer ahead of the delay cell was not tried.
- The timer counts two tree nets over its fanout limit of 8 (32 and 11, by the loads' `fanout_load`), which
  sign-off counts at 7 and 6 pins and passes; the ECO leaves them to the tree.
- The north partitions' clock drivers stand at the vertical channel's mouth, since the channels hold no rows
  and no supply, so their pins see more transition than the south pins; the views follow each pin's
  transition.
- A second `make signoff` reruns the base runs of extraction, slack and electrical, which fail by design
  before each ECO.
- The mutant, coverage and offset figures rest on the frozen RTL and the testbench, unchanged since runs
  part-12 and top-18; the port registers' skew in shift (0.325 ns) was last measured in run top-16.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the IHP SG13G2
kit, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and KLayout's module.

| Command | What it does |
|---|---|
| `make -j3 ci NUM_CORES=5` | the test command, as CI runs it: lock, design, bench, mutants and coverage of both levels, the four-state reset simulation, and beside them the partition to placement with its floorplan check and the check's bad cases, its scan shift, early sign-off and views, the top's synthesis, floorplan and early sign-off |
| `make bench` | signoff's lock, design, bench, mutants and coverage at both levels |
| `make signoff NUM_CORES=8` | both levels from a clean checkout to GDS, the partition's sign-off of extraction, slack and electrical, its ECO and its full sign-off, beside it the top on the ECO's views, the top's three ECO rounds, each against sign-off's parasitics of the database before it, the top's full sign-off and the project's checks (1 h 55 min on this machine in run top-21, outside CI); a second invocation redoes only the sign-off runs and stages whose inputs changed in content, the base runs of extraction, slack and electrical, and the checks |
| `make release` | after `make signoff`, the release runs of both levels and the hand-off |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, the SPEF that sign-off extracted and SDC of both routed levels and the PLL's views, in build/handoff, and the consuming timing session of the top's Liberty (`make check-handoff-sta`) |
| `make budgets` | the worst slack of each partition port group at every placement, the partition alone, the top on the views and flat, both modes at slow and fast, written into the integration notes |
| `make check-load` | the packet buffer at full load, maximum-length packets on all 24 channels with the stream held back (outside CI; `make check-load-cases` its bad inputs) |
| `make part-gds`, `make top-gds` | each level to GDS (also `-cts`, `-grt`, `-route`, `-final`); `make part-eco` the partition's ECO, `make top-eco`, `make top-eco2` and `make top-eco3` the top's three rounds |
| `make check-scan`, `make check-reset-x` | the scan shift of every chain (`SCAN_TOP=demod_top` for the top), the four-state reset simulation |
| `make check-timing`, `make check-clock`, `make check-views`, `make check-utilization` | flat timing, clock insertion and skew, the partition's views against flat timing, utilization of the routed levels; `make check-cases` and `make check-sim-cases` their bad inputs |
| `make model-check` | the reference model against the packets the generator sent |
| `make cases` | regenerates tests/cases from the generator |

From a clean clone of commit e7d0d80 (release 1.2's code, with the integration notes of the closing run) with an
empty HOME, `.ci/run` took 12 min 24 s and exited 0 on this machine, beside the end of the release run, and
from a clean clone of commit ed70300 (the README's CI line before this one) it took 13 min 43 s and exited 0.
Later commits change the README only.

The documents are in doc/: the specification, the interface (ports, buses, registers), the design review and
the integration notes.
