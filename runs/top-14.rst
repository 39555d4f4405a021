top-14: the first make signoff on the flows since top-10
========================================================

top-14 is ``make signoff NUM_CORES=8`` in a clean clone of commit 4a367ae, with an empty build folder, on a
machine of fifteen cores that ran nothing else but the partition's release run (below). It built the partition
again (its figures equal those of part-08 to the last digit, with base setup -0.29951 ns, ECO setup +0.124004
ns, hold +0.085674 ns, cell area 636,751 um2) and the top on the flows of runs top-11 to top-13. The run was
stopped by mistake at 16:30, during the scan shift of the project's checks. Everything before that point had
ended.

Stage times
-----------

The partition: synthesis 0.5 min, placement 3 min, tree 1 min, global route 3 min, detailed route 13.5 min
(one violation after the last but one pass, none after the last), 23 min to GDS. The top: synthesis to
global placement 1 min, tree 4 min, global route with its repair 23 min, detailed route 10 min (7,872
violations after the first pass, none after the last), 41 min to GDS. The top's scripted ECO took 8 min.

The top before its ECO
----------------------

The first sign-off run of the routed top (``--only parasitics,slack,electrical``) printed:

::

   FAIL  slack        setup/func/slow: -0.13168 ns, u_aa_lookup.u_aa1.rdata[29] to u_aa_lookup.lookup_misses[14];
                      4 of 6605 endpoints miss
                      hold/shift/slow: -0.22083 ns, u_core_regs.access_ack to u_apb_regs.u_access_ack_sync.stage1;
                      5 of 9547 endpoints miss (typ -0.14895 ns, 9; fast -0.12067 ns, 14)
   FAIL  electrical   capacitance: 8 pins over; worst u_down_bus.dn_data[11]/Q 620.1 fF (at most 600)
                      fanout: 1 pin over; load_slew3499/X 10 (at most 8)

Against top-10 the lookup-to-down-bus path is gone (the lookup banks now sit at the strip's west end), the
functional hold misses at the sample inputs are gone, and no pin is over its slew limit.

The ECO
-------

The ECO (flow/top/eco.tcl, one session a mode) read the same figures as sign-off before it repaired
(``shift on 6_final.odb at slow: setup 3.715 ns, hold -0.221 ns``, at fast hold -0.121 ns), and after the
repair printed:

::

   [INFO FLW-1104] func after the repair at slow: setup 0.121 ns, hold 0.191 ns
   [INFO FLW-1104] shift after the repair at slow: setup 3.715 ns, hold 0.169 ns
   [INFO FLW-1104] shift after the repair at fast: setup 7.752 ns, hold 0.023 ns
   [INFO FLW-1105] shift after the repair: 0 slew, 0 capacitance and 0 fanout misses

Its detailed route of the 146 changed nets ended with no violation and no antenna.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/demod_top.toml -D variant=eco --record`` printed **SIGNOFF FAIL** with 25 checks passed.
drc (0 markers on the main rules, with the NW.b1 and M2.b markers of top-10 gone), clocks and electrical
passed all of their items and failed only because signoff/pending still held rows under which nothing failed.
slack was open on one item a corner:

::

   hold/shift/slow  -0.019218 ns, s_apb_pwdata[10] to u_apb_regs.wdata_q[10]; 1 of 9547 endpoints
   hold/shift/typ   -0.043076 ns, same path; 1 endpoint
   hold/shift/fast  -0.05659 ns, same path; 5 endpoints (word_q[0], word_q[6], wdata_q[18], wdata_q[23])

Setup was +0.027963 ns at slow, functional hold +0.022787 ns at fast, the IR drop 0.166%, the power
188.1 mW. lvs, gatesim, equiv, mutants (26 of 30, 17 of 20), coverage (98.28% and 97.81%), levels and goals
passed.

Why the ECO missed those endpoints
----------------------------------

The ECO times the nets that it changes on estimates from placement. An OpenROAD session on the ECO's
database before its route (flow/top/eco_util.tcl's reading, sign-off's parasitics of the base database)
and one on the routed database (sign-off's parasitics of it) report the same path:

::

   estimate:  input2684/X  0.0615 pF  ... wire5948/X 0.1723 pF   slack +0.1771 (slow)  +0.0559 (fast)
   routed:    input2684/X  0.0514 pF  ... wire5948/X 0.1431 pF   slack -0.0200 (slow)  -0.0557 (fast)

The estimate reads the long net from the APB input 0.12 ns (fast) and 0.20 ns (slow) slower than its route.
repair_design in the functional session had split that net with a buffer (wire5948, sg13g2_buf_8), which made
the path 0.56 ns faster at slow than before the ECO (slack +0.829 ns there), and the shift session's hold
repair trusted the estimate. word_q[0] and word_q[6] lie on nets that the ECO did not change. They moved from
at least 0.00 ns to -0.03 ns with the route of the neighbouring changed nets.

The project's checks
--------------------

Run on the ECO's database (``make signoff``'s signoff-checks):

- check-timing fails. Functional setup is +0.028 ns and hold +0.191 ns at slow, and +2.628 and +0.023 ns at
  fast. Shift hold is -0.004 ns at fast (1 endpoint). The forwarded clocks gave:

  ::

     group            clock        budget      setup      hold
     sample_inputs    sample_clk   3.300       2.010     0.624     (slow)
     sample_ready     sample_clk   3.300       3.336     0.255
     stream_outputs   stream_clk   4.200       3.170    -0.753
     stream_ready     stream_clk   4.200       0.238     1.064
     stream_outputs   stream_clk   4.200       3.600    -0.361     (fast)
     stream_ready     stream_clk   4.200       2.431     0.376

  stream_clk is balanced to the core registers' mean arrival (5.658 ns at slow), while the m_axis registers
  are clocked at 4.846 ns and the buffer and wire of the port add 0.55 ns to the forwarded clock. Data
  launched at the m_axis registers therefore reaches the port 0.753 ns before stream_clk does. The clock
  cannot be moved instead, because at fast the stream outputs need it 0.361 ns earlier and the hold of
  m_axis_tready allows 0.376 ns.
- check-clock fails at slow, with insertion 4.487 to 5.392 ns (limit 5.1) and skew 0.905 ns (limit 0.8). At
  fast the insertion is 2.044 to 2.449 ns and the skew 0.405 ns. The top's registers span 4.487 to 5.071 ns,
  each partition's registers 0.34 ns, and u_part2's reach 5.392 ns. The tree was balanced to 4.857 ns at slow
  on the tree stage's estimate. The clock paths to the partitions carry 1.2 ns of delay cells (0.396, 0.336,
  0.311 and 0.162 ns on u_part2) and reach the partitions' pins 0.5 ns later once routed than the balance
  expected.
- check-views fails on over 100 items. The largest differences of view against flat are:

  ::

     slow  latency  +0.094 ns at u_part0/clk (latency_early), limit 0.050 ns
     slow  arrival  +0.187 ns at u_part3/up_data[6] (arrival_late), limit 0.100 ns
     slow  required +0.580 ns at u_part0/up_credit (required_late), limit 0.100 ns
     fast  latency  -0.045 ns at u_part2/clk (latency_early)
     fast  arrival  +0.063 ns at u_part3/up_data[6] (arrival_late)
     fast  required +0.208 ns at u_part3/smp_i[2] (required_late)

  The view's clock latency is one figure for one clock transition, while each partition's clock pin sees
  its own (u_part0 and u_part1 +0.08 to +0.09 ns, u_part2 -0.053 ns at slow). The data differences are not
  diagnosed.
- check-clock-part, check-utilization (top 34.76%) and check-reset-x pass. In check-scan the partition's two
  chains shifted (1,986 and 1,985 flip-flops, each bit as in the chain report). The top's ten chains were not
  run, since the run was stopped there.

The partition's release run
---------------------------

``signoff run signoff/demod_part.toml -D variant=eco --release`` on the same partition database, beside
the top's flow, printed ``SIGNOFF PASS demod_part: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults`` with record passed (the figures equal runs/signoff.csv).

What changed after it
---------------------

- signoff/pending lost the top's drc, clocks, electrical and slack rows.
- The ECO repairs hold at the forwarded clocks' output ports in sessions of one corner
  (flow/top/eco_forwarded.tcl), since with both corners loaded those ports read -3.900 ns at fast where flat
  timing reads -0.361 ns. On this run's database (scratch copy), the sessions put 120 delay cells ahead of
  the 39 output ports' buffers and read stream outputs' hold +0.159 ns at fast and +0.445 ns at slow, setup
  +1.911 ns at slow, and stream_ready's setup +0.244 ns at slow.
- Endpoints whose hold paths cross a net that the ECO estimates get delay cells at their pins up to 0.2 ns
  (flow/top/eco_util.tcl), 9 of them in the scratch copy.
- That scratch copy, routed and extracted, still read shift hold -0.033 ns at fast at u_apb_regs.word_q[0] and
  word_q[6] (on nets the ECO had not changed). The ECO therefore now runs a second round against sign-off's
  parasitics of the first round's database (variant eco2), where only the few nets it changes are estimated.
