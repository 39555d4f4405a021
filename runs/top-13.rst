top-13: the channels' full tracks and the north partitions' clock buffers
=========================================================================

top-13 ran the flow of commit f1024b4 but for one line (post_cts.tcl's estimate before the north clock
buffers, which the first attempt stopped on with EST-0104 inconsistent parasitics state) on the views of
the partition's ECO database of the release clone, written by the new views script (capacitance at the
corner, the clock port's transition), on eight threads, up to global routing. It answered top-12's stop.

The tree stage printed:

::

   [INFO FLW-0993] 72 repeaters for the north partitions' inputs at the channel's mouth (1475.76, 374.22)
   [INFO FLW-1002] core tree balanced to 4.857 ns at the slow corner with 70 cells
   [INFO FLW-1017] reference registers' mean 5.628 ns against 5.679 ns in shift mode at slow
   [INFO FLW-1022] APB registers' mean 5.688 ns in shift mode at slow after 4 delay cells
   [INFO FLW-1033] sample_clk leaves at 5.623 ns against the core registers' mean 5.658 ns at slow after 6 delay cells
   [INFO FLW-0961] shift mode before the repair
   worst slack min -0.10
   [INFO FLW-0962] shift mode after the repair
   worst slack min 0.10

The tree is balanced to 4.857 ns where top-12's was 4.380 ns, because the new views carry 0.13 ns more latency
at slow, and the north partitions' clocks now run from the channel's mouth.

Global routing ended without overflow, and the repair after it found hold misses at 19 endpoints, the worst
-0.153 ns (``u_aa_lookup.u_aa0.rdata[16]`` scan input), where top-12 had 74, the worst -2.020 ns at the north
partitions' inputs. Setup after the repair was +0.004 ns on the global routes' estimate:

::

   final |       0 |       6 |       10 |      0 |     5 |    +0.0% |    0.004 |  ... | u_drift_tracker.accumulator\[3\]$_DFFE_PN0P_/D
   [INFO RSZ-0046] Found 19 endpoints with hold violations.

The run was stopped there, 25 minutes after it started, to give its threads to ``make signoff`` in the
release clone, which builds the same flow from synthesis (run top-14).
