part-03: the partition at six lanes with fewer flip-flops
=========================================================

part-03 is a synthesis of the partition alone (the Yosys script of ORFS, slow corner, flat counts by module),
run after ``LANES`` went from 8 to 6 and flip-flops were taken out where the function allows. Timing of the
synthesized netlist in OpenSTA at slow_1p08V_125C had no violation (worst slack 1.18 ns, an SRAM read).

.. list-table::
   :header-rows: 1

   * - Module
     - Flip-flops / cells at ``LANES`` = 8
     - Flip-flops / cells now
   * - framer
     - 1,232 / 5,730
     - 975 / 5,105
   * - correlator_bank
     - 1,338 / 5,621
     - 1,104 / 5,373
   * - lanes, all
     - 406 / 16,141
     - 250 / 12,118
   * - part_ctrl
     - 275 / 752
     - 271 / 973
   * - two register FIFOs
     - 250 / 863
     - 250 / 863
   * - derotator and discriminator
     - 283 / 3,199
     - 282 / 3,188
   * - viterbi, all
     - 530 / 5,279
     - 530 / 5,270
   * - SRAM wrappers
     - 128 / 147
     - 128 / 147
   * - total
     - 4,442 / 37,802
     - 3,790 / 33,102

Six lanes alone give 4,346 flip-flops and 33,568 cells. The rest came from these changes:

- The correlator's copy of the selected window (128 flip-flops) is gone, and the lanes read the slot's window in
  place through a one-hot select.
- The 802.15.4 symbol decision is a running best inside the bank while its tests settle, which removed 150
  result registers and 48 staging flip-flops in the framer.
- The lanes take their cycle count and sum correction from the bank's register (84 flip-flops).
- The framer reads the lookup address from the slot's accumulator (32), takes branch metrics while the bundle
  still holds them (20), loads its whitening register while the slot searches (36) and keeps the 802.15.4
  nibble in its step register (24).
- Each slot's latest estimates and frozen offset (192 flip-flops) live in words 2 and 3 of ``u_ctx``, at a cost
  of about 91 flip-flops of control.

The partition still holds 3,790 flip-flops against 3,000, which would make its two scan chains 1,895 long
against 1,500. What remains is the window register file (768), the decoder (530), the per-slot state of the
framer that each decoded bit or sample touches (about 850, which one ``u_ctx`` access a period cannot serve,
since decoded bits come in bursts of up to 32), the front end (282), the SRAM read registers (128) and the two
FIFOs (250). The limit is listed as open.
