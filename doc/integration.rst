Integration notes
=================

``demod_top`` is a hard block for the concentrator ASIC. It takes samples from the channelizer on its west
edge, gives packets to the SoC's DMA and takes APB3 on its east edge, and takes the 40 MHz reference, the core
reset and the test controls on its south edge. Inside it, the PLL makes the 120 MHz core clock, and the
hardened partition ``demod_part`` is placed four times (``u_part0`` to ``u_part3``). The hand-off views are the
GDS, the LEF abstract, Liberty for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, the netlist, the SPEF
and the SDC of each mode, and the PLL's LEF, Liberty and behavioural model. ``make handoff`` builds them, and
Hand-off views below gives how the top's Liberty and SPEF are meant to be read.

Release 1.2 is signed off. One ``make signoff`` from a clean clone gave SIGNOFF PASS at both levels and
every project check passed (runs part-14 and top-21), and ``make release`` in the same clone passed its
release runs and wrote the hand-off (run release-04). The weaknesses that remain are listed under Known
misses and weaknesses. Figures that rest on an abstract view are marked as estimates. The ports and registers
are specified in Gemmiform-DEMOD interface, and the floorplan and power plan are derived in Gemmiform-DEMOD
specification.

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
     - y = 285.36

VDDA and VSSA of the PLL leave its north edge on TopMetal1 and each run on a separate TopMetal2 strap to a feed
point on the west edge. They must never be tied to the digital grid, which is blocked over the PLL, its ring and
those straps. The PLL's view gives the analog supply a draw of 4 mA.

.. list-table:: Power at typ_1p20V_25C under the workload
   :header-rows: 1

   * - Level
     - Power (mW)
     - Run
   * - one partition
     - 38.38
     - part-14
   * - the whole block, each partition counted at the figure of its run (estimate)
     - 188.3
     - top-21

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

.. list-table:: Forwarded clocks, flat (run top-21)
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
     - +2.345
     - +0.566
     - +3.831
     - +0.174
   * - ``smp_ready``
     - ``sample_clk``
     - 3.3
     - +2.953
     - +0.636
     - +4.049
     - +0.201
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``stream_clk``
     - 4.2
     - +1.786
     - +0.738
     - +3.025
     - +0.285
   * - ``m_axis_tready``
     - ``stream_clk``
     - 4.2
     - +0.191
     - +1.291
     - +2.411
     - +0.468

The clock tree from ``u_pll/CLKOUT`` to every core register, the partitions' included, must have at most
5.1 ns of insertion delay and 0.8 ns of skew, measured flat with both levels' routed netlists and parasitics.
Run top-21 meets both. The tree stage and the global route balance the tree on estimates, and the first two rounds of the top's ECO
balance the routed tree again on sign-off's extraction at slow_1p08V_125C, to a latest sink of 4.95 ns.
The ECO's repair of slew, capacitance and fanout leaves the nets of the clock network to the tree: the timer
counts fanout as the sum of the loads' ``fanout_load``, which puts two tree nets at 32 and 11 against 8 while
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
     - 4.574 to 4.994 ns
     - 2.029 to 2.277 ns
     - 5.1 ns
     - top-21
   * - skew
     - 0.420 ns
     - 0.249 ns
     - 0.8 ns
     - top-21
   * - top's registers
     - 4.773 to 4.967 ns
     - 2.097 to 2.233 ns
     -
     - top-21
   * - top's memories
     - 4.877 to 4.906 ns
     - 2.122 to 2.147 ns
     -
     - top-21
   * - partitions' registers
     - 4.574 to 4.994 ns
     - 2.029 to 2.277 ns
     -
     - top-21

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
written three sessions at a time on the databases of runs part-14 and top-21, beside the release runs.

.. port budgets begin

.. Written by make budgets (scripts/port_budgets.tcl) from the databases of runs part-14 and top-21.
   Edit the script, not the tables.

.. csv-table:: Functional mode, slow_1p08V_125C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-14)", "Alone, hold (part-14)", "On views, setup (top-21)", "On views, hold (top-21)", "Flat, setup (top-21)", "Flat, hold (top-21)"
   "sample bus", "``u_part0``", +1.350, +0.381, +4.864, +1.007, +4.834, +1.038
   "sample bus", "``u_part1``", +1.350, +0.381, +4.564, +1.154, +4.543, +1.179
   "sample bus", "``u_part2``", +1.350, +0.381, +4.110, +1.473, +4.107, +1.476
   "sample bus", "``u_part3``", +1.350, +0.381, +4.162, +1.426, +4.157, +1.432
   "sample credit", "``u_part0``", +1.588, +1.188, +5.867, +0.933, +5.919, +0.889
   "sample credit", "``u_part1``", +1.588, +1.188, +5.861, +0.919, +5.903, +0.884
   "sample credit", "``u_part2``", +1.588, +1.188, +5.486, +1.256, +5.478, +1.269
   "sample credit", "``u_part3``", +1.588, +1.188, +4.910, +1.759, +4.913, +1.762
   "correction", "``u_part0``", +0.960, +0.946, +4.269, +1.627, +4.240, +1.659
   "correction", "``u_part1``", +0.960, +0.946, +4.577, +1.645, +4.554, +1.669
   "correction", "``u_part2``", +0.960, +0.946, +4.119, +2.123, +4.118, +2.131
   "correction", "``u_part3``", +0.960, +0.946, +4.160, +2.075, +4.158, +2.084
   "up bus", "``u_part0``", +1.871, +0.474, +5.864, +0.265, +5.929, +0.214
   "up bus", "``u_part1``", +1.871, +0.474, +5.872, +0.211, +5.937, +0.161
   "up bus", "``u_part2``", +1.871, +0.474, +5.001, +0.656, +4.983, +0.641
   "up bus", "``u_part3``", +1.871, +0.474, +5.063, +0.701, +5.102, +0.690
   "up credit", "``u_part0``", +1.779, +0.650, +5.139, +1.681, +5.111, +1.717
   "up credit", "``u_part1``", +1.779, +0.650, +5.915, +0.999, +5.892, +1.023
   "up credit", "``u_part2``", +1.779, +0.650, +5.222, +1.631, +5.220, +1.632
   "up credit", "``u_part3``", +1.779, +0.650, +3.461, +3.136, +3.455, +3.140
   "down bus", "``u_part0``", +1.112, +0.613, +4.026, +1.157, +3.986, +1.187
   "down bus", "``u_part1``", +1.112, +0.613, +4.179, +1.159, +4.146, +1.182
   "down bus", "``u_part2``", +1.112, +0.613, +3.856, +1.502, +3.845, +1.504
   "down bus", "``u_part3``", +1.112, +0.613, +3.889, +1.455, +3.877, +1.459
   "reset", "``u_part0``", +0.724, not timed, +0.939, not timed, +0.909, +4.027
   "reset", "``u_part1``", +0.724, not timed, +2.014, not timed, +1.992, +3.038
   "reset", "``u_part2``", +0.724, not timed, +1.849, not timed, +1.850, +3.177
   "reset", "``u_part3``", +0.724, not timed, +1.893, not timed, +1.892, +3.130
   "scan in", "``u_part0``", +0.374, +0.458, not timed, not timed, not timed, not timed
   "scan in", "``u_part1``", +0.374, +0.458, not timed, not timed, not timed, not timed
   "scan in", "``u_part2``", +0.374, +0.458, not timed, not timed, not timed, not timed
   "scan in", "``u_part3``", +0.374, +0.458, not timed, not timed, not timed, not timed
   "scan out", "``u_part0``", +2.003, +0.539, not timed, +5.158, not timed, +5.107
   "scan out", "``u_part1``", +2.003, +0.539, not timed, +5.304, not timed, +5.258
   "scan out", "``u_part2``", +2.003, +0.539, not timed, +5.557, not timed, +5.558
   "scan out", "``u_part3``", +2.003, +0.539, not timed, +6.303, not timed, +6.309
   "identity", "``u_part0``", +1.552, +0.642, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +1.552, +0.642, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +1.552, +0.642, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +1.552, +0.642, not timed, not timed, not timed, not timed

.. csv-table:: Functional mode, fast_1p32V_m40C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-14)", "Alone, hold (part-14)", "On views, setup (top-21)", "On views, hold (top-21)", "Flat, setup (top-21)", "Flat, hold (top-21)"
   "sample bus", "``u_part0``", +2.415, +0.086, +6.850, +0.311, +6.836, +0.324
   "sample bus", "``u_part1``", +2.415, +0.086, +6.795, +0.338, +6.790, +0.343
   "sample bus", "``u_part2``", +2.415, +0.086, +6.587, +0.476, +6.587, +0.476
   "sample bus", "``u_part3``", +2.415, +0.086, +6.595, +0.474, +6.596, +0.473
   "sample credit", "``u_part0``", +2.546, +0.395, +7.216, +0.302, +7.237, +0.283
   "sample credit", "``u_part1``", +2.546, +0.395, +7.196, +0.314, +7.208, +0.304
   "sample credit", "``u_part2``", +2.546, +0.395, +6.957, +0.534, +6.939, +0.553
   "sample credit", "``u_part3``", +2.546, +0.395, +6.668, +0.789, +6.654, +0.802
   "correction", "``u_part0``", +2.284, +0.327, +6.624, +0.574, +6.612, +0.588
   "correction", "``u_part1``", +2.284, +0.327, +6.779, +0.520, +6.773, +0.525
   "correction", "``u_part2``", +2.284, +0.327, +6.545, +0.713, +6.543, +0.713
   "correction", "``u_part3``", +2.284, +0.327, +6.547, +0.704, +6.545, +0.704
   "up bus", "``u_part0``", +2.578, +0.163, +7.157, +0.086, +7.182, +0.065
   "up bus", "``u_part1``", +2.578, +0.163, +7.152, +0.076, +7.175, +0.059
   "up bus", "``u_part2``", +2.578, +0.163, +6.719, +0.308, +6.646, +0.300
   "up bus", "``u_part3``", +2.578, +0.163, +6.742, +0.271, +6.750, +0.289
   "up credit", "``u_part0``", +2.547, +0.238, +6.956, +0.566, +6.941, +0.579
   "up credit", "``u_part1``", +2.547, +0.238, +7.232, +0.323, +7.227, +0.328
   "up credit", "``u_part2``", +2.547, +0.238, +7.008, +0.514, +7.007, +0.515
   "up credit", "``u_part3``", +2.547, +0.238, +5.843, +1.491, +5.857, +1.481
   "down bus", "``u_part0``", +2.334, +0.229, +6.646, +0.410, +6.631, +0.423
   "down bus", "``u_part1``", +2.334, +0.229, +6.765, +0.371, +6.759, +0.377
   "down bus", "``u_part2``", +2.334, +0.229, +6.590, +0.445, +6.583, +0.446
   "down bus", "``u_part3``", +2.334, +0.229, +6.585, +0.443, +6.579, +0.444
   "reset", "``u_part0``", +2.298, not timed, +5.502, not timed, +5.492, +1.287
   "reset", "``u_part1``", +2.298, not timed, +5.893, not timed, +5.889, +0.922
   "reset", "``u_part2``", +2.298, not timed, +5.813, not timed, +5.813, +0.980
   "reset", "``u_part3``", +2.298, not timed, +5.817, not timed, +5.818, +0.975
   "scan in", "``u_part0``", +1.942, +0.154, not timed, not timed, not timed, not timed
   "scan in", "``u_part1``", +1.942, +0.154, not timed, not timed, not timed, not timed
   "scan in", "``u_part2``", +1.942, +0.154, not timed, not timed, not timed, not timed
   "scan in", "``u_part3``", +1.942, +0.154, not timed, not timed, not timed, not timed
   "scan out", "``u_part0``", +2.671, +0.187, not timed, +2.214, not timed, +2.196
   "scan out", "``u_part1``", +2.671, +0.187, not timed, +2.278, not timed, +2.262
   "scan out", "``u_part2``", +2.671, +0.187, not timed, +2.465, not timed, +2.485
   "scan out", "``u_part3``", +2.671, +0.187, not timed, +2.795, not timed, +2.820
   "identity", "``u_part0``", +2.463, +0.236, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +2.463, +0.236, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +2.463, +0.236, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +2.463, +0.236, not timed, not timed, not timed, not timed

.. csv-table:: Shift mode, slow_1p08V_125C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-14)", "Alone, hold (part-14)", "On views, setup (top-21)", "On views, hold (top-21)", "Flat, setup (top-21)", "Flat, hold (top-21)"
   "sample bus", "``u_part0``", +14.017, +0.381, +36.531, +1.007, +36.501, +1.038
   "sample bus", "``u_part1``", +14.017, +0.381, +36.231, +1.154, +36.210, +1.179
   "sample bus", "``u_part2``", +14.017, +0.381, +35.777, +1.473, +35.774, +1.476
   "sample bus", "``u_part3``", +14.017, +0.381, +35.829, +1.426, +35.824, +1.431
   "sample credit", "``u_part0``", +14.255, +1.188, +37.534, +0.933, +37.586, +0.889
   "sample credit", "``u_part1``", +14.255, +1.188, +37.528, +0.919, +37.570, +0.884
   "sample credit", "``u_part2``", +14.255, +1.188, +37.153, +1.256, +37.145, +1.269
   "sample credit", "``u_part3``", +14.255, +1.188, +36.578, +1.759, +36.581, +1.761
   "correction", "``u_part0``", +13.627, +0.946, +35.936, +1.627, +35.907, +1.659
   "correction", "``u_part1``", +13.627, +0.946, +36.244, +1.645, +36.221, +1.669
   "correction", "``u_part2``", +13.627, +0.946, +35.785, +2.123, +35.785, +2.131
   "correction", "``u_part3``", +13.627, +0.946, +35.827, +2.075, +35.825, +2.084
   "up bus", "``u_part0``", +14.538, +0.474, +37.531, +0.265, +37.596, +0.214
   "up bus", "``u_part1``", +14.538, +0.474, +37.539, +0.211, +37.604, +0.161
   "up bus", "``u_part2``", +14.538, +0.474, +36.668, +0.656, +36.650, +0.641
   "up bus", "``u_part3``", +14.538, +0.474, +36.730, +0.701, +36.769, +0.690
   "up credit", "``u_part0``", +14.446, +0.650, +36.806, +1.681, +36.778, +1.717
   "up credit", "``u_part1``", +14.446, +0.650, +37.581, +0.999, +37.559, +1.023
   "up credit", "``u_part2``", +14.446, +0.650, +36.889, +1.631, +36.887, +1.632
   "up credit", "``u_part3``", +14.446, +0.650, +35.128, +3.136, +35.122, +3.140
   "down bus", "``u_part0``", +13.779, +0.613, +35.693, +1.157, +35.653, +1.187
   "down bus", "``u_part1``", +13.779, +0.613, +35.846, +1.159, +35.813, +1.182
   "down bus", "``u_part2``", +13.779, +0.613, +35.523, +1.502, +35.512, +1.504
   "down bus", "``u_part3``", +13.779, +0.613, +35.556, +1.455, +35.544, +1.459
   "reset", "``u_part0``", +13.391, not timed, +5.362, not timed, +3.624, not timed
   "reset", "``u_part1``", +13.391, not timed, +6.408, not timed, +4.665, not timed
   "reset", "``u_part2``", +13.391, not timed, +6.372, not timed, +4.530, not timed
   "reset", "``u_part3``", +13.391, not timed, +6.356, not timed, +4.530, not timed
   "scan in", "``u_part0``", +13.041, +0.458, +23.061, +1.061, +23.208, +0.936
   "scan in", "``u_part1``", +13.041, +0.458, +22.857, +1.108, +23.011, +0.971
   "scan in", "``u_part2``", +13.041, +0.458, +24.657, +1.802, +24.833, +1.641
   "scan in", "``u_part3``", +13.041, +0.458, +24.707, +1.088, +24.880, +0.932
   "scan out", "``u_part0``", +14.670, +0.539, +28.510, +0.664, +28.411, +0.768
   "scan out", "``u_part1``", +14.670, +0.539, +28.375, +0.811, +28.270, +0.920
   "scan out", "``u_part2``", +14.670, +0.539, +27.993, +1.064, +27.857, +1.220
   "scan out", "``u_part3``", +14.670, +0.539, +27.314, +1.810, +27.182, +1.971
   "identity", "``u_part0``", +14.219, +0.642, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +14.219, +0.642, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +14.219, +0.642, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +14.219, +0.642, not timed, not timed, not timed, not timed

.. csv-table:: Shift mode, fast_1p32V_m40C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-14)", "Alone, hold (part-14)", "On views, setup (top-21)", "On views, hold (top-21)", "Flat, setup (top-21)", "Flat, hold (top-21)"
   "sample bus", "``u_part0``", +15.082, +0.086, +38.517, +0.311, +38.503, +0.324
   "sample bus", "``u_part1``", +15.082, +0.086, +38.462, +0.338, +38.457, +0.343
   "sample bus", "``u_part2``", +15.082, +0.086, +38.254, +0.476, +38.254, +0.476
   "sample bus", "``u_part3``", +15.082, +0.086, +38.262, +0.474, +38.263, +0.473
   "sample credit", "``u_part0``", +15.213, +0.395, +38.883, +0.302, +38.904, +0.283
   "sample credit", "``u_part1``", +15.213, +0.395, +38.863, +0.314, +38.875, +0.304
   "sample credit", "``u_part2``", +15.213, +0.395, +38.624, +0.534, +38.606, +0.553
   "sample credit", "``u_part3``", +15.213, +0.395, +38.335, +0.789, +38.321, +0.802
   "correction", "``u_part0``", +14.950, +0.327, +38.291, +0.574, +38.279, +0.588
   "correction", "``u_part1``", +14.950, +0.327, +38.446, +0.520, +38.440, +0.525
   "correction", "``u_part2``", +14.950, +0.327, +38.212, +0.713, +38.210, +0.713
   "correction", "``u_part3``", +14.950, +0.327, +38.214, +0.704, +38.212, +0.704
   "up bus", "``u_part0``", +15.245, +0.163, +38.824, +0.086, +38.849, +0.065
   "up bus", "``u_part1``", +15.245, +0.163, +38.819, +0.076, +38.842, +0.059
   "up bus", "``u_part2``", +15.245, +0.163, +38.386, +0.308, +38.313, +0.300
   "up bus", "``u_part3``", +15.245, +0.163, +38.409, +0.271, +38.417, +0.289
   "up credit", "``u_part0``", +15.214, +0.238, +38.623, +0.566, +38.608, +0.579
   "up credit", "``u_part1``", +15.214, +0.238, +38.899, +0.323, +38.894, +0.328
   "up credit", "``u_part2``", +15.214, +0.238, +38.675, +0.514, +38.674, +0.515
   "up credit", "``u_part3``", +15.214, +0.238, +37.510, +1.491, +37.524, +1.481
   "down bus", "``u_part0``", +15.001, +0.229, +38.313, +0.410, +38.298, +0.423
   "down bus", "``u_part1``", +15.001, +0.229, +38.432, +0.371, +38.426, +0.377
   "down bus", "``u_part2``", +15.001, +0.229, +38.257, +0.445, +38.250, +0.446
   "down bus", "``u_part3``", +15.001, +0.229, +38.252, +0.443, +38.246, +0.444
   "reset", "``u_part0``", +14.965, not timed, +8.491, not timed, +7.686, not timed
   "reset", "``u_part1``", +14.965, not timed, +8.859, not timed, +8.051, not timed
   "reset", "``u_part2``", +14.965, not timed, +8.777, not timed, +7.925, not timed
   "reset", "``u_part3``", +14.965, not timed, +8.769, not timed, +7.926, not timed
   "scan in", "``u_part0``", +14.609, +0.154, +27.247, +0.323, +27.243, +0.327
   "scan in", "``u_part1``", +14.609, +0.154, +27.131, +0.310, +27.132, +0.308
   "scan in", "``u_part2``", +14.609, +0.154, +27.791, +0.473, +27.797, +0.470
   "scan in", "``u_part3``", +14.609, +0.154, +27.798, +0.315, +27.806, +0.307
   "scan out", "``u_part0``", +15.337, +0.187, +29.249, +0.257, +29.273, +0.245
   "scan out", "``u_part1``", +15.337, +0.187, +29.185, +0.321, +29.203, +0.310
   "scan out", "``u_part2``", +15.337, +0.187, +28.943, +0.509, +28.944, +0.533
   "scan out", "``u_part3``", +15.337, +0.187, +28.653, +0.839, +28.657, +0.868
   "identity", "``u_part0``", +15.130, +0.236, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +15.130, +0.236, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +15.130, +0.236, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +15.130, +0.236, not timed, not timed, not timed, not timed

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
     - +0.124
     - +0.086
     - none
     - part-14
   * - top's sign-off, every mode and corner (partition by its views, estimate at its pins)
     - +0.112 (functional, slow)
     - +0.061 (fast)
     - none
     - top-21
   * - flat, functional, slow
     - +0.112
     - +0.161
     - none
     - top-21
   * - flat, functional, fast
     - +2.469
     - +0.059
     - none
     - top-21
   * - flat, shift, slow
     - +3.562
     - +0.161
     - none
     - top-21
   * - flat, shift, fast
     - +7.687
     - +0.059
     - none
     - top-21

Flat timing reads the top's and the partitions' routed netlists with each level's extracted parasitics and the
PLL's views, one corner a session, and found no unconstrained endpoint in run top-21.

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
     - Latency late and early, top-21 (ns)
   * - ``u_part0``
     - 0.086
     - 0.082
     - +0.086, +0.094
     - +0.024, +0.028
   * - ``u_part1``
     - 0.088
     - 0.094
     - +0.081, +0.091
     - +0.015, +0.021
   * - ``u_part2``
     - 0.456
     - 0.495
     - -0.054, -0.053
     - -0.006, -0.002
   * - ``u_part3``
     - 0.215
     - 0.350
     - +0.019, +0.024
     - -0.003, +0.000

The partition clock tree, timed alone from its ``clk`` pin, has 2.010 to 2.346 ns of insertion delay and
0.336 ns of skew at slow_1p08V_125C, and 0.881 to 1.031 ns and 0.150 ns at fast_1p32V_m40C (run part-14).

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
     - 0.055%
     - part-14
   * - VSS
     - partition
     - 1.5%
     - 0.074%
     - part-14
   * - VDD
     - top (estimate)
     - 1.5%
     - 0.166%
     - top-21
   * - VSS
     - top (estimate)
     - 1.5%
     - 0.149%
     - top-21
   * - VDDA
     - top (estimate)
     - 1.5%
     - 0.148%
     - top-21
   * - VSSA
     - top (estimate)
     - 1.5%
     - 0.139%
     - top-21

The top's figures count each partition at its pins at the power of its run (see Supplies). The partition's
figures come from its sign-off in run part-14.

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
     - 1,986 and 1,985 in each partition
     - none
     - part-14, top-21
   * - 8, 9
     - the top
     - 1,482 and 1,468
     - two on each chain
     - top-21

A full load takes 1,986 shift cycles, 79.44 us at 25 MHz. A lockup latch (``sg13g2_dllrq_1``, open on the low
phase) is placed wherever a chain changes clock tree, between the core and reference trees on chain 8 and
between the core and APB trees on chain 9 (run top-16). The reference and APB trees are aligned to the core
tree's mean arrival in shift, which brought the port registers' skew in shift from 4.570 ns (run top-08) to
0.325 ns (run top-16). In run top-21 the scan shift simulation shifted the partition's two chains alone, and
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
written the same way, are not compared. On the databases of runs part-14 and top-21 the check gave the
following, against flat timing of run top-21 (run release-04).

.. list-table:: Wrapper on the hand-off Liberty against flat timing (ns)
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tag``
     - +2.345 (flat +2.345)
     - +0.566 (flat +0.566)
     - +3.831 (flat +3.831)
     - +0.175 (flat +0.174)
   * - ``smp_ready``
     - +2.953 (flat +2.953)
     - +0.636 (flat +0.636)
     - +4.049 (flat +4.049)
     - +0.201 (flat +0.201)
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - +1.786 (flat +1.786)
     - +0.738 (flat +0.738)
     - +3.025 (flat +3.025)
     - +0.285 (flat +0.285)
   * - ``m_axis_tready``
     - +0.191 (flat +0.191)
     - +1.291 (flat +1.291)
     - +2.411 (flat +2.411)
     - +0.468 (flat +0.468)

The agreement follows from the arcs being taken from flat timing under the same derates, so the check
guards the model's form (pin directions, arcs from output pins, late and early files, loads and
transitions) and its currency against the databases, not an independent characterization. With the
stream data 0.2 ns later in the late file (tests/cases/handoff_late_stream_output.tcl, ``make
check-case-handoff-sta``) it fails at ``stream_outputs`` setup. In the wrapper ``stream_reset_n`` has
+5.916 ns at slow and +7.265 ns at fast against one period from ``stream_clk``, which flat timing does not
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

Run top-21 meets setup and hold in every mode and corner at sign-off and flat, meets the flat clock
insertion and skew, and its views agree with flat timing at every placement. It passes DRC, LVS and IR drop.
The items below remain, each with its state.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Cause and state
   * - hold delay cell on a channel net
     - ``u_part3/up_credit``'s net, 1,660 um through the channels, sees 2.53 ns of transition at slow
     - top-18, top-21
     - The top's hold repair drives the net with a delay cell. It passes sign-off, whose slew limit applies
       at the partition's pin as a macro input's, and the views' grid now reaches 3.0 ns at slow, so the view
       agrees with flat timing there within 0.034 ns. A buffer ahead of the delay cell would shorten the
       transition and was not tried.
   * - fanout of two tree nets in the timer
     - ``clkbuf_6_17_0_clk_core_regs`` and ``clkbuf_6_19_0_clk_core_regs`` at 32 and 11 against 8 by the sum of
       their loads' ``fanout_load``; sign-off counts 7 and 6 pins against 8 and passes
     - top-21
     - The ECO leaves the clock network to the tree (FLW-1147), because a buffer there delays part of the
       tree outside any balance (run top-20).
   * - top's Liberty in the hand-off
     - 23 signal ports without an arc (``scan_in``, ``scan_out``, ``test_mode``, ``s_apb_paddr[1:0]``)
     - release-04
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
       runs except 61 packets, which lie 1 to 7 units outside and within 64 units of the model's value
     - testbench
     - With the tracker on, the timing of a correction feeds into later estimates, which the listed values do
       not follow. Those 61 packets of ``test=workload``, ``test=stalls``, ``test=overflow``,
       ``test=contention``, ``test=reset_core``, ``test=reset_hold``, ``test=pll`` and ``test=reset_apb`` are
       printed in every bench log and counted in the run's summary line, and they are verified only to the
       bound of 64 units (Gemmiform-DEMOD specification, Verification).
   * - four-state reset simulation
     - a missing reset that shows only under traffic is not caught
     - checks-02
     - With ``part_ctrl``'s phase counter unreset, every control output stayed known with idle inputs.
