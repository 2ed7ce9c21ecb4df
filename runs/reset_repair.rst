.. ===========================================================================
.. reset_repair.rst    Reset and track-start faults at the ports, repaired
.. ===========================================================================

==========================================
Reset and track-start faults, repaired
==========================================

Release 1.1 (commit 89eac44) had four faults that the interface
specification and the integration notes allow a user to reach: three shown
at the ports by a zero-delay simulation and one read from the RTL. All four
are in RTL that both blocks share. They are repaired at their causes in
commit ce35ea3, and the bench has a check for each of the first three
(commit bfdc622). The blocks built from the repaired RTL are release-8 and
release-g7 (section 6).

1. A second TRACK_START forgot a drop
=====================================

A ``TRACK_START`` with an image open loads the ring's drop flag, which
drops every beat up to the next ``ts_tlast``. The flag was loaded afresh at
each track start from the discard flag and the open state, and the first
start had cleared the open state, so a second ``TRACK_START`` before the
cut image's ``ts_tlast`` cleared the drop. The rest of the old image was
then stored as the retry's image. The flag now keeps its value through a
track start unless the beat taken in that cycle is the one that ends the
drop (``wpc_fetch.sv``).

2. A fabric reset with cclk stopped repeated a lost publication
===============================================================

A lost publication was sent as a toggle (``pub_lost``), whose compute end
was cleared by the fabric reset only at a ``cclk`` edge, while the fabric
end reset its copy at once and took the change at the next ``cclk`` start
as a new loss. Losses now cross by a 4-phase handshake of their own
(``u_core.u_ati.lost_req``, ``u_ahb.lost_ack``), with a pending flag for a
loss while it is busy. Its fabric end first sees the request low after a
reset of either domain, as the publication does, so no reset can create or
repeat a loss.

3. A short compute reset left STATUS.ready low
==============================================

The fabric end raised the hold line of the command link at the compute
reset as it saw it at an ``s_hclk`` edge, but the compute end re-armed four
cycles after its own reset with the hold still low. With a pulse shorter
than about one ``s_hclk`` period plus 4 to 6 ``cclk`` cycles the compute end
was armed before the hold rose, the fabric end waited for a disarm that
never came, and ``STATUS.ready`` stayed low until a longer compute reset.
The hold is now set at the fall of ``crst_n`` by the asynchronous output of
the fabric domain's compute reset synchronizer, with no ``s_hclk`` edge, so
it is up before any compute reset can end, and the compute end disarms
whenever it sees the hold. The fabric end releases the hold after three
settled samples of a disarmed compute end, counted from the clocked compute
reset level.

4. The other domain's reset used as data
========================================

The asynchronously asserted outputs of the reset synchronizers fed the
logic of the other domain as data, through paths of different depths, so a
reset falling in the setup window of an edge could reach some registers in
one cycle and the rest in the next: a ``TABLE_WRITE`` could reach
``WRITE_WAIT`` without ``tw_req`` and then wait in ``DRAIN`` for good, and a
``SWITCH`` could change the bank without its weights. Each synchronizer now
has two plain flops after its second stage (``level1``, ``level2``, output
``rst_level_n``), and every use of the other domain's reset as data takes
``level2``. The asynchronous outputs are kept for the hold line's set pin,
which is the only place that takes one. The table below lists every place
where a reset of the other domain is used as data, and how it reaches its
flops now.

========================  =================================  ===========================================
Domain and reset          Use                                How it reaches the flops
========================  =================================  ===========================================
cclk, fabric reset        ``u_command`` arming: ``settle``,  ``link_rst_n`` = own reset and
                          ``cmd_armed``                      ``u_hrst_sync_c.level2``
cclk, fabric reset        ``u_command`` cancel: ``state``    ``cancel`` from ``level2``
                          in every state that ends on it
cclk, fabric reset        ``u_command`` fabric-reset         ``level2``
                          branch: ``cmd_ack``,
                          ``sw_pending_q``
cclk, fabric reset        ``u_command.sw_pending`` into      ``level2``, one gate to ``apply_switch``
                          ``u_input``: ``bank_active``,
                          ``s2_commit``, ``sw_applied``
cclk, fabric reset        ``u_core.u_ati`` publication:      ``level2`` in the synchronous reset
                          ``pub_req``
cclk, fabric reset        ``u_core.u_ati`` loss handshake:   ``level2`` in the synchronous reset
                          ``lost_req``, ``lost_pending``
hclk, compute reset       ``u_ahb.settle``                   ``u_crst_sync_h.level2``
hclk, compute reset       ``u_ahb.link_settle``              ``level2`` (the edge detector of the
                                                             reset start is removed)
hclk, compute reset       ``u_ahb.link_hold``                set pin from ``u_crst_sync_h`` output,
                                                             at the fall of ``crst_n``; no data use
hclk, compute reset       ``STATUS.ready`` into the read     ``level2``
                          data, ready and response
                          registers
hclk, compute reset       command end: ``cmd_req``,          ``level2``
                          ``req_waiting``, ``busy``,
                          ``status_error``
hclk, compute reset       ``result_take``: ``result_q``      ``level2``
hclk, compute reset       publication: ``pub_seen_low``,     ``level2``
                          ``pub_ack``
hclk, compute reset       loss handshake:                    ``level2``
                          ``lost_seen_low``, ``lost_ack``
hclk, compute reset       ``IRQ_STATUS.compute_reset``       ``level2``
========================  =================================  ===========================================

The boundary of a fabric reset against a ``SWITCH`` moves with the level
flops two ``cclk`` edges earlier, from edge 2 of the ``wr_sos`` word to the
edge before edge 1. The interface specification, section 9.3, gives the
repaired boundary and the window in which either outcome may occur, and the
``fabric_reset`` run checks a reset on each side of it.
The sign-off crossing configuration keeps each reset crossing's two
synchronizer stages in ``to`` and names the level flops and the hold line
in its reasons. Naming the level flops in ``to`` failed the crossings check
on release-8's placed database, since they are no crossing::

    fail reset/s_hresetn: u_hrst_sync_c.level1, u_hrst_sync_c.level2: matches no crossing that an earlier entry has not taken

With the names in the reasons, ``signoff run --only crossings -D
final=3_place`` on that database passed 9 of 9 items. The SDC reason of the
``s_hresetn`` bound into ``cclk`` now says that the port reaches the compute
domain only at the clear pins of its reset synchronizer.

5. Checks in the bench
======================

Each check was written from the interface specification and the
integration notes, observes only the ports, and is part of an existing run.
Each was seen to fail on the RTL of 6d34f84 with the bench of bfdc622,
where the sign-off command's bench check gave 13 of 16 items::

    run/test=abort: ERROR at 16402.000 ns: old images not dropped after two TRACK_STARTs: 509 and 508 of their last 680 beats taken in 4000 cycles
    run/test=fabric_reset: ERROR at 21512.167 ns: IRQ_STATUS 00000002 127.5 ns after cclk restarted: ati_lost set with no publication since the fabric reset
    run/test=compute_reset: ERROR at 16953.417 ns: STATUS 00000000: ready still low 2 us after crst_n was low for 0.879 ns from 14942.687 ns, s_hclk 100.0 MHz

The table below gives the checks.

=====================  ============================  ==================================================
Fault                  Run                           Check
=====================  ============================  ==================================================
1, drop                ``test=abort``                two ``TRACK_START`` commands with no beat between,
                                                     after a plain start and after the recovery of a
                                                     compute reset; both rings must drop the 680 old
                                                     beats, and the retry's codes match the model
2, loss                ``test=fabric_reset``         a real loss, cleared; ``cclk`` stopped, a fabric
                                                     reset, ``cclk`` restarted; ``IRQ_STATUS`` must stay
                                                     0 and ``s_irq`` low
3, ready               ``test=compute_reset``        ``crst_n`` pulses of 0.879 to 4.8 cycles at random
                                                     phases, ``s_hclk`` at 100, 111, 125 and 150 MHz;
                                                     ready within 2 us and a ``WEIGHT_READ`` accepted
=====================  ============================  ==================================================

On 6d34f84 the abort check fails on the dropped beats before the retry's
codes are compared, because the ring that keeps the old beats fills and
holds ``ts_tready`` low. 8 of the 20 pulses of the compute reset check
fail with seed 1, at all four ``s_hclk`` rates, and the three runs fail
with seeds 2 to 9 as well.

The ``fabric_reset`` run checked a fabric reset a quarter cycle after edge 1
of a ``SWITCH``'s start word, which had to cancel the switch. On the
repaired RTL that reset falls after the new boundary, and the run failed
there (``cycle 13184 lane 1: tc_code -16, expected 8``). The run now resets
a quarter cycle after edge -1, where the switch must be cancelled, and a
quarter cycle after edges 1 and 2, where it must apply in full, each with
the checks of the bank, the weight registers and the active weights (commit
6d4e098). Two scratch copies of the RTL, outside the repository, showed
that both sides are checked: with ``sw_pending`` not masked by the reset
level the cancelled case failed for seeds 1 to 5 (``ERROR at 13185.200 ns:
cycle 13185 lane 1: tc_code -16, expected 8``), and with the compute end
given the raw reset, as before the repair, the case after edge 1 failed for
seeds 1 to 3 (``ERROR at 17495.200 ns: cycle 17495 lane 0: tc_code -3,
expected -13``). All twelve runs pass, and ``fabric_reset`` passes with seeds
1 to 5.

6. Both blocks from the repaired RTL
====================================

release-8 (the 1.0 GHz block) and release-g7 (the grade) ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (with ``GRADE=1100`` for the grade) in
fresh clones of ce35ea3 with empty build folders, side by side, the grade
at a lower priority. Both clones were moved to 8257001 during their
detailed route, which changes the ECO stage (hold repaired to 10 ps in
both blocks) and no input of an earlier stage, and to 50b3a1a, whose
later changes are the testbench, documents, the sign-off configuration's
reasons and one RTL comment, with which synthesis gives the same netlist
byte for byte (SHA-256 48638ce2...). The stage reports, at SS and FF:

===========================  =========  =========  ==========  ===========  =====
Run and stage                cclk       hclk       path delay  hold (FF)    Util.
                             setup SS   setup SS   setup SS    cclk/hclk    (%)
===========================  =========  =========  ==========  ===========  =====
release-8 placement          +26.0      +4.1       -           -            -
release-8 clock tree         +11.9      +5.7       +5.0        +9.5/+12.7   53.7
release-8 global route       +16.7      +15.6      -2.5        +14.0/+15.0  53.9
release-8 detailed route     +33.3      +9.1       +42.0       +7.8/+10.3   53.9
release-g7 placement         +11.1      +0.6       -           -            -
release-g7 clock tree        +8.4       +5.5       +51.9       +4.5/+13.5   54.3
release-g7 global route      +4.4       +15.3      +52.3       +5.4/+15.0   54.4
release-g7 detailed route    +8.6       +19.1      +50.1       +5.5/+11.2   54.4
===========================  =========  =========  ==========  ===========  =====

Global route of release-8 left five paths of the path delay group up to
2.5 ps over their bound (TNS -3.8 ps), which the detailed route took to
+42.0 ps. Both netlists fill more of the core than release-6 and
release-g5 did (53.3% and 53.8%), with synthesis at the same area
(10,241.5 um2 against 10,240.6 um2, 48,651 cells): the difference lies in
the buffers of placement and the clock tree stage, whose hold repair
varies most between builds (the plan, section 13.3). The ECO stage found
9 (release-8) and 8 (release-g7) endpoints under its 10 ps hold margin at
FF and inserted 9 and 6 hold buffers before its full reroute.

The ECO stage of release-8 ended with 0 router violations and left at SS
``cclk`` +34.4 ps, ``hclk`` +15.1 ps and the path delay group +42.5 ps,
and at FF hold +9.9 ps (``cclk``) and +10.4 ps (``hclk``), at 53.9% of
the core. Its finishing stage passed the router check. The finishing stage
of release-g7, begun while release-8's ran, peaked at 37.4 GB and was
killed by the out-of-memory killer (``make: *** [...6_final.odb] Error
137``); its ``make signoff`` was started again in the same clone, which
synthesized the RTL once more (its stamp had changed with the comment) to
the same netlist, so that every stage up to the ECO stood, and reran the
finishing stage alone.

release-8's ``--record`` run gave::

    SIGNOFF PASS pangani_wpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS insertion_delay: latest sink cclk 305.8, hclk 291.6 ps at SS; cclk 246.4, hclk 224.5 ps at TT; cclk 215.1, hclk 187.6 ps at FF (limit 350.0 ps)
    PASS feedthrough: SS: north 123.8, south 176.1, clock 113.1, match 18.1 ps; FF: north 74.3, south 105.8, clock 70.2, match 12.7 ps (limits 200.0 and 20.0 ps)
    PASS slvt_share: 8.8% SLVT (4540 of 51579 standard cells), limit 25%
    PASS utilization: 53.88% (target 54%, 53.5% to under 54.5%), core 205.20 x 101.52 um, aspect 2.02 (1.8 to 2.2)
    PASS pins: 0 faults in 336 ports, 90 north twins, lane codes within 0.000 um of their inputs (limit 1.0)
    PASS pair_abutment: 90 of 90 north pins meet their twins, worst AHB setup 645.1 ps at SS, hold 88.4 ps at SS, setup 975.4 ps at FF, hold 35.3 ps at FF
    PASS liberty_agreement: worst offset 9.2 ps at SS, 5.7 ps at TT, 4.7 ps at FF (limit 10.0 ps)
    PASS scan_flush: 8 chains, 4386 flops, 1260 bits shifted through each
    XCHECK PASS: every output is known after reset

The table below sets its figures beside release-7's, the 1.0 GHz block of
release 1.1.

=============================  ===============  ===============
Figure                         release-7        release-8
=============================  ===============  ===============
setup, sign-off (SS)           +10.5 ps         +15.1 ps
hold, sign-off (FF)            +15.0 ps         +9.9 ps
hold margin of the ECO stage   20 ps            10 ps
utilization                    53.85%           53.88%
feedthrough match (SS / FF)    12.8 / 8.2 ps    18.1 / 12.7 ps
Liberty agreement (SS)         8.1 ps           9.2 ps
power (TT, workload)           81.09 mW         81.49 mW
IR drop (VDD / VSS)            1.73 / 1.82%     1.70 / 1.78%
wire length                    353,286 um       363,368 um
=============================  ===============  ===============

The feedthrough match and the Liberty agreement are closer to their limits
than in release-7 (20 ps and 10 ps): the match on ``s_hwdata[17]`` at
18.1 ps was not caught by the ECO stage's balance, whose timing at SS put
it under its 15 ps trigger, and the cause of the Liberty offset was not
examined.

release-g7's ECO stage ended with 0 router violations and left at SS
``cclk`` +4.2 ps, ``hclk`` +15.1 ps and the path delay group +49.9 ps, and
at FF hold +7.2 ps (``cclk``) and +10.4 ps (``hclk``), at 54.4% of the
core. Its ``--record`` run gave::

    SIGNOFF PASS pangani_wpc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS insertion_delay: latest sink cclk 288.2, hclk 277.1 ps at SS; cclk 229.2, hclk 211.2 ps at TT; cclk 199.2, hclk 175.3 ps at FF (limit 350.0 ps)
    PASS feedthrough: SS: north 124.7, south 176.0, clock 110.4, match 15.1 ps; FF: north 75.5, south 99.7, clock 68.0, match 10.4 ps (limits 200.0 and 20.0 ps)
    PASS slvt_share: 8.9% SLVT (4650 of 52125 standard cells), limit 25%
    PASS utilization: 54.40% (target 54%, 53.5% to under 54.5%), core 205.20 x 101.52 um, aspect 2.02 (1.8 to 2.2)
    PASS pins: 0 faults in 336 ports, 90 north twins, lane codes within 0.000 um of their inputs (limit 1.0)
    PASS pair_abutment: 90 of 90 north pins meet their twins, worst AHB setup 733.9 ps at SS, hold 89.3 ps at SS, setup 1015.6 ps at FF, hold 40.2 ps at FF
    PASS liberty_agreement: worst offset 9.0 ps at SS, 5.8 ps at TT, 4.4 ps at FF (limit 10.0 ps)
    PASS scan_flush: 8 chains, 4386 flops, 1260 bits shifted through each
    XCHECK PASS: every output is known after reset
    PASS same_pins: build/pangani_wpc_1100/views/pangani_wpc_pins.rpt equals runs/release_3_pins.rpt (336 ports, 209.520 x 105.840 um)

The table below sets its figures beside release-g6, the grade of release
1.1.

=============================  ===============  ===============
Figure                         release-g6       release-g7
=============================  ===============  ===============
setup, sign-off (SS)           +13.0 ps         +3.1 ps
hold, sign-off (FF)            +9.4 ps          +7.2 ps
port skew of ``cclk`` (SS)     32.1 ps          40.6 ps
utilization                    53.78%           54.40%
feedthrough match (SS / FF)    15.5 / 11.9 ps   15.1 / 10.4 ps
Liberty agreement (SS)         8.5 ps           9.0 ps
power (TT, workload)           88.74 mW         89.31 mW
IR drop (VDD / VSS)            1.98 / 1.96%     1.87 / 1.95%
=============================  ===============  ===============

The grade's setup (+3.1 ps), port skew (40.6 of 45.45 ps) and utilization
(54.40%, under 54.5%) are thinner than release-g6's. Its clock tree stage
left the netlist at 54.3% of the core (release-g5: 53.8% at global route),
and setup repair at global route grew it to 54.4%; no run was made to
trade that area against slack.

Under the release bars, ``signoff run signoff/pangani_wpc.toml --release``
on release-8's build, at 615e31e, gave ``SIGNOFF PASS pangani_wpc: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and
``signoff run signoff/pangani_wpc_1100.toml --release`` on release-g7's
build, at 47fa14b, gave ``SIGNOFF PASS pangani_wpc_1100: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. Both were the
sign-off command alone on the builds of the record runs, because ``make
signoff`` would first have synthesized the RTL again for its changed
comment.

7. Not checked, and weaknesses
==============================

- The fourth fault is not shown by the bench, because a zero-delay
  simulation cannot place a reset in a setup window. Its repair rests on
  the list of section 4, read from the RTL, and on the timing of the level
  flops, which the sign-off command's slack check covers as ordinary
  register paths.
- After a ``crst_n`` pulse shorter than an ``s_hclk`` period, the fabric
  end's ``link_settle`` can still hold its value from before the reset when
  the hold line's set is released, because it is cleared by the clocked
  reset level, which comes two ``hclk`` edges later. The hold then drops at
  a sample of a disarmed compute end taken after the reset began, which is
  what the link needs, and ``STATUS.ready`` waits for the reset level in any
  case; a scratch simulation at 100 MHz showed no failure, and no check in
  the bench looks at it.
- The reference model treats a ``SWITCH`` to the bank already active, with
  an LMS update in flight, as a stimulus error, while the RTL and the
  interface specification drop nothing there, so the bench does not drive
  that case.
- The idle rule of the integration notes, section 5 (64 ``cclk`` cycles
  without a valid word before ``cclk`` may stop), was not checked against
  the publication crossing at a slow ``s_hclk``, where the crossing takes up
  to 6 ``hclk`` plus 5 ``cclk`` cycles.
- The fabric end of the loss handshake repeats the structure of the
  publication's fabric end (the first sample low, then take and
  acknowledge), written out twice in ``wpc_ahb.sv`` rather than as one
  module.
