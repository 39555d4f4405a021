top-11: the lookup banks under the channel's mouth
==================================================

top-11 tried the first answer to the setup miss of top-10 from ``u_aa_lookup.u_aa0.rdata[11]`` to
``u_down_bus.dn_data[9]``. The read registers' fanin spans the banks' width, and with the banks at the strip's
east end they lay up to 1,470 um from the vertical channel, whose mouth the down bus leaves by. The banks were
centred under the mouth (x 1,083.84 to 1,868.32 um) and the packet buffers moved to the east end, against the
east column, where the stream leaves the die. It also carried the first hold repair in shift mode
(flow/top/shift_hold.tcl, in a separate session after the tree). It ran on part-08's views, from commit
4d682c8 with those edits, on eight threads, up to global routing.

After the tree the shift session printed:

::

   [INFO FLW-0961] shift mode before the repair
   worst slack min -0.65
   [INFO RSZ-0046] Found 117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 150 hold buffers.
   [INFO FLW-0962] shift mode after the repair
   worst slack min 0.10
   worst slack max 2.91

and the functional mode held setup +0.09 ns and hold +0.05 ns on placement parasitics.

Global routing did not converge. Each round of 30 extra iterations left overflow, and the router gave up the
non-default rules of five clock nets one after another (GRT-0273) before the run was stopped, 18 minutes into
global routing. The overflow lay in the strip's top rows above the banks, at x 1,238 to 1,274 um and y 302 to
388 um, horizontal, on nets of all kinds:

::

   violation type: Horizontal congestion
     comment: capacity:23 usage:24 overflow:1
     bbox = (1238.4000, 302.4000) - (1245.6000, 388.8000) on Layer -

The stack of the two banks fills the strip to y = 296 um over 784 um, and over it only Metal5, between the
SRAM grid's stripes, runs east and west. All the traffic between the strip's west part (sample input, sample
router) and its east part (the partitions' up buses, the packet buffers) therefore had the 80 um of rows above
the stack. top-10, with the banks at the east end, had no such passage. The next run puts the banks at the
strip's west end, against the gap east of the PLL's ring, 315 um from the mouth at their east end, where only
the sample input's lines pass above them.
