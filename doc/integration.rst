Integration notes
=================

``demod_top`` is a hard block for the concentrator ASIC. It takes samples from the channelizer on its west
edge, gives packets to the SoC's DMA and takes APB3 on its east edge, and takes the 40 MHz reference, the core
reset and the test controls on its south edge. Inside it, the PLL makes the 120 MHz core clock, and the
hardened partition ``demod_part`` is placed four times (``u_part0`` to ``u_part3``). The hand-off views are the
GDS, the LEF abstract, Liberty for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, the netlist, the SPEF
and the SDC of each mode, and the PLL's LEF, Liberty and behavioural model. ``make handoff`` builds them, and
Hand-off views below gives how the top's Liberty and SPEF are meant to be read.

Release 1.6 is signed off (runs part-20 and top-27): both levels give SIGNOFF PASS, and every project check
passes. It differs from release 1.5 (runs part-19 and top-26) only in the place of each partition port's
antenna diode. The figures below come from runs part-20 and top-27 unless a figure names another run, and the
hand-off figures from ``make handoff`` on the same databases (manifest run top-27). The weaknesses
that remain are listed under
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

The partition's abstract and the memories' views carry no antenna areas, so a router that reads them counts
no gate behind a partition input and no metal of a memory's own pins. Each partition therefore carries an
antenna diode beside each input pin, beside each gate that an input drives and beside each memory input that
no tie cell drives, and the top places one beside each gate that a partition output drives and beside each
of its memories' inputs. The diode of each port is fixed in the partition's edge row at its pin, so that the
router joins it to the pin on low metal. In top-27's GDS, checked with the kit's antenna deck changed so that
a diode or a driver counts only from the metal that joins it, no net breaks a ratio. A wire that is added at
chip level to a partition input is protected only where the partition's router joined the diode below the
wire's layer, which the flow favours but does not force.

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
     - 38.15
     - part-20
   * - the whole block, each partition counted at the figure of its run (estimate)
     - 187.3
     - top-27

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

.. list-table:: Forwarded clocks, flat (run top-27)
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
     - +2.404
     - +0.666
     - +3.841
     - +0.171
   * - ``smp_ready``
     - ``sample_clk``
     - 3.3
     - +3.043
     - +0.608
     - +4.101
     - +0.175
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - ``stream_clk``
     - 4.2
     - +1.883
     - +0.641
     - +3.060
     - +0.209
   * - ``m_axis_tready``
     - ``stream_clk``
     - 4.2
     - +0.015
     - +1.256
     - +2.319
     - +0.464

The clock tree from ``u_pll/CLKOUT`` to every core register, the partitions' included, must have at most
5.1 ns of insertion delay and 0.8 ns of skew, measured flat with both levels' routed netlists and parasitics.
Run top-27 meets both. The tree stage and the global route balance the tree on estimates, and the first two
rounds of the top's ECO balance the routed tree again on sign-off's extraction at slow_1p08V_125C, to a latest
sink of 4.80 ns. Their new delay cells are timed on estimates, and placing them and routing their nets can take
the latest sink later than the session's estimate (4.801 ns in top-27's second round, 4.803 ns after placement
and 4.915 ns flat), which the 0.30 ns between the target and the limit absorbs.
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
     - 4.465 to 4.915 ns
     - 2.028 to 2.281 ns
     - 5.1 ns
     - top-27
   * - skew
     - 0.450 ns
     - 0.253 ns
     - 0.8 ns
     - top-27
   * - top's registers
     - 4.587 to 4.840 ns
     - 2.028 to 2.167 ns
     -
     - top-27
   * - top's memories
     - 4.757 to 4.816 ns
     - 2.117 to 2.138 ns
     -
     - top-27
   * - partitions' registers
     - 4.465 to 4.915 ns
     - 2.033 to 2.281 ns
     -
     - top-27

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
written four sessions at a time on the databases of runs part-20 and top-27.

.. port budgets begin

.. Written by make budgets (scripts/port_budgets.tcl) from the databases of runs part-20 and top-27.
   Edit the script, not the tables.

.. csv-table:: Functional mode, slow_1p08V_125C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-20)", "Alone, hold (part-20)", "On views, setup (top-27)", "On views, hold (top-27)", "Flat, setup (top-27)", "Flat, hold (top-27)"
   "sample bus", "``u_part0``", +1.501, +0.609, +4.718, +1.147, +4.691, +1.178
   "sample bus", "``u_part1``", +1.501, +0.609, +4.733, +1.226, +4.708, +1.253
   "sample bus", "``u_part2``", +1.501, +0.609, +3.665, +1.517, +3.650, +1.525
   "sample bus", "``u_part3``", +1.501, +0.609, +3.668, +1.521, +3.656, +1.527
   "sample credit", "``u_part0``", +2.059, +0.818, +6.312, +0.605, +6.364, +0.561
   "sample credit", "``u_part1``", +2.059, +0.818, +5.449, +1.373, +5.495, +1.333
   "sample credit", "``u_part2``", +2.059, +0.818, +5.321, +1.473, +5.337, +1.460
   "sample credit", "``u_part3``", +2.059, +0.818, +5.368, +1.410, +5.384, +1.397
   "correction", "``u_part0``", +1.342, +0.426, +4.647, +1.170, +4.620, +1.202
   "correction", "``u_part1``", +1.342, +0.426, +4.787, +1.215, +4.762, +1.242
   "correction", "``u_part2``", +1.342, +0.426, +4.340, +1.520, +4.338, +1.527
   "correction", "``u_part3``", +1.342, +0.426, +4.335, +1.514, +4.334, +1.519
   "up bus", "``u_part0``", +1.739, +0.589, +5.743, +0.579, +5.816, +0.517
   "up bus", "``u_part1``", +1.739, +0.589, +5.638, +0.787, +5.702, +0.734
   "up bus", "``u_part2``", +1.739, +0.589, +4.943, +0.988, +4.959, +0.971
   "up bus", "``u_part3``", +1.739, +0.589, +3.983, +0.729, +3.998, +0.719
   "up credit", "``u_part0``", +1.388, +1.022, +4.438, +2.275, +4.396, +2.310
   "up credit", "``u_part1``", +1.388, +1.022, +5.306, +1.559, +5.280, +1.589
   "up credit", "``u_part2``", +1.388, +1.022, +4.891, +1.915, +4.885, +1.922
   "up credit", "``u_part3``", +1.388, +1.022, +4.645, +2.133, +4.646, +2.133
   "down bus", "``u_part0``", +1.413, +0.639, +4.718, +1.204, +4.677, +1.239
   "down bus", "``u_part1``", +1.413, +0.639, +4.290, +1.179, +4.267, +1.207
   "down bus", "``u_part2``", +1.413, +0.639, +4.559, +1.649, +4.552, +1.653
   "down bus", "``u_part3``", +1.413, +0.639, +4.560, +1.653, +4.556, +1.655
   "reset", "``u_part0``", +0.398, not timed, +0.787, not timed, +0.760, +4.071
   "reset", "``u_part1``", +0.398, not timed, +1.610, not timed, +1.589, +3.333
   "reset", "``u_part2``", +0.398, not timed, +1.683, not timed, +1.683, +3.228
   "reset", "``u_part3``", +0.398, not timed, +1.684, not timed, +1.688, +3.223
   "scan in", "``u_part0``", +0.285, +0.558, not timed, not timed, not timed, not timed
   "scan in", "``u_part1``", +0.285, +0.558, not timed, not timed, not timed, not timed
   "scan in", "``u_part2``", +0.285, +0.558, not timed, not timed, not timed, not timed
   "scan in", "``u_part3``", +0.285, +0.558, not timed, not timed, not timed, not timed
   "scan out", "``u_part0``", +1.832, +0.845, not timed, +5.469, not timed, +5.421
   "scan out", "``u_part1``", +1.832, +0.845, not timed, +5.354, not timed, +5.307
   "scan out", "``u_part2``", +1.832, +0.845, not timed, +5.894, not timed, +5.863
   "scan out", "``u_part3``", +1.832, +0.845, not timed, +6.668, not timed, +6.648
   "identity", "``u_part0``", +1.792, +0.627, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +1.792, +0.627, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +1.792, +0.627, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +1.792, +0.627, not timed, not timed, not timed, not timed

.. csv-table:: Functional mode, fast_1p32V_m40C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-20)", "Alone, hold (part-20)", "On views, setup (top-27)", "On views, hold (top-27)", "Flat, setup (top-27)", "Flat, hold (top-27)"
   "sample bus", "``u_part0``", +2.453, +0.219, +6.889, +0.360, +6.877, +0.375
   "sample bus", "``u_part1``", +2.453, +0.219, +6.818, +0.374, +6.806, +0.383
   "sample bus", "``u_part2``", +2.453, +0.219, +6.122, +0.499, +6.111, +0.502
   "sample bus", "``u_part3``", +2.453, +0.219, +6.136, +0.489, +6.125, +0.491
   "sample credit", "``u_part0``", +2.704, +0.273, +7.322, +0.231, +7.345, +0.212
   "sample credit", "``u_part1``", +2.704, +0.273, +6.988, +0.530, +7.003, +0.519
   "sample credit", "``u_part2``", +2.704, +0.273, +6.781, +0.710, +6.783, +0.709
   "sample credit", "``u_part3``", +2.704, +0.273, +6.824, +0.668, +6.829, +0.665
   "correction", "``u_part0``", +2.409, +0.098, +6.811, +0.316, +6.799, +0.330
   "correction", "``u_part1``", +2.409, +0.098, +6.841, +0.321, +6.832, +0.331
   "correction", "``u_part2``", +2.409, +0.098, +6.533, +0.479, +6.525, +0.479
   "correction", "``u_part3``", +2.409, +0.098, +6.541, +0.462, +6.533, +0.462
   "up bus", "``u_part0``", +2.525, +0.202, +7.067, +0.221, +7.098, +0.195
   "up bus", "``u_part1``", +2.525, +0.202, +7.047, +0.344, +7.073, +0.324
   "up bus", "``u_part2``", +2.525, +0.202, +6.630, +0.440, +6.616, +0.454
   "up bus", "``u_part3``", +2.525, +0.202, +6.159, +0.346, +6.141, +0.356
   "up credit", "``u_part0``", +2.422, +0.350, +6.778, +0.705, +6.765, +0.721
   "up credit", "``u_part1``", +2.422, +0.350, +7.059, +0.473, +7.051, +0.482
   "up credit", "``u_part2``", +2.422, +0.350, +6.885, +0.625, +6.883, +0.627
   "up credit", "``u_part3``", +2.422, +0.350, +6.783, +0.717, +6.782, +0.718
   "down bus", "``u_part0``", +2.430, +0.226, +6.880, +0.362, +6.868, +0.375
   "down bus", "``u_part1``", +2.430, +0.226, +6.749, +0.339, +6.740, +0.349
   "down bus", "``u_part2``", +2.430, +0.226, +6.709, +0.520, +6.707, +0.520
   "down bus", "``u_part3``", +2.430, +0.226, +6.722, +0.510, +6.720, +0.510
   "reset", "``u_part0``", +2.215, not timed, +5.472, not timed, +5.463, +1.240
   "reset", "``u_part1``", +2.215, not timed, +5.765, not timed, +5.758, +0.977
   "reset", "``u_part2``", +2.215, not timed, +5.757, not timed, +5.758, +0.962
   "reset", "``u_part3``", +2.215, not timed, +5.769, not timed, +5.770, +0.949
   "scan in", "``u_part0``", +1.923, +0.151, not timed, not timed, not timed, not timed
   "scan in", "``u_part1``", +1.923, +0.151, not timed, not timed, not timed, not timed
   "scan in", "``u_part2``", +1.923, +0.151, not timed, not timed, not timed, not timed
   "scan in", "``u_part3``", +1.923, +0.151, not timed, not timed, not timed, not timed
   "scan out", "``u_part0``", +2.619, +0.302, not timed, +2.376, not timed, +2.355
   "scan out", "``u_part1``", +2.619, +0.302, not timed, +2.337, not timed, +2.322
   "scan out", "``u_part2``", +2.619, +0.302, not timed, +2.559, not timed, +2.558
   "scan out", "``u_part3``", +2.619, +0.302, not timed, +2.937, not timed, +2.941
   "identity", "``u_part0``", +2.560, +0.223, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +2.560, +0.223, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +2.560, +0.223, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +2.560, +0.223, not timed, not timed, not timed, not timed

.. csv-table:: Shift mode, slow_1p08V_125C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-20)", "Alone, hold (part-20)", "On views, setup (top-27)", "On views, hold (top-27)", "Flat, setup (top-27)", "Flat, hold (top-27)"
   "sample bus", "``u_part0``", +14.168, +0.609, +36.385, +1.147, +36.358, +1.178
   "sample bus", "``u_part1``", +14.168, +0.609, +36.400, +1.226, +36.375, +1.253
   "sample bus", "``u_part2``", +14.168, +0.609, +35.332, +1.517, +35.317, +1.525
   "sample bus", "``u_part3``", +14.168, +0.609, +35.335, +1.521, +35.323, +1.527
   "sample credit", "``u_part0``", +14.725, +0.818, +37.979, +0.605, +38.031, +0.561
   "sample credit", "``u_part1``", +14.725, +0.818, +37.116, +1.373, +37.161, +1.333
   "sample credit", "``u_part2``", +14.725, +0.818, +36.988, +1.473, +37.004, +1.460
   "sample credit", "``u_part3``", +14.725, +0.818, +37.035, +1.410, +37.051, +1.397
   "correction", "``u_part0``", +14.009, +0.426, +36.314, +1.170, +36.286, +1.202
   "correction", "``u_part1``", +14.009, +0.426, +36.454, +1.215, +36.429, +1.242
   "correction", "``u_part2``", +14.009, +0.426, +36.007, +1.520, +36.005, +1.527
   "correction", "``u_part3``", +14.009, +0.426, +36.002, +1.514, +36.001, +1.519
   "up bus", "``u_part0``", +14.405, +0.589, +37.410, +0.579, +37.483, +0.517
   "up bus", "``u_part1``", +14.405, +0.589, +37.305, +0.787, +37.369, +0.734
   "up bus", "``u_part2``", +14.405, +0.589, +36.610, +0.988, +36.626, +0.971
   "up bus", "``u_part3``", +14.405, +0.589, +35.650, +0.729, +35.665, +0.719
   "up credit", "``u_part0``", +14.055, +1.022, +36.105, +2.275, +36.063, +2.310
   "up credit", "``u_part1``", +14.055, +1.022, +36.973, +1.558, +36.947, +1.589
   "up credit", "``u_part2``", +14.055, +1.022, +36.558, +1.915, +36.552, +1.922
   "up credit", "``u_part3``", +14.055, +1.022, +36.312, +2.133, +36.313, +2.133
   "down bus", "``u_part0``", +14.080, +0.639, +36.385, +1.204, +36.344, +1.239
   "down bus", "``u_part1``", +14.080, +0.639, +35.957, +1.179, +35.934, +1.207
   "down bus", "``u_part2``", +14.080, +0.639, +36.226, +1.649, +36.219, +1.653
   "down bus", "``u_part3``", +14.080, +0.639, +36.227, +1.653, +36.223, +1.655
   "reset", "``u_part0``", +13.064, not timed, +5.585, not timed, +3.850, not timed
   "reset", "``u_part1``", +13.064, not timed, +6.476, not timed, +4.740, not timed
   "reset", "``u_part2``", +13.064, not timed, +6.538, not timed, +4.734, not timed
   "reset", "``u_part3``", +13.064, not timed, +6.567, not timed, +4.736, not timed
   "scan in", "``u_part0``", +12.951, +0.558, +23.753, +0.902, +23.848, +0.823
   "scan in", "``u_part1``", +12.951, +0.558, +23.840, +0.850, +23.938, +0.770
   "scan in", "``u_part2``", +12.951, +0.558, +24.091, +1.147, +24.212, +1.041
   "scan in", "``u_part3``", +12.951, +0.558, +24.096, +1.139, +24.221, +1.029
   "scan out", "``u_part0``", +14.499, +0.845, +28.232, +1.090, +28.187, +1.151
   "scan out", "``u_part1``", +14.499, +0.845, +28.314, +0.975, +28.265, +1.037
   "scan out", "``u_part2``", +14.499, +0.845, +27.285, +1.515, +27.155, +1.594
   "scan out", "``u_part3``", +14.499, +0.845, +26.286, +2.289, +26.157, +2.379
   "identity", "``u_part0``", +14.459, +0.627, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +14.459, +0.627, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +14.459, +0.627, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +14.459, +0.627, not timed, not timed, not timed, not timed

.. csv-table:: Shift mode, fast_1p32V_m40C, slack (ns)
   :header-rows: 1

   "Group", "Instance", "Alone, setup (part-20)", "Alone, hold (part-20)", "On views, setup (top-27)", "On views, hold (top-27)", "Flat, setup (top-27)", "Flat, hold (top-27)"
   "sample bus", "``u_part0``", +15.120, +0.219, +38.556, +0.360, +38.544, +0.375
   "sample bus", "``u_part1``", +15.120, +0.219, +38.485, +0.374, +38.473, +0.383
   "sample bus", "``u_part2``", +15.120, +0.219, +37.789, +0.499, +37.778, +0.502
   "sample bus", "``u_part3``", +15.120, +0.219, +37.803, +0.489, +37.792, +0.491
   "sample credit", "``u_part0``", +15.371, +0.273, +38.989, +0.231, +39.011, +0.212
   "sample credit", "``u_part1``", +15.371, +0.273, +38.655, +0.530, +38.670, +0.519
   "sample credit", "``u_part2``", +15.371, +0.273, +38.448, +0.710, +38.450, +0.709
   "sample credit", "``u_part3``", +15.371, +0.273, +38.491, +0.668, +38.496, +0.665
   "correction", "``u_part0``", +15.076, +0.098, +38.478, +0.316, +38.466, +0.330
   "correction", "``u_part1``", +15.076, +0.098, +38.508, +0.321, +38.499, +0.331
   "correction", "``u_part2``", +15.076, +0.098, +38.200, +0.479, +38.192, +0.479
   "correction", "``u_part3``", +15.076, +0.098, +38.208, +0.462, +38.200, +0.462
   "up bus", "``u_part0``", +15.192, +0.202, +38.734, +0.221, +38.765, +0.195
   "up bus", "``u_part1``", +15.192, +0.202, +38.714, +0.344, +38.740, +0.324
   "up bus", "``u_part2``", +15.192, +0.202, +38.297, +0.440, +38.283, +0.454
   "up bus", "``u_part3``", +15.192, +0.202, +37.826, +0.346, +37.808, +0.355
   "up credit", "``u_part0``", +15.089, +0.350, +38.445, +0.705, +38.432, +0.721
   "up credit", "``u_part1``", +15.089, +0.350, +38.727, +0.473, +38.718, +0.482
   "up credit", "``u_part2``", +15.089, +0.350, +38.552, +0.625, +38.550, +0.627
   "up credit", "``u_part3``", +15.089, +0.350, +38.450, +0.717, +38.449, +0.718
   "down bus", "``u_part0``", +15.097, +0.226, +38.547, +0.362, +38.535, +0.375
   "down bus", "``u_part1``", +15.097, +0.226, +38.416, +0.339, +38.407, +0.349
   "down bus", "``u_part2``", +15.097, +0.226, +38.376, +0.520, +38.374, +0.520
   "down bus", "``u_part3``", +15.097, +0.226, +38.389, +0.510, +38.387, +0.510
   "reset", "``u_part0``", +14.882, not timed, +8.510, not timed, +7.745, not timed
   "reset", "``u_part1``", +14.882, not timed, +8.824, not timed, +8.057, not timed
   "reset", "``u_part2``", +14.882, not timed, +8.787, not timed, +7.989, not timed
   "reset", "``u_part3``", +14.882, not timed, +8.802, not timed, +7.989, not timed
   "scan in", "``u_part0``", +14.590, +0.151, +27.492, +0.190, +27.473, +0.213
   "scan in", "``u_part1``", +14.590, +0.151, +27.487, +0.175, +27.469, +0.193
   "scan in", "``u_part2``", +14.590, +0.151, +27.575, +0.312, +27.566, +0.322
   "scan in", "``u_part3``", +14.590, +0.151, +27.589, +0.260, +27.580, +0.270
   "scan out", "``u_part0``", +15.286, +0.302, +29.144, +0.432, +29.184, +0.402
   "scan out", "``u_part1``", +15.286, +0.302, +29.170, +0.394, +29.207, +0.370
   "scan out", "``u_part2``", +15.286, +0.302, +28.634, +0.616, +28.597, +0.606
   "scan out", "``u_part3``", +15.286, +0.302, +28.185, +0.993, +28.146, +0.988
   "identity", "``u_part0``", +15.226, +0.223, not timed, not timed, not timed, not timed
   "identity", "``u_part1``", +15.226, +0.223, not timed, not timed, not timed, not timed
   "identity", "``u_part2``", +15.226, +0.223, not timed, not timed, not timed, not timed
   "identity", "``u_part3``", +15.226, +0.223, not timed, not timed, not timed, not timed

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
     - +0.100
     - +0.098
     - none
     - part-20
   * - top's sign-off, every mode and corner (partition by its views, estimate at its pins)
     - +0.196 (functional, slow)
     - +0.056 (shift, fast)
     - none
     - top-27
   * - flat, functional, slow
     - +0.091
     - +0.256
     - none
     - top-27
   * - flat, functional, fast
     - +2.404
     - +0.060
     - none
     - top-27
   * - flat, shift, slow
     - +3.850
     - +0.207
     - none
     - top-27
   * - flat, shift, fast
     - +7.745
     - +0.056
     - none
     - top-27

Flat timing reads the top's and the partitions' routed netlists with each level's extracted parasitics and the
PLL's views, one corner a session, and found no unconstrained endpoint in run top-27.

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
     - Latency late and early, top-27 (ns)
   * - ``u_part0``
     - 0.086
     - 0.082
     - +0.086, +0.094
     - +0.025, +0.025
   * - ``u_part1``
     - 0.088
     - 0.094
     - +0.081, +0.091
     - +0.021, +0.021
   * - ``u_part2``
     - 0.456
     - 0.495
     - -0.054, -0.053
     - -0.001, -0.001
   * - ``u_part3``
     - 0.215
     - 0.350
     - +0.019, +0.024
     - -0.005, -0.005

The partition clock tree, timed alone from its ``clk`` pin, has 1.980 to 2.316 ns of insertion delay and
0.336 ns of skew at slow_1p08V_125C, and 0.855 to 1.015 ns and 0.159 ns at fast_1p32V_m40C (run part-20).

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
     - 0.058%
     - part-20
   * - VSS
     - partition
     - 1.5%
     - 0.054%
     - part-20
   * - VDD
     - top (estimate)
     - 1.5%
     - 0.165%
     - top-27
   * - VSS
     - top (estimate)
     - 1.5%
     - 0.148%
     - top-27
   * - VDDA
     - top (estimate)
     - 1.5%
     - 0.148%
     - top-27
   * - VSSA
     - top (estimate)
     - 1.5%
     - 0.140%
     - top-27

The top's figures count each partition at its pins at the power of its run (see Supplies). The partition's
figures come from its sign-off in run part-20.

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
     - part-20, top-27
   * - 8, 9
     - the top
     - 1,482 and 1,468
     - two on each chain
     - top-27

A full load takes 1,989 shift cycles, 79.56 us at 25 MHz. A lockup latch (``sg13g2_dllrq_1``, open on the low
phase) is placed wherever a chain changes clock tree, between the core and reference trees on chain 8 and
between the core and APB trees on chain 9 (run top-16). The reference and APB trees are aligned to the core
tree's mean arrival in shift, which brought the port registers' skew in shift from 4.570 ns (run top-08) to
0.325 ns (run top-16). In run top-27 the scan shift simulation shifted the partition's two chains alone, and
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
written the same way, are not compared. On the databases of runs part-20 and top-27 the check gave the
following, against flat timing of run top-27.

.. list-table:: Wrapper on the hand-off Liberty against flat timing (ns)
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tag``
     - +2.404 (flat +2.404)
     - +0.666 (flat +0.666)
     - +3.841 (flat +3.841)
     - +0.171 (flat +0.171)
   * - ``smp_ready``
     - +3.043 (flat +3.043)
     - +0.608 (flat +0.608)
     - +4.101 (flat +4.101)
     - +0.175 (flat +0.175)
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - +1.883 (flat +1.883)
     - +0.641 (flat +0.641)
     - +3.060 (flat +3.060)
     - +0.209 (flat +0.209)
   * - ``m_axis_tready``
     - +0.015 (flat +0.015)
     - +1.256 (flat +1.256)
     - +2.319 (flat +2.319)
     - +0.464 (flat +0.464)

The agreement follows from the arcs being taken from flat timing under the same derates, so the check
guards the model's form (pin directions, arcs from output pins, late and early files, loads and
transitions) and its currency against the databases, not an independent characterization. With the
stream data 0.2 ns later in the late file (tests/cases/handoff_late_stream_output.tcl, ``make
check-case-handoff-sta``) it fails at ``stream_outputs`` setup. In the wrapper ``stream_reset_n`` has
+6.222 ns at slow and +7.361 ns at fast against one period from ``stream_clk``, which flat timing does not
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

Run top-27 meets setup and hold in every mode and corner at sign-off and flat, meets the flat clock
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
       their loads' ``fanout_load`` in top-21; sign-off counted 7 and 6 pins against 8 and passed. In top-27
       the timer finds ``clkbuf_6_50_0_clk_core_regs/X`` (14) and ``clkbuf_6_56_0_clk_core_regs/X`` (9) over
       the limit in the third ECO round. Nine and four of their loads are antenna diodes that the ECO's repair
       added, five of each are delay cells, and sign-off's fanout check passes.
     - top-21, top-27
     - The ECO leaves the clock network to the tree (FLW-1147), because a buffer there delays part of the
       tree outside any balance (run top-20).
   * - antenna ratio at a partition input
     - ``u_part2/smp_q[2]`` and ``u_part3/smp_q[2]`` at 585 from Metal3 up against 200 in top-26; no net over
       the ratio in top-27
     - top-26, top-27
     - The partition's router had joined that port's diodes only on Metal4 and Metal5, 26 and 30 um from the
       pin. Each port's diode is now fixed in the edge row at its pin. In part-20 one port (``fc_value[14]``)
       still joins a gate to its pin on Metal2 before its diode, which joins on Metal3; the changed deck finds
       no fault there.
   * - top's Liberty in the hand-off
     - 23 signal ports without an arc (``scan_in``, ``scan_out``, ``test_mode``, ``s_apb_paddr[1:0]``)
     - release-04, top-27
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
