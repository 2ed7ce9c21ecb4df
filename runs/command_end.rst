.. ===========================================================================
.. command_end.rst    Command end restored to the first acknowledge sample
.. ===========================================================================

====================================================
Command end restored to the first acknowledge sample
====================================================

The compute-reset mend of 479d1c4 (runs/compute_reset_end.rst) held every
command for three more ``s_hclk`` edges after the fabric end first saw its
acknowledge, and the interface specification, section 8, was changed to
allow 7 ``hclk`` cycles for the fall of ``STATUS.busy``. Every command was
therefore three ``s_hclk`` cycles slower than in release 1.2. The RTL of
2349a18 ends a command again at the first ``s_hclk`` edge at which the
fabric end sees the acknowledge, and section 8 gives 4 ``hclk`` and 4
``cclk`` cycles again. Both blocks are built again from it.

1. Cause and fix
================

The wait (``closing``, ``close_count``, ``close_done`` in ``wpc_ahb.sv``)
was not needed by the mend. The compute end holds ``cmd_error`` and
``cmd_result`` while ``cmd_req`` is high, and its reset clears neither, so
an acknowledge that the fabric end has sampled carries the command's own,
final outcome. A command that is not done when ``crst_n`` falls sends no
acknowledge, and ``crst_level_n``, which has priority at every edge, ends
it with ``STATUS.error``. Because the level is two flops deep, the
decision edge is 2 cycles before the fall of ``STATUS.busy`` wherever busy
falls, as section 9.3 states. The fix removes the three flops of the wait
and takes ``status_error`` and ``CMD_RESULT`` at the first sample of
``ack_sync``, as release 1.2 did. The other parts of the mend (error flag
and result not cleared by the compute reset, the underrun flags, ``hold_h``)
are unchanged.

Synthesis of the 1.0 GHz block gave 10,241.0 um2 against 10,250.5 um2 for
479d1c4, with the same 9 flops with an asynchronous set or clear.

2. Check
========

The ``lms`` run of the testbench now posts a ``SWITCH`` with the commit
flag twice, sends its ``wr_sos`` word about 105 ns after the ``CMD`` write
and reads ``STATUS`` back to back with ``s_hclk`` at 100 MHz, the second
trial one ``s_hclk`` cycle later than the first, so that the two sample
every edge. The bench takes edge 3 of the word, where the weights load
(interface specification, section 9.3), from the pins, and fails a read
sampled after edge 3 plus 4 ``s_hclk`` and 4 ``cclk`` cycles that shows
busy or an unknown bit. The table below gives the latest read that showed
busy, from a Verilator build of the bench with each RTL.

==========================  ========  ===========  ========  ==========
RTL                         cclk      latest busy  bound     ``lms``
==========================  ========  ===========  ========  ==========
2349a18                     1.0 ns    24.9 ns      44.0 ns   BENCH PASS
2349a18                     0.909 ns  24.9 ns      43.6 ns   BENCH PASS
``wpc_ahb.sv`` of f75229f   1.0 ns    54.9 ns      44.0 ns   BENCH FAIL
``wpc_ahb.sv`` of f75229f   0.909 ns  54.4 ns      43.6 ns   BENCH FAIL
==========================  ========  ===========  ========  ==========

On f75229f the run ends with::

    ERROR at 11239.667 ns: STATUS.busy high 54.9 ns after the SWITCH applied at edge 3 of its wr_sos word, bound 44.0 ns

The check has these limits:

- It takes a read's sample at the last ``s_hclk`` edge before its data
  phase ends, as the bench's other busy checks do.
- The acknowledge lies near the middle of an ``s_hclk`` cycle, so the
  synchronizer's delay is typical, not its worst, which is up to one cycle
  more. Only 100 MHz and a commit without a bank switch are run.
- The fall is found to one ``s_hclk`` cycle (on 2349a18, between 24.9 and
  34.9 ns).
- The trials draw random data, so the later words of the ``lms`` run
  differ from before.
- The failures for busy that never falls and busy low before edge 3 were
  not seen to fire.
