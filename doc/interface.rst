Gemmiform-DEMOD interface
=========================

Gemmiform-DEMOD demodulates 24 channels of Bluetooth LE Coded (S=2 and S=8) and IEEE 802.15.4 O-QPSK. The
channelizer delivers time-multiplexed complex samples, the design finds and decodes packets on every channel,
and complete packets leave on a 32-bit AXI4-Stream to the SoC's DMA. Software controls the design over APB3.
Times are in cycles of ``clk_core`` (8.333 ns) unless a clock is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - PLL output, 3 x ``ref_clk``
     - 8.333 ns
     - sample input, partitions, tracker, lookup, packet buffer, stream
   * - ``clk_ref``
     - ``ref_clk``
     - 25 ns
     - PLL control registers
   * - ``clk_apb``
     - ``pclk``
     - 20 ns
     - APB register file, asynchronous to the others

``rst_n`` resets the core and reference domains and ``presetn`` the APB domain. Both are asserted
asynchronously and released on the clock of the domain through a two-stage synchronizer. The core domain is also
held in reset while the PLL is not locked and while ``CTRL.CORE_HOLD`` is 1. Lock and ``CORE_HOLD`` are
synchronized to ``ref_clk`` and then assert the core reset asynchronously, because ``clk_core`` stops without
lock. The core reset is released about three ``ref_clk`` cycles and two ``clk_core`` cycles after the last
cause has gone.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the partitions, the drift tracker (correction 0), the lookup engine, the packet buffer and its
       counters, and starts the table sweep that clears the AA table. The PLL controls return to their reset
       values on one ``ref_clk`` edge. ``STATUS.CORE_RESET`` is set. The register file keeps its contents and
       sends its whole configuration to the core domain again once the core is out of reset.
   * - Loss of lock or ``CTRL.CORE_HOLD``
     - The same as ``rst_n`` for the core domain only. The PLL controls are unchanged. A loss of lock also sets
       ``STATUS.LOCK_LOST``.
   * - ``presetn`` alone
     - Returns the register file to its reset values, which are then sent to the core domain.
       The AA table, the PLL controls, the counters and traffic in the core domain are unchanged, except that the
       new configuration takes effect as it arrives.

No port accepts a transfer while the logic behind it is in reset. While the core domain is in reset
``smp_ready`` and ``m_axis_tvalid`` are 0 and ``stream_reset_n`` is 0. While the APB domain is in reset
``s_apb_pready`` is 0. An APB access that needs the core domain while the core is in reset completes with
``s_apb_pslverr`` set (see Registers). A packet cut by a core reset ends the stream without ``m_axis_tlast``.
The DMA's stream port must therefore be reset by ``stream_reset_n``, which is low during every core reset
whatever its cause.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_tag``
     - in
     - 1, 8, 8, 5
     - west
     - sample input, ``clk_core``, input delay 3.3 ns
   * - ``smp_ready``
     - out
     - 1
     - west
     - sample flow control, from a register, output delay 3.3 ns
   * - ``sample_clk``
     - out
     - 1
     - west
     - copy of ``clk_core`` for the channelizer
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - 32, 4, 1, 1
     - east
     - packet stream, from registers, output delay 4.2 ns
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - stream flow control, input delay 4.2 ns
   * - ``stream_clk``, ``stream_reset_n``
     - out
     - 1, 1
     - east
     - copy of ``clk_core`` and the core reset, for the DMA's stream port
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - east
     - APB clock and reset
   * - ``s_apb_paddr``, ``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``, ``s_apb_pwdata``
     - in
     - 12, 1, 1, 1, 32
     - east
     - APB3 request, input delay 9 ns
   * - ``s_apb_prdata``, ``s_apb_pready``, ``s_apb_pslverr``
     - out
     - 32, 1, 1
     - east
     - APB3 response, output delay 9 ns
   * - ``ref_clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - 40 MHz reference and the core reset
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 10
     - south
     - test controls and scan inputs
   * - ``scan_out``
     - out
     - 10
     - south
     - scan outputs

In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are 0. Every output comes from a register except
the two clock copies. Every input is registered before any logic, except ``m_axis_tready``, which drives only
the load enables of the stream's output register and skid register. No path runs from an input to an output.

Sample input
------------

A sample is transferred on a rising edge of ``clk_core`` where ``smp_valid`` and ``smp_ready`` are both 1.
``smp_i`` and ``smp_q`` are two's complement. Tag ``c`` from 0 to 23 is channel ``c``. It goes to partition
``c mod 4`` as slot ``c div 4``. A sample with a tag from 24 to 31 is accepted, dropped and counted in
``TAG_DROPS``.

``smp_ready`` is a register output, so it falls one cycle after the input stage becomes full. The input stage
holds a two-entry skid buffer and no sample is lost for that reason. A sample is held back while its partition
has no free entry in its eight-entry input FIFO, and the samples behind it wait too. The channelizer's nominal
rate is 96 Msps, 0.8 transfers a cycle, in round-robin tag order. At that rate and order the design accepts
every sample without lowering ``smp_ready`` in steady state.

Each channel is sampled at 4 Msps. LE Coded uses 4 samples per symbol (1 Msym/s) and 802.15.4 two samples per
chip (2 Mchip/s).

Packet stream
-------------

Complete packets leave on the stream in the order in which they were completed, one word per cycle at most. A
beat is transferred on an edge where ``m_axis_tvalid`` and ``m_axis_tready`` are both 1. While
``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0, ``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tlast``
hold. A packet is two header words followed by its payload.

.. list-table:: Stream packet
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:27]
     - channel tag
   * -
     - [26:25]
     - protocol (0 for 802.15.4, 1 for LE Coded S=8, 2 for LE Coded S=2)
   * -
     - [24]
     - CRC correct (CRC-24 for LE, FCS for 802.15.4)
   * -
     - [23]
     - access address found in the table (0 for 802.15.4)
   * -
     - [22:13]
     - table index of the access address (0 for 802.15.4 and on a miss)
   * -
     - [12:9]
     - 0
   * -
     - [8:0]
     - payload length in bytes
   * - 1
     - [31:16]
     - 0
   * -
     - [15:0]
     - frequency offset estimate, two's complement, in units of 2 pi / 65536 rad per sample (61.04 Hz)
   * - 2 onwards
     - [8k+7:8k]
     - payload byte 4(w-2)+k of word w

The payload of an LE packet is its PDU (the two-byte header and the payload that its length field gives,
dewhitened), without the CRC. The payload of an 802.15.4 packet is its PSDU without the FCS, so its length is
the PHR's frame length less 2. ``m_axis_tkeep`` is ``4'b1111`` on every word but the last, where it marks the
valid bytes from bit 0 (``0001``, ``0011``, ``0111`` or ``1111``). A packet without payload is its two header
words, with ``m_axis_tlast`` on word 1.

The offset estimate is the sum of the common correction, the correction of the channel and the latest
64-sample estimate of the channel at the last passing preamble test (LE), or at the last preamble symbol decided
(802.15.4, less 1024, the mean frequency step of the 802.15.4 preamble itself). When no symbol 0 is decided
after the trigger, the symbol at the symbol timing counts. The sample that the last passing LE test takes can be
up to two samples after the expected one, so its window can hold up to two samples of block 1 (see Signal
processing).

The buffer holds 32 pages of 32 words. A packet of ``W`` words takes ``ceil(W/32)`` pages from its first payload
beat (or its end, when it has no payload) until its last word has been read for the stream, at most four words
before that word leaves on the stream. A packet that needs a page when none is free is dropped whole, its pages
are freed, and ``PKT_DROPS`` counts it. Packets of other channels are not affected. A maximum-length LE packet
(257 bytes) is 67 words and takes three pages, so at most ten such packets can be held at once.

Registers
---------

The register file is an APB3 slave on ``pclk``. Addresses are byte addresses, and accesses are 32 bits wide
(``s_apb_paddr[1:0]`` is ignored). Reserved bits read as 0 and ignore writes, and a write to a read-only
register completes without error and changes nothing. An access to an address not in the table completes with
``s_apb_pslverr`` set, reads 0 and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44454D31
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0
     - [0] ``CORE_HOLD``, 1 holds the core domain in reset
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - see fields
     - [0] ``LOCK`` (RO, live), [1] ``LOCK_LOST`` (W1C, sticky, set whenever ``LOCK`` falls), [2]
       ``CORE_RESET`` (W1C, sticky, set at the end of every core reset), [3] ``SWEEP_BUSY`` (RO, live, 1 while
       the core domain is in reset), [4] ``CONFIG_BUSY`` (RO), [5] ``CORE_READY`` (RO, the core domain is out of
       reset). ``LOCK_LOST`` and ``CORE_RESET`` are 0 after ``presetn``.
   * - 0x00C
     - ``PLL``
     - RW
     - 0x31
     - [0] ``EN``, [1] ``BYPASS``, [7:4] ``DIV``. With ``BYPASS`` at 0, ``clk_core`` runs at ``DIV`` times
       ``ref_clk``, and the timing covers ``DIV`` 3 alone. Reads give the PLL control registers.
   * - 0x010
     - ``TRACK``
     - RW, config
     - 0x801
     - [0] ``EN`` tracker enable, [11:8] ``SHIFT``, the correction is the sum of the estimates times 2^-SHIFT
   * - 0x014
     - ``FC``
     - RO, core
     - 0x0
     - [15:0] common correction in use
   * - 0x018
     - ``TAG_DROPS``
     - RO, core
     - 0x0
     - [15:0] samples dropped for a tag from 24 to 31, saturating
   * - 0x01C
     - ``PKT_DROPS``
     - RO, core
     - 0x0
     - [15:0] packets dropped for want of a free page, saturating
   * - 0x020
     - ``PKT_COUNT``
     - RO, core
     - 0x0
     - [15:0] packets completed into the buffer, wrapping
   * - 0x024
     - ``LOOKUP_MISSES``
     - RO, core
     - 0x0
     - [15:0] LE access addresses not found in the table, saturating
   * - 0x030
     - ``THRESH_SOFT``
     - RW, config
     - 0x00780050
     - [9:0] LE preamble soft threshold, [25:16] 802.15.4 soft threshold
   * - 0x034
     - ``THRESH_HARD``
     - RW, config
     - 0x001A001C
     - [5:0] LE preamble hard threshold, [21:16] 802.15.4 hard threshold
   * - 0x038
     - ``CRC_INIT``
     - RW, config
     - 0x555555
     - [23:0] CRC-24 initial value for LE
   * - 0x040
     - ``AA_INDEX``
     - RW
     - 0x0
     - [9:0] table index for ``AA_DATA``
   * - 0x044
     - ``AA_DATA``
     - RW, core
     - 0x0
     - [31:0] table entry at ``AA_INDEX``
   * - 0x100 + 4c
     - ``CHAN_CFG[c]``, c = 0 to 23
     - RW, config
     - 0xC0
     - [7] LE enable, [6] 802.15.4 enable, [5:0] whitening channel index

Registers marked config are held in the register file and copied to the core domain. A write completes in the
APB domain at once, whatever the state of the core, and its value is sent to the core domain through a
request/acknowledge handshake, then to the partitions on the down bus. After ``presetn`` ends and after each
core reset ends, all config registers are sent again. The values in use in the core domain therefore equal the
values read once ``STATUS.CONFIG_BUSY`` is 0. Each config register has a pending flag, set by a write and by the
events above, and cleared when its value is taken for sending. A write during a resend sets the flag again,
which makes the newest value the last one sent. The order of sending among registers is free.

Registers marked core are read (and ``AA_DATA`` written) in the core domain through the same handshake. The
access holds ``s_apb_pready`` low until the core domain answers. If the core domain is in reset when the
access starts or enters reset before it answers, the access completes with ``s_apb_pslverr`` set and has no
effect. The handshake payload (address, data and direction) is held in registers without reset from request to
acknowledge. ``presetn`` withdraws only the request, and a new request is not raised until the acknowledge of
the last one has been seen low. An ``AA_DATA`` write is therefore carried out whole or not at all. The core
side ignores a request that was already high when its reset ended, until that request has been withdrawn.

A write to ``PLL`` while ``CTRL.CORE_HOLD`` is 0 completes with ``s_apb_pslverr`` and changes nothing. With
``CORE_HOLD`` at 1, the write is carried to the reference domain by a handshake and ``EN``, ``BYPASS`` and
``DIV`` are loaded on one ``ref_clk`` edge. ``s_apb_pready`` stays low until that is done. ``STATUS.LOCK_LOST``
is set whenever ``LOCK`` falls, which covers a change of ``DIV``, ``EN`` going to 0, a loss of lock, and
``rst_n`` returning ``DIV`` to 3 from another value. ``EN`` going from 0 to 1 finds ``LOCK`` already 0 and sets
nothing. Reads of ``PLL`` also pass through the reference-domain handshake, and an access to
``PLL`` while the reference domain is in reset completes with ``s_apb_pslverr``. The PLL's pins meet its 2 ns
setup and 1 ns hold to ``ref_clk`` because they come straight from these registers. ``rst_n`` returns them to
``EN`` 1, ``BYPASS`` 0, ``DIV`` 3 on a ``ref_clk`` edge, and ``presetn`` leaves them unchanged. In test mode the
PLL gets ``EN`` 1, ``DIV`` 3 and ``BYPASS`` 1 whatever the registers hold.

Access-address table
--------------------

The table holds 1,024 LE access addresses in 256 buckets of four ways. The bucket of an address ``a`` is
``a[7:0] ^ a[15:8] ^ a[23:16] ^ a[31:24]``. Index ``i`` is way ``i[1:0]`` of bucket ``i[9:2]``. An entry of 0 is
empty, and address 0 is never found. Software places an address in any way of its bucket.

A lookup compares the address with the four ways of its bucket and returns a hit with the lowest matching
index, or a miss. Lookups are taken one a cycle, round-robin over the four partitions, and each returns to its
partition within 10 cycles of the cycle in which the partition's framer asked for it, after the sweep has
ended.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup and a table write on one bucket in the same cycle
     - The lookup goes first and sees the table before the write. The write is done in the next cycle without
       a lookup. A lookup taken after the write sees the new entry.
   * - Four lookups in one cycle
     - Taken over four cycles in round-robin order from the partition after the last one served. The last
       returns within 10 cycles.
   * - Lookups during the table sweep
     - The sweep clears all 256 buckets in 256 cycles after every core reset. Lookups and ``AA_DATA`` accesses
       wait until it ends, and ``STATUS.SWEEP_BUSY`` is 1 meanwhile.
   * - A config resend meets an APB write to the same register
     - The newest value is the last one sent (see the pending flags under Registers).
   * - A ``PLL`` write while the core runs
     - ``s_apb_pslverr``, nothing changes.
   * - A packet that finds no free page
     - Dropped whole and counted. No other packet changes.
   * - A sample with tag 24 to 31
     - Accepted, dropped, counted in ``TAG_DROPS``. Samples around it are unaffected.
   * - Two channels of one partition finish their access addresses in consecutive samples
     - Both lookups are outstanding at once (one per channel at most), and each response carries its slot.

Partition ports
---------------

The partition ``demod_part`` is placed four times. All its ports are on its south edge. Each input is captured
by a register in the pin zone and each output comes from one. A transfer below therefore takes effect one cycle
after it is seen at the port. Flow control is by credits, and no output depends on an input in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and the core reset after its synchronizer
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 2
     - test controls and scan inputs
   * - ``scan_out``
     - out
     - 2
     - scan outputs
   * - ``part_id``
     - in
     - 2
     - partition number, tied at the top
   * - ``smp_valid``, ``smp_part``, ``smp_slot``, ``smp_i``, ``smp_q``
     - in
     - 1, 2, 3, 8, 8
     - shared sample bus
   * - ``smp_credit``
     - out
     - 1
     - one input FIFO entry freed
   * - ``fc_valid``, ``fc_value``
     - in
     - 1, 16
     - shared common correction
   * - ``up_valid``, ``up_type``, ``up_slot``, ``up_data``, ``up_last``
     - out
     - 1, 2, 3, 16, 1
     - up bus to the top
   * - ``up_credit``
     - in
     - 1
     - one packet beat taken by the top
   * - ``dn_valid``, ``dn_type``, ``dn_part``, ``dn_slot``, ``dn_data``
     - in
     - 1, 2, 2, 3, 16
     - shared down bus from the top

A partition takes each sample bus beat with ``smp_part`` equal to ``part_id`` into its eight-entry input FIFO
and pulses ``smp_credit`` for each entry it frees. It frees none while it holds its intake. The top starts with eight credits for each partition and
never sends a sample without one. A partition takes all ``fc_valid`` beats.

.. list-table:: Up bus messages
   :header-rows: 1

   * - ``up_type``
     - Message
     - Beats
     - ``up_data``
   * - 0
     - frequency estimate
     - 1
     - estimate ``e`` of slot ``up_slot``
   * - 1
     - lookup request
     - 2
     - access address bits [31:16], then [15:0]
   * - 2
     - packet data
     - 1 each
     - payload bytes 2j ([7:0]) and 2j+1 ([15:8], 0 after the last byte), ``up_last`` on the packet's last one
   * - 3
     - packet end
     - 3
     - {protocol [15:14], CRC correct [13], hit [12], 0 [11:9], length [8:0]}, then the offset estimate, then
       {0 [15:10], table index [9:0]}

``up_last`` marks the last beat of every message. The two beats of a lookup request are sent in consecutive
cycles. Each cycle the partition sends a lookup beat if one waits, else an estimate, else a packet beat. The
three beats of an end message follow each other among the partition's packet beats, but lookup and estimate
messages may come between them. Packet data of different slots may interleave between messages, and each beat
carries its slot. A lookup request therefore leaves at most one cycle after the framer raises it, and an
estimate at most two cycles after it is ready. Each packet beat (types 2 and 3) uses one credit, the partition
starts with four, and the top returns one on ``up_credit`` for each beat it takes. The top may hold credits back
for any time, and the partition loses no beat. While three entries of its packet beat FIFO wait (a data beat
or an end message each), its decoded bits and 802.15.4 symbols wait. A partition whose credits are held back
long enough for that to harm a packet starts no sample, so its input FIFO fills and ``smp_credit`` stops, and it
resumes when the beats drain. In the top, whose credits come back as it takes the beats, such a pause lasts a
few cycles and costs no sample period at the nominal rate, also when the six slots of every partition end their
packets in consecutive periods. The top takes estimate and
lookup messages in any cycle. A partition sends at most one lookup request in any five cycles and has at
most one outstanding for each slot.

.. list-table:: Down bus messages
   :header-rows: 1

   * - ``dn_type``
     - Message
     - ``dn_data``
   * - 0
     - lookup response to partition ``dn_part``, slot ``dn_slot``
     - {0 [15:11], hit [10], table index [9:0]}
   * - 1
     - configuration address for partition ``dn_part`` (and slot ``dn_slot``)
     - partition register address [7:0]
   * - 2
     - configuration data for the last address sent to partition ``dn_part``
     - value

Responses have priority, and a response may fall between an address beat and its data beat. Configuration is
sent to each partition separately.

.. list-table:: Partition configuration registers
   :header-rows: 1

   * - Address
     - Register
     - Reset
   * - 0x00
     - LE soft threshold [9:0]
     - 80
   * - 0x01
     - 802.15.4 soft threshold [9:0]
     - 120
   * - 0x02
     - LE hard threshold [5:0]
     - 28
   * - 0x03
     - 802.15.4 hard threshold [5:0]
     - 26
   * - 0x04
     - CRC-24 initial value [15:0]
     - 0x5555
   * - 0x05
     - CRC-24 initial value [23:16] in [7:0]
     - 0x55
   * - 0x08
     - channel configuration of slot ``dn_slot``: [7] LE enable, [6] 802.15.4 enable, [5:0] whitening index
     - 0xC0

A slot takes its channel configuration, the LE soft threshold and the CRC-24 initial value as they stand while
it searches, and a packet in progress finishes with those values. While the lookup request of a slot's last
packet waits to leave, the slot keeps its copy of the LE soft threshold and takes it as the request leaves. The detection tests, including the 802.15.4
tests of a slot that is still watched for 802.15.4 after an LE detection, use the thresholds as they stand.

Signal processing
-----------------

Each partition serves six channels (slots), at most one sample every five cycles. A sample goes through the same
steps with the state of its slot.

Discriminator
~~~~~~~~~~~~~

The derotated phase step of sample ``n`` of a slot is ``d[n] = wrap16(phi[n] - phi[n-1] - f_slot - fc)``, where
``phi`` is the sample's phase in units of 2 pi / 65536, ``f_slot`` is the correction of the slot and ``fc`` the
common correction from the tracker. ``phi[n-1]`` of a slot's first sample after a core reset is 0.

``phi`` comes from an 8-step vectoring CORDIC in 16 bits, without rounding. When ``I`` is negative, ``I`` and
``Q`` are negated and ``z`` starts at 32768, else at 0. ``x`` and ``y`` start as ``I`` and ``Q`` times 16 (14
bits). Step ``k`` (0 to 7) leaves ``x``, ``y`` and ``z`` unchanged when ``y`` is 0. Otherwise, with ``a`` = +1
for ``y`` positive and -1 for ``y`` negative, ``x`` becomes ``x + a (y >>> k)``, ``y`` becomes
``y - a (x >>> k)`` (both from the values before the step) and ``z`` becomes ``z + a A[k]``, where ``A`` is 8192,
4836, 2555, 1297, 651, 326, 163 and 81. ``phi`` is ``z`` after step 7, modulo 65536. The CORDIC gain is not
removed, because only the angle is used. The soft value is ``v[n] = clamp((d[n] + 512) >>> 10, -8, 7)``. At the
nominal deviation LE Coded gives about +-4 (250 kHz) and 802.15.4 saturates (+-500 kHz). Every 64 samples of a
slot, counted from its first sample after the core reset, its estimate ``e = (sum of d over those 64 samples)
>>> 6`` is sent to the tracker.

The tracker keeps the running sum ``A`` of the estimates that arrive while ``TRACK.EN`` is 1, in 31 bits,
saturating once a cycle on the sum of that cycle's estimates. In each cycle that adds estimates to ``A``, ``fc``
becomes ``A >>> TRACK.SHIFT``, saturating at 16 bits, and while ``TRACK.EN`` is 0 it holds. The sum is shifted
rather than each estimate to keep rounding from biasing ``fc``. The tracker broadcasts ``fc`` to all four
partitions three cycles after those estimates reach it, whether or not ``fc`` changed. All partitions apply a
new ``fc`` from the same cycle, within 8 cycles of the cycle in which the estimate was ready.

Correlator tests
~~~~~~~~~~~~~~~~

The correlator bank runs ``5 x LANES`` tests per sample over the slot's last 64 soft values, with ``LANES`` = 6.
The newest value is ``v[n]`` and position ``m`` is ``v[n-m]``. A soft test with weights ``w[m]`` in {-1, 0, +1}
gives ``sum of w[m] v[n-m]``. A hard test with threshold ``h`` gives ``sum of w[m] s(v[n-m] - h)`` with
``s(x)`` = +1 for ``x >= 0`` and -1 otherwise. In the tables below a symbol or chip of 1 gives weight +1 and 0
gives -1, and a pattern is listed oldest symbol first.

.. list-table::
   :header-rows: 1

   * - Tests
     - Positions
     - Pattern
   * - ``zb[0]`` to ``zb[15]``, soft
     - m = 62 - 2k for chip k = 1 to 31 (chip 0 has weight 0)
     - the frequency signs of the chip sequence of symbol 0 to 15
   * - ``le_pre``, soft
     - even m from 0 to 62, symbol ``(63 - m) div 4``
     - 0011 1100 0011 1100
   * - ``s8[0]``, ``s8[1]``, soft
     - m = 0 to 31, symbol ``(31 - m) div 4``
     - 0011 0011 (coded bits 00) and 0011 1100 (coded bits 01)
   * - ``s2[0]``, ``s2[1]``, soft
     - m = 0 to 7, symbol ``(7 - m) div 4``
     - 00 and 01
   * - hypotheses, hard, only while the slot searches (802.15.4 also while it is watched for)
     - as ``le_pre`` and ``zb[0]``
     - thresholds h = +1, -1, +2, -2, and so on, alternately for ``le_pre`` and ``zb[0]``

The frequency sign of chip ``k`` of an 802.15.4 chip sequence ``c`` (k from 1 to 31) is the sign of the
instantaneous frequency of the O-QPSK half-sine waveform during that chip, which is
``(2c[k]-1) (2c[k-1]-1)`` for odd ``k`` and its negation for even ``k``.

Synchronization
~~~~~~~~~~~~~~~

A slot searches while it is enabled for a protocol in ``CHAN_CFG``. It finds LE Coded when ``le_pre`` reaches
the LE soft threshold or an LE hypothesis reaches the LE hard threshold, and 802.15.4 when ``zb[0]`` or a
802.15.4 hypothesis does so. The saturated chips of an 802.15.4 preamble can raise ``le_pre`` above the LE
threshold, so a slot enabled for both protocols goes on testing 802.15.4 from an LE detection until block 1
starts, and an 802.15.4 detection in that time takes the slot over. When both are found in one sample,
802.15.4 is taken. It then takes the sample with the largest value of that test among the triggering sample
and the three after it (the first one on a tie) as its symbol timing. When a hypothesis triggered and the soft
test did not, the slot keeps the hypothesis that triggered, the one with the largest value at the triggering
sample (the first in the order +1, -1, +2 on a tie). A later sample competes for the symbol timing only while
that hypothesis is still the largest, and ``f_slot`` becomes its ``1024 h`` from the first sample after the symbol timing in the nominal
order, or from one of the first three when the slot's samples come in consecutive periods. The hypothesis tests run while a slot searches and, for 802.15.4, while it keeps testing 802.15.4 after
an LE detection. An 802.15.4 takeover clears ``f_slot`` before the 802.15.4 hypothesis applies.

``f_slot`` returns to 0 whenever the slot returns to searching. After a packet the slot searches from its first
sample after the packet's end message has left the partition, which waits for up-bus credits. After a lookup
miss it searches from the response, and after a CI other than 00 and 01 or a frame length below 2 from that
decision.

LE Coded
~~~~~~~~

The framing follows the LE Coded PHY: preamble, FEC block 1 (access address, CI, TERM1) at S=8, then FEC block 2
(PDU, CRC, TERM2) at S=8 or S=2 as CI gives (00 for S=8, 01 for S=2, others end the search). The convolutional
code has rate 1/2 and constraint length 4, ``a0 = b[n] ^ b[n-1] ^ b[n-2] ^ b[n-3]`` and
``a1 = b[n] ^ b[n-2] ^ b[n-3]``, sent ``a0`` first, with the encoder at state 0 at the start of block 1.
At S=8 each coded bit 0 becomes symbols 0011 and 1 becomes 1100. At S=2 each coded bit is one symbol. Bits are
sent least significant first within each field.

From the symbol timing, a slot tests the preamble every 32 samples. Each test looks at the five samples from two
before to two after the expected one and takes the one with the largest ``s8[1]`` (the earliest on a tie). The
preamble goes on while that ``s8[1]`` is at least three quarters of the LE soft threshold and exceeds
``|s8[0]|``, and the sample taken becomes the new timing. This corrects a timing that a trigger on noise or on a
half-filled window put one symbol early. When the test fails, the values of the expected sample are used. Block
1 starts at the first failing test after at least four passing ones, and the search starts again if the test
fails earlier or if the preamble lasts more than 12 periods. When block 1 starts, the latest 64-sample estimate
of the slot at the sample taken by the last passing test is added to ``f_slot``, from the first or the second sample after the failing test in the nominal order, or
from one of the first four when the slot's samples come in consecutive periods. This removes the residual
offset that the unbalanced S=2 pattern ``s2[0]`` would otherwise turn into a bias of the branch metrics. The
decoder then takes one step every 32 samples with the branch metrics ``s8[0]`` for 00, ``-s8[0]`` for 11,
``s8[1]`` for 01 and ``-s8[1]`` for 10 (at S=2, every 8 samples with ``s2``). Block 1 is 37 steps and block 2 is
``16 + 8 L + 24 + 3`` steps for a PDU length field ``L``.

The access address is looked up in the table when block 1 is decoded, whatever the CI. On a miss, or on a CI
other than 00 and 01, the slot searches again and no packet is emitted.

Block 2 is dewhitened with the 7-bit whitening register ``w``, which starts with ``w[0]`` = 1 and ``w[6:1]`` the
whitening channel index from ``CHAN_CFG`` (``w[1]`` the most significant bit). For each bit ``d``, the output is
``d ^ w[6]``, then ``w`` shifts up by one with ``w[0] = w[6]`` and ``w[4] = w[3] ^ w[6]``. The CRC register
``r`` starts at ``CRC_INIT``. For each PDU bit ``d``, ``f = r[23] ^ d``, ``r`` shifts up by one, and ``r`` is
XORed with 0x00065B when ``f`` is 1. The 24 CRC bits follow the PDU ``r[23]`` first, and the CRC is correct when
they equal ``r``.

802.15.4
~~~~~~~~

From the symbol timing, a slot decides a symbol every 64 samples as the ``zb`` test with the largest value (the
lowest number on a tie). It stays in the preamble while symbol 0 is decided, for at most 16 decisions of symbol 0
after the symbol that triggered (the 17th starts the search again), and expects the SFD (symbols 7 then 10, the byte 0xA7 low nibble first), then the PHR and the PSDU, low nibble of
each byte first. A frame length (PHR bits 6 to 0) below 2 ends the packet and the slot searches again. The FCS
register ``r`` starts at 0, and for each bit ``d`` of the PSDU without its FCS, ``f = r[0] ^ d``, ``r`` shifts
down by one and is XORed with 0x8408 when ``f`` is 1. The FCS is the two bytes that follow, low byte first, and
is correct when it equals ``r``.

Test mode
---------

With ``test_mode`` at 1, the PLL is bypassed, so ``ref_clk`` clocks the core domain, and the APB domain takes
the same clock through a test clock mux. Each reset synchronizer is bypassed from its reset pin and lock is
ignored. All flip-flops are scan flip-flops, on ten chains from ``scan_in[k]`` to ``scan_out[k]``, two
in each partition (``k`` = 2p and 2p+1 for ``u_partp``) and two for the flip-flops of the top (8 and 9), with
no chain longer than 2,000 flip-flops. ``scan_en`` at 1 shifts the chains on ``ref_clk`` at up to 25 MHz.
``rst_n`` and ``presetn`` must be held at 1 during shift.

The limit was 1,500 flip-flops until the partition was built. The partition holds 3,971 scan flip-flops (runs
part-07 and part-08), which its two chains hold as 1,986 and 1,985. A third chain in each partition would add
four scan ports to the partition and eight to the top, and the limit follows the chains instead. A chain of
2,000 flip-flops takes 80 us to load at 25 MHz, which is the time of one pattern.
