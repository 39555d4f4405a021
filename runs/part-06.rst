part-06: the first routed pass and sign-off of the partition
============================================================

The partition was taken from synthesis to GDS on a core of 1420.32 x 945.00 um, sized from part-05 for
56% after the tree, with global-route reserves of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and fill cells
only. Stage times on eight threads: placement 7 min, tree 1.7 min, global route 6.5 min (no overflow),
detailed route 37 min (9,504 violations after the first pass, none after the tenth, with 29 antenna diodes),
finishing and GDS 3 min.

``signoff run signoff/demod_part.toml`` (all checks, 66 min, of which the DRC's extra rules took 60) ended in
SIGNOFF FAIL with these lines:

::

   FAIL  routing      fail shorts: 4 shorts: VSS to up_data[5] on Metal2 at 1146.753 0.048 um, ...
   FAIL  drc          fail rule/M2.a: ... at (1145.86, 0.07); fail rule/M2.b: ... at (1149.42, 0.07)
   FAIL  lvs          fail shorts: 1 shorts: VSS ... with up_data[5] ... with fc_value[5]
   FAIL  slack        setup/func/slow_1p08V_125C: -0.31053 ns, u_framer/a_slot[1] to u_framer/fslot_value[13];
                      20 of 12332 endpoints miss, by 2.241 ns in all
                      hold/func/fast_1p32V_m40C: -0.079702 ns, u_discriminator/pending[1] to u_ctx/u_macro/A_DIN[1]
   FAIL  electrical   slew u_ctx/u_macro/A_DIN[60] 0.688 ns (at most 0.5952);
                      capacitance u_surv/u_macro/B_DOUT[0] 75.85 fF (at most 64)
   FAIL  gatesim      0 of 18: pkt_buffer: hold state copies differ (every run, from every start)
   FAIL  crossings    2885 crossings with no [[crossing]] entry: rst_n (asynchronous) to ...
   FAIL  structure    1 unread inputs not listed under [[allow]]: test_mode
   OPEN  mutants      21 of 30 caught (70%, bar 85%)
   PASS  coverage, ir, power (38.07 mW), equiv, rtl, corners, antenna, grid, clocks, sdc and the rest

Diagnosis, each with its change for the next run:

- The shorts, the DRC markers and the LVS short are one fault. The pin placer put four Metal2 pins under a
  TopMetal1 stripe, whose via stack lands on the rail along the south edge. flow/part/pins.tcl now keeps the
  pins clear of all stripes that cross the pin zone.
- Sign-off reads setup about 0.3 ns worse than the flow (its slow corner takes the extraction rules'
  capacitance times 1.12), and hold at the context memory's inputs 0.13 ns worse at the fast corner. The
  repairs now aim 0.3 ns (setup) and 0.15 ns (hold) beyond zero, with 15% slew and 20% load margins.
- gatesim starts each register at a random value. The testbench held rst_n low from time 0, so no edge reached
  the asynchronous resets, the core clock did not run before lock, and the top's reset synchroniser kept a
  random 1 until the first core edges, when pkt_buffer's assertion saw its unreset state. The resets of the
  testbench now start high and fall 1 ns in.
- rst_n is the top's synchronised reset, listed as such, and test_mode, which the plan's port list carries
  to the partition, is read only at the top.

The tree of the routed partition, measured by ``make check-clock-part``, has an insertion delay of 1.706 to
2.061 ns at slow (skew 0.355 ns over 3,975 sinks) and 0.788 to 0.934 ns at fast.
``make check-utilization-part`` reports 617,888 um2 of cells in 1,092,461 um2 (56.56%), over the 56% target.
The outline therefore grows to 1451.04 x 967.68 um (part-07).

The scripted ECO (``make part-eco``) was tried on this database against the parasitics of sign-off. It took
setup from -0.311 to +0.052 ns and hold from -0.080 to +0.050 ns by 9 resized cells, 7 slew buffers and 26
hold buffers, and routed the 261 touched nets again to no violation. Its result was not signed off, since
part-07 replaces this database.
