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

3. A first build, and a fault of the slew sizing
================================================

release-10 (the 1.0 GHz block) and release-g9 (the grade) were built from
fresh clones of 00107d7 (the RTL of 2349a18 and the flow of before
e140dce) with empty build folders, side by side at 8 threads. Routing and
the ECO stage of each ran under a shared lock and the finishing stage
under an exclusive one, so that a finishing stage never ran beside
another build's routing. Synthesis gave 10,241.0 um2. The stage reports,
at SS and FF:

===========================  =========  =========  ===========  =====
Run and stage                cclk       hclk       hold (FF)    Util.
                             setup SS   setup SS   cclk/hclk    (%)
===========================  =========  =========  ===========  =====
release-10 clock tree        +8.6       +6.1       +10.4/+13.9  53.4
release-10 global route      +15.0      +15.1      +11.7/+15.0  53.6
release-10 detailed route    +14.1      +17.3      +1.5/+12.5   53.6
release-10 ECO               +17.4      +17.3      +7.9/+12.7   53.6
release-g9 clock tree        +5.6       +5.1       +11.4/+14.3  54.2
release-g9 global route      -2.2       +15.3      +14.7/+15.1  54.4
release-g9 detailed route    +5.2       +15.1      +8.1/+8.5    54.4
release-g9 ECO               +4.8       +14.0      +8.3/+11.5   54.4
===========================  =========  =========  ===========  =====

The ECO stage of release-10 inserted 32 hold buffers (249 nets touched)
and that of release-g9 5 (29 nets), each followed by the full reroute,
with 0 router violations. The grade's ``cclk`` setup miss at global route
is one stream input path, which detailed route closed. Both blocks were
built to their views, and every own script and the four-state reset
check passed on both.

The sign-off command's ``--record`` run on release-10 gave::

    SIGNOFF FAIL pangani_wpc (not signed off): 27 passed; failed: electrical

86 pins were over the 0.32 ns slew limit at SS, the worst at 0.373 ns, all
on one net of 109 loads driven by the placement buffer ``place4277``.
The ECO stage's log showed the cause: ``size_slew_drivers``
(flow/stage_report.tcl) swapped each buffer or inverter over the limit to
x4 and then to x8, whatever its drive, so it took ``place4277`` from
BUFx10 to BUFx4 and then BUFx8, and the stage report's slew misses went
from 30 before the sizing to 86 after it. The proc had only met drivers
weaker than x4 in earlier builds. Commit e140dce makes a driver that is
already as strong as a pass aims at take the next stronger unbarred drive
of its family and threshold voltage, in up to four passes, so that no pass
makes a driver weaker; drivers weaker than x4 are sized as before. A
trial of a separate stage after the ECO, which sized ``place4277`` to
BUFx16f and rerouted the two nets it touched, was stopped in its detailed
route when the machine of both builds was replaced; the builds and the
grade's sign-off runs, then in progress, were lost with it and are not
recorded here.

4. Both blocks from e140dce
===========================

release-11 (the 1.0 GHz block) and release-g10 (the grade) are built from
fresh clones of e140dce with empty build folders, side by side at 8
threads, under the same locks as before. Before the ECO stage the proc
runs once, at global route, where in both blocks it sized one INVx1 to
INVx4 as the old proc did, and the stage reports up to detailed route
equal those of release-10 and release-g9 figure for figure:

===========================  =========  =========  ===========  =====
Run and stage                cclk       hclk       hold (FF)    Util.
                             setup SS   setup SS   cclk/hclk    (%)
===========================  =========  =========  ===========  =====
release-11 clock tree        +8.6       +6.1       +10.4/+13.9  53.4
release-11 global route      +15.0      +15.1      +11.7/+15.0  53.6
release-11 detailed route    +14.1      +17.3      +1.5/+12.5   53.6
release-11 ECO               +16.8      +17.0      +8.3/+12.8   53.6
release-g10 clock tree       +5.6       +5.1       +11.4/+14.3  54.2
release-g10 global route     -2.2       +15.3      +14.7/+15.1  54.4
release-g10 detailed route   +5.2       +15.1      +8.1/+8.5    54.4
release-g10 ECO              +4.8       +14.0      +8.3/+11.5   54.4
===========================  =========  =========  ===========  =====

Detailed route left 30 pins over the slew limit in release-11, on the net
of ``place4277`` and on one net driven by a NAND2x1, and 1 in release-g10.
In the ECO stage of release-11 the proc took ``place4277`` from BUFx10
through BUFx12, BUFx12f and BUFx16f to BUFx24, one step a pass, as the
net stayed over the limit after each of the first three, and the gate
sizing took the NAND2x1 to NAND2x2. The stage then inserted 32 hold
buffers (262 nets touched) and rerouted the whole block with 0 router
violations, and its report shows 0 slew and 0 capacitance misses. In
the grade's ECO stage the gate sizing took a NAND2x1 to NAND2x2, and the
proc sized nothing; the stage inserted 5 hold buffers (29 nets) and gave
the same figures as release-g9's.

