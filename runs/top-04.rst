top-04 and top-05: cells in the channels
========================================

top-04 missed setup by 5.699 ns (TNS -147.0 ns), worse than top-03, on a path from
``u_up_bus_in3.beat_type[0]`` to ``u_aa_lookup.grant[2]``. The RTL was not the cause. The capture registers
of ``u_part3``'s up bus sat at x = 2463.8 um in the east column, 900 um from the partition's pins, and the
detailed placer reported ``max displacement 851.3 u``. Their register output carried 0.402 pF (1.6 ns), then a
``nand2_1`` 0.265 pF (4.2 ns) and a ``nor2b_1`` 0.252 pF (4.2 ns).

Global placement had put 56 cells over the partition array and in the channels, where the rows are cut, and
legalization took them to the nearest row. Hard placement blockages over all stretches without rows changed
nothing (the same 851.3 um), because global placement lets rowless area overflow. A hook after global
placement and again before detailed placement now moves each such cell straight into the strip or the east
column, whichever gives its nets the shorter length (50 down, 6 across, and 9 repair buffers on the second
pass).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-04
     - top-05
   * - setup WNS (ns)
     - -5.699
     - +0.438
   * - setup TNS (ns)
     - -147.0
     - 0
   * - hold WNS (ns)
     - -0.657
     - -0.668
   * - largest detailed-placement move (um)
     - 851.3
     - 193.6

The worst path of top-05 runs from ``u_up_bus_in2.beat_type[1]`` into the tracker's adder through a
``nor3_2`` driving 0.159 pF and a ``nand2_1`` driving 0.097 pF across 515 um of hub. The hold misses are at the
partitions' ``up_credit`` (the placeholder's invented 0.9 ns hold) and at ``u_pkt1``'s address and data pins
before the tree. The channels keep 82, 82 and 15 tracks on Metal2, Metal4 and TopMetal1 (vertical) and 89 on
Metal3 and Metal5 (horizontal), 179 vertical tracks for 130 nets of the north partitions.
