model-01: synchronization rules against the generator
=====================================================

The first reference model followed the synchronization rules of the interface document as first written and
decoded 65 of the 86 packets that the stimulus generator sent over the five cases of that time
(``make model-check``, ``MODEL CHECK FAIL``, 21 packets missing, spurious lookup misses in all cases, worst
offset error 8205 units).

Tracing the model gave five causes:

- The saturated chips of an 802.15.4 preamble raise ``le_pre`` above the LE threshold every 64 samples. A slot
  enabled for both protocols therefore locked onto LE Coded and lost the 802.15.4 packet. The smoke test of
  the partition had shown the same loss (3 of 7 packets).
- A trigger on noise just before the preamble, or on a half-filled window, set the timing one symbol early.
  S=8 survived, S=2 did not.
- Because the S=2 pattern for coded bits 00 is unbalanced, a residual offset biased the 00 and 11 branch
  metrics, and ``+-300 kHz`` S=2 packets failed.
- With noise soft values reaching +-8, the ``le_pre`` threshold of 80 is about two standard deviations. About
  23 LE triggers per channel per millisecond came from noise, and a two-pass preamble check let several a
  millisecond open block 1, each a lookup miss that blocked the slot for 0.3 ms.
- The header's offset estimate took a window that held samples from before the packet.

The interface was amended. Each preamble test is retimed over five samples, and the slot keeps testing
802.15.4 until block 1 starts. A preamble needs four passes at three quarters of the threshold. The estimate
of the preamble is added to the correction of the slot before block 1, and the header takes the estimate at
the last passing test. The tracker now shifts its running sum instead of each estimate, which removed a bias
of half a unit per estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - packets decoded
     - 65 of 86
     - every packet of the four current cases (39, 12, 32 of 48 with 16 dropped for want of pages, 6)
   * - worst offset error (units of 2 pi / 65536)
     - 8205
     - 87
   * - lookup misses beyond the one planned
     - 2 to 4 per case
     - 0

The new case set (workload, contention, overflow, short) was sized at the same time to the testbench budget of
40 seconds, about 5.2 ms of traffic in all. Maximum-length packets on all 24 channels need 4.7 ms by
themselves and are not part of it.
