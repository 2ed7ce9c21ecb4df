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

The finishing stage of release-11 ran under the exclusive lock once both
ECO stages had ended. That of release-g10 started beside release-11's
views and ``--record`` run, outside the lock, and was killed by the
out-of-memory killer (``make: *** [flow/backend.mk:51:
build/pangani_wpc_1100/6_final.odb] Error 137``) after placing its
fillers. It ran again in the same build once release-11's ``--record``
run had ended.

5. Sign-off of both blocks
==========================

The sign-off command ran from the main checkout at e140dce, with its
build folder pointed at the two builds, one ``--record`` run at a time::

    SIGNOFF PASS pangani_wpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pangani_wpc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slew of release-11 is 0.2997 ns at FF against the 0.32 ns
limit, on a load of the net that ``place4277`` drives. The own scripts and
the four-state reset check, run in the clone of release-11
(``make check-own``, ``scripts/reset_xcheck.sh``), gave::

    PASS insertion_delay: latest sink cclk 309.4, hclk 273.1 ps at SS; cclk 250.7, hclk 208.6 ps at TT; cclk 219.3, hclk 173.5 ps at FF (limit 350.0 ps)
    PASS feedthrough: SS: north 127.3, south 174.2, clock 116.1, match 16.6 ps; FF: north 77.3, south 101.3, clock 72.0, match 10.8 ps (limits 200.0 and 20.0 ps)
    PASS slvt_share: 6.9% SLVT (3529 of 51023 standard cells), limit 25%
    PASS utilization: 53.61% (target 54%, 53.5% to under 54.5%), core 205.20 x 101.52 um, aspect 2.02 (1.8 to 2.2)
    PASS pins: 0 faults in 336 ports, 90 north twins, lane codes within 0.000 um of their inputs (limit 1.0)
    PASS pair_abutment: 90 of 90 north pins meet their twins, worst AHB setup 651.4 ps at SS, hold 72.4 ps at SS, setup 919.7 ps at FF, hold 32.9 ps at FF
    PASS liberty_agreement: worst offset 8.4 ps at SS, 6.0 ps at TT, 4.8 ps at FF (limit 10.0 ps)
    PASS scan_flush: 8 chains, 4388 flops, 1264 bits shifted through each
    XCHECK PASS: every output is known after reset

and in the clone of release-g10, with its pin order comparison
(``make check-grade-pins GRADE=1100``)::

    PASS insertion_delay: latest sink cclk 296.8, hclk 279.7 ps at SS; cclk 229.4, hclk 212.7 ps at TT; cclk 193.0, hclk 176.1 ps at FF (limit 350.0 ps)
    PASS feedthrough: SS: north 125.1, south 177.1, clock 112.9, match 16.7 ps; FF: north 75.8, south 102.3, clock 69.8, match 11.0 ps (limits 200.0 and 20.0 ps)
    PASS slvt_share: 8.5% SLVT (4458 of 52159 standard cells), limit 25%
    PASS utilization: 54.41% (target 54%, 53.5% to under 54.5%), core 205.20 x 101.52 um, aspect 2.02 (1.8 to 2.2)
    PASS pins: 0 faults in 336 ports, 90 north twins, lane codes within 0.000 um of their inputs (limit 1.0)
    PASS pair_abutment: 90 of 90 north pins meet their twins, worst AHB setup 661.7 ps at SS, hold 71.4 ps at SS, setup 974.2 ps at FF, hold 32.2 ps at FF
    PASS liberty_agreement: worst offset 9.1 ps at SS, 6.7 ps at TT, 6.8 ps at FF (limit 10.0 ps)
    PASS scan_flush: 8 chains, 4388 flops, 1264 bits shifted through each
    XCHECK PASS: every output is known after reset
    PASS same_pins: build/pangani_wpc_1100/views/pangani_wpc_pins.rpt equals runs/release_3_pins.rpt (336 ports, 209.520 x 105.840 um)

The mutation check of the grade left a third survivor, which the 1.0 GHz
block's ``fabric_reset`` run kills::

    survivor 14 (all): rtl/wpc_lms.sv:241: the value after 'made_e6 <= 1'b0;' stuck at 0, in the logic of u_core.u_lms.made_e6

It drops the bypass of an LMS update whose entry was written three cycles
before. No run drove such a pair of updates on purpose, and the grade's
mutant results before 048347c were not kept, so whether the ``lms`` run's
new trials lost the kill is not known. Section 6 adds the missing
stimulus.

With runs/signoff.csv renewed (d59f7e2), the runs under the release bars
ran side by side on the same builds, each with its own output folder::

    SIGNOFF PASS pangani_wpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pangani_wpc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table below sets the figures beside those of release-9 and
release-g8 (runs/compute_reset_end.rst).

=============================  ===========  ===========  ===========  ===========
Figure                         release-9    release-11   release-g8   release-g10
=============================  ===========  ===========  ===========  ===========
setup, sign-off (SS)           +10.7 ps     +16.8 ps     +1.7 ps      +5.1 ps
hold, sign-off (FF)            +9.8 ps      +8.3 ps      +10.1 ps     +8.3 ps
utilization                    53.88%       53.61%       54.27%       54.41%
port skew of cclk              33.0 ps      47.8 ps      40.2 ps      30.0 ps
feedthrough match (SS)         16.1 ps      16.6 ps      13.5 ps      16.7 ps
Liberty agreement (SS)         8.7 ps       8.4 ps       8.8 ps       9.1 ps
power (TT, workload)           80.90 mW     81.00 mW     88.52 mW     89.19 mW
IR drop, worst rail            1.78%        1.78%        1.95%        1.95%
scan flops in chains           4,391        4,388        4,391        4,388  
=============================  ===========  ===========  ===========  ===========

The integration notes, sections 5.1, 5.2, 8, 9 and 11, take their
figures from these two runs.

6. Chained LMS updates of one entry
===================================

The ``lms`` run of c987438 ends with chains of LMS updates to one table
entry. Over a track whose ring-0 image is all ones, six candidates with
the same write bits follow each other 2 (back to back), 3, 4, 5 or 6
cycles apart, with write words between them; one chain takes every
spacing twice in shuffled order with gap cycles between, and one
alternates two entries. Each candidate's error has a magnitude of 16 to
127, so every update moves the coefficient. The chains run in bank 0 and,
after a ``SWITCH`` with the bank enable, in bank 1: 106 updates in all.
After each chain every copy of every touched entry is read with
``TABLE_READ`` and compared with the reference model. Two stimulus checks
fail a chain that made fewer updates than planned or left the model at
another value. The chains come after every earlier part of the run, so
its earlier stimulus is unchanged.

With ``made_e6`` held at 0 in a copy of the RTL, the run fails at both
clocks and at seeds 1 and 2 (Verilator builds of the bench)::

    ERROR at 13797.167 ns: LMS chain 3 cycles apart: TABLE_READ of bank 0 entry 95 copy 0 gives ff01bffb (coefficient -1018), model 0187bffb (coefficient 1566)

Only the 3-cycle spacing fails, the case that the bypass serves. On the
RTL of 2349a18 every run passes. ``signoff run --only
lock,design,bench,gatesim,mutants,coverage`` at c987438 on the builds of
release-11 and release-g10 gave for each block 16 of 16 bench items, 24
of 24 gate-level items, 97.0% of lines and 96.1% of branches, and 29 of
30 mutants caught with the two known survivors; ``made_e6`` is caught by
the ``lms`` run at both clocks. The ``lms`` run grows from about 22,000
to 26,000 ``cclk`` cycles.

The chains have these limits: candidates are every second verify word,
so two candidates one cycle apart cannot occur; a bank switch drops the
updates in flight, so the same entry of both banks is never updated
within a few cycles; and the chains run at one LMS step with errors far
from saturation. The stimulus check repeats the update rule of the
interface specification to plan each chain, while the pass or fail of
the read-back rests on the reference model alone.

The runs under the release bars were repeated with this bench at 25b82aa
on the same builds, side by side::

    SIGNOFF PASS pangani_wpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pangani_wpc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
