part-05: the partition meets setup at placement
===============================================

part-04 missed setup at placement by 1.323 ns on the correlator's symbol registers. The symbol decision, which
part-03 had moved into the bank as a running best over the ``zb`` tests, followed the fanout of the settle
counter (3.6 ns) and three 10-bit compare-and-select levels in one cycle:

::

   u_correlator/res_symbol[1]$_DFFE_PP_/D    7.72  9.04  -1.32 (VIOLATED)
   settled[0]/Q 0.758 -> nor3_1 (0.111 pF) +2.011 -> 3.582 ... tree levels at 5.6 / 7.3 / 8.8 -> 9.045

The tree is now registered after its second level and at its root, and each leaf takes its valid from a
separate flip-flop. Each test still enters the running best before the bundle's ``res_valid`` cycle, and a
testbench of the old and the new bank side by side (300,000 cycles at 6, 8 and 12 lanes) found no difference.
The next run met every path between registers (worst +0.387 ns, in the derotator) but missed by 1.135 ns on
the nets of ``scan_en`` and ``rst_n``. Each reaches all flip-flops, and ``repair_design`` in placement built
their trees of ``buf_1``, which the 5.0 ns port budget cannot carry.

::

   scan_en -> input1615 buf_1 driving 7 loads, 0.215 pF: +1.033 ns, then a chain of buf_1 fanout cells
   u_viterbi/vit_ctx_wdata[56]/SCE  7.74  8.88  -1.13 (VIOLATED)

A hook after the placement's ``repair_design`` now runs one setup repair (``flow/part/post_resize.tcl``), which
found 621 failing endpoints and took 13 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-04
     - part-05
   * - setup WNS / TNS at slow (ns)
     - -1.323 / -18.26
     - +0.010 / 0
   * - hold WNS / TNS at slow, ideal clocks (ns)
     - -0.453 / -17.82
     - -0.495 / -20.18
   * - cell area (um2) and utilization
     - 539,506, 57.9%
     - 549,829, 59.0%
   * - scan chains (flip-flops)
     - 1,963 and 1,962
     - 1,986 and 1,985

One slew miss remains at ``u_ctx`` ``A_DIN[44]`` (0.61 ns against 0.60 ns). Hold is repaired after the tree.

top-07 placed the top on the views written from part-05. At slow_1p08V_125C with ideal clocks it gave setup
WNS -0.044 ns (TNS -0.044 ns) and hold -0.293 ns (TNS -1.359 ns), with max-slew misses at the bit-mask pins of
``u_pkt0`` (0.97 ns against 0.60 ns), which repair after the tree is expected to take.
