top-12: corner parasitics, the banks at the west end, repeaters at the channel's mouth
======================================================================================

top-12 carried the fixes that the diagnosis of top-10 and the stop of top-11 gave, on part-08's routed
views with the abstract's new supply obstructions, from commit 4d682c8 with the flow edits, on eight
threads, up to global routing:

- The estimator's wire parasitics for each corner (flow/top/parasitics.tcl). With the flow's two corners
  loaded, OpenROAD gave TopMetal1 and TopMetal2 no resistance and no capacitance, and all strip and channel
  nets that global routing took up to TopMetal1 were timed as ideal wires. Sign-off's slow parasitics are the
  flow's extraction at 1.12 times its capacitance (0.88 at fast), and the estimator now follows those corners
  too.
- The lookup banks against the gap east of the PLL's ring, the packet buffers at the east end.
- A repeater at the vertical channel's mouth for each net into u_part2 and u_part3 (72 buffers).
- The balance's branch buffers beside the registers they take, and the reference tree's target without the
  PLL pin's arrival and bypass arc counted twice.
- Hold repair in shift mode after the tree, in a separate session.

The tree stage printed:

::

   [INFO FLW-0993] 72 repeaters for the north partitions' inputs at the channel's mouth (1475.76, 374.22)
   [INFO FLW-1002] core tree balanced to 4.380 ns at the slow corner with 68 cells
   [INFO FLW-1017] reference registers' mean 5.195 ns against 5.213 ns in shift mode at slow
   [INFO FLW-0961] shift mode before the repair
   worst slack min -0.13
   [INFO FLW-0962] shift mode after the repair
   worst slack min 0.10

The reference tree's fix took shift hold before repair from -0.65 ns (top-11) to -0.13 ns. Functional setup
after the tree was -0.04 ns on placement parasitics at the corrected capacitance.

Global routing cleared its overflow, but the repair after it found hold misses of up to 2.020 ns at the north
partitions' inputs (``u_part3/scan_in[0]``, 74 endpoints), and after ten rounds of hold buffers the
incremental route stopped with GRT-0232 (congestion too high), 35 minutes in. A separate session on the tree's
database, with the same global route and its estimate, showed the cause:

::

   u_part2/clk 3.265517 slew 1.665719
   u_part3/clk 4.650385 slew 3.652836
   Net net5372   Wire capacitance: 0.798   (wire5375/X to u_part3/clk)

The tree had put the driver of u_part3's clock pin at x = 1,919 um, 440 um east of the mouth, and the route
guide of that net runs east to the east column, up it to the horizontal channel and west along it to the pin,
about 3,400 um, instead of 1,200 um up the vertical channel. Because Metal2 carried the same 0.5 derating in
the empty channels as among the strip's cells, the 124 nets of the vertical channel and the double-spaced
rules of the clocks left the router no room there for this net. The partition's view gives hold at its inputs
against the clock pin's slew, hence the 2 ns.

The next run gives each layer all its tracks in the channels (the derating of Metal2 and Metal3 applies in the
strip and the east column alone), a separate buffer at the channel's mouth to the clock pin of each north
partition, the forwarded clocks balanced to the core registers' mean, and the partition's new views.
