Integration notes
=================

``demod_top`` is a hard block for the concentrator ASIC. It takes samples from the channelizer on its west
edge, gives packets to the SoC's DMA and takes APB3 on its east edge, and takes the 40 MHz reference, the core
reset and the test controls on its south edge. The hand-off views are the GDS, the LEF abstract, Liberty for
slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, the netlist, the SPEF and the SDC of each mode, and the
PLL's LEF, Liberty and behavioural model. ``make handoff`` builds them.

Clocks
------

The block makes its own 120 MHz core clock from ``ref_clk`` with the PLL. The channelizer must launch samples
and take ``smp_ready`` on ``sample_clk``, and the DMA's stream port must run on ``stream_clk``. Both are copies
of the core clock taken from the clock tree, so the port budgets (3.3 ns on ``smp_*``, 4.2 ns on ``m_axis_*``)
hold against them. A clock from another PLL on the same reference has no defined phase to the core clock and
must not be used for these ports. ``pclk`` is asynchronous to everything else.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time and are released on the block's own clocks. The DMA's
stream port must be reset by ``stream_reset_n``, not by ``rst_n``, because the core domain is also reset by a
loss of lock and by ``CTRL.CORE_HOLD``, and a packet cut by a core reset ends without ``m_axis_tlast``.

Software
--------

After power-up and after every core reset (``STATUS.CORE_RESET`` set), software waits for
``STATUS.SWEEP_BUSY`` to be 0, loads the access-address table through ``AA_INDEX`` and ``AA_DATA``, and clears
``STATUS.CORE_RESET``. Configuration registers need no reload, since the block sends them to the core domain
again by itself. To change the PLL, software sets ``CTRL.CORE_HOLD``, writes ``PLL``, waits for
``STATUS.LOCK``, clears ``CTRL.CORE_HOLD`` and reloads the table. A write to ``PLL`` while the core runs is
refused with PSLVERR. The packet buffer holds 32 pages of 32 words, so the DMA must drain the stream faster
than packets complete, and a packet that finds no free page is dropped and counted in ``PKT_DROPS``.

Power and floorplan
-------------------

The block is powered on TopMetal2 and TopMetal1. VDD and VSS are fed at the ends of the TopMetal2 stripes on the
west and east edges and at the south ends of the south strip's TopMetal1 stripes. VDDA and VSSA of the PLL are
fed only at their two feed points on the west edge, next to the PLL in the south-west corner, and must never be
tied to the digital grid. The PLL's GDS in this block is a phantom (outline and pins) until the analog layout
replaces it at chip assembly. The static IR-drop budget is 1.5% in the top and 1.5% in each partition.

Test
----

With ``test_mode`` at 1 the PLL is bypassed and ``ref_clk`` clocks every flip-flop. The ten scan chains run from
``scan_in[k]`` to ``scan_out[k]`` and shift at up to 25 MHz with ``scan_en`` at 1, while ``rst_n`` and
``presetn`` are held at 1.
