top-10: the top from a clean clone, by make signoff
==================================================

top-10 is the top that ``make signoff`` built in the clean clone of part-08, on the views of part-08's ECO,
with the hooks of top-09 (rows clear of the partitions, the PLL's reference pin off the tree, the reference
and APB trees aligned for shift, 20% repair margins). Its synthesis, floorplan, placement and tree were built
by a first ``make signoff`` of the same clone at commit d01aa28, which was stopped when the top's ECO was taken
out of the target; the second, at commit 1557948, whose top flow files are the same, took those stages as
built and ran the rest. Stage times on seven threads beside the partition's sign-off: placement 2 min, tree
5 min, global route 23 min (no overflow), detailed route 21 min (8,386 violations after the first pass, none
after the last), finishing 2 min.

The tree stage balanced the core tree to 4.273 ns at slow with 35 cells, and on the global routes to 4.413 ns
with 106 cells; there ref_balance.tcl printed:

::

   [INFO FLW-1015] shift mode at slow: core mean 5.852 ns (bypass arc 0.495), reference registers' mean 5.438 ns
   [INFO FLW-1017] reference registers' mean 5.849 ns against 5.852 ns in shift mode at slow
   [INFO FLW-1021] shift mode at slow: APB registers' mean 5.831 ns against 5.852 ns

After the tree the top holds 20,087 cells and 353,939 um2 of standard cells, 33.67% of its free area
(scripts/utilization.tcl on 4_cts.odb). The flow's own figures after global routing were setup +0.02 ns and
hold -0.03 ns.

Flat clock, with part-08's routed netlist and parasitics (``make check-clock``): insertion 3.866 to 4.512 ns at
slow and 1.760 to 2.231 ns at fast (at most 5.1), skew 0.646 and 0.471 ns (at most 0.8): passes. The top's
registers arrive at 3.866 to 4.271 ns and the partitions' at 4.072 to 4.512 ns at slow. top-09, with the same
hooks on part-07's views, had 1.080 ns, from one branch that its routes left 0.6 ns early: the balance reads
the global routes' estimate, so flat skew holds only as well as that estimate.
