part-17: the partition with the beat FIFO pause and the lookup address kept
=========================================================================

part-17 is the partition that ``make signoff NUM_CORES=12`` built in a clean clone of commit 14d4b8d, with the
locked limits beside it and an empty build folder, started at 15:39 and not interrupted. Its flow is part-16's.
Its RTL changes in two places, and neither adds a flip-flop.

Release 1.3's partition held its sample intake whenever two entries of its packet beat FIFO were in use. At the
nominal rate the six slots of a partition can end their packets in consecutive periods, and each end message
waits for three credits that come back a few cycles after the message before it, so two entries waited while
the top returned credits as it does. Each such period was a sample that the partition never caught up, and in
the testbench run contention (case aligned) ``smp_ready`` fell for 40 cycles on commit 40f0ee1. The FIFO now
pauses the traceback's releases and the 802.15.4 symbols while three entries are in use, which only delays
outputs, and the intake is held only when a slot held within its packet comes within four samples of its next
step, or a symbol still waits at the 48th sample. The viterbi gives each slot's wait, and a slot's last
traceback no longer counts, since no step follows it.

The slot's copy of the LE soft threshold lives in the frame accumulator, from which the lookup request reads
its address in place. A CI of 10 or 11 ends the frame at once and the slot searches again, so the copy
overwrote the address while the request waited behind decoder bits and other requests: 0x00000050 in the
request (partition case part_lookup) and LOOKUP_MISSES 5 for 4 (``test=table``, case lookup) on commit
40f0ee1. The copy now waits while the slot's request waits, and is taken when the request leaves if the frame
engine has no packet of the slot.

The first clean-clone run of the mended RTL (commit ba38533) was stopped after CI's mutant check of the
partition caught 13 of 20 control mutants (65%). The new pause had two survivors: the late-symbol condition
inverted, and the symbol take without its room test. Case part_ends (six 802.15.4 slots ending together, credits
held 200 cycles with no sample credit allowed to wait over 10 cycles, and 3,000 cycles) catches both, and the
run was started again on commit 14d4b8d.

Flow and ECO
------------

The base sign-off of the routed database passed slack (setup +0.061 ns, hold +0.073 ns) and failed electrical
on the slew at two inputs of the context SRAM (``u_ctx/u_macro/A_DIN[54]`` 0.6159 ns against 0.5952 at slow),
which the ECO buffered:

::

   [INFO FLW-1148] place14331/X: over the fanout limit, its net left to stand
   [INFO FLW-1148] place14925/X: over the fanout limit, its net left to stand
   [INFO FLW-0967] u_ctx/u_macro/A_DIN[53]: buffer eco_load_buf_0
   [INFO FLW-0967] u_ctx/u_macro/A_DIN[54]: buffer eco_load_buf_1
   [INFO RSZ-0038] Inserted 1 buffers in 11 nets.

Sign-off
--------

::

   SIGNOFF PASS demod_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: part-16 and part-17
   :header-rows: 1

   * - Figure
     - part-16
     - part-17
   * - setup, hold (ns)
     - +0.147, +0.052
     - +0.061, +0.072
   * - cells at synthesis, placed, area (um2)
     - 35,336, 42,532, 643,308
     - 36,050, 43,319, 650,744
   * - wire (um)
     - 1,891,944
     - 1,942,773
   * - power at typ (mW), IR drop
     - 37.83, 0.070%
     - 38.14, 0.074%
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - coverage, lines and branches
     - 98.23%, 98.63%
     - 98.24%, 98.65%

No DRC marker. The project's utilization check fails on this database: 56.37% routed against the limit of
56% (55.73% in part-16), with 787 more cells placed. The top's bench alone catches 86.7% of the mutants and 60.0% of those in control logic, which a
release counts, so a release run of the partition would miss the control bar of 70%: the intake holds and
their room tests are reached only at the partition's own ports. ``rtl_simulation_s`` is 43.0 s, over the 40 s
that sign-off asks the bench to keep to, which it notes.
