release-04: release runs and hand-off of release 1.2
====================================================

release-04 is ``make release NUM_CORES=8`` in the clone of the closing run, after ``make signoff`` had exited
0 there (runs part-14 and top-21), on the databases of those runs. Before it the clone was brought from
commit 4e0d732 to commit 4fc6cab, which only removes the views row from signoff/pending, a file that the
release runs read. It ran from 14:42:41 to 15:19:52 (37 min), beside ``make budgets`` with three sessions,
and exited 0.

::

   SIGNOFF PASS demod_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS demod_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The hand-off then wrote 30 files, and every read-back passed: the partition's in both modes at slow, typ
and fast (100 Liberty ports, one signal port without an arc), the top's likewise (21,274 cells, no
unannotated net and no unconstrained endpoint at any corner, 176 Liberty ports, 23 signal ports without an
arc: the scan ports, ``test_mode`` and the unread ``s_apb_paddr[1:0]``), and the PLL's four views against
their generator. The manifest names commit 4fc6cab as dirty, because the clone held the port-budget tables
that ``make budgets`` had written into the integration notes and the figures that sign-off records in
runs/signoff.csv, both committed afterwards. The consuming session timed the wrapper on the hand-off's
Liberty against flat timing of top-21:

::

   hand-off Liberty in a wrapper against flat timing, slow corner (ns)
   group            clock        check    handoff      flat difference
   sample_inputs    sample_clk   setup      2.345     2.345    +0.000
   sample_inputs    sample_clk   hold       0.566     0.566    +0.000
   sample_ready     sample_clk   setup      2.953     2.953    -0.000
   sample_ready     sample_clk   hold       0.636     0.636    +0.000
   stream_outputs   stream_clk   setup      1.786     1.786    -0.000
   stream_outputs   stream_clk   hold       0.738     0.738    -0.000
   stream_ready     stream_clk   setup      0.191     0.191    +0.000
   stream_ready     stream_clk   hold       1.291     1.291    -0.000
   handoff_sta_slow: pass
   (fast corner: the largest difference +0.001 ns, sample_inputs hold 0.175 against 0.174)
   handoff_sta_fast: pass
