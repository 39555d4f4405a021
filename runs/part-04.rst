part-04 and top-06: the recomputed outline and the real partition views
=======================================================================

part-04 placed the partition of part-03's RTL, with the framer's amended synchronization, on the recomputed
outline of 1329.60 x 888.30 um (die 2898.72 x 2215.08 um at the top). The partition's abstract and its three
Liberty views were written from this placement, each corner in a separate session, and top-06 placed the top
with them. The CI chain (partition synthesis to placement, floorplan check, early sign-off, views, top
synthesis and its early sign-off) took 533 s at 8 threads from a clean build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - part-04
     - top-06
   * - utilization at placement
     - 56% after the tree
     - 57.9% (539,506 of 931,342 um2)
     - 29.3% of the rows
   * - setup WNS / TNS at slow (ns)
     - -0.42 or better
     - -1.323 / -18.26
     - +0.739 / 0
   * - hold WNS / TNS at slow, ideal clocks (ns)
     - repaired after the tree
     - -0.453 / -17.82
     - -0.273 / -1.10
   * - scan chains (flip-flops)
     - 1,500 each
     - 1,963 and 1,962
     -
   * - vertical channel tracks, Metal2 / Metal4 / TopMetal1
     - 183 in all
     -
     - 82 / 82 / 16 for 129 north-partition nets

The worst paths of the partition end at the symbol registers of the correlator. The 802.15.4 symbol decision,
which part-03 moved into the bank as a running best over the ``zb`` tests, is too deep for one cycle after
placement. Because the area came out 69,000 um2 above the estimate behind the outline, utilization after the
tree will be above 56%, and the outline grows again at RTL freeze. The chain length needs a third chain per
partition or about 950 fewer flip-flops, and is listed as open. The hold misses of the top are at the address
pins of ``u_pkt1`` before the tree.
