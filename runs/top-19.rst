top-19: the third ECO round with the capacitance margin on top-18's second round
================================================================================

top-19 repeated top-18's third ECO round on the same input (top-18's second-round database and sign-off's
parasitics of it) with flow/top/eco.tcl, eco_util.tcl and eco_route.tcl of commit 0bc54fb, as a variant of
its own (eco3t) in the same clone, four threads. It decided whether the ECO now mends the one electrical
miss that failed top-18's sign-off: ``u_pkt_buffer.u_pkt0.u_macro/A_DOUT[18]`` at 64.2 fF against the
SRAM's 64 fF.

Cause
-----

In an ECO session on top-18's final database with sign-off's parasitics, ``report_check_types
-max_capacitance -verbose`` reports the pin as violated (slack -0.00 pF), while ``report_check_types
-max_capacitance -violators``, from which the ECO lists its misses, reports no pin at all: a miss of 0.2
fF lies inside the timer's tolerance. The ECO's figures therefore read "0 capacitance misses" through all
three rounds, and repair_design, run before the timing repairs with a margin of 20%, did not buffer the net
either. The net keeps its wire from the flow's route: 204 um from the SRAM's pin on its bottom edge to the
register ``u_pkt_buffer.u_pkt0.rdata[18]``, 61.6 fF of wire and 2.6 fF of pin.

The fix reads the verbose report of the 200 worst pins and gives every macro output at 95% of its limit or
more a buffer at the pin (``eco_macro_outputs``, ECO_MACRO_CAP_FRACTION = 0.95), ahead of the timing
repairs.

Result
------

::

   [INFO FLW-1119] 3 macro outputs at 0.95 of their capacitance limit or more buffered: {u_pkt_buffer.u_pkt0.u_macro/A_DOUT[16]} {u_pkt_buffer.u_pkt0.u_macro/A_DOUT[18]} {u_pkt_buffer.u_pkt0.u_macro/A_DOUT[20]}
   [INFO FLW-1104] func after the repair at slow: setup 0.057 ns, hold 0.208 ns
   [INFO FLW-1104] func after the repair at fast: setup 2.508 ns, hold 0.054 ns
   [INFO FLW-1115] 0 nets with the channel rule routed again at the default width, 0 with a tree rule kept

The last line shows that top-18's earlier rounds had already taken every rule off; the routing change of
the same commit is not exercised by this run. Detailed routing took 148 s and one antenna round 168 s.
Sign-off of the result, with only its parasitics, slack and electrical checks (``signoff run
signoff/demod_top.toml --only parasitics,slack,electrical -D variant=eco3t``), gave

::

   SIGNOFF PARTIAL demod_top (not signed off): 3 passed
   pass capacitance/func/slow_1p08V_125C: 0 pins over; worst u_aa_lookup.u_aa1.u_macro/A_DOUT[23] 58.38 fF (at most 64)
   pass setup/func/slow_1p08V_125C: 0.062233 ns (at least 0)
   pass hold/shift/fast_1p32V_m40C: 0.052928 ns (at least 0)
   pass slow_1p08V_125C 0 of 21124 loaded nets have no or partial parasitics (unrouted or open?)

.. list-table:: Third round, before and after (sign-off, slow unless named)
   :header-rows: 1

   * - Figure
     - top-18
     - top-19
   * - worst macro output capacitance
     - 64.2 fF at ``u_pkt0/A_DOUT[18]`` (fail)
     - 58.38 fF at ``u_aa1/A_DOUT[23]`` (pass)
   * - setup, func
     - +0.062233 ns
     - +0.062233 ns
   * - hold, fast (shift)
     - +0.052928 ns
     - +0.052928 ns

The three buffers sit on the read data of ``u_pkt0``, whose registers are not on the worst setup path, so
setup stayed to the digit. The other checks of sign-off were not run on this database; the closing run of
release 1.2 runs them all.
