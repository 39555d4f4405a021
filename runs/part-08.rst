part-08: the partition from a clean clone, by make signoff
==========================================================

part-08 is the partition that ``make signoff`` built in a clean clone of the repository, on seven and eight
threads with the machine shared. Its inputs are those of part-07 but for two changes:

- The flow's SDC loads each output with 0.5 pF (flow/part/flow.sdc, while sign-off keeps the specification's
  30 fF), since in top-08 a north partition's sg13g2_buf_1 port driver gave 4.7 ns of slew on its net through
  the channel.
- With the parasitics of sign-off, the ECO gives a separate buffer to each load over its slew limit and to
  each driver over its load limit (flow/part/eco.tcl). Run on the database of part-07, the first of these
  cleared the one slew miss at ``u_ctx`` ``A_DIN[56]`` (0.6064 ns against 0.5952). A run of parasitics, slack
  and electrical on that ECO passed slack and electrical.

The clone's partition was built by ``make signoff-part-eco`` (commits bbd83d0, then 69b5597 for the ECO's
driver buffers), and its ``make signoff`` (commit 1557948, the same partition inputs) took those stages as
built and ran the rest. Stage times: synthesis 1 min, placement 11 min, tree 3 min, global route 9 min,
detailed route 36 min (9,006 violations after the first pass, none after the last). After the tree the
partition holds 41,399 cells and 633,496 um2 of standard cells, 54.88% of its free area
(scripts/utilization.tcl on 4_cts.odb).

The first sign-off run (``--only parasitics,slack,electrical``, the ECO's input) printed:

::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.29951 ns, u_correlator/res_slot[2] to
                      u_framer/a_peak_value[8]; 7 of 12332 endpoints miss, by 1.077 ns in all
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst u_hist/u_macro/A_DOUT[27]
                      69.83 fF (at most 64), u_hist/u_macro/A_DOUT[25] 65.38 fF
   PASS  parasitics

The ECO buffered both memory outputs, resized three cells for setup (13 endpoints, -0.300 ns to +0.102 ns on
the estimate of the ECO), added three buffers in its slew and load repair and routed 110 nets again. Its
detailed route ended with no violation.

Sign-off of the ECO's database (``signoff run signoff/demod_part.toml -D variant=eco --record``, 7 threads,
beside the top's flow, with 73 min of it in the DRC with the extra rules of the PDK) ended in **SIGNOFF
PASS**:

::

   SIGNOFF PASS demod_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36 items passed (setup +0.124 ns, hold +0.086 ns, worst over corners and modes)
   PASS  electrical   19 of 19 items passed
   PASS  drc          ran 862 KLayout rules, main and extra (0 markers); lvs 12 of 12; routing, antenna
   PASS  gatesim 22 of 22, rtl, equiv, mutants (27 of 30, 15 of 20 in control), coverage (lines 98.247%,
         branches 98.59%), ir (0.074%), power (38.38 mW, typ, workload), bench, structure, crossings,
         placement, grid, macros, parasitics, corners, clocks, sdc, constrained, exceptions, design, size

lock is not applicable in the clone, which has no locked copies beside it. The working tree of the project
passes ``signoff lock``. The figures went to runs/signoff.csv (cell area 636,751 um2, wire length 1,853,052
um).
