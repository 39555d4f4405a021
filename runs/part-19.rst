part-19: the partition with antenna diodes at its inputs and memories
=====================================================================

part-19 is the partition that ``make signoff NUM_CORES=12`` built in a clean clone of commit fd1cf42, with the
locked limits beside it and an empty build folder, started at 22:41 and not interrupted. Its RTL, constraints
and testbench are part-18's. Its flow is part-18's with one change.

The partition's abstract carries no antenna areas, so the top's router and antenna check count no gate
behind a partition input, and a top wire that reaches an input pin from a higher layer joins no driver there.
Checked with the kit's antenna deck changed so that a diode or a driver counts only from the metal that
joins it, top-25's GDS was reported to break the ratio on 50 nets, most of them north partitions' inputs on
long Metal4 routes (``u_part3/part_id[0]`` at 5242 against 200). That check was not repeated on top-25. The memories' views likewise carry no metal area of their own
pins, which takes up to two fifths of the limit. Before global routing (flow/part/pre_global_route.tcl) a
diode now goes beside each input port, beside each gate that a port drives and beside each memory input that
no tie cell drives, and the cells are legalized:

::

   [INFO FLW-1160] 144 antenna diodes at the input ports and the gates they drive, 301 at the memories' inputs

On the routed database the port diodes lie a median of 13 um and at most 33 um from the pin or gate they
serve, and the memory diodes a median of 14 um. Repairs split 12 of the memory nets, and the seven
``u_hist/u_macro/A_DIN`` pins that the ECO buffered (below) are driven by their new buffer beside the pin and
carry no diode. The flow's own antenna repair added 25 diodes, and the detailed router and the ECO left no
antenna fault that the flow sees.

The hold repair after the tree behaves as in part-18 (worst endpoint -0.108 ns at
``u_surv/u_macro/B_ADDR[4]`` from about its 170th iteration to its 1,340th). Global routing's estimate after
its repair reads -0.099 ns of setup slack. The base run of the routed database missed the memories' input
slew limit at seven ``u_hist/u_macro/A_DIN`` pins (0.720 ns against 0.5952 ns), nets that now carry a diode
beside the memory pin, and the ECO buffered those pins and routed 163 nets again:

::

   [INFO FLW-0964] max_slew: 7 lines over the limit, 7 pins
   [INFO FLW-0967] u_hist/u_macro/A_DIN[31]: buffer eco_load_buf_5
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0962] 163 nets routed again

Sign-off
--------

::

   SIGNOFF PASS demod_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: part-18 and part-19
   :header-rows: 1

   * - Figure
     - part-18
     - part-19
   * - setup, hold (ns)
     - +0.073, +0.104
     - +0.146, +0.100
   * - cells at synthesis, placed, area (um2)
     - 36,050, 42,109, 641,846
     - 36,050, 42,593, 644,669
   * - routed utilization (project's check)
     - 55.60%
     - 55.84%
   * - wire (um)
     - 1,931,203
     - 1,937,327
   * - power at typ (mW), IR drop
     - 38.14, 0.057%
     - 38.15, 0.057%
   * - clock latency and skew at sign-off (ns)
     - 2.037, 0.317
     - 2.034, 0.318
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - coverage, lines and branches
     - 98.24%, 98.65%
     - 98.24%, 98.65%

Both scan chains hold 1,989 flip-flops. No DRC marker. ``rtl_simulation_s`` is 28.6 s (39.1 s in part-18, on
the same testbench and RTL; the figure follows the machine's load).

Antenna check of the GDS
------------------------

The routed partition's GDS (with the memories' layouts) was run by hand through the kit's antenna deck
changed as above, on three threads in 12 minutes: no net breaks a ratio.
