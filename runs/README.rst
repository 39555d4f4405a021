Runs
====

The table lists the runs of a flow or a model check that decided something, each with the record that describes
it. The records checks-01 and checks-02 show the project checks failing on planted faults.

Figures at placement are from the slow_1p08V_125C corner with ideal clocks and placement parasitics, and are
therefore estimates of the final timing. Figures of routed runs are those of sign-off, worst over its corners
and modes, and the cell area is measured by the project's utilization script on the final database. The
figures that ``signoff`` reports for each recorded run are kept in signoff.csv beside this table. The top's
runs up to top-05 used placeholder views of the partition (its size and pins with invented timing), and
their figures at the partition pins are estimates too.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - model-01
     - model
     - model check
     -
     -
     -
     -
     -
     -
     - `model-01`_
   * - part-01
     - partition
     - placement
     - -2.200
     - -983
     -
     - 0 (trial global route)
     -
     - 82.7% of free area
     - `part-01`_
   * - part-02
     - partition
     - placement, tree built, legalization failed after repair
     - +0.099
     - 0
     - -0.424
     -
     -
     - 535,961 (74.0%)
     - `part-01`_
   * - part-03
     - partition
     - synthesis
     - +1.18 (netlist, no wires)
     -
     -
     -
     -
     - 33,102 cells
     - `part-03`_
   * - top-01
     - top
     - placement
     - -4.971
     - -2073.1
     - -0.713
     -
     -
     - 255,326
     - `top-01`_
   * - top-02
     - top
     - placement
     - -3.472
     - -950.5
     -
     -
     -
     -
     - `top-01`_
   * - top-03
     - top
     - placement
     - -1.800
     - -17.9
     -
     -
     -
     -
     - `top-01`_
   * - top-04
     - top
     - placement
     - -5.699
     - -147.0
     - -0.657
     -
     -
     -
     - `top-04`_
   * - top-05
     - top
     - placement
     - +0.438
     - 0
     - -0.668
     -
     -
     -
     - `top-04`_
   * - part-04
     - partition
     - placement, outline 1329.60 x 888.30
     - -1.323
     - -18.26
     - -0.453
     -
     -
     - 539,506 (57.9%)
     - `part-04`_
   * - top-06
     - top
     - placement, partition views from part-04
     - +0.739
     - 0
     - -0.273
     -
     -
     - 276,818
     - `part-04`_
   * - part-05
     - partition
     - placement with setup repair
     - +0.010
     - 0
     - -0.495
     -
     -
     - 549,829 (59.0%)
     - `part-05`_
   * - top-07
     - top
     - placement, partition views from part-05
     - -0.044
     - -0.044
     - -0.293
     -
     -
     -
     - `part-05`_
   * - part-06
     - partition
     - GDS and sign-off
     - -0.311
     - -2.241
     - -0.080
     - 0
     - 0 (router), 2 rules at 4 shorted pins
     - 617,888 (56.6%)
     - `part-06`_
   * - part-07
     - partition
     - GDS, ECO and sign-off
     - -0.104, met after the ECO
     - -0.264, 0 after the ECO
     - 0
     - 0
     - 0 (router)
     - 634,372 (54.95%)
     - `part-07`_
   * - top-08
     - top
     - GDS and sign-off, partition views from part-07
     - -2.375
     - -4.015
     - -0.175 (func), -3.365 (shift)
     - 0
     - 0 (router), 2 shorts at the partitions' edge
     - 358,955 (33.67%)
     - `top-08`_
   * - top-09
     - top
     - GDS and sign-off of parasitics, slack, electrical, clocks, routing, ir, lvs and antenna, with the ECO
       stopped
     - -0.613
     - -0.613
     - -0.330 (func), -0.581 (shift)
     - 0
     - 0 (router), deck not run
     - not measured
     - `top-09`_
   * - part-08
     - partition
     - make signoff from a clean clone: GDS, ECO, SIGNOFF PASS
     - -0.300, +0.124 after the ECO
     - -1.077, 0 after the ECO
     - +0.086
     - 0
     - 0
     - 636,751 (55.16%)
     - `part-08`_
   * - top-10
     - top
     - make signoff from a clean clone: GDS and sign-off on part-08's views
     - -0.646
     - -1.681
     - -0.057 (func), -0.380 (shift)
     - 0
     - 257 (M2.b 1, NW.b1 256)
     - 359,024 (34.15%)
     - `top-10`_
   * - top-11
     - top
     - global routing, stopped: lookup banks under the channel's mouth
     - +0.09 (placement)
     -
     - +0.05 (placement)
     - not cleared
     -
     -
     - `top-11`_
   * - top-12
     - top
     - global routing, stopped (GRT-0232): corner parasitics, banks at the west end, repeaters at the mouth
     - -0.04 (placement)
     -
     - -2.020 (global routing)
     - 0
     -
     -
     - `top-12`_
   * - top-13
     - top
     - global routing, stopped: full tracks in the channels, north partitions' clock buffers
     - +0.004 (global routing)
     -
     - -0.153 (global routing)
     - 0
     -
     -
     - `top-13`_
   * - top-14
     - top
     - make signoff from a clean clone: GDS, ECO, SIGNOFF FAIL (shift hold at five APB inputs, three stale
       pending rows)
     - -0.132, +0.028 after the ECO
     -
     - -0.221 (shift), -0.057 (shift) after the ECO
     - 0
     - 0
     - 364,725 (34.76%)
     - `top-14`_
   * - part-09
     - partition
     - make signoff from a clean clone: GDS, ECO, SIGNOFF PASS, release PASS
     - -0.300, +0.124 after the ECO
     - -1.077, 0 after the ECO
     - +0.086
     - 0
     - 0
     - 636,751
     - `part-09`_
   * - top-15
     - top
     - make signoff from a clean clone: GDS, two ECO rounds, SIGNOFF PASS
     - -0.132, +0.175 after the second round
     -
     - -0.221 (shift), +0.023 after the second round
     - 0
     - 0
     - 366,697 (34.94%)
     - `top-15`_
   * - release-01
     - both
     - release runs of part-09 and top-15 PASS, hand-off written
     -
     -
     -
     -
     -
     -
     - `release-01`_
   * - part-10
     - partition
     - make signoff from a clean clone: GDS, ECO, SIGNOFF PASS (part-09's figures)
     - -0.300, +0.124 after the ECO
     - -1.077, 0 after the ECO
     - +0.086
     - 0
     - 0
     - 636,751
     - `part-10`_
   * - top-16
     - top
     - make signoff from a clean clone: GDS, two ECO rounds with the tree balanced on the extraction,
       SIGNOFF PASS, flat clock insertion and skew met
     - -0.132, +0.145 after the second round
     -
     - -0.221 (shift), +0.043 after the second round
     - 0
     - 0
     - 366,482 (34.92%)
     - `top-16`_
   * - release-02
     - both
     - release runs of part-10 and top-16 PASS, hand-off written
     -
     -
     -
     -
     -
     -
     - `release-02`_
   * - views-01
     - partition views
     - check-views on top-16's databases with views over the pins' transitions, passing at slow and fast
     -
     -
     -
     -
     -
     -
     - `views-01`_
   * - load-01
     - top, RTL
     - make check-load: 24 maximum-length packets with the stream held back, 32 of 32 pages, 14 drops as
       the rule demands, 10 delivered and matched
     -
     -
     -
     -
     -
     -
     - `load-01`_
   * - part-11
     - partition
     - make signoff from a clean clone with an sg13g2_buf_16 on clk, stopped in its full sign-off (one setup
       endpoint, sdc driver rule)
     - -0.203, -0.014 after the ECO
     -
     - +0.093
     - 0
     -
     -
     - `part-11`_
   * - part-12
     - partition
     - make signoff from a clean clone: GDS, ECO, SIGNOFF PASS (part-10's figures)
     - -0.300, +0.124 after the ECO
     -
     - +0.086
     - 0
     - 0
     - 636,750
     - `part-12`_
   * - top-17
     - top
     - make signoff from a clean clone on views over the pins' transitions: GDS, first ECO round left the north
       clock nets open, stopped
     - -0.422, +0.167 after the first round
     -
     - -0.421 (shift), -0.025 after the first round
     - 0
     -
     -
     - `top-17`_
   * - top-18
     - top
     - top-17's flow database with the ECO's routing fix and a third round: SIGNOFF FAIL on one SRAM pin's
       load, flat clock insertion and skew missed at slow, views check missed on one pin
     - -0.090 after the second round, +0.062 after the third
     -
     - +0.053 after the third round
     - 0
     - 0
     - 368,149 (35.08%)
     - `top-18`_
   * - release-03
     - both
     - release runs of part-12 (PASS, 29) and top-18 (FAIL, electrical), hand-off written on commit b0b0218
     -
     -
     -
     -
     -
     -
     - `release-03`_
   * - views-02
     - top
     - views of part-12 on the wider data grid, check-views on top-18: pass at slow and fast
     -
     -
     -
     -
     -
     -
     - `views-02`_
   * - top-19
     - top
     - top-18's third round again with the macro outputs' buffers: slack, parasitics and electrical pass
     - +0.062
     -
     - +0.053
     -
     -
     -
     - `top-19`_
   * - part-13
     - partition
     - clean run of c96f786: SIGNOFF PASS (28), part-12's figures to the digit
     - +0.124
     - 0
     - +0.086
     - 0
     - 0
     - 636,751 (55.16%)
     - `part-13`_
   * - top-20
     - top
     - clean run of c96f786: SIGNOFF PASS (29), every project check but flat clock insertion and skew at slow
     - +0.111
     - 0
     - +0.058
     - 0
     - 0
     - 368,115 (35.08%)
     - `top-20`_
   * - part-14
     - partition
     - closing run of release 1.2, clean clone of 4e0d732: SIGNOFF PASS (28)
     - +0.124
     - 0
     - +0.086
     - 0
     - 0
     - 636,751 (55.16%)
     - `part-14`_
   * - top-21
     - top
     - closing run of release 1.2, clean clone of 4e0d732: SIGNOFF PASS (29), every project check passes
     - +0.112
     - 0
     - +0.061
     - 0
     - 0
     - 367,307 (35.00%)
     - `top-21`_
   * - part-15
     - partition
     - first layout of the mended RTL, clean clone of fdeb99d: the flow's database passes slack, and the ECO's fanout repair broke the reset tree (recovery -1.725 ns); stopped
     - +0.151
     - 0
     - +0.054
     - 0
     -
     -
     - `part-15`_
   * - part-16
     - partition
     - closing run of release 1.3, clean clone of 3c52637 (sign-off again on 3a21f8d's testbench): SIGNOFF PASS (30)
     - +0.147
     - 0
     - +0.052
     - 0
     - 0
     - 643,308 (55.73%)
     - `part-16`_
   * - top-23
     - top
     - closing run of release 1.3, clean clone of 3c52637 brought to 3a21f8d before sign-off: SIGNOFF PASS (30), every project check passes
     - +0.218
     - 0
     - +0.074
     - 0
     - 0
     - 367,957 (35.06%)
     - `top-23`_
   * - release-04
     - both
     - make release after the closing run: release runs PASS (29 and 30), hand-off of 30 files with every read-back and the consuming session passing
     -
     -
     -
     -
     -
     -
     - `release-04`_
   * - part-17
     - partition
     - release 1.4's sign-off run, clean clone of 14d4b8d, uninterrupted: SIGNOFF PASS (29), routed utilization over its limit
     - +0.061
     - 0
     - +0.072
     - 0
     - 0
     - 650,744 (56.37%)
     - `part-17`_
   * - top-24
     - top
     - same run on part-17: SIGNOFF PASS (30), flat clock insertion 5.126 ns over 5.1
     - +0.155
     - 0
     - +0.065
     - 0
     - 0
     - 365,723 (34.85%)
     - `top-24`_
   * - part-18
     - partition
     - release 1.4's closing sign-off run, clean clone of fadcd73, uninterrupted: SIGNOFF PASS (29), ties shared, routed utilization within its limit
     - +0.073
     - 0
     - +0.104
     - 0
     - 0
     - 641,846 (55.60%)
     - `part-18`_
   * - top-25
     - top
     - same run on part-18, ECO clock target 4.80 ns: SIGNOFF PASS (30), every project check passes, flat clock insertion 4.908 ns
     - +0.204
     - 0
     - +0.052
     - 0
     - 0
     - 365,337 (34.81%)
     - `top-25`_
   * - part-19
     - partition
     - release 1.5's closing sign-off run, clean clone of fd1cf42, uninterrupted: SIGNOFF PASS (29), antenna diodes at the input ports, the gates they drive and the memory inputs
     - +0.146
     - 0
     - +0.100
     - 0
     - 0
     - 644,669 (55.84%)
     - `part-19`_
   * - top-26
     - top
     - same run on part-19, diodes at the memory inputs, the PLL's feed straps 6 um apart: SIGNOFF PASS (30), every project check passes
     - +0.266
     - 0
     - +0.058
     - 0
     - 0
     - 368,771 (35.14%)
     - `top-26`_
   * - part-20
     - partition
     - release 1.6's closing sign-off run, clean clone of 018e118, uninterrupted: SIGNOFF PASS (29), each port's antenna diode fixed in the edge row at its pin
     - +0.100
     - 0
     - +0.098
     - 0
     - 0
     - 644,665 (55.84%)
     - `part-20`_
   * - top-27
     - top
     - same run on part-20: SIGNOFF PASS (30), every project check passes, no antenna ratio over the limit in the GDS
     - +0.196
     - 0
     - +0.056
     - 0
     - 0
     - 368,309 (35.10%)
     - `top-27`_

.. _model-01: model-01.rst
.. _part-01: part-01.rst
.. _part-03: part-03.rst
.. _top-01: top-01.rst
.. _top-04: top-04.rst
.. _part-04: part-04.rst
.. _part-05: part-05.rst
.. _part-06: part-06.rst
.. _part-07: part-07.rst
.. _top-08: top-08.rst
.. _top-09: top-09.rst
.. _part-08: part-08.rst
.. _top-10: top-10.rst
.. _top-11: top-11.rst
.. _top-12: top-12.rst
.. _top-13: top-13.rst
.. _top-14: top-14.rst
.. _part-09: part-09.rst
.. _top-15: top-15.rst
.. _release-01: release-01.rst
.. _part-10: part-10.rst
.. _top-16: top-16.rst
.. _release-02: release-02.rst
.. _views-01: views-01.rst
.. _load-01: load-01.rst
.. _part-11: part-11.rst
.. _part-12: part-12.rst
.. _top-17: top-17.rst
.. _top-18: top-18.rst
.. _release-03: release-03.rst
.. _views-02: views-02.rst
.. _top-19: top-19.rst
.. _part-13: part-13.rst
.. _top-20: top-20.rst
.. _part-14: part-14.rst
.. _top-21: top-21.rst
.. _release-04: release-04.rst
.. _part-15: part-15.rst
.. _part-16: part-16.rst
.. _top-23: top-23.rst
.. _part-17: part-17.rst
.. _top-24: top-24.rst
.. _part-18: part-18.rst
.. _top-25: top-25.rst
.. _part-19: part-19.rst
.. _top-26: top-26.rst
.. _part-20: part-20.rst
.. _top-27: top-27.rst
