checks-02: the simulations and the routed-level checks fail on bad inputs
=========================================================================

Each case edits a copy of a netlist, RTL file or database in the build folder, or hands a check a wrong
input, and the make target expects the check to fail with the message that the case plants. The simulation
cases ran in the CI run of a clean clone of commit d5dc079 (``make check-sim-cases`` on the partition it
placed), the others with ``make check-cases`` on the routed partition of part-06 and a trial top after the
tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What the check printed
   * - ``check-scan``
     - chain 0 cut (the SCD of ``rot_phase[4]`` tied low)
     - ``chain 0: no arrival within 3972 cycles: FAIL``, ``scan shift: 1 of 2 chains fail``
   * - ``check-scan``
     - one flop of chain 0 bypassed
     - ``chain 0: 1985 flops against 1986 in the chain report: FAIL``
   * - ``check-reset-x``
     - the skid count of ``smp_in`` without reset
     - ``smp_ready is unknown``
   * - ``check-reset-x``
     - the pointers of ``reg_fifo`` without reset
     - ``up_valid is unknown`` from 75.5 ns, then ``smp_credit is unknown``
   * - ``check-timing``
     - a netlist that does not exist
     - ``absent.v is missing``
   * - ``check-timing``
     - each level's parasitics given to the other
     - ``FAIL (annotation)``, 181,551 nets without parasitics
   * - ``check-timing``
     - the output delay of ``m_axis_tvalid`` removed
     - one unconstrained endpoint, where the base run has none
   * - ``check-timing``
     - a 4 ns hold requirement added at every register
     - hold -3.976 ns over 68,090 endpoints
   * - ``check-clock``
     - a memory's clock pin given 1.3 ns more delay
     - skew 1.671 ns against 0.8 ns (partition alone, where the base reads 0.349 ns)
   * - ``check-clock``
     - the clock root slowed
     - insertion 9.795 ns against 5.1 ns
   * - ``check-utilization``
     - a placement blockage over most of the core
     - 128.61% against 56%

A case whose base also fails proves nothing about that base. Because the flat hold and skew already failed on
the trial top, the hold, skew and utilization cases discriminate only on the routed partition, where the base
passes. A reset whose absence shows only under traffic is not caught by the four-state run. With the phase
counter of ``part_ctrl`` left without its reset, all control outputs stayed known with idle inputs.
