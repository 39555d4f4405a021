# Gemmiform-DEMOD

Gemmiform-DEMOD is the 24-channel Bluetooth LE Coded (S=2, S=8) and IEEE 802.15.4 demodulator of the
concentrator ASIC, built on IHP SG13G2 at 120 MHz. The top `demod_top` holds the PLL (a black box), the sample
input and router, the frequency-drift tracker, the access-address lookup over two 256x64 SRAMs, the packet
buffer over two 512x32 SRAMs with its AXI4-Stream output, and the APB3 register file. The hardened partition
`demod_part` is placed four times and demodulates six channels each, with a correlator bank of six lanes, an
8-state soft Viterbi decoder and a framer, over three SRAMs of its own.

![placed top](doc/images/top_placed.png)

The placed top of run top-07 (cells green, the hub's up-bus capture registers red, keep-outs hatched).

## Status

Trial netlist: the full RTL of both levels passes the self-checking testbench against the reference model,
and both levels are synthesized and placed on their floorplans. Nothing is routed and nothing is signed off.
The figures come from the runs named in the table (records in runs/), on the RTL of commit 87de2f4 and
the flow of commit 5a95a3f. Figures at placement use ideal clocks and placement parasitics, so they are
estimates of the final timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sample rate, all 24 channels | at least 96 Msps | 96.000 Msps | bench `test=workload` |
| bench, 9 runs against the model | all pass | all pass at both levels (44 to 52 s) | `make bench` |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 80% and 85%, partition 70% and 75% | `make bench` |
| estimate to correction, lookup | 8 and 10 cycles | held by the RTL's assertions in every run | bench `test=contention` |
| partition size | about 18,000 cells | 34,220 cells (4,014 flip-flops, 2,172 buffers) | part-05 |
| top's own size | about 12,000 cells | 15,204 cells (2,950 flip-flops, 1,261 buffers) | top-07 |
| partition outline | about 1.5:1 at 56% | 1329.60 x 888.30 um (1.50:1), 59.0% at placement | part-05 |
| top outline, channels | about 1.3:1, channels at most 40 um | 2898.72 x 2215.08 um (1.31:1), 39.84 and 37.80 um | top-07 |
| setup at slow_1p08V_125C, placed | WNS no worse than -0.42 ns | partition +0.010 ns, top -0.044 ns | part-05, top-07 |
| hold at placement, ideal clocks | repaired after the tree | partition -0.495 ns, top -0.293 ns | part-05, top-07 |
| scan chains | 10, at most 1,500 flip-flops each | partition chains of 1,986 and 1,985 | part-05 |
| clock insertion and skew | 5.1 ns, 0.8 ns | not measured (no clock tree yet) | |
| static IR drop | 1.5% in each level | not measured | |
| sign-off | SIGNOFF PASS at both levels | not run beyond lock, design, bench, mutants and the early checks | |

## Closed

- The specification, the interface, the design review table (R1 to R14 and S1 to S4) and the integration notes.
- The reference model and the stimulus generator, whose check decodes every packet the generator sent.
- The full RTL of both levels, the nine-run testbench passing against the model, constraints by mode, and
  both flows through placement with their own floorplan, grid, pin, scan and repair hooks.

## Open

- The partition holds 4,014 flip-flops, so its two scan chains exceed 1,500 (signoff/pending
  `floorplan_chain_length`). A third chain per partition or a smaller framer is needed.
- The partition's area is 1.5 times the plan's, and its utilization at placement is 59.0% against 56% after
  the tree (`floorplan_utilization`). The outline grows again at RTL freeze.
- Mutants: 24 of 30 caught at the top and 21 of 30 in the partition, against 26 (`demod_top:mutants`,
  `demod_part:mutants`). The survivors, listed there, need runs that observe them.
- The hypothesis tests add capture range only beyond about 375 kHz, where six lanes give no threshold, so no
  packet of the test cases is found through them, and their lanes' sums leave mutants alive.
- Clock trees, routing, GDS, the full sign-off, flat timing, coverage, the scan shift and four-state reset
  simulations are the next work (the first full pass).

## Use

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with the IHP SG13G2
kit, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make -j3 ci NUM_CORES=5` | the test command, as CI runs it: lock, design, bench and mutants of both levels, and beside them the partition to placement with its floorplan check and the check's bad cases, its early sign-off and views, the top's synthesis, floorplan and early sign-off |
| `make bench` | signoff's lock, design, bench and mutants at both levels |
| `make model-check` | the reference model against the packets the generator sent |
| `make cases` | regenerates tests/cases from the generator |
| `make part-place`, `make top-place` | each level through placement (also `-synth`, `-floorplan`, `-cts`) |

The documents are in doc/: the specification, the interface (ports, buses, registers), the design review and
the integration notes.
