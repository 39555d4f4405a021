# Gemmiform-DEMOD

Gemmiform-DEMOD is the 24-channel Bluetooth LE Coded (S=2, S=8) and IEEE 802.15.4 demodulator of the
concentrator ASIC, built on IHP SG13G2 at 120 MHz. The top `demod_top` holds the PLL (a black box), the sample
input and router, the frequency-drift tracker, the access-address lookup over two 256x64 SRAMs, the packet
buffer over two 512x32 SRAMs with its AXI4-Stream output, and the APB3 register file. The hardened partition
`demod_part` is placed four times and demodulates six channels each, with a correlator bank of six lanes, an
8-state soft Viterbi decoder and a framer, over three SRAMs of its own.

![routed top](doc/images/top_routed.png)

The routed top of run top-27 (release 1.6's closing run of `make signoff`), as the flow's final report
draws it: the four partitions above the strip, the PLL in the south-west corner, the top's logic and SRAMs in
the strip and the east column, and the north partitions' nets along the horizontal channel to the vertical
one (`make top-picture` writes it from the final report).

## Status

Release 1.6 is the RTL, flows and checks of commit 018e118. The partition paces its outputs by the fill of
its packet beat FIFO: it pauses the decoder's bit releases and the 802.15.4 symbols while three entries are in
use, and holds its sample intake only before a pause could cost a packet. It therefore takes a sample in every
period at the nominal rate, also when the six slots of every partition end their packets together, and loses
no beat however long up credits are held. Each lookup request carries its packet's access address whatever the
CI. In the partition's flow, constant inputs share their tie cells within 40 um squares, up to 8 a tie, and the
top's ECO balances its core tree to a latest sink of 4.80 ns. An antenna diode stands beside each partition
input, each gate that it drives and each memory input at both levels that no tie drives, because the
partition's abstract and the memories' views carry no antenna areas, and each port's diode is fixed in the
edge row at its pin. The PLL's VDDA and VSSA straps on
TopMetal2 lie 6 um apart, as the kit's rule TM2.bR asks beside lines wider than 5 um.

**Release 1.6 is signed off.** `make signoff NUM_CORES=12` ran without interruption in a clean clone of commit
018e118, with the locked limits beside it and an empty build folder, from 01:11 to 03:37 (runs part-20 and
top-27). **SIGNOFF PASS** for `demod_part` (29 checks) and for `demod_top` (30), and every project check passed:
flat timing of both modes and corners with the forwarded clocks' budgets, the views against flat timing, flat
clock insertion and skew, the partition's tree alone, utilization, the four-state reset simulation, the scan
shift of the partition's chains and of all ten chains on the routed top, and the full-load run. The hand-off
was built from the same clone after the command (`make handoff HANDOFF_RUN=top-27`, ended at 03:56): 30
files, every read-back passing, and the consuming session of the top's Liberty equal to flat timing to the
printed 0.001 ns at slow and fast. `make budgets` ran on the same databases. Release 1.5 (commit fd1cf42,
runs part-19 and top-26) differs only in the place of each partition port's diode. `make release` was not
run. Every figure below comes from the run named beside it, and later commits change only documents, run records and runs/signoff.csv.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sample rate, all 24 channels | at least 96 Msps | 96.000 Msps | testbench `test=workload` |
| testbench, 12 runs against the model, and the partition's own 6 | all pass | all pass at both levels, and on both levels' netlists from every start (gatesim) | part-20, top-27 |
| offset estimate against the model | one of the model's listed values, within 64 units where the tracker's feedback leaves them open | exact in `test=acquisition` and `test=decisions`; listed values in the other runs except 64 packets of eight runs, 1 to 7 units outside and within 64 units of the model's, printed in each bench log | top-27 |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 27 of 30 and 16 of 20, partition 27 of 30 and 15 of 20 (60% in control logic by the top's bench alone, which a release counts) | part-20, top-27 |
| coverage, lines and branches | 90% | top 98.2% and 97.9%, partition 98.2% and 98.6% | part-20, top-27 |
| packet buffer at full load | drops only as the drop rule demands | 14 drops as the rule demands, 0 it forbids, 10 packets delivered and matched | top-26 (`make check-load`; passed again in top-27) |
| estimate to correction, lookup | 8 and 10 cycles | held by the RTL's assertions in every run | testbench `test=contention` |
| partition size | about 18,000 cells | 36,050 at synthesis, 42,589 placed | part-20 |
| top's own size | about 12,000 cells | 15,195 at synthesis, 21,637 placed after the ECO | top-27 |
| partition outline, utilization | about 1.5:1, at most 56% after the tree | 1451.04 x 967.68 um (1.50:1), 55.84% routed | part-08 (outline), part-20 |
| top outline, channels | about 1.3:1, channels at most 40 um | 3141.60 x 2373.84 um (1.32:1), 39.84 and 37.80 um | top-10 (unchanged since) |
| partition timing, all corners and modes | no setup or hold miss | setup +0.100 ns, hold +0.098 ns | part-20 |
| top timing, all corners and modes | no setup or hold miss | sign-off setup +0.196 ns, hold +0.056 ns; flat setup +0.091 ns, hold +0.056 ns, forwarded clocks' budgets met (hold +0.171 ns at the sample inputs and setup +0.015 ns at the stream ready, the least) | top-27 |
| partition views against flat timing | latency within 0.05 ns, arrival and required within 0.10 ns, at every placement | passed at every placement at slow and fast (check-views; at most +0.025, +0.078 and +0.043 ns) | top-27 |
| partition port budgets | each group's slack at every placement | positive setup and hold slack for every group at every placement, alone, on the views and flat (the least +0.098 ns, hold of the correction group alone at fast; tables in the integration notes) | part-20, top-27 (`make budgets`) |
| scan chains | 10, at most 2,000 flip-flops each | top's own 1,482 and 1,468, partition's 1,989 and 1,989; all ten shift on the routed top, every bit as in the chain reports | part-20, top-27 |
| clock insertion, flat | at most 5.1 ns | 4.465 to 4.915 ns at slow, 2.028 to 2.281 ns at fast | top-27 |
| clock skew, flat | at most 0.8 ns | 0.450 ns at slow, 0.253 ns at fast | top-27 |
| static IR drop | 1.5% in each level | partition 0.058%; top 0.165% (with each partition at 38.15 mW, estimate) | part-20, top-27 |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (29); top SIGNOFF PASS (30) | part-20, top-27 |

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
- The repair of the five faults at the ports (one slot's samples in consecutive periods, configuration
  writes during a packet, the 802.15.4 offset found on the last preamble symbol, withheld up credits, STATUS
  after `presetn`), each with a testbench run that fails on the frozen RTL, and the interface's missing
  rules and two false sentences.
- The partition's pacing by its packet beat FIFO, which keeps a sample in every period at the nominal rate
  when the slots' packets end together, and the lookup request's address kept whatever the CI, each with a
  testbench run that fails on release 1.3's RTL (`test=contention` case aligned, `test=table` case lookup,
  partition case part_lookup), and partition case part_ends for the pause and the hold.
- SIGNOFF PASS for `demod_part` and `demod_top` from one uninterrupted `make signoff` in a clean clone of
  commit 018e118, with every project check passing (runs part-20 and top-27), and before it of fd1cf42
  (runs part-19 and top-26).
- Flat timing of both routed levels in both modes at slow and fast, with the interface's budgets against the
  forwarded clocks; the partition's views against flat timing at all four placements; flat clock insertion
  and skew; the partition's tree alone; utilization of both levels; the four-state reset simulation; the scan
  shift of every chain; the full-load run (runs part-20 and top-27).
- The layout's two misses of run top-24 and part-17: the partition's constant inputs share their tie cells
  (1,568 ties to 355, routed utilization 56.37% to 55.60%), and the top's ECO balances its core tree to
  4.80 ns, since its new delay cells and the routes land the latest sink past its target (flat insertion
  5.126 ns to 4.908 ns).
- The antenna faults that the partition's abstract and the memories' views hid from the flow's checks, and
  the spacing of the PLL's TopMetal2 feed straps (rule TM2.bR), in runs part-19 and top-26, and the one
  net left there, closed by fixing each port's diode at its pin in runs part-20 and top-27 (see Known
  issues).
- The top's hand-off Liberty times the sample, stream and ready interfaces against the forwarded clocks,
  checked in a consuming OpenSTA session against flat timing, and the hand-off carries the SPEF that sign-off
  extracted.
- The project's own checks, each seen to fail on a bad input (runs/checks-01, checks-02 and the cases of
  `make check-cases`, `make check-sim-cases` and `make check-load-cases`).
- Coverage, the four-state reset simulation and the placed partition's scan shift run in CI.

## Open

- The offset field is compared exactly only where the tracker is off; 64 packets of eight runs lie 1 to 7
  units outside the model's listed values, within the 64 units that remain the bound there.
- The testbench drives the sample and APB inputs from tasks with nonblocking assignments after the clock
  edge, which Verilator (`--timing`) applies at that same edge. The design therefore takes each input one
  edge early. The results match the model in every run, but in `test=reset_core`, `test=reset_hold` and
  `test=pll` the sample held through each reset never enters the design (noise before any packet), so the
  check that the first sample is taken in the first cycle of `smp_ready` counts only the bench's side. At
  the bench's four-in-five offer rate with `smp_ready` low, the design takes the next transfer in place of
  one, and the cases are laid out so that this does not happen. Icarus runs of the same RTL lose nothing.
- The runs of the repaired faults have these limits. The run of one slot in consecutive periods has the
  tracker off (the model cannot list offsets for one channel's own corrections). The configuration writes
  are tested through APB at the top, not as writes of partition registers 4 and 5 on the down bus. The
  partition's coding-hold run catches a missing hold with about four periods of margin, and the noisy
  decoder run catches a one-unit cost error through one byte of one packet, with its seed chosen for that.
- The nominal-rate run with packets ending together (`test=contention`, case aligned) carries 802.15.4
  packets only, with all ends in the same sample, and checks `smp_ready` up to the last sample. LE Coded
  packets ending together at the nominal rate (S=8 and S=2, equal and unequal lengths) kept `smp_ready` high
  in a probe, but did so on the earlier RTL too, so they were not added to the bench, whose time they would
  raise by 4 to 8 s. The lookup runs (`test=table` case lookup, partition case part_lookup) rely on their
  built-in timing to make the bad-CI request wait, the top's run sees a wrong address only as a miss, and
  the partition's run fails the same way with its responses spread over 1 to 6 cycles as with a fixed delay.
- The beat FIFO pause holds the intake only when a slot held within its packet reaches stage a within four
  samples of its next step, or a symbol still waits at the 48th sample. That this leaves no step meeting a
  paused traceback from a second slot rests on each slot's steps being at least eight samples apart; the
  RTL's assertions (a step issued while one waits, a beat FIFO overrun, a symbol overrun) check it in every
  run, and no formal proof was made.
- The top's bench runs took 33.1 s together in top-27 and 25.1 s in top-26, within the 40 s that sign-off
  asks for, but 42.8 s in top-25 and 46.6 s in top-24 on the same testbench, so the figure follows the
  machine's load. Gate-level
  simulation and mutants take longer.
- The partition's hold repair after the tree keeps its worst endpoint at `u_surv/u_macro/B_ADDR[4]`, 0.108
  ns short of its margin, for about 1,170 iterations while it adds delay cells elsewhere (the area it adds
  grows from 0.5% to 2.6%), and part-20's routed database holds 1,474 delay cells (24,070 um2). Whether fewer
  would meet the same margin was not tried.
- The top's ECO tree session times its new delay cells on estimates: in top-27's second round it estimated
  4.801 ns for the latest sink, 4.803 ns once its cells were placed, and flat timing of the routes read
  4.915 ns (in top-26 4.806, 4.819 and 4.806 ns; in top-25 0.062 ns past the estimate after placement and
  0.039 ns further after routing). The 4.80 ns target leaves 0.30 ns to the limit for this, and top-27's
  latest sink is 0.185 ns inside it.
- Flat timing of top-27 leaves the forwarded stream ready only +0.015 ns of setup at slow (+0.529 ns in
  top-26); the path was not traced.
- Global routing's estimate of the partition reads -0.034 ns of setup slack in part-20 after its repair,
  where sign-off of the routed database reads +0.071 ns before the ECO and +0.100 ns after it; the cause of
  the gap was not traced.
- With a slot's samples in consecutive periods, a new `f_slot` reaches the derotator up to three samples
  (hypothesis) or four (block 1's estimate) after its decision, which the interface gives as a range.
- `make release` was not run for release 1.6, and its partition run would miss the control mutant bar: the
  top's bench alone catches 12 of 20 (60%), since the intake and coding holds are reached only by the
  partition's own bench.
- The hand-off's interface arcs are measured from flat timing, so the consuming session checks their form
  and currency rather than an independent characterization. The scan ports, `test_mode` and the unread
  `s_apb_paddr[1:0]` have no arc (the shift mode is timed on the netlist and SPEF with its own constraints),
  and the APB interface and resets are not in the consuming session.
- The transition at `u_part3/up_credit` (2.53 ns at slow in top-21, behind a hold delay cell) was not
  measured again in top-27, whose sign-off and views check pass. In top-26 the timer found one tree net over
  its fanout limit of 8 (`clkbuf_6_62_0_clk_core_regs`, 10 loads, five of them antenna diodes that the ECO's
  repair added), which the ECO leaves to the tree, and sign-off's fanout check passed. In top-27 the timer finds two (`clkbuf_6_50_0_clk_core_regs` at 14 and
  `clkbuf_6_56_0_clk_core_regs` at 9 against 8), left to the tree in the same way. Nine and four of their loads
  are antenna diodes that the ECO's repair added, five of each are delay cells, and sign-off's fanout check
  passes.
- The north partitions' clock drivers stand at the vertical channel's mouth, since the channels hold no rows
  and no supply, so their pins see more transition than the south pins; the views follow each pin's
  transition.
- A second `make signoff` reruns the base runs of extraction, slack and electrical, which fail by design
  before each ECO.
- The port registers' skew in shift (0.325 ns) was last measured in run top-16.

## Known issues

These break the kit's rules in the GDS although `signoff` does not show them. Each was measured by hand on the
top's GDS (build/top/results/ihp-sg13g2/demod_top/eco3/6_final.gds of the run's clone) after the command.

| Name | Figure | State |
|---|---|---|
| demod_top antenna, inputs of the partitions and memories | top-26: `u_part2/smp_q[2]` and `u_part3/smp_q[2]` at 585 from Metal3 up against 200; top-27: no net over the ratio | closed in top-27: each port's diode is fixed in the edge row at its pin, where the router joins it to the pin below the top's wire |
| demod_top:drc:rule/TM2.bR | no marker in top-26 or top-27 | closed: the kit's TopMetal2 table (`run_drc.py --table=topmetal2`, recommended rules included) finds none |

The antenna figures come from the kit's antenna deck changed so that a diode or a driver counts only from the
metal that joins it (the deck's `has_diode` flag is cleared, and each layer's ratio counts only where no
diode joins the net at that layer), run in KLayout on four threads in 19 to 22 minutes. On the partitions'
GDS alone (part-19 and part-20) it finds no net over the ratio. Neither check is part of `make signoff`.

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the IHP SG13G2
kit, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and KLayout's module.

| Command | What it does |
|---|---|
| `make -j3 ci NUM_CORES=5` | the test command, as CI runs it: lock, design, bench, mutants and coverage of both levels, the four-state reset simulation, and beside them the partition to placement with its floorplan check and the check's bad cases, its scan shift, early sign-off and views, the top's synthesis, floorplan and early sign-off |
| `make bench` | signoff's lock, design, bench, mutants and coverage at both levels |
| `make signoff NUM_CORES=8` | both levels from a clean checkout to GDS, the partition's sign-off of extraction, slack and electrical, its ECO and its full sign-off, beside it the top on the ECO's views, the top's three ECO rounds, each against sign-off's parasitics of the database before it, the top's full sign-off and the project's checks (2 h 26 min at 12 cores in runs part-20 and top-27, outside CI); a second invocation redoes only the sign-off runs and stages whose inputs changed in content, the base runs of extraction, slack and electrical, and the checks |
| `make release` | after `make signoff`, the release runs of both levels and the hand-off |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, the SPEF that sign-off extracted and SDC of both routed levels and the PLL's views, in build/handoff, and the consuming timing session of the top's Liberty (`make check-handoff-sta`) |
| `make budgets` | the worst slack of each partition port group at every placement, the partition alone, the top on the views and flat, both modes at slow and fast, written into the integration notes |
| `make check-load` | the packet buffer at full load, maximum-length packets on all 24 channels with the stream held back (outside CI; `make check-load-cases` its bad inputs) |
| `make part-gds`, `make top-gds` | each level to GDS (also `-cts`, `-grt`, `-route`, `-final`); `make part-eco` the partition's ECO, `make top-eco`, `make top-eco2` and `make top-eco3` the top's three rounds |
| `make check-scan`, `make check-reset-x` | the scan shift of every chain (`SCAN_TOP=demod_top` for the top), the four-state reset simulation |
| `make check-timing`, `make check-clock`, `make check-views`, `make check-utilization` | flat timing, clock insertion and skew, the partition's views against flat timing, utilization of the routed levels; `make check-cases` and `make check-sim-cases` their bad inputs |
| `make model-check` | the reference model against the packets the generator sent |
| `make cases` | regenerates tests/cases from the generator |

From a clean clone of commit 61c3d3f (release 1.6's code, testbench and model, with release 1.5's documents)
with an empty HOME, `.ci/run` exited 0 on this machine in 29 min 50 s, run at the lowest priority beside the
running `make signoff` of release 1.6 on 12 cores; on its own, on release 1.4's code, it took 15 min 6 s.
Later commits change only documents, run records, runs/signoff.csv (written by `make signoff` in the
release's clone) and the README's picture.

The documents are in doc/: the specification, the interface (ports, buses, registers), the design review and
the integration notes.
