Integration notes
=================

``demod_top`` is a hard block for the concentrator ASIC. It takes samples from the channelizer on its west
edge, gives packets to the SoC's DMA and takes APB3 on its east edge, and takes the 40 MHz reference, the core
reset and the test controls on its south edge. Inside it, the PLL makes the 120 MHz core clock, and the
hardened partition ``demod_part`` is placed four times (``u_part0`` to ``u_part3``). The hand-off views are the
GDS, the LEF abstract, Liberty for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, the netlist, the SPEF
and the SDC of each mode, and the PLL's LEF, Liberty and behavioural model. ``make handoff`` builds them, and
Hand-off views below gives how the top's Liberty and SPEF are meant to be read.

Release 1.4 is signed off (runs part-18 and top-25): both levels give SIGNOFF PASS, and every project check
passes. The figures come from those runs unless a figure names another, and the hand-off figures from
``make handoff`` on the same databases (manifest run top-25). The weaknesses that remain are listed under
Known misses and weaknesses. Figures that rest on an abstract view are marked as estimates. The ports and
registers are specified in Gemmiform-DEMOD interface, and the floorplan and power plan are derived in
Gemmiform-DEMOD specification.

Floorplan and pins
------------------

The block is 3141.60 x 2373.84 um (1.32:1). The four partitions form a 2 x 2 array above a south strip
370.44 um tall, with a vertical channel of 39.84 um and a horizontal channel of 37.80 um between them, and an
east column of 190.08 um holds the APB register file and the stream output stage. The PLL is placed R0 in the
south-west corner, 280 x 220 um inside a 30 um ring that is kept free of cells and of Metal1 to Metal5 routing.
Its GDS in this block is a phantom (outline and pins) until the analog layout replaces it at chip assembly.

.. list-table:: Partition placements
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
   * - ``u_part0``
     - south-west
     - R0
   * - ``u_part1``
     - south-east
     - MY
   * - ``u_part2``
     - north-west
     - R0
   * - ``u_part3``
     - north-east
     - MY

The pins of each partition lie on its south edge at the end nearest the vertical channel, which turns all four
pin zones towards that channel. The top's rows stop one row short of the partitions' array and six sites (2.88
um) short of its east side in run top-14, and the DRC of the main rules found no marker in run top-16. The block
routes signals up to TopMetal1 and its grid on TopMetal1 and TopMetal2.

The pin sides follow the data flow, and the port budgets below assume the channelizer against the west edge and
the DMA and the APB master on the east edge.

.. list-table:: Pin placement (run top-16)
   :header-rows: 1

   * - Edge
     - Ports
     - Position
     - Pin centres (um)
   * - west
     - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tag``, ``smp_ready``, ``sample_clk``
     - in the strip, between the PLL's ring and the partitions' array, beside the sample input stage
     - y = 301.14 to 380.10
   * - south
     - ``ref_clk``, ``rst_n``
     - between the PLL's ring and the lookup banks ``u_aa0`` and ``u_aa1``
     - x = 351.84 and 371.04
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - between the lookup banks and the packet buffers ``u_pkt0`` and ``u_pkt1``
     - x = 1181.28 to 2082.72
   * - east
     - ``m_axis_*``, ``stream_clk``, ``stream_reset_n``
     - from the strip's east end up to 200 um above the bottom of the partitions' array
     - y = 124.74 to 585.06
   * - east
     - ``pclk``, ``presetn``, ``s_apb_*``
     - in the east column, from 220 um above the bottom of the partitions' array
     - y = 606.06 to 674.94

Supplies
--------

VDD and VSS are fed on TopMetal2 and TopMetal1. The TopMetal2 stripes run east to west at a pitch of 60 um per
rail and are fed at both ends, on the west and east edges. The strip's lower stripes are cut at the west by the
PLL and its ring, so they are fed from the east alone. The TopMetal1 stripes run north to south at the same
pitch and are fed at their south ends along the strip and the east column. The static IR-drop check of the top
uses these feed points.

.. list-table:: Feed points
   :header-rows: 1

   * - Rail
     - Layer and edge
     - Feed points
     - Positions (um)
   * - VDD
     - TopMetal2, west
     - 34
     - y = 357.12 to 2337.12
   * - VDD
     - TopMetal2, east
     - 39
     - y = 57.12 to 2337.12
   * - VDD
     - TopMetal1, south
     - 46
     - x = 406.80 to 3106.80
   * - VSS
     - TopMetal2, west
     - 34
     - y = 327.12 to 2307.12
   * - VSS
     - TopMetal2, east
     - 39
     - y = 27.12 to 2307.12
   * - VSS
     - TopMetal1, south
     - 47
     - x = 376.80 to 3136.80
   * - VDDA
     - TopMetal2, west
     - 1
     - y = 275.36
   * - VSSA
     - TopMetal2, west
     - 1
     - y = 287.36

VDDA and VSSA of the PLL leave its north edge on TopMetal1 and each run on a separate TopMetal2 strap to a feed
point on the west edge. They must never be tied to the digital grid, which is blocked over the PLL, its ring and
those straps. The PLL's view gives the analog supply a draw of 4 mA.

.. list-table:: Power at typ_1p20V_25C under the workload
   :header-rows: 1

   * - Level
     - Power (mW)
     - Run
   * - one partition
     - 38.14
     - part-18
   * - the whole block, each partition counted at the figure of its run (estimate)
     - 187.2
     - top-25

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode
     - Period
   * - ``clk_core``
     - ``u_pll/CLKOUT``, 3 x ``ref_clk``
     - functional
     - 8.333 ns
   * - ``clk_ref``
     - port ``ref_clk``
     - functional
     - 25 ns (constrained as 24.999 ns, so that its third stays within 8.333 ns)
   * - ``clk_apb``
     - port ``pclk``, asynchronous to the others
     - functional
     - 20 ns
   * - ``clk_scan``
     - port ``ref_clk`` through the PLL's bypass
     - shift
     - 40 ns
   * - ``sample_clk``, ``stream_clk``
     - copies of ``clk_core`` (of ``clk_scan`` in shift) on their ports
     - both
     - as the source

The channelizer must launch samples and take ``smp_ready`` on ``sample_clk``, and the DMA's stream port must
run on ``stream_clk``. Each copy is taken from the core clock tree through a ``sg13g2_buf_8``, so that its
edge stands near the mean arrival at the block's registers, which is the edge the port budgets count from.
Both are declared as generated clocks on their ports with the core clock's uncertainty (250 ps setup, 50 ps
hold). A clock from another PLL on the same reference has no defined phase to the core clock and must not be
used for these ports.

At the channelizer's nominal rate (96 Msps, four transfers in five cycles, tags in round-robin order) and with
``m_axis_tready`` high, ``smp_ready`` stays high, also when packets on many channels end in the same sample.
Each partition takes one sample in every five-cycle period and has no spare period. While three entries of a
partition's packet beat FIFO wait for up-bus credits, it delays its decoded bits and 802.15.4 symbols. It stops
taking samples only before that delay could cost a packet, when credits stay away for hundreds of cycles, and
``smp_ready`` can then fall until the beats drain.

The copies add their buffer and the SoC's clock wiring between the mean arrival and the registers of the
channelizer and the DMA. If the outside's clock arrives later than the mean arrival, the difference is taken
from the input budgets (3.3 ns on ``smp_*``, 4.2 ns on ``m_axis_tready``) and from the hold margin of the
outputs. If it arrives earlier, the difference is taken from the output budgets and from the hold margin of the
inputs.

Flat timing checks these ports against the copies, with the budgets given under Budgets. The port's buffer
and wire put ``stream_clk`` at its port later than the clock of the ``m_axis_*`` output registers. In run
top-15 at slow_1p08V_125C, the output register of the stream outputs' worst hold path was clocked at 4.864 ns
and ``stream_clk`` reached its port at 6.201 ns. The ECO therefore places delay cells ahead of the stream
output ports (96 cells ahead of 38 ports in the first ECO round of run top-16), and every forwarded port
meets its budget and hold.

.. list-table:: Forwarded clocks, flat (run top-25)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ns)
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tag``
     - ``sample_clk``
     - 3.3
     - +2.241
     - +0.833
     - +3.813
     - +0.236
   * - ``smp_ready``
     - ``sample_clk``
     - 3.3
     - +3.114
     - +0.536
     - +4.127
     - +0.149
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``stream_clk``
     - 4.2
     - +1.863
     - +0.524
     - +3.058
     - +0.148
   * - ``m_axis_tready``
     - ``stream_clk``
     - 4.2
     - +0.549
     - +0.751
     - +2.538
     - +0.272

The clock tree from ``u_pll/CLKOUT`` to every core register, the partitions' included, must have at most
5.1 ns of insertion delay and 0.8 ns of skew, measured flat with both levels' routed netlists and parasitics.
Run top-25 meets both. The tree stage and the global route balance the tree on estimates, and the first two
rounds of the top's ECO balance the routed tree again on sign-off's extraction at slow_1p08V_125C, to a latest
sink of 4.80 ns. Their new delay cells are timed on estimates, and placing them and routing their nets takes the
latest sink later (by 0.101 ns in top-25's second round, to 4.908 ns flat), which the 0.30 ns between the target
and the limit absorbs.
The ECO's repair of slew, capacitance and fanout leaves the nets of the clock network to the tree: the timer
counts fanout as the sum of the loads' ``fanout_load``, which put two tree nets at 32 and 11 against 8 in run top-21 while
sign-off counts their 7 and 6 pins, and a buffer placed there outside the balance took the address lookup's
registers to 5.641 ns in run top-20.

.. list-table:: Core clock tree, flat
   :header-rows: 1

   * - Figure
     - slow_1p08V_125C
     - fast_1p32V_m40C
     - Limit
     - Run
   * - insertion from ``u_pll/CLKOUT``
     - 4.367 to 4.908 ns
     - 1.955 to 2.274 ns
     - 5.1 ns
     - top-25
   * - skew
     - 0.540 ns
     - 0.319 ns
     - 0.8 ns
     - top-25
   * - top's registers
     - 4.619 to 4.804 ns
     - 2.018 to 2.100 ns
     -
     - top-25
   * - top's memories
     - 4.623 to 4.724 ns
     - 2.023 to 2.057 ns
     -
     - top-25
   * - partitions' registers
     - 4.367 to 4.908 ns
     - 1.955 to 2.274 ns
     -
     - top-25

Budgets
-------

Ports of the block
~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers. A maximum delay is the time that the
logic outside the block takes of the period. All minimum delays are 0 ns. Data launched outside must
therefore not change before the mean arrival, and the registers outside must need no hold time beyond it.
Inputs are driven by ``sg13g2_buf_4`` and outputs load 30 fF in all checks. Which ports are registered is
given in Gemmiform-DEMOD interface (Top ports).

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Functional (ns)
     - Shift (ns)
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tag``
     - in
     - ``clk_core``
     - 3.3
     - 10.0
   * - ``smp_ready``
     - out
     - ``clk_core``
     - 3.3
     - 10.0
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - ``clk_core``
     - 4.2
     - 10.0
   * - ``m_axis_tready``
     - in
     - ``clk_core``
     - 4.2
     - 10.0
   * - ``s_apb_paddr``, ``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``, ``s_apb_pwdata``
     - in
     - ``clk_apb``
     - 9.0
     - 10.0
   * - ``s_apb_prdata``, ``s_apb_pready``, ``s_apb_pslverr``
     - out
     - ``clk_apb``
     - 9.0
     - 10.0
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk_scan``
     - held at 0
     - 10.0
   * - ``scan_out``
     - out
     - ``clk_core``, ``clk_scan``
     - 4.2, hold only
     - 10.0
   * - ``stream_reset_n``
     - out
     - ``clk_core``
     - at most 8.333 from the core reset register, no hold check
     - at most 10.0, no hold check
   * - ``rst_n``
     - in
     - asynchronous
     - at most 8.333 to its synchronizers, no hold check
     - held at 1, at most 10.0
   * - ``presetn``
     - in
     - asynchronous
     - at most 20.0 to its synchronizer, no hold check
     - held at 1, at most 10.0

In shift the functional inputs are held and the functional outputs are ignored. They keep the budget of the
scan ports to leave no port unconstrained. Setup to ``scan_out`` is timed in shift only, because nothing
outside reads it in functional use.

Partition ports
~~~~~~~~~~~~~~~

The period is divided between the top's wire and the partition's logic as derived in Gemmiform-DEMOD
specification (Partition port budgets). Hold is budgeted at 0 ns on both sides, so each level meets hold
without credit for the delay of the other.

.. list-table:: Division of the period
   :header-rows: 1

   * - Mode
     - Clock
     - Period (ns)
     - Top's wire (ns)
     - Partition's logic (ns)
     - ``rst_n`` release inside the partition (ns)
   * - functional
     - ``clk_core``
     - 8.333
     - 5.0
     - 3.333, less setup and 0.25
     - at most 3.333
   * - shift
     - ``clk_scan``
     - 40.0
     - 24.0
     - 16.0, less setup and 0.25
     - at most 16.0

The top's wire is longest for the two north partitions, whose pin zones lie a partition height and the
horizontal channel (967.68 + 37.80 = 1,005.48 um) above the strip. Their signals run down the vertical
channel, and the track count is given in Gemmiform-DEMOD specification (Top). The partition flow sizes the
output stage for a load of 0.5 pF, because a ``sg13g2_buf_1`` port driver gave 4.7 ns of slew on its channel
net in run top-08. The partition sign-off keeps the 30 fF load of its constraints.

.. list-table:: Partition port groups
   :header-rows: 1

   * - Group
     - Ports (width)
     - Dir
     - Wired to
   * - sample bus
     - ``smp_valid``, ``smp_part`` (2), ``smp_slot`` (3), ``smp_i`` (8), ``smp_q`` (8)
     - in
     - all four partitions
   * - sample credit
     - ``smp_credit``
     - out
     - its partition
   * - correction
     - ``fc_valid``, ``fc_value`` (16)
     - in
     - all four partitions
   * - up bus
     - ``up_valid``, ``up_type`` (2), ``up_slot`` (3), ``up_data`` (16), ``up_last``
     - out
     - its partition
   * - up credit
     - ``up_credit``
     - in
     - its partition
   * - down bus
     - ``dn_valid``, ``dn_type`` (2), ``dn_part`` (2), ``dn_slot`` (3), ``dn_data`` (16)
     - in
     - all four partitions
   * - reset
     - ``rst_n``
     - in
     - all four partitions
   * - scan in
     - ``scan_en``, ``scan_in`` (2)
     - in
     - ``scan_en`` all four, ``scan_in`` its partition
   * - scan out
     - ``scan_out`` (2)
     - out
     - its partition
   * - identity
     - ``part_id`` (2)
     - in
     - tied beside each partition
   * - test mode
     - ``test_mode``
     - in
     - all four partitions, read only at the top
   * - clock
     - ``clk``
     - in
     - all four partitions

The tables below give the worst setup and hold slack of each group at each placement, at both corners and in
both modes, each column from the databases of the run that it names. Three timings are shown:

- Alone, the routed partition is timed with its own constraints, whose input and output delays stand for the
  top. The slack is that of the partition's share of the period, and is the same for every placement.
- On views, the routed top is timed with each partition as its Liberty view and with the top's constraints, as
  in the top's sign-off, and the slack is taken at the partition's pin. These figures rest on the view and are
  estimates.
- Flat, the routed netlists of both levels are timed together as in flat timing, and the slack is that of the
  paths through the partition's pin.

Every timing reads each level's extracted parasitics at the corner's capacitance. On views and flat, a path
runs from a register of one level to a register of the other, so the slack is what remains of the whole
period. For setup it is roughly the partition's figure plus the part of the top's 5.0 ns (24.0 ns in shift)
that the top's wire leaves unused, and for hold the partition's figure plus the delay of that wire, each less
the skew between the two levels' registers. The hold slack of an output can therefore fall below the
partition's own. The scan paths, and ``rst_n`` in shift, start or end at the block's ports instead and are
timed against the top's budgets of those ports. The removal of ``rst_n`` at the partitions' flip-flops is
seen only flat, because the view has no hold arc on it. Run top-08 missed its release by 0.422 ns
(recovery), and runs top-10, top-14, top-15 and top-16 name no such miss.

The tables are written into this document by ``make budgets``, with ``PART_FINAL`` and ``TOP_FINAL`` naming
the databases and ``BUDGETS_PART_RUN`` and ``BUDGETS_TOP_RUN`` their runs. The target fails on a group or port
that it cannot find, on a missing database, view or session, on a port without slack that is not listed as not
timed, and on a port so listed that has slack. It runs its twelve sessions four at a time, which took 5 min
15 s on the databases of runs part-10 and top-16 (20 min 45 s one after another). The tables below were
written four sessions at a time on the databases of runs part-18 and top-25.

.. port budgets begin

.. Written by make budgets (scripts/port_budgets.tcl) from the databases of runs part-18 and top-25.
   Edit the script, not the tables.

.. csv-table:: Functional mode, slow_1p08V_125C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-18)", "Alone, hold (part-18)", "On views, setup (top-25)", "On views, hold (top-25)", "Flat, setup (top-25)", "Flat, hold (top-25)"
   "sample bus", "``u_part0``", +1.461, +0.585, +4.768, +1.036, +4.739, +1.066
   "sample bus", "``u_part1``", +1.461, +0.585, +5.027, +0.959, +5.003, +0.986
   "sample bus", "``u_part2``", +1.461, +0.585, +4.328, +1.585, +4.327, +1.585
   "sample bus", "``u_part3``", +1.461, +0.585, +4.413, +1.496, +4.410, +1.499
   "sample credit", "``u_part0``", +2.062, +0.816, +6.412, +0.526, +6.463, +0.483
   "sample credit", "``u_part1``", +2.062, +0.816, +6.117, +0.790, +6.163, +0.751
   "sample credit", "``u_part2``", +2.062, +0.816, +5.900, +0.971, +5.915, +0.960
   "sample credit", "``u_part3``", +2.062, +0.816, +5.227, +1.569, +5.243, +1.558
   "correction", "``u_part0``", +1.207, +0.472, +4.495, +1.125, +4.468, +1.155
   "correction", "``u_part1``", +1.207, +0.472, +4.763, +0.935, +4.736, +0.961
   "correction", "``u_part2``", +1.207, +0.472, +4.588, +1.524, +4.582, +1.524
   "correction", "``u_part3``", +1.207, +0.472, +4.678, +1.431, +4.670, +1.433
   "up bus", "``u_part0``", +1.667, +0.561, +5.849, +0.527, +5.922, +0.467
   "up bus", "``u_part1``", +1.667, +0.561, +5.776, +0.410, +5.836, +0.354
   "up bus", "``u_part2``", +1.667, +0.561, +4.856, +0.813, +4.870, +0.810
   "up bus", "``u_part3``", +1.667, +0.561, +4.212, +0.855, +4.231, +0.841
   "up credit", "``u_part0``", +1.435, +0.980, +4.682, +2.092, +4.654, +2.124
   "up credit", "``u_part1``", +1.435, +0.980, +5.543, +1.331, +5.516, +1.358
   "up credit", "``u_part2``", +1.435, +0.980, +4.903, +1.931, +4.903, +1.932
   "up credit", "``u_part3``", +1.435, +0.980, +3.835, +2.878, +3.821, +2.888
   "down bus", "``u_part0``", +1.434, +0.616, +4.704, +1.323, +4.677, +1.353
   "down bus", "``u_part1``", +1.434, +0.616, +4.930, +1.086, +4.903, +1.115
   "down bus", "``u_part2``", +1.434, +0.616, +4.550, +1.652, +4.547, +1.652
   "down bus", "``u_part3``", +1.434, +0.616, +4.631, +1.558, +4.627, +1.559
   "reset", "``u_part0``", +0.284, not timed, +0.497, not timed, +0.472, +4.334
   "reset", "``u_part1``", +0.284, not timed, +1.490, not timed, +1.468, +3.401
   "reset", "``u_part2``", +0.284, not timed, +1.406, not timed, +1.411, +3.466
   "reset", "``u_part3``", +0.284, not timed, +1.499, not timed, +1.502, +3.366
   "scan in", "``u_part0``", +0.303, +0.537, not timed, not timed, not timed, not timed
   "scan in", "``u_part1``", +0.303, +0.537, not timed, not timed, not timed, not timed
   "scan in", "``u_part2``", +0.303, +0.537, not timed, not timed, not timed, not timed
   "scan in", "``u_part3``", +0.303, +0.537, not timed, not timed, not timed, not timed
   "scan out", "``u_part0``", +1.863, +0.834, not timed, +5.293, not timed, +5.243
   "scan out", "``u_part1``", +1.863, +0.834, not timed, +5.407, not timed, +5.357
   "scan out", "``u_part2``", +1.863, +0.834, not timed, +5.704, not timed, +5.670
   "scan out", "``u_part3``", +1.863, +0.834, not timed, +6.474, not timed, +6.444
   "identity", "``u_part0``", +1.804, +0.609, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +1.804, +0.609, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +1.804, +0.609, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +1.804, +0.609, not timed, not timed, not timed, not timed

.. csv-table:: Functional mode, fast_1p32V_m40C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-18)", "Alone, hold (part-18)", "On views, setup (top-25)", "On views, hold (top-25)", "Flat, setup (top-25)", "Flat, hold (top-25)"
   "sample bus", "``u_part0``", +2.450, +0.209, +6.905, +0.324, +6.894, +0.337
   "sample bus", "``u_part1``", +2.450, +0.209, +6.825, +0.263, +6.815, +0.274
   "sample bus", "``u_part2``", +2.450, +0.209, +6.637, +0.503, +6.635, +0.507
   "sample bus", "``u_part3``", +2.450, +0.209, +6.671, +0.470, +6.670, +0.472
   "sample credit", "``u_part0``", +2.701, +0.275, +7.378, +0.189, +7.400, +0.169
   "sample credit", "``u_part1``", +2.701, +0.275, +7.241, +0.314, +7.259, +0.298
   "sample credit", "``u_part2``", +2.701, +0.275, +7.053, +0.480, +7.059, +0.476
   "sample credit", "``u_part3``", +2.701, +0.275, +6.737, +0.764, +6.741, +0.762
   "correction", "``u_part0``", +2.366, +0.110, +6.716, +0.334, +6.704, +0.349
   "correction", "``u_part1``", +2.366, +0.110, +6.884, +0.235, +6.875, +0.245
   "correction", "``u_part2``", +2.366, +0.110, +6.707, +0.410, +6.705, +0.412
   "correction", "``u_part3``", +2.366, +0.110, +6.745, +0.371, +6.744, +0.370
   "up bus", "``u_part0``", +2.512, +0.194, +7.127, +0.186, +7.158, +0.159
   "up bus", "``u_part1``", +2.512, +0.194, +7.091, +0.179, +7.115, +0.156
   "up bus", "``u_part2``", +2.512, +0.194, +6.569, +0.389, +6.556, +0.406
   "up bus", "``u_part3``", +2.512, +0.194, +6.293, +0.393, +6.274, +0.411
   "up credit", "``u_part0``", +2.438, +0.335, +6.843, +0.670, +6.828, +0.685
   "up credit", "``u_part1``", +2.438, +0.335, +7.145, +0.393, +7.136, +0.404
   "up credit", "``u_part2``", +2.438, +0.335, +6.891, +0.626, +6.890, +0.627
   "up credit", "``u_part3``", +2.438, +0.335, +6.210, +1.194, +6.200, +1.200
   "down bus", "``u_part0``", +2.441, +0.217, +6.849, +0.407, +6.837, +0.421
   "down bus", "``u_part1``", +2.441, +0.217, +6.959, +0.302, +6.949, +0.312
   "down bus", "``u_part2``", +2.441, +0.217, +6.730, +0.508, +6.728, +0.510
   "down bus", "``u_part3``", +2.441, +0.217, +6.761, +0.471, +6.761, +0.471
   "reset", "``u_part0``", +2.182, not timed, +5.402, not timed, +5.392, +1.339
   "reset", "``u_part1``", +2.182, not timed, +5.778, not timed, +5.771, +0.981
   "reset", "``u_part2``", +2.182, not timed, +5.733, not timed, +5.733, +1.009
   "reset", "``u_part3``", +2.182, not timed, +5.773, not timed, +5.774, +0.965
   "scan in", "``u_part0``", +1.934, +0.144, not timed, not timed, not timed, not timed
   "scan in", "``u_part1``", +1.934, +0.144, not timed, not timed, not timed, not timed
   "scan in", "``u_part2``", +1.934, +0.144, not timed, not timed, not timed, not timed
   "scan in", "``u_part3``", +1.934, +0.144, not timed, not timed, not timed, not timed
   "scan out", "``u_part0``", +2.630, +0.302, not timed, +2.277, not timed, +2.262
   "scan out", "``u_part1``", +2.630, +0.302, not timed, +2.337, not timed, +2.321
   "scan out", "``u_part2``", +2.630, +0.302, not timed, +2.487, not timed, +2.478
   "scan out", "``u_part3``", +2.630, +0.302, not timed, +2.840, not timed, +2.834
   "identity", "``u_part0``", +2.566, +0.215, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +2.566, +0.215, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +2.566, +0.215, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +2.566, +0.215, not timed, not timed, not timed, not timed

.. csv-table:: Shift mode, slow_1p08V_125C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-18)", "Alone, hold (part-18)", "On views, setup (top-25)", "On views, hold (top-25)", "Flat, setup (top-25)", "Flat, hold (top-25)"
   "sample bus", "``u_part0``", +14.128, +0.585, +36.434, +1.036, +36.406, +1.065
   "sample bus", "``u_part1``", +14.128, +0.585, +36.694, +0.959, +36.670, +0.986
   "sample bus", "``u_part2``", +14.128, +0.585, +35.995, +1.585, +35.993, +1.585
   "sample bus", "``u_part3``", +14.128, +0.585, +36.080, +1.496, +36.077, +1.499
   "sample credit", "``u_part0``", +14.729, +0.816, +38.079, +0.526, +38.130, +0.483
   "sample credit", "``u_part1``", +14.729, +0.816, +37.784, +0.790, +37.830, +0.751
   "sample credit", "``u_part2``", +14.729, +0.816, +37.567, +0.971, +37.582, +0.960
   "sample credit", "``u_part3``", +14.729, +0.816, +36.894, +1.569, +36.910, +1.558
   "correction", "``u_part0``", +13.873, +0.472, +36.162, +1.125, +36.135, +1.155
   "correction", "``u_part1``", +13.873, +0.472, +36.430, +0.935, +36.403, +0.961
   "correction", "``u_part2``", +13.873, +0.472, +36.255, +1.524, +36.248, +1.524
   "correction", "``u_part3``", +13.873, +0.472, +36.345, +1.431, +36.337, +1.432
   "up bus", "``u_part0``", +14.334, +0.561, +37.517, +0.527, +37.589, +0.467
   "up bus", "``u_part1``", +14.334, +0.561, +37.443, +0.410, +37.503, +0.354
   "up bus", "``u_part2``", +14.334, +0.561, +36.523, +0.813, +36.537, +0.810
   "up bus", "``u_part3``", +14.334, +0.561, +35.879, +0.855, +35.898, +0.841
   "up credit", "``u_part0``", +14.102, +0.980, +36.349, +2.092, +36.321, +2.124
   "up credit", "``u_part1``", +14.102, +0.980, +37.210, +1.331, +37.183, +1.358
   "up credit", "``u_part2``", +14.102, +0.980, +36.570, +1.931, +36.570, +1.932
   "up credit", "``u_part3``", +14.102, +0.980, +35.502, +2.878, +35.488, +2.888
   "down bus", "``u_part0``", +14.101, +0.616, +36.371, +1.323, +36.344, +1.353
   "down bus", "``u_part1``", +14.101, +0.616, +36.597, +1.086, +36.570, +1.115
   "down bus", "``u_part2``", +14.101, +0.616, +36.217, +1.652, +36.214, +1.652
   "down bus", "``u_part3``", +14.101, +0.616, +36.298, +1.558, +36.294, +1.559
   "reset", "``u_part0``", +12.951, not timed, +5.467, not timed, +3.764, not timed
   "reset", "``u_part1``", +12.951, not timed, +6.309, not timed, +4.603, not timed
   "reset", "``u_part2``", +12.951, not timed, +6.425, not timed, +4.610, not timed
   "reset", "``u_part3``", +12.951, not timed, +6.416, not timed, +4.615, not timed
   "scan in", "``u_part0``", +12.970, +0.537, +23.021, +0.888, +23.132, +0.800
   "scan in", "``u_part1``", +12.970, +0.537, +23.297, +0.966, +23.407, +0.871
   "scan in", "``u_part2``", +12.970, +0.537, +24.724, +1.143, +24.863, +1.024
   "scan in", "``u_part3``", +12.970, +0.537, +24.814, +0.944, +24.951, +0.826
   "scan out", "``u_part0``", +14.530, +0.834, +28.360, +0.947, +28.301, +1.018
   "scan out", "``u_part1``", +14.530, +0.834, +28.232, +1.061, +28.170, +1.132
   "scan out", "``u_part2``", +14.530, +0.834, +27.897, +1.358, +27.772, +1.445
   "scan out", "``u_part3``", +14.530, +0.834, +26.656, +2.128, +26.542, +2.219
   "identity", "``u_part0``", +14.470, +0.609, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +14.470, +0.609, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +14.470, +0.609, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +14.470, +0.609, not timed, not timed, not timed, not timed

.. csv-table:: Shift mode, fast_1p32V_m40C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-18)", "Alone, hold (part-18)", "On views, setup (top-25)", "On views, hold (top-25)", "Flat, setup (top-25)", "Flat, hold (top-25)"
   "sample bus", "``u_part0``", +15.116, +0.209, +38.572, +0.324, +38.561, +0.337
   "sample bus", "``u_part1``", +15.116, +0.209, +38.492, +0.263, +38.482, +0.274
   "sample bus", "``u_part2``", +15.116, +0.209, +38.304, +0.503, +38.302, +0.507
   "sample bus", "``u_part3``", +15.116, +0.209, +38.338, +0.470, +38.337, +0.472
   "sample credit", "``u_part0``", +15.368, +0.275, +39.045, +0.189, +39.067, +0.169
   "sample credit", "``u_part1``", +15.368, +0.275, +38.908, +0.314, +38.926, +0.298
   "sample credit", "``u_part2``", +15.368, +0.275, +38.720, +0.480, +38.726, +0.476
   "sample credit", "``u_part3``", +15.368, +0.275, +38.404, +0.764, +38.408, +0.761
   "correction", "``u_part0``", +15.033, +0.110, +38.383, +0.334, +38.371, +0.349
   "correction", "``u_part1``", +15.033, +0.110, +38.551, +0.235, +38.542, +0.245
   "correction", "``u_part2``", +15.033, +0.110, +38.374, +0.410, +38.371, +0.412
   "correction", "``u_part3``", +15.033, +0.110, +38.412, +0.371, +38.411, +0.370
   "up bus", "``u_part0``", +15.179, +0.194, +38.794, +0.186, +38.825, +0.159
   "up bus", "``u_part1``", +15.179, +0.194, +38.758, +0.179, +38.782, +0.156
   "up bus", "``u_part2``", +15.179, +0.194, +38.236, +0.389, +38.223, +0.406
   "up bus", "``u_part3``", +15.179, +0.194, +37.960, +0.393, +37.941, +0.411
   "up credit", "``u_part0``", +15.105, +0.335, +38.510, +0.670, +38.495, +0.685
   "up credit", "``u_part1``", +15.105, +0.335, +38.812, +0.393, +38.803, +0.404
   "up credit", "``u_part2``", +15.105, +0.335, +38.558, +0.626, +38.557, +0.627
   "up credit", "``u_part3``", +15.105, +0.335, +37.877, +1.194, +37.867, +1.200
   "down bus", "``u_part0``", +15.107, +0.217, +38.516, +0.407, +38.504, +0.421
   "down bus", "``u_part1``", +15.107, +0.217, +38.626, +0.302, +38.616, +0.312
   "down bus", "``u_part2``", +15.107, +0.217, +38.397, +0.508, +38.395, +0.510
   "down bus", "``u_part3``", +15.107, +0.217, +38.428, +0.471, +38.428, +0.471
   "reset", "``u_part0``", +14.848, not timed, +8.500, not timed, +7.715, not timed
   "reset", "``u_part1``", +14.848, not timed, +8.801, not timed, +8.015, not timed
   "reset", "``u_part2``", +14.848, not timed, +8.783, not timed, +7.946, not timed
   "reset", "``u_part3``", +14.848, not timed, +8.780, not timed, +7.950, not timed
   "scan in", "``u_part0``", +14.601, +0.144, +27.249, +0.205, +27.217, +0.239
   "scan in", "``u_part1``", +14.601, +0.144, +27.339, +0.252, +27.309, +0.278
   "scan in", "``u_part2``", +14.601, +0.144, +27.823, +0.252, +27.800, +0.274
   "scan in", "``u_part3``", +14.601, +0.144, +27.860, +0.155, +27.839, +0.176
   "scan out", "``u_part0``", +15.297, +0.302, +29.197, +0.377, +29.251, +0.342
   "scan out", "``u_part1``", +15.297, +0.302, +29.128, +0.437, +29.178, +0.401
   "scan out", "``u_part2``", +15.297, +0.302, +28.874, +0.587, +28.873, +0.558
   "scan out", "``u_part3``", +15.297, +0.302, +28.334, +0.940, +28.340, +0.914
   "identity", "``u_part0``", +15.232, +0.215, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +15.232, +0.215, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +15.232, +0.215, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +15.232, +0.215, not timed, not timed, not timed, not timed

.. csv-table:: Ports that are not timed
   :header-rows: 1

   "Ports", "Check", "Level", "Mode", "Reason"
   "``test_mode``", "setup and hold", "alone, on views, flat", "functional and shift", "Held by case analysis in both modes"
   "``part_id``", "setup and hold", "on views, flat", "functional and shift", "Tied to the instance's number beside each partition"
   "``scan_en``, ``scan_in``", "setup and hold", "on views, flat", "functional", "Held at 0 by the top's functional constraints"
   "``scan_out``", "setup", "on views, flat", "functional", "Timed for hold alone by the top's functional constraints, since nothing outside reads the chains then"
   "``rst_n``", "hold", "alone", "functional and shift", "Its release is bounded by the partition's constraints, which take no hold check"
   "``rst_n``", "hold", "on views", "functional and shift", "The view has no hold arc on it, because the partition's constraints take none"
   "``rst_n``", "hold", "flat", "shift", "The top's shift constraints take no hold check from the ``rst_n`` port, which reaches the partitions through the reset bypass"

.. port budgets end

.. list-table:: Slack against the budgets
   :header-rows: 1

   * - Check
     - Setup (ns)
     - Hold (ns)
     - Failing endpoints
     - Run
   * - partition's sign-off, every mode and corner
     - +0.073
     - +0.104
     - none
     - part-18
   * - top's sign-off, every mode and corner (partition by its views, estimate at its pins)
     - +0.204 (functional, slow)
     - +0.052 (shift, fast)
     - none
     - top-25
   * - flat, functional, slow
     - +0.073
     - +0.240
     - none
     - top-25
   * - flat, functional, fast
     - +2.649
     - +0.056
     - none
     - top-25
   * - flat, shift, slow
     - +3.764
     - +0.189
     - none
     - top-25
   * - flat, shift, fast
     - +7.716
     - +0.052
     - none
     - top-25

Flat timing reads the top's and the partitions' routed netlists with each level's extracted parasitics and the
PLL's views, one corner a session, and found no unconstrained endpoint in run top-25.

Clock latency of the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty views carry the latency of the partition clock tree on the ``clk`` pin as a table
over the transition at the pin, and the top's tree is balanced to the partitions' pins with that latency,
read at each pin's own transition. The partition's tree comes out about 0.29 ns later for each ns of
transition at its pin at slow. Every partition clock pin is driven by an sg13g2_buf_16 of its own. The south
partitions' drivers stand under their pins, while the north partitions' stand at the vertical channel's
mouth, since the horizontal channel holds no rows, and drive about 1,200 um of wire. The flow routes those
two nets at four times the minimum width, and the top's ECO routes them again at the default width, which
the ECO's router did not keep whole otherwise (runs/top-17). The project's check compares the views with flat timing at each partition's ``clk`` pin and allows
0.05 ns. A positive difference means that the view puts the clock later than flat timing does.

.. list-table:: Clock pins at slow_1p08V_125C, transition and latency at the registers, view against flat
   :header-rows: 1

   * - Instance
     - Transition, top-16 (ns)
     - Transition, top-18 (ns)
     - Latency late and early, top-16 (ns)
     - Latency late and early, top-25 (ns)
   * - ``u_part0``
     - 0.086
     - 0.082
     - +0.086, +0.094
     - +0.024, +0.027
   * - ``u_part1``
     - 0.088
     - 0.094
     - +0.081, +0.091
     - +0.020, +0.023
   * - ``u_part2``
     - 0.456
     - 0.495
     - -0.054, -0.053
     - -0.007, -0.002
   * - ``u_part3``
     - 0.215
     - 0.350
     - +0.019, +0.024
     - -0.005, -0.001

The partition clock tree, timed alone from its ``clk`` pin, has 1.991 to 2.324 ns of insertion delay and
0.333 ns of skew at slow_1p08V_125C, and 0.862 to 1.019 ns and 0.157 ns at fast_1p32V_m40C (run part-18).

Static IR drop
~~~~~~~~~~~~~~

The limit of 3% of 1.2 V per rail is split between the levels as derived in Gemmiform-DEMOD specification
(Power).

.. list-table::
   :header-rows: 1

   * - Rail
     - Level
     - Limit
     - Measured
     - Run
   * - VDD
     - partition
     - 1.5%
     - 0.057%
     - part-18
   * - VSS
     - partition
     - 1.5%
     - 0.054%
     - part-18
   * - VDD
     - top (estimate)
     - 1.5%
     - 0.165%
     - top-25
   * - VSS
     - top (estimate)
     - 1.5%
     - 0.148%
     - top-25
   * - VDDA
     - top (estimate)
     - 1.5%
     - 0.148%
     - top-25
   * - VSSA
     - top (estimate)
     - 1.5%
     - 0.139%
     - top-25

The top's figures count each partition at its pins at the power of its run (see Supplies). The partition's
figures come from its sign-off in run part-18.

Resets
------

``rst_n`` and ``presetn`` can be asserted at any time. The effect of each reset, the other causes of a core
reset and the release of each are specified in Gemmiform-DEMOD interface (Clocks and resets).

A packet cut by a core reset ends the stream without ``m_axis_tlast``, and ``stream_reset_n`` is low during
each core reset whatever its cause. The DMA's stream port must therefore be reset by ``stream_reset_n``, not
by ``rst_n``. It takes ``stream_reset_n`` as an asynchronous reset and must synchronize its release itself.

Software
--------

The registers named below are defined in Gemmiform-DEMOD interface (Registers).

After power-up and after every core reset (``STATUS.CORE_RESET`` set), software waits for ``STATUS.SWEEP_BUSY``
to be 0, loads the access-address table through ``AA_INDEX`` and ``AA_DATA``, and clears ``STATUS.CORE_RESET``.
The configuration registers need no reload, because the block sends them to the core domain again by itself,
and the values in use equal the values read once ``STATUS.CONFIG_BUSY`` is 0.

The PLL is changed only while the core is held:

#. Set ``CTRL.CORE_HOLD``. The core domain enters reset and ``stream_reset_n`` falls.
#. Write ``PLL``. ``s_apb_pready`` stays low until ``EN``, ``BYPASS`` and ``DIV`` have been loaded together on
   one ``ref_clk`` edge.
#. Wait for ``STATUS.LOCK``. ``STATUS.LOCK_LOST`` is set whenever ``LOCK`` falls, as it does on a change of
   ``DIV`` or on ``EN`` going to 0, and is cleared by writing 1 to it.
#. Clear ``CTRL.CORE_HOLD``, wait for ``STATUS.CORE_READY``, and reload the table as after any core reset.

The block is timed with ``DIV`` at 3 (120 MHz from 40 MHz) alone. With ``BYPASS`` at 1 the core runs at 40 MHz,
where the partitions serve 8 Msps against the 24 Msps that arrive.

The DMA must drain the stream faster than packets complete, because a packet that finds no free page in the
buffer is dropped whole. The capacity of the buffer is given in Gemmiform-DEMOD interface (Packet stream).

Test
----

Test mode, the chains and the shift rules are specified in Gemmiform-DEMOD interface (Test mode). The clock
gates (``sg13g2_slgcp_1``) take their test enable from ``scan_en``. The tester drives ``scan_en`` and
``scan_in`` and strobes ``scan_out`` at a quarter of the shift period (10 ns) from the mean clock arrival at the
registers. In run top-16 the mean arrival at the top's registers stood 5.230 ns after the ``ref_clk`` edge at
its port at slow_1p08V_125C in sign-off, and the PLL's bypass arc takes 0.406 to 0.449 ns of it (estimate).

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Flip-flops of
     - Length
     - Lockup latches
     - Run
   * - 0 to 7
     - ``u_part0`` to ``u_part3``, two chains each
     - 1,989 and 1,989 in each partition
     - none
     - part-18, top-25
   * - 8, 9
     - the top
     - 1,482 and 1,468
     - two on each chain
     - top-25

A full load takes 1,989 shift cycles, 79.56 us at 25 MHz. A lockup latch (``sg13g2_dllrq_1``, open on the low
phase) is placed wherever a chain changes clock tree, between the core and reference trees on chain 8 and
between the core and APB trees on chain 9 (run top-16). The reference and APB trees are aligned to the core
tree's mean arrival in shift, which brought the port registers' skew in shift from 4.570 ns (run top-08) to
0.325 ns (run top-16). In run top-25 the scan shift simulation shifted the partition's two chains alone, and
then all ten chains of the routed top with the routed partition in its four places, each at the length of its
chain report. Every bit matched on all ten chains.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed databases into build/handoff, with a
manifest (manifest.csv) that gives each file's checksum, its sources, the commit and the run, and a note on
how to read it. Every view is read back by the tool that takes it before the manifest is written.

.. list-table::
   :header-rows: 1

   * - View
     - ``demod_top``
     - ``demod_part``
   * - layout
     - demod_top.gds, with the PLL's phantom
     - demod_part.gds
   * - abstract
     - demod_top.lef
     - demod_part.lef
   * - netlist
     - demod_top.v
     - demod_part.v
   * - timing, late
     - demod_top_slow.lib, demod_top_typ.lib, demod_top_fast.lib
     - demod_part_slow.lib, demod_part_typ.lib, demod_part_fast.lib
   * - timing, early
     - demod_top_slow_early.lib, demod_top_typ_early.lib, demod_top_fast_early.lib
     - the late files
   * - parasitics
     - demod_top_slow.spef, demod_top_typ.spef, demod_top_fast.spef
     - demod_part_slow.spef, demod_part_typ.spef, demod_part_fast.spef
   * - constraints
     - demod_top.func.sdc, demod_top.shift.sdc
     - demod_part.func.sdc, demod_part.shift.sdc, demod_part.ports.sdc

Top's Liberty
~~~~~~~~~~~~~

The core clock is generated by the PLL inside the block, so no input port of the block carries it, and the
channelizer and the DMA see it only as ``sample_clk`` and ``stream_clk``. The ports of those two interfaces
therefore have arcs against the forwarded clocks' output pins. An input has setup and hold arcs, and an
output has a clock-to-output arc, each counted from the edge at the forwarded clock's pin. The arcs hold
the block's own 5% OCV and its clock reconvergence, and no uncertainty. OpenSTA cannot take a late and an
early delay from one arc, so the early clock-to-output delays are in a file of their own, which is read
with ``read_liberty -min`` beside the late file read with ``read_liberty -max``. The two files differ only in
the library name and in those delays and their output transitions.

.. list-table:: Timing model of the top's ports
   :header-rows: 1

   * - Ports
     - Arcs
     - Against
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tag``
     - setup and hold
     - ``sample_clk``
   * - ``smp_ready``
     - clock to output
     - ``sample_clk``
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - clock to output
     - ``stream_clk``
   * - ``m_axis_tready``
     - setup and hold
     - ``stream_clk``
   * - ``stream_reset_n``
     - clock to output
     - ``stream_clk``
   * - ``s_apb_*``, ``presetn``, ``rst_n``, ``scan_en``
     - from ``write_timing_model``
     - ``pclk``, ``ref_clk``
   * - ``scan_in``, ``scan_out``, ``test_mode``
     - none
     - shift mode, see below
   * - ``s_apb_paddr[1:0]``
     - none
     - not read by the block

The setup and hold arcs are tables over the input transition (0.01 to 0.6 ns), and the clock-to-output arcs
over the load (5 to 300 fF). The interface's outputs have no pin capacitance in the model, because OpenSTA
adds an output pin's own capacitance to the load on its net, while the arcs already hold the block's side
of the net. The arcs are written by scripts/handoff_interface.tcl from flat timing of both routed levels,
with sign-off's SPEF, at each corner.

The chip's constraints must do the following for the model to hold:

- create a clock with the core clock's period (8.333 ns) on the ``sample_clk`` and ``stream_clk`` pins of
  the instance, with the uncertainty of the core clock (250 ps setup, 50 ps hold)
- set the derates of cell delays to 1 on the instance, because its arcs already hold its OCV
- give the interface ports the budgets of the table Forwarded clocks, flat (under Clocks) against those
  clocks.

tests/cases/handoff_wrapper.v and handoff_wrapper.sdc are such a chip, with the block as its only cell.
OpenSTA reads the arcs that start at an output pin with a warning (Warning 1212, timing group from output
port) and times them. No other STA tool was tried.

``make check-handoff-sta``, which ``make handoff`` runs, times that wrapper on the hand-off's Liberty at
slow_1p08V_125C and fast_1p32V_m40C and holds each group's worst slack to flat timing's (``make
check-timing``) within 0.10 ns, the limit of the partition's views check on arrival and required times.
It fails when flat timing is older than either level's database, and when a port of the block without an
arc is not in the list above. Flat timing has no typical corner, so the arcs at typ_1p20V_25C, which are
written the same way, are not compared. On the databases of runs part-18 and top-25 the check gave the
following, against flat timing of run top-25.

.. list-table:: Wrapper on the hand-off Liberty against flat timing (ns)
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tag``
     - +2.241 (flat +2.241)
     - +0.833 (flat +0.833)
     - +3.813 (flat +3.813)
     - +0.236 (flat +0.236)
   * - ``smp_ready``
     - +3.114 (flat +3.114)
     - +0.536 (flat +0.536)
     - +4.127 (flat +4.127)
     - +0.149 (flat +0.149)
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - +1.863 (flat +1.863)
     - +0.524 (flat +0.524)
     - +3.058 (flat +3.058)
     - +0.148 (flat +0.148)
   * - ``m_axis_tready``
     - +0.549 (flat +0.549)
     - +0.751 (flat +0.751)
     - +2.538 (flat +2.538)
     - +0.272 (flat +0.272)

The agreement follows from the arcs being taken from flat timing under the same derates, so the check
guards the model's form (pin directions, arcs from output pins, late and early files, loads and
transitions) and its currency against the databases, not an independent characterization. With the
stream data 0.2 ns later in the late file (tests/cases/handoff_late_stream_output.tcl, ``make
check-case-handoff-sta``) it fails at ``stream_outputs`` setup. In the wrapper ``stream_reset_n`` has
+6.127 ns at slow and +7.331 ns at fast against one period from ``stream_clk``, which flat timing does not
time in this form.

The scan ports have no arc, because a Liberty cell holds one set of arcs and OpenSTA has no command that
selects a Liberty mode. In shift the chains' clock reaches the core from ``ref_clk`` through the PLL's
bypass, while in functional use ``ref_clk`` clocks only the reference domain, so shift arcs against
``ref_clk`` would stand as false paths in functional timing. The shift mode is timed on the hand-off's
netlist and SPEF with demod_top.shift.sdc, which the hand-off's read-back does at every corner.

Parasitics
~~~~~~~~~~

The SPEF of each level and corner is the one that sign-off's parasitics stage wrote, so the integrator
times the parasitics that were signed off. Sign-off extracts each level once, and its slow and fast files
differ from the typical one in the capacitance unit alone (1.12 and 0.88 pF), with the resistance as
extracted. ``make handoff`` takes each file from the level's sign-off run (build/signoff) after holding the
netlist that sign-off wrote to the hand-off's netlist. The hand-off of release-02 was extracted apart from
sign-off and scaled the resistance as well.

Estimates
---------

The figures below rest on views that were not characterized from a layout, and are estimates:

- Every figure that passes through the PLL's pins. Its abstract and timing views are written from the figures
  of the requirements (2 ns setup and 1 ns hold of its control pins to ``ref_clk``, 4 mA on VDDA, an
  asynchronous lock) and from drive and delay chosen against the PDK's standard cells. This covers the
  bypass arc in shift, the timing of ``EN``, ``BYPASS`` and ``DIV``, and the analog rails' IR drop. The
  insertion delays above start at ``u_pll/CLKOUT`` and leave the PLL out.
- The top's sign-off figures at the partitions' pins, and the top's power and IR drop. The top's sign-off
  reads each partition through its LEF abstract and Liberty views, and counts its power at the figure of its
  run. Flat timing and the flat clock figures read the routed partition instead.
- Figures at placement in the run records, which use ideal clocks and placement parasitics, and the top's runs
  up to top-05, which used placeholder views of the partition.

No figure here rests on a typical-only SRAM model. The flows read the PDK's slow, typical and fast views of
every SRAM. The memories have no -40 C view, so their -55 C view stands in at the fast corner.

Known misses and weaknesses
---------------------------

Run top-25 meets setup and hold in every mode and corner at sign-off and flat, meets the flat clock
insertion and skew, and its views agree with flat timing at every placement. It passes DRC, LVS and IR drop.
The items below remain, each with its state.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Cause and state
   * - hold delay cell on a channel net
     - ``u_part3/up_credit``'s net, 1,660 um through the channels, saw 2.53 ns of transition at slow; not
       measured again since
     - top-18, top-21
     - The top's hold repair drives the net with a delay cell. It passes sign-off, whose slew limit applies
       at the partition's pin as a macro input's, and the views' grid now reaches 3.0 ns at slow, so the view
       agrees with flat timing there within 0.034 ns. A buffer ahead of the delay cell would shorten the
       transition and was not tried.
   * - fanout of two tree nets in the timer
     - ``clkbuf_6_17_0_clk_core_regs`` and ``clkbuf_6_19_0_clk_core_regs`` at 32 and 11 against 8 by the sum of
       their loads' ``fanout_load`` in top-21; sign-off counted 7 and 6 pins against 8 and passed. In top-25
       the timer finds ``clkbuf_6_56_0_clk_core_regs/X`` over the limit in the second and third ECO rounds,
       and sign-off counts its 5 pins against 8.
     - top-21, top-25
     - The ECO leaves the clock network to the tree (FLW-1147), because a buffer there delays part of the
       tree outside any balance (run top-20).
   * - top's Liberty in the hand-off
     - 23 signal ports without an arc (``scan_in``, ``scan_out``, ``test_mode``, ``s_apb_paddr[1:0]``)
     - release-04, top-25
     - The shift mode is timed on the netlist and SPEF with its own constraints (see Hand-off views). The
       release-02 hand-off, written before the interface's arcs, left 86 ports without an arc.
   * - full buffer load
     - one case, maximum-length LE packets on all 24 channels with the stream held back
     - load-01
     - ``make check-load`` (outside CI) passes with 32 of 32 pages in use at the peak and 14 packets dropped,
       each where the drop rule demands. It has no 802.15.4 traffic and one packet length, and compares the
       offset field within 64 units of the model's.
   * - offset estimate
     - exact in ``test=acquisition`` and ``test=decisions``, one of the model's listed values in the other
       runs except 62 packets, which lie 1 to 7 units outside and within 64 units of the model's value
     - testbench
     - With the tracker on, the timing of a correction feeds into later estimates, which the listed values do
       not follow. Those 62 packets of ``test=workload``, ``test=stalls``, ``test=overflow``,
       ``test=contention``, ``test=reset_core``, ``test=reset_hold``, ``test=pll`` and ``test=reset_apb`` are
       printed in every bench log and counted in the run's summary line, and they are verified only to the
       bound of 64 units (Gemmiform-DEMOD specification, Verification).
   * - four-state reset simulation
     - a missing reset that shows only under traffic is not caught
     - checks-02
     - With ``part_ctrl``'s phase counter unreset, every control output stayed known with idle inputs.
