part-20: the partition with each port's diode fixed at its pin
==============================================================

part-20 is the partition that ``make signoff NUM_CORES=12`` built in a clean clone of commit 018e118, with the
locked limits beside it and an empty build folder, started at 01:11 and not interrupted. Its RTL,
constraints and testbench are part-19's. Its flow is part-19's with one change.

In top-26's GDS one net in each north partition broke the antenna ratio (``smp_q[2]``, 585 from Metal3 up
against 200, see top-26). In part-19 the legalizer had placed that port's diodes 26 and 30 um from the pin,
and the router joined them to the pin only on Metal4 and Metal5, while it joined the pin to the gate of
``hold16936`` on Metal2 and Metal3. The diode of each port now takes the nearest free site in the edge row at
its pin and is fixed there before legalization (flow/part/pre_global_route.tcl):

::

   [INFO FLW-1161] 72 of 72 port diodes fixed in the edge row at their pins
   [INFO FLW-1160] 144 antenna diodes at the input ports and the gates they drive, 301 at the memories' inputs

On a tree database of the same flow, built on eight threads, the fixed diodes lay a median of 2.2 um and at
most 7.4 um from their pins.

The routes were read back from the DEF of each routed database by a script outside the project, run by hand
(not a project check). For each input port and each layer from
Metal2 to Metal5, a gate that the routes join to the pin through metal up to that layer was counted as
exposed where no diode is joined through the same layers. part-19's ECO database has seven such cases, among
them ``smp_q[2]`` at Metal3 and two more at Metal3 (``smp_q[5]``, ``smp_q[6]``). part-20's has one, at Metal2
only (``fc_value[14]``, whose diodes join on Metal3): the router joined 68 of the 72 fixed diodes to their pins
through Metal1 to Metal3.

The rest of the run behaves as part-19. The hold repair after the tree keeps its worst endpoint at
``u_surv/u_macro/B_ADDR[4]`` (-0.108 ns from about its 170th iteration to its 1,340th). Global routing's estimate
after its repair reads -0.034 ns of setup slack. The base run of the routed database read setup +0.071 ns and
hold +0.098 ns, and missed the memories' input slew limit at eleven ``u_hist/u_macro/A_DIN`` pins (0.748 ns
against 0.5952 ns), which the ECO buffered:

::

   [INFO FLW-0964] max_slew: 11 lines over the limit, 11 pins
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0962] 222 nets routed again

Sign-off
--------

::

   SIGNOFF PASS demod_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: part-19 and part-20
   :header-rows: 1

   * - Figure
     - part-19
     - part-20
   * - setup, hold (ns)
     - +0.146, +0.100
     - +0.100, +0.098
   * - cells at synthesis, placed, area (um2)
     - 36,050, 42,593, 644,669
     - 36,050, 42,589, 644,665
   * - wire (um)
     - 1,937,327
     - 1,938,272
   * - power at typ (mW), IR drop
     - 38.15, 0.057%
     - 38.15, 0.058%
   * - clock latency and skew at sign-off (ns)
     - 2.034, 0.318
     - 2.032, 0.320
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - coverage, lines and branches
     - 98.24%, 98.65%
     - 98.24%, 98.65%

The routed database holds 1,474 delay cells (24,070 um2), and the flow's own antenna repair added 30 diodes.
The eleven ``u_hist/u_macro/A_DIN`` pins that the ECO buffered are driven by their new buffer beside the pin and
carry no diode. Both scan chains hold 1,989 flip-flops. No DRC marker. ``rtl_simulation_s`` is 29.1 s.

Antenna check of the GDS
------------------------

The routed partition's GDS was run by hand through the kit's antenna deck changed so that a diode or a driver
counts only from the metal that joins it, on two threads in 15 minutes: no net breaks a ratio.
