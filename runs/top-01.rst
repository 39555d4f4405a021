top-01 to top-03: the top's datapath after placement
====================================================

The top was placed on the plan's floorplan with the real top RTL and placeholder views of the partition.

top-01 missed setup by 4.971 ns (TNS -2073.1 ns). The worst path ran from ``u_pkt_buffer.hold_count[1]`` to
``drain_page[2]`` and arrived at 12.46 ns, about 20 stages behind ``buf_1`` fanout trees, with one
``o21ai_1`` driving 0.142 pF at 2.1 ns of slew. The packet buffer read its 24-entry context, decided and wrote
it back in one cycle.

The fix, in three steps with a run after each, kept both round trips at their cycle counts:

- A stage that reads the context into registers before the decision, and results written a cycle later from
  registers, with the pending write forwarded (top-02, -3.472 ns, worst path ``walk_busy`` to ``next_page``).
- The next free page chosen a cycle ahead, the drain's SRAM enable and page release from registers, one-hot
  hold selects, and the tracker's sum split in two stages (top-03, -1.800 ns, worst path ``picked_slot`` to a
  queue count).
- Registered queue flags and a registered same-channel flag, and in ``aa_lookup`` the high beat of a request
  preparing the arbitration and half the hash.

The unit testbenches of the datapath passed after each step (lookup latency at most 10 cycles, estimate to
correction at most 8, page drops and counts unchanged). The third step's run is top-04.
