Gemmiform-DEMOD specification
=============================

Gemmiform-DEMOD is the gateway demodulator of the concentrator ASIC. It receives 24 channels of Bluetooth LE
Coded (S=2 and S=8) and IEEE 802.15.4 O-QPSK from the channelizer as time-multiplexed complex samples, finds
and decodes packets on every channel, and delivers them to the SoC's DMA over a 32-bit AXI4-Stream. It is built
on IHP SG13G2 at 120 MHz in two levels. The top ``demod_top`` holds the shared units, four SRAMs and the PLL.
The hardened partition ``demod_part`` is built once and placed four times as ``u_part0`` to ``u_part3``, and
each partition demodulates six channels. The ports, buses and registers are specified in Gemmiform-DEMOD
interface, and the findings against this plan are kept in Design review.

Size
----

The plan is 18,000 cells in each partition and 12,000 in the top, 84,000 in all, with 16 SRAMs. The correlator
lane count ``LANES`` (6 to 12) is the sizing parameter. It is set after the first synthesis to bring the
partition nearest 18,000 cells. The first synthesis gave 37,802 cells at ``LANES`` = 8 and 33,568 at 6, and
``LANES`` was set to 6. The partition synthesis below was made after the framer's per-slot estimates were
moved into ``u_ctx`` and its synchronization was amended. The plan's 18,000 cells was an estimate that the
correlator lanes alone (12,118 cells at six lanes) exceed. Scan, the clock tree and repair account for the
growth after synthesis. The counts measured at each stage are recorded in the run records.

.. list-table:: Measured size
   :header-rows: 1

   * - Level
     - Stage
     - Cells
     - Standard-cell area (um2)
     - Run
   * - partition
     - synthesis
     - 34,217 (4,014 flip-flops)
     -
     - part-10
   * - partition
     - after the clock tree
     - 41,252
     - 631,226
     - part-07
   * - partition
     - after the clock tree
     - 41,399
     - 633,496
     - part-08
   * - top logic without the partitions
     - synthesis
     - 15,195
     -
     - top-16
   * - top logic without the partitions
     - after the clock tree
     - 20,019
     - 353,178
     - top-08
   * - top logic without the partitions
     - after the clock tree
     - 20,087
     - 353,939
     - top-10

Data flow
---------

The channelizer delivers one sample per transfer at up to one a cycle, 96 Msps in all (0.8 a cycle). Tag ``c``
goes to partition ``c mod 4`` as slot ``c div 4``. Each partition therefore receives 24 Msps, one sample every
five cycles, and each slot one sample every 30 cycles, in the nominal order. A partition's datapath is shared by its six slots in turn,
and each slot's state is held in the context memory and in per-slot registers.

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``smp_in``
     - core
     - Input registers at the west edge, tag check, two-entry skid buffer, registered ``smp_ready``
   * - ``smp_router``
     - core
     - Shared sample bus to the four partitions, a credit count of eight for each
   * - ``drift_tracker``
     - core
     - Combines up to four frequency estimates a cycle into the common correction, sent on dedicated lines
   * - ``aa_lookup``
     - core
     - Access-address hash and four-way compare over ``u_aa0`` and ``u_aa1``, round-robin over the
       partitions, table writes in cycles without a lookup, table sweep after each core reset
   * - ``down_bus``
     - core
     - Down-bus register, lookup responses ahead of configuration beats
   * - ``pkt_buffer``
     - core
     - Packet assembly in 32-word pages over ``u_pkt0`` and ``u_pkt1``, completion queue, AXI4-Stream drain
   * - ``apb_regs``
     - APB
     - APB3 slave, register file, pending flags and resend of the configuration
   * - ``core_regs``
     - core
     - Core side of the register handshake, configuration of the core units and partitions
   * - ``pll_ctrl``
     - ref
     - EN, BYPASS and DIV registers driving the PLL, loaded together on one ``ref_clk`` edge
   * - ``rst_ctrl``
     - all
     - Reset synchronizers, lock synchronizer, core reset causes, test bypass muxes

.. list-table:: Partition units
   :header-rows: 1

   * - Unit
     - Function
   * - ``derotator``, ``discriminator``
     - Phase of each sample, the phase step less the slot correction and the common correction, the 4-bit soft
       value, and a frequency estimate every 64 samples of a slot
   * - ``correlator_bank``
     - ``LANES`` lanes, each a 32-term correlation a cycle, over a window register file of the newest 32 soft
       values of each slot and older values at chip stride from ``u_hist``
   * - ``viterbi``
     - 8-state soft-decision decoder of the rate-1/2 code, path metrics in ``u_ctx``, survivors in ``u_surv``
   * - ``framer``
     - Per-slot synchronization and framing for both protocols, dewhitening, CRC-24 and FCS, lookup requests,
       packet data and end messages
   * - ``part_ctrl``
     - Input FIFO with credit return, sample schedule, memory port arbitration, up-bus arbiter, down-bus decode,
       pin-zone registers

Correlator tests
----------------

A lane runs one 32-term test a cycle, so a partition runs ``5 x LANES`` tests per sample. The 21 protocol tests
(the sixteen 802.15.4 chip sequences, the LE Coded preamble, the two S=8 and the two S=2 coded-bit pairs) run
on every sample. The remaining tests are hard-decision tests of the two preambles with a threshold ``h``, run
only while the slot searches. A frequency offset shifts every soft value by the same amount, which a soft test
of a balanced pattern does not see until the values saturate at the 4-bit limit. A hard test whose threshold
sits at the shifted centre still sees the full pattern, and each pair of hypotheses therefore widens the
capture range by one soft-value step (1024 phase units, 62.5 kHz at 4 Msps).

.. list-table:: Tests per sample
   :header-rows: 1

   * - ``LANES``
     - Tests
     - Hypotheses
     - LE thresholds
     - 802.15.4 thresholds
   * - 6
     - 30
     - 9
     - +-1, +-2, +3
     - +-1, +-2
   * - 8
     - 40
     - 19
     - +-1 to +-5
     - +-1 to +-4, +5
   * - 10
     - 50
     - 29
     - +-1 to +-7, then +7 again
     - +-1 to +-7
   * - 12
     - 60
     - 39
     - +-1 to +-7, then +7 and -8 repeated
     - +-1 to +-7, then +7 and -8 repeated

Thresholds are clamped to the 4-bit range, and lanes beyond ten add no new hypothesis. A threshold of -8 gives
the constant sum of the weights (0 for ``le_pre``, 3 for ``zb[0]``) and detects nothing. At ``LANES`` = 6 the LE
thresholds reach 187 kHz and the 802.15.4 thresholds 125 kHz beyond what the soft tests already capture.

Sample schedule
---------------

Each sample of a partition takes one period of five cycles, phases 0 to 4, counted by a free-running counter in
``part_ctrl``. A sample starts only in phase 0, and not while the framer holds the intake (see Decoder). The
SRAM wrappers register read data beside the macro, and a
read issued in cycle ``t`` is usable from cycle ``t+2``.

.. list-table:: ``u_ctx`` port table
   :header-rows: 1

   * - Phase
     - Access
   * - 0
     - front end reads word 0 of the slot starting now
   * - 1
     - decoder reads word 1 (path metrics) of the slot of its step
   * - 2
     - decoder writes word 1 of the step read in the previous period
   * - 3
     - framer reads or writes words 2 and 3 (per-slot estimates and the frozen offset)
   * - 4
     - front end writes word 0 of the sample of the previous period

The framer also uses phases 1 and 2 in periods where the decoder takes no step, and ``part_ctrl`` grants them.
An estimate arrives in phase 0, and the framer takes it into its store in phase 4 of that period, after any
symbol timing of the same cycle, because when a slot's samples come in consecutive periods that timing belongs
to the sample before the estimating one. The store writes both in the next period, which starts no decoder
step, so both writes land within that period. Words 2 and 3 alternate as the
store of a slot's latest estimate. At the symbol timing the word that holds the latest one is frozen with
``fc`` in its upper half, and the end message reads it once.

The phase of a sample comes from an 8-step CORDIC, two steps a cycle, which ends in phase 3 of the sample's
period. Its word 0 is therefore written in phase 4 of the next period. Two samples of one slot may start in consecutive
periods, and the second then reads a word 0 that is one sample old. A bypass register in the discriminator
holds the newer word and replaces the read data in that case. A decoder step of one slot follows the previous
one by 8 (S=2) or 32 samples of that slot, which is 40 or 160 cycles when they come in consecutive periods.
Block 2's first S=2 step uses the metrics of the 8th sample after block 1's last step, which wait in the slot's
``centre`` register when the coding is not yet known, and is issued once the coding is known and block 1 has
left the decoder, by the 15th sample. The next step can then follow it in the next period, and a bypass in the
decoder covers two steps in consecutive periods.

.. list-table:: ``u_hist`` port table
   :header-rows: 1

   * - Cycle from the sample's start
     - Access
   * - 1 to 3
     - three reads of older soft values at chip stride, eight values to a word
   * - 4
     - free
   * - 5 (phase 0 of the next period)
     - write of the new soft value, with bit mask

Each slot keeps two rings of 32 soft values, one for each sample parity, in eight words of its 85-word region
(slot ``s`` at word ``85 s`` rounded up to a multiple of eight, word ``4p + w`` for parity ``p``). Entry
``j = (n mod 64) / 2`` of a ring is nibble ``j mod 8`` of word ``j / 8``. A stride-2 view needs the 16 values of
one parity older than the window, which lie in at most three of the four words of that ring. The other 77 words
of each region are not used.

Decoder
-------

The decoder keeps path metrics as costs, 0 for the best state, in eight unsigned 8-bit fields of word 1. Branch
metrics keep bits 9 to 2 of the correlator's values. After each step the smallest cost is subtracted and
results saturate at 255. A block starts from cost 0 in state 0 and 255 elsewhere. Survivor bits of slot ``s``
fill words ``32 s`` to ``32 s + 31`` of ``u_surv``, a ring of 128 steps at four steps a word. When a slot has 32
undecided steps, the decoder traces back 32 steps from the best state (the lowest on a tie) and releases the
oldest eight bits. At the last step of a block it traces back from state 0 and releases all remaining bits. A
bit is therefore released at most 31 steps after the step that produced it. The next step of a slot is held
until the bits that its traceback releases have left, and the framer has them before that step. The 16 header bits of block 2
are all released by step 41, and block 2 has at least 43 steps. Releases wait while packet beats cannot leave,
so these bounds are in steps, not in time.

The framer paces its outputs by the fill of its four-entry packet beat FIFO. While three entries are in use,
the traceback releases no bits and 802.15.4 nibbles wait, so the one bit already released can still take the
last entry. Such a pause only delays outputs, and the sample intake keeps running while credits come back as
the top returns them. The framer holds the intake only before a pause can harm a packet, and every slot's
samples are then only delayed. The hold rises when a sample reaches stage a while the pause lasts, and either
its slot is held within its packet for the bits of its traceback and its next step is at most four samples
away, or its 802.15.4 nibble still waits at the 48th sample of the next symbol. Three periods empty the
pipeline, so no step meets a paused traceback from a second slot and no nibble is overrun. The hold lasts while
the pause does, and once the pipeline is empty until no slot within its packet waits for its bits. The
intake is also held while block 2's first S=2 step waits for the coding from the 10th sample after block 1's
last step, so that the step leaves by the 15th.

Round trips
-----------

Cycles count clock edges from the launching register to the capturing register.

.. list-table::
   :header-rows: 1

   * - Step
     - Estimate to correction
     - Lookup
   * - partition output register launches
     - 0
     - 0 (beat 0), 1 (beat 1)
   * - top input register
     - 1
     - 2
   * - top processing
     - tracker 2 and 3
     - arbitration, hash and SRAM address 3, read data registered 4
   * - correction or down-bus register
     - 4
     - 5 (compare, result into the down-bus register)
   * - partition input register
     - 5
     - 6
   * - derotator applies
     - 6
     -

An estimate waits at most two cycles behind a lookup on its partition's up bus, 8 cycles in all. A lookup waits
at most three cycles for the other partitions, 9 cycles in all, because a partition sends at most one lookup in
any five cycles. With one outstanding lookup per partition, a second channel of the same partition would wait
for the first response, up to 14 cycles (Design review, S4). Each slot can therefore have one lookup
outstanding, and responses carry the slot. Configuration beats do not delay a response.

Resets
------

What a reset of one domain alone does is specified in Gemmiform-DEMOD interface (Clocks and resets). The core
reset has three causes (``rst_n``, loss of lock, ``CTRL.CORE_HOLD``), and all three also hold
``stream_reset_n`` low to let the DMA's stream port see every core reset. The reference-domain registers that
drive the PLL are reset synchronously by ``rst_n`` alone. Their outputs then change only on a ``ref_clk`` edge
and meet the setup and hold of the PLL.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode
     - Period
   * - ``clk_core``
     - generated on ``u_pll/CLKOUT``, 3 x ``clk_ref``
     - func
     - 8.333 ns
   * - ``clk_ref``
     - port ``ref_clk``
     - func
     - 25 ns
   * - ``clk_apb``
     - port ``pclk``
     - func
     - 20 ns, asynchronous to the others
   * - ``clk_scan``
     - port ``ref_clk``, through the PLL bypass
     - shift
     - 40 ns

In ``shift`` mode ``test_mode`` is 1 and ``scan_en`` is a timed input. ``test_mode`` forces the PLL's BYPASS pin
to 1, so ``clk_scan`` reaches the whole core tree through the PLL, and a test clock mux gives the APB domain the
same clock. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable driven by ``scan_en``.
``sample_clk`` and ``stream_clk`` are copies of ``clk_core`` for the channelizer and the DMA, taken from the tree
so that their edges stand near the mean arrival at the registers, against which the port budgets count.

Setup closes at slow_1p08V_125C with 5% OCV and 250 ps of uncertainty, hold at fast_1p32V_m40C with 50 ps. The
clock tree from ``u_pll/CLKOUT`` to every core register, inside the partitions too, has at most 5.1 ns of
insertion delay and 0.8 ns of skew, measured flat by a project script.

Partition port budgets
----------------------

The top gets 60% of the period for the path from a top register to a partition port and from a partition port
to a top register, 0.6 x 8.333 = 5.0 ns, which covers the register's clock-to-output, the wire across the
channel and its buffers. The partition gets the remaining 3.33 ns for the path from its port to its pin-zone
register (or from that register to its port), less the setup time and uncertainty. Every partition input
therefore has an input delay of 5.0 ns and every output an output delay of 5.0 ns in the partition's
constraints, counted from the mean clock arrival at the partition's registers.

Floorplan
---------

Partition
~~~~~~~~~

The partition core is 1451.04 x 967.68 um (1.50:1), 3,023 Metal2 pitches (0.48 um) by 256 rows (3.78 um), so
that mirrored copies stay on the track grid. ``u_hist`` and ``u_surv`` sit flush with the north edge in R0,
their pins (all on the south edge of the macro) facing the logic, ``u_surv`` at the inner end nearest the
vertical channel. ``u_ctx`` sits flush with the south edge at the outer end, mirrored (MX) so its pins face
north. The pin zone takes the south edge at the inner end, clear of the TopMetal1 stripes, whose via stacks
cover Metal2 on the edge's rail.

The plan's outline, 1209.60 x 805.14 um, was sized for about 350,000 um2 of synthesized cells. The outline
follows the measured area. The routed partition of run part-06 held 617,888 um2 of standard cells, and the
repair margins that sign-off called for add about 3%, about 635,000 um2. At 55%, which leaves room under the
56% limit, that needs 1,154,000 um2 of free area, and with the macros and their halos a core of about
1,404,000 um2, which at 1.5:1 gives the outline above. After the tree the cells took 54.7% of the free area in
run part-07 and take 54.88% in run part-08.

.. list-table:: Partition area
   :header-rows: 1

   * - Item
     - Size
     - Area (um2)
   * - core
     - 1451.04 x 967.68
     - 1,404,142
   * - ``u_hist`` with 10 um halos on its two inner sides
     - 426.64 x 201.34
     - 85,900
   * - ``u_surv`` with halos
     - 712.83 x 146.97
     - 104,764
   * - ``u_ctx`` with halos
     - 794.48 x 74.36
     - 59,077
   * - free for standard cells
     -
     - 1,154,401
   * - at 56% utilization
     -
     - 646,465
   * - standard cells after the tree (part-08)
     -
     - 633,496 (54.88%)
   * - standard cells routed, with shared tie cells and antenna diodes (part-20)
     -
     - 644,665 (55.84%)

Utilization is the standard-cell area (without fill, decap and taps) over the core area less the macro
footprints and halos, measured by the project scripts ``make part-check`` (at placement) and
``make check-utilization`` (on the routed levels). Constant inputs share their tie cells within squares of 40 um, up to the
Liberty's default fanout of 8 a tie, which in part-20 leaves 355 ties for 1,577 constant inputs.

The partition's abstract and the memories' views carry no antenna areas, so neither the top's router nor its
antenna check counts the gates behind a partition input or the metal of a memory's own pins. Before global
routing, an antenna diode (sg13g2_antennanp) is therefore placed beside each input port, beside each gate that
a port drives, and beside each memory input that no tie cell drives: 144 and 301 diodes in part-20, 2,422 um2.
The diode of each port is fixed in the edge row at its pin before legalization, so that the router joins it
to the pin on the pin's layer or close above it, below the layer of a top wire that reaches the pin.

Signals use Metal1 to Metal5. The grid uses Metal5 stripes over the SRAMs, which cross their Metal4 supply pins, a second grid of Metal5
stripes over the core (2.0 um wide, 37.8 um pitch, set between the rows' rails because Metal5 runs parallel to
them and cannot join them directly), and TopMetal1 stripes, which are the partition's supply pins.

Top
~~~

The die follows from the partition outline, the channels, the strip and the east column, and is
3141.60 x 2373.84 um (1.32:1) for the partition above. The partitions form a 2 x 2 array above a south strip
370.44 um tall. ``u_part0`` (south-west) and ``u_part2`` (north-west) are placed R0, and ``u_part1``
(south-east) and ``u_part3`` (north-east) MY, which turns all four pin zones towards the vertical channel. The
vertical channel is 39.84 um wide and the horizontal channel 37.80 um. An east column of 190.08 um contains
``apb_regs`` and the stream output stage. After the tree the cells of the top take 33.67% of the core that the
partitions, channels, SRAMs and the PLL ring leave free (run top-10). The rows of the top stop one row
(3.78 um) short of the partition array and six sites (2.88 um) short of its sides. This keeps the rails, wells
and diffusion of the top away from those of a partition at its edge.

The strip contains, from west to east:

- the PLL with its 30 um keep-out ring
- a 30 um gap for ``ref_clk``
- ``u_aa0`` on the south edge (MX) and ``u_aa1`` above it (R0), face to face with a 40 um band for the read
  registers and compare
- the hub around the mouth of the vertical channel
- ``u_pkt0`` and ``u_pkt1`` side by side on the south edge (MX) against the east column, next to the stream
  output and APB logic.

The east end of the lookup banks lies 315 um from the mouth of the channel, where the down bus leaves for all
four partitions. With the banks at the east end of the strip (run top-10), the read registers lay up to
1,470 um from the channel, and the path from them to the down bus missed setup by 0.646 ns. Centred under the
mouth (run top-11), the stack left the east-west traffic of the strip only the 80 um of rows above it, where
global routing could not clear its overflow. The packet buffers take the east end because their stream
leaves on the east edge.

.. list-table:: Vertical channel tracks (39.84 um)
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks
   * - Metal2
     - 0.48
     - 83
   * - Metal4
     - 0.48
     - 83
   * - TopMetal1
     - 2.28
     - 17
   * - total
     -
     - 183

The two north partitions reach the hub through the vertical channel. Each has 29 signals that serve it alone
(the up bus of 23, ``smp_credit``, ``up_credit`` and four scan signals) and they share 66 (the sample bus of 22, the
correction of 17, the down bus of 24, and ``clk``, ``rst_n`` and ``scan_en``), 124 in all against 183 tracks.
``part_id`` is tied beside each partition. The south partitions' pins open straight into the hub.

The PLL's signal pins and VDDA/VSSA are on its north edge on TopMetal1 and are reached across the ring on
TopMetal1 only. VDDA and VSSA each run on a separate TopMetal2 strap to a feed point on the west edge and do
not touch the digital grid, which is blocked over the PLL, its ring and those straps. The 6 um straps lie 10
and 22 um above the PLL, 6 um apart, since the kit asks 5 um beside a TopMetal2 line wider than 5 um over a
run of more than 50 um.

Before global routing the top places an antenna diode beside each gate that a partition output drives,
and one on each partition input that no tie cell drives, just south of the array in line with the pin (384
in all in top-27), and one beside each memory input that no tie cell drives (434). The partitions carry
their own diodes at their inputs.

The grid of the top is TopMetal1 and TopMetal2. TopMetal2 stripes join the partitions' TopMetal1 pins and, by via stacks, the top SRAMs' Metal4
pins. VDD and VSS are fed at the ends of the TopMetal2 stripes on the west and east edges and at the south ends
of the strip's TopMetal1 stripes.

Power
-----

The static IR-drop limit of 3% of 1.2 V per rail is shared between the levels, since their drops add: 1.5%
(18 mV) inside the partition from its TopMetal1 pins, and 1.5% (18 mV) in the top from its feed points to the
partitions' pins and to the cells of the top.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Level
     - Use
   * - ``u_hist``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - partition
     - older soft values at chip stride, a region of 85 words per slot
   * - ``u_surv``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - partition
     - survivor bits, port A writes, port B reads traceback
   * - ``u_ctx``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - partition
     - per-slot front-end state (word 0) and path metrics (word 1)
   * - ``u_aa0``, ``u_aa1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - top
     - access-address table, ways 0 and 1 in bank 0, ways 2 and 3 in bank 1, same row
   * - ``u_pkt0``, ``u_pkt1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - top
     - packet buffer, 1,024 words in 32 pages

Every SRAM sits behind a wrapper with the BIST pins inactive and A_DLY (and B_DLY) tied to 1. Read data is
registered beside the macro before any logic, because the slow-corner clock-to-output is 5.2 ns for the 256x64
and 6.5 ns for the 512x32. The schedules count that extra cycle. A read of an address written in the same
cycle is avoided by design and covered by an assertion in the two-port wrapper.

Verification
------------

The reference model reads a sample stream and a register script and gives the packets on the stream and the
expected counters. Its decoder keeps the costs, branch metrics and releases of the Decoder section, so a packet
with bit errors is predicted exactly too. The stimulus generator writes LE Coded S=2 and S=8 and 802.15.4 packets
with frequency offset, drift and noise into the test cases. A self-check of the model decodes all packets that
the generator sent, with the offset estimate within 200 units of the true offset. The self-checking testbench
drives ``demod_top`` at its ports, matches each packet with that of the model (all fields exact, the offset
estimate as given below) and reads the counters at the end. Each run starts with ``test_mode`` high for 100 ns
while the resets fall, so that every asynchronous reset sees its edge in simulation from any start state. The
partition is tested in place.

The interface leaves two points of timing open in the offset estimate, and the model lists every value
that they allow for each packet. An estimate is ready once the last sample of its block has been derotated,
and the new ``fc`` must be in use within 8 cycles (Gemmiform-DEMOD interface, Discriminator). The stream
brings at most one transfer a cycle, so the first sample to see the new ``fc`` is one of the eight transfers
after the estimating sample. For LE, ``fc`` may be read at the sample taken by the last passing preamble test
or at the last sample of that test (Gemmiform-DEMOD interface, Packet stream). The model applies each estimate
at each point of its window independently and reads ``fc`` both ways, with every estimate at its own value,
and ``make cases`` writes the resulting offsets of each packet to NAME.off. The model's own stream uses the
last point of each window. The testbench accepts an offset estimate when it equals one of the listed values,
because a value between two of them comes from no allowed timing.

The model counts time in transfers, takes every sample through the same delay and does not carry a change of
timing into later estimates. With ``TRACK.EN`` at 1 the timing of one correction changes every later
estimate through ``fc``, so the listed values cannot be exact there. NAME.off marks each packet whose
estimate reads a sample taken after an estimate of the tracker. When such a packet lies outside its listed
values but within 64 units of the model's value, the testbench prints one line for it ("offset outside the
allowed set by N units", with the packet, its value, the model's value and the span of the listed values)
and counts it in the run's summary line, and the run does not fail. The bound of 64 units is the tolerance
that the testbench applied to every run before the values were listed, and it is kept only where the list
cannot be exact. A marked packet beyond 64 units fails. Every packet with ``TRACK.EN`` at 0, and every packet
with one listed value that no estimate of the tracker precedes, must equal its value. In the cases every
packet of a run with ``TRACK.EN`` at 1 is marked, so the exact comparison holds in ``test=acquisition`` and
``test=decisions``. In the other runs 64 packets of eight runs lie outside their listed values, by 1 to 7
units. The counts below come from ``make bench-top`` and ``make bench-part`` and are the same at both levels.
``test=registers`` carries no packet.

.. list-table:: Offset estimates against the listed values
   :header-rows: 1

   * - Run
     - ``TRACK.EN``
     - One value, equal
     - In a set of several
     - Outside, within 64 units
     - Units outside the set (from the model's value)
   * - ``test=acquisition``
     - 0
     - 10
     - 0
     - 0
     -
   * - ``test=decisions``
     - 0
     - 8
     - 0
     - 0
     -
   * - ``test=table``
     - 1, then 0 (case lookup)
     - 6
     - 5
     - 0
     -
   * - ``test=workload``
     - 1
     - 8
     - 16
     - 15
     - 1 to 2 (1 to 2)
   * - ``test=stalls``
     - 1
     - 8
     - 16
     - 15
     - 1 to 2 (1 to 2)
   * - ``test=overflow``
     - 1
     - 8
     - 10
     - 14
     - 1 (1 to 6)
   * - ``test=contention``
     - 1
     - 39
     - 15
     - 6
     - 1 to 7 (1 to 22)
   * - ``test=reset_core``
     - 1
     - 0
     - 2
     - 4
     - 1 to 3 (1 to 3)
   * - ``test=reset_hold``
     - 1
     - 0
     - 2
     - 4
     - 1 to 3 (1 to 3)
   * - ``test=pll``
     - 1
     - 0
     - 2
     - 4
     - 1 to 3 (1 to 3)
   * - ``test=reset_apb``
     - 1
     - 9
     - 4
     - 2
     - 1 (1 to 2)

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - ``test=workload``
     - workload
     - all 24 channels at 96 Msps in round-robin order with invalid tags, large offsets, a lookup miss and two
       bad CRCs, the sample rate figure and the counters
   * - ``test=stalls``
     - workload
     - the same under random ``m_axis_tready`` stalls, with the hold rule checked every cycle
   * - ``test=reset_core``
     - short
     - ``rst_n`` alone in mid-traffic, outputs during the reset, a register read in the first cycle after it
       (a configuration value kept through it), the PLL register's reset value and ``LOCK_LOST``, counters,
       FC and the table cleared, the first sample taken in the first cycle that ``smp_ready`` is high again,
       all packets and counters of a second pass
   * - ``test=reset_apb``
     - short
     - ``presetn`` alone in mid-traffic and in the middle of an ``AA_DATA`` write, an access in the first cycle
       after it, reset values, the PLL controls, lock, the table, the counters and traffic unchanged; then
       (case inflight) ``THRESH_SOFT`` written during an LE slot's preamble tests, ``CRC_INIT`` written and
       ``presetn`` returning it to 0x555555 while LE packets are in block 2, each packet decided with the values
       it started with
   * - ``test=reset_hold``
     - short
     - ``CTRL.CORE_HOLD`` alone while a packet is part-way out on the stream, the cut packet, an ``AA_DATA``
       write refused in the first cycle after the hold, counters and FC cleared, the PLL and ``LOCK_LOST``
       unchanged, the first sample taken in the first cycle after it, all packets of a second pass
   * - ``test=contention``
     - contention
     - estimates and lookups of all four partitions in the same cycles and two lookups of one partition close
       together, under the RTL's 8- and 10-cycle assertions; then (case aligned) 802.15.4 packets with frame
       lengths 2 and 3 that start and end in the same sample on all 24 channels, in two rounds 100 samples
       apart, offered at 96 Msps with every register at its reset value, where ``smp_ready`` must stay high
       from reset to the last sample and every packet and counter must equal the model's
   * - ``test=overflow``
     - overflow
     - 48 packets against 32 pages with the stream stalled, the drop count and every delivered packet whole
   * - ``test=table``
     - short
     - ``AA_DATA`` read-back, writes to the other ways of a bucket while its packets are looked up, the sweep;
       then (case lookup) ten LE Coded packets on six channels at one transfer a cycle, six of them starting
       together, with CI 10 on an address in the table and CI 11 on one missing from it, where
       ``LOOKUP_MISSES`` must read exactly 4 and no packet with a bad CI may be emitted
   * - ``test=pll``
     - short
     - a PLL write refused while the core runs, a divider change under ``CTRL.CORE_HOLD`` in mid-traffic,
       loss of lock alone while a packet is part-way out on the stream (with the checks of the core hold and
       ``LOCK_LOST`` set), ``stream_reset_n`` and the sticky bits
   * - ``test=registers``
     -
     - every register's reset value, fields, write-one-to-clear bits, unmapped addresses, core registers while
       the core is held, and ``STATUS.LOCK`` and ``SWEEP_BUSY`` in the first access after ``presetn``
   * - ``test=acquisition``
     - acquisition
     - eight packets found only through the hypothesis tests (tracker off, soft thresholds out of reach),
       an 802.15.4 packet without payload, samples at one transfer a cycle, core and PLL reads cut by
       ``rst_n``, and ``rst_n`` at 16 points of the configuration resend; then (case single) one channel
       alone at one transfer a cycle, so its slot starts a sample in every period, with an LE Coded S=2 packet
       and an 802.15.4 packet
   * - ``test=decisions``
     - decisions
     - four 802.15.4 packets whose symbol tests tie, where the lower symbol must win; then (case preamble) an
       802.15.4 packet at 2048 units a sample with 18 preamble symbols 0, found again on its last one, whose
       offset must be exactly 2048; then (case noisy) an S=8 and two S=2 LE Coded packets on three slots of
       partition 3, found at 9 dB with block 2 arriving 7 dB weaker, so that near-ties of the path costs decide
       the survivors, each packet exact with its CRC flag (two are bad) and offset

The partition has a second bench at its own ports, ``part_tb``, which the mutant and coverage checks of the
partition run. It feeds an LE Coded S=2 packet and an 802.15.4 packet of 40 bytes to two slots of one partition
through the sample credits, answers the lookup requests on the down bus, and holds ``up_credit`` back from the
first packet beat for 20,000 cycles (``+hold=20000``) or 2,000 cycles (``+hold=2000``). A third run
(``+case=part_coding +hold=0``) returns every up credit at once and sends an LE Coded S=2 packet to each of
slots 0, 1 and 2. Slots 1 and 2 take their last block 1 steps in the two periods before slot 0 takes its own, so
both of their tracebacks run ahead of slot 0's. Slot 0 then has the partition alone, a sample in every period,
until its block 2 is 32 samples old. Its coding is still unknown at the 10th sample, so the intake is held until
the coding is known, and without that hold block 2's first step would miss the 15th sample and the packet would
be lost. A fourth run (``+case=part_lookup +hold=0 +latest=6``) sends two rounds of LE Coded S=2 packets to all
six slots with the same start, so that their lookup requests queue, and answers each request 1 to 6 cycles
after it. One packet of each round has a bad CI (10, then 11) with its address in the table, and one address of
each round is missing from it. Two more runs send 802.15.4 packets to all six slots with the same start, in two
rounds (FCS alone, then one payload byte), so that six end messages reach the beat FIFO in consecutive periods
(case part_ends). With up credits held back for 200 cycles (``+case=part_ends +hold=200 +most_wait=10``) the
FIFO fills, the pause must hold the waiting symbols back without overrunning it, and no sample credit may wait
more than 10 cycles, so the intake is never held. With 3,000 cycles (``+hold=3000``) the waiting symbols reach
the 48th sample, so the intake is held and no symbol may be lost. Every packet beat and end message must equal
the model's (case part_credit, part_coding, part_lookup or part_ends), every credit must come back, and no beat
may be sent without a credit. Every lookup request must carry the access address of its slot's next LE packet,
as the case lists it, and each slot must send exactly one request for each LE packet it receives.

RTL freeze
----------

The RTL is frozen as of the first full pass of both levels through routing and sign-off. A later change to the
RTL needs a reason from a report, a review finding or a failing test, and is recorded with that reason in the
commit and in the run records.
