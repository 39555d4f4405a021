top-09: the top's second pass, rows clear of the partitions and trees aligned for shift
=======================================================================================

top-09 rebuilt the top from synthesis on the views of the partition's ECO of run part-07 (the views that
sign-off of top-08 read), with the hooks of commit d278bc1 and the fixes that run top-08 called for:

- The rows stop one row short of the partitions' array and four sites short of its sides (flow/top/rows.tcl).
  The placement blockage over the array grows with them (4.80 to 2948.64 um by 381.78 to 2358.72 um).
- ``u_pll/REF`` leaves the tree while it is built and goes back on the port's net afterwards
  (pre_cts.tcl, post_cts.tcl). In top-08 the tree builder had hung it behind seven sg13g2_buf_16, which put the
  PLL's reference 1.7 ns late and broke hold at its control pins.
- flow/top/ref_balance.tcl, after the core tree's balance at the tree stage and again on the global routes,
  delays the reference tree until its registers meet the core registers' mean arrival in shift mode, and
  the APB clock mux's ``A1`` input until the APB registers do. At the tree stage it printed:

  ::

     [INFO FLW-1015] shift mode at slow: core mean 5.663 ns (bypass arc 0.464), reference registers' mean 1.775 ns
     [INFO FLW-1017] reference registers' mean 5.609 ns against 5.663 ns in shift mode at slow
     [INFO FLW-1021] shift mode at slow: APB registers' mean 4.247 ns against 5.663 ns
     [INFO FLW-1022] APB registers' mean 5.688 ns in shift mode at slow after 3 delay cells

  On the global routes (core mean 6.145 ns) it moved the reference registers from 5.616 to 6.116 ns, and the
  APB registers stood at 6.336 ns.
- The balance tolerance of the core tree fell from 0.12 to 0.06 ns, and the repair margins are 20% on slew and
  load.

The first two tree stages stopped in ref_balance.tcl (``get_nets -of_objects`` on a port, and a root buffer
looked up by a name that insert_buffer had changed). Each was fixed, and the run restarted from its placed
database. Stage times on six threads, with the machine shared: tree 5 min, global route 20 min (no overflow),
detailed route 26 min (7,497 violations after the first pass, none after the ninth).

Sign-off of the routed database for the checks the rows and trees touch (``signoff run signoff/demod_top.toml
--only parasitics,slack,electrical,clocks,routing,ir,lvs,antenna``, partition views of part-07):

::

   PASS  routing, ir, lvs, clocks, antenna, parasitics (each but for its pending row, now removed)
         ir: VDD 0.165 %, VSS 0.149 %, VDDA 0.148 %, VSSA 0.139 % (at most 1.5)
         clocks: port skew in shift 0.624 ns at slow (at most 1.2), against 4.570 ns in top-08
   OPEN  slack        setup/func/slow: -0.613 ns, u_aa_lookup.u_aa0.rdata[5] to u_down_bus.dn_data[9]; 1 of 6601
                      hold/func/slow: -0.330 ns, u_core_regs.tbl_wdata[10] to tbl_wdata[19]/SCD; 11 of 6576
                      hold/shift/slow: -0.581 ns, s_apb_paddr[3] to u_apb_regs.word_q[1]; 68 of 9547
   OPEN  electrical   slew/func/slow: 43 pins over; worst wire5594/A 5.782 ns (at most 2.507)
                      capacitance/func/slow: 7 pins over; worst hold5616/X 495.5 fF (at most 300)
                      fanout: wire3508/X 11 (at most 8)

The shorts, the 368 LVS faults at the partitions' edges and the 19.34% drop of top-08 are gone with the gap,
and the lockup latch's setup path and the PLL's BYPASS hold are met. The worst slew is again a net from a
north partition's sg13g2_buf_1 port driver through the channel. These views predate the larger output load of
the partition (commit bbd83d0).

Flat, with part-07's routed netlist and parasitics (``make check-clock``, ``make check-timing``):

- Insertion 3.769 to 4.849 ns at slow (at most 5.1), skew 1.080 ns (at most 0.8, against 0.907 in top-08). The
  top's registers arrive at 3.769 to 4.557 ns, the partitions' at 4.349 to 4.849 ns. Grouped by leaf buffer,
  most of the top's leaves arrive within 4.86 to 4.95 ns of the PLL's reference (sta, slow), but four leaves
  under ``clkbuf_5_31_0_clk_core_regs`` (32 registers of ``u_core_regs``) arrive 0.6 ns early and four under
  ``clkbuf_5_30_0`` 0.2 ns late. The balance, which reads the estimate of the global routes, saw that branch
  as balanced. Those early registers are the func hold misses above. The clock latency of the partition in its
  views (1.619 to 1.883 ns at slow) is 0.34 ns short of its flat tree (1.954 to 2.220 ns,
  ``make check-clock-part``), and the registers of the top are therefore balanced to the pins of the
  partitions too early.
- Flat timing meets setup in both modes (worst +0.050 ns, func, slow). Hold is -0.339 ns (func, slow, 24
  endpoints), -0.146 ns (func, fast, 16) and -0.593 ns (shift, slow, 59).

The top's ECO (``make top-eco``, flow/top/eco.tcl, two threads) read the sign-off parasitics of this run. On
the estimate of the ECO it took functional mode from -0.75 ns setup and -0.33 ns hold to +0.01 and +0.05 ns,
with 25 loads and 6 drivers given separate buffers, 50 buffers and 9 resized cells from repair_design, 13
resized for setup and 38 hold buffers. In its shift session, 115 hold buffers took hold from -0.573 to -0.060
ns (RSZ-0064 on the rest). Legalisation then moved one cell 950.6 um (1.5 um on average), and 828 nets lost
their wires. ``global_route -end_incremental`` was still in FastRoute's maze routing, on one thread, after 35
minutes, and the run was stopped there. The ECO has no routed result, and make signoff leaves it out. A first
ECO on top-08's database had stopped the same way (2,048 nets, 25 minutes), after its load buffers at the
partitions' pins had been legalised up to 962 um away. The ECO now buffers no partition pin.

Two ECO drafts failed before that. Reading the shift constraints before the parasitics of sign-off gave port
budgets from ideal clocks (shift hold -5.6 ns at the sample inputs), and ``delete_generated_clock`` on the
functional clocks crashed OpenSTA. The shift session of the ECO therefore keeps them beside clk_scan.
