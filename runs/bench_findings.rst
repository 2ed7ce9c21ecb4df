.. ===========================================================================
.. bench_findings.rst    RTL faults found by the testbench and probes
.. ===========================================================================

=====================================
RTL faults found by bench and probes
=====================================

Two RTL faults were found after the first complete RTL, both in the
crossings of the control plane. Each was fixed at its cause, and each now
has a check in the testbench.

1. STATUS.ready stuck low after a compute reset
===============================================

The workload runs passed at the specified 1.0 ns, but the ``window`` and
``compute_reset`` runs with ``cclk`` at 0.8 to 0.9 ns left ``STATUS.ready``
low for good after a compute reset in 20 to 40% of tries, and every later
``CMD`` write got an ERROR response::

    +test=window +period_ns=0.8
    crst_n released at 1611 ns; STATUS reads 0x00000000 2 us later

The fabric end of the command crossing accepts commands only after it has
seen the compute end disarmed. It looked for the disarmed state only after
its own view of the compute reset was released, two ``hclk`` edges after
``crst_n`` rose. The compute end re-arms two ``cclk`` edges plus four
cycles after the release, so at a fast ``cclk`` it had armed again before
the fabric end started looking. The search now starts when the reset
begins. All twelve runs pass at 0.8, 0.85, 0.9 and 1.0 ns.

2. A fabric reset between edges 2 and 3 applied half a SWITCH
=============================================================

A probe aimed at a surviving mutant of the compute-side reset synchronizer
asserted ``s_hresetn`` between edges 2 and 3 of a ``wr_sos`` word that
applied a pending ``SWITCH`` with a bank switch and a weight commit. The
active bank changed at edge 2, but the weight load at edge 3 was blocked by
the fabric reset, so the sector ran on the new bank with the old weights::

    STATUS = 0x3c (bank 1); WEIGHT_READ v2[0..3] = 9, -30, -39, 34
    committed values -23, 116, 82, 83

The load was blocked because the shadow weights, which it copies, were
cleared by the fabric reset. The shadow weights are now held data with no
reset, as the plan gives for held data, and the load at edge 3 is no longer
gated. A fabric reset that begins before edge 2 cancels the ``SWITCH`` and
one that begins after it leaves the ``SWITCH`` applied in full. The
interface specification states both cases, and the ``fabric_reset`` run
checks both.

3. A shadow weight write cut short by a fabric reset landed
===========================================================

With the shadow weights kept across a fabric reset, a probe asserted
``s_hresetn`` inside the data phase of a write to ``W1[0]``. Every other
fabric register reset at the next ``hclk`` edge, but the weight took the
write data of the transfer that the reset had cut short::

    W1[0] before ffffffd8, after 00000555 (the data phase wrote 555)

The write enable of the shadow weights is now qualified by ``s_hresetn``.
The ``registers`` run repeats the probe and fails on the previous RTL::

    ERROR at 19142.167 ns: W1[0] took a write cut short by a fabric reset: 00000027, expected ffffffd8
    BENCH FAIL (1 errors)
