.. ===========================================================================
.. compute_reset_end.rst    Compute reset at the fabric end, mended
.. ===========================================================================

=======================================
Compute reset at the fabric end, mended
=======================================

Release 1.2 (commit 47fa14b, RTL of ce35ea3) had three faults at the
fabric end of the compute reset. The first two come from the fabric end
seeing ``crst_n`` two ``s_hclk`` edges later than before, through the
clocked reset level of its synchronizer. The third is the hold line of the
command link, set asynchronously at the fall of ``crst_n``, which still
reached logic that answers an AHB transfer. All three are mended in one
RTL change (commit 479d1c4), and both blocks are built again from it.

1. A command open at the fall of crst_n ended without STATUS.error
===================================================================

The fabric end completed a command at the first edge at which its
acknowledge synchronizer showed ``cmd_ack`` high, and took ``cmd_error``
and ``cmd_result`` in that edge. The compute end cleared both flags at its
first ``cclk`` edge in reset, while the fabric end took the reset only from
``crst_level_n``, two edges after its synchronizer. An acknowledge sampled
just before the reset therefore completed the command with the cleared
error flag: a refused ``TABLE_WRITE`` read as done (STATUS 0x004).

A command now ends three ``s_hclk`` edges after the acknowledge is first
seen, with ``cmd_req`` held high until then. A fall of ``crst_n`` before the
first of those edges (the decision edge) reaches ``crst_level_n`` by the
third and ends the command with ``STATUS.error``. ``cmd_error``, like
``cmd_result``, is no longer cleared by the compute reset, and both are
taken at the end, a full cycle after the decision edge, so that no command
ends with a value that the reset has changed (``wpc_ahb.sv``,
``wpc_command.sv``). Commands end three ``s_hclk`` cycles later than in
release 1.2 (interface specification, section 8).

2. An underrun soon after a compute reset set no interrupt
==========================================================

``IRQ_STATUS.underrun`` was set by an edge detector that waited for
``settle[2]``, which restarts from ``crst_level_n``, while its last-value
flops followed the synchronized flags all the time. A flag that rose within
about 17 ns of the rise of ``crst_n`` (400 MHz ``s_hclk``; 70 ns at
100 MHz) was taken into the last value with the detector off. The compute
reset now clears the two underrun flags asynchronously (``wpc_fetch.sv``),
so that they are low from the fall of ``crst_n`` even with ``cclk``
stopped. The fabric end clears the last values while it sees the reset,
keeps the detectors off only then, and gates them after a fabric reset by a
count of its own (``hsettle``).

3. The hold line reached the transfer logic
===========================================

``link_hold`` is set at the fall of ``crst_n`` by the asynchronous output of
``u_crst_sync_h``, and it fed ``status_ready``, from which ``ready_q``,
``resp_q``, ``read_pending``, ``write_pending`` and a bit of ``rdata_q`` are
loaded through logic of different depths. A fall close to an ``s_hclk``
edge could load some of them and not the others, for example an OKAY
response to a ``CMD`` write that is never posted. The table of section 4 of
runs/reset_repair.rst listed ``STATUS.ready`` as taking only the reset
level, and missed this path. ``status_ready`` now takes ``hold_h``, a copy of
the hold that ``crst_level_n`` sets, and ``link_hold`` drives only the
compute end's synchronizer. ``crst_level_n`` also sets ``link_hold`` again,
which undoes a release taken from a sample of ``cmd_armed`` from before the
reset. ``STATUS.ready`` now falls by the third ``s_hclk`` edge after
``crst_n`` falls, and a ``CMD`` write accepted before then is posted and
ends with ``STATUS.error`` (interface specification, section 9.3).

The crossing entries of both sign-off configurations give the new reasons:
``link_hold`` drives only ``u_command.u_sync_hold``, the underrun flags are
cleared at their clear pins and reach the fabric domain only through
synchronizers, and ``cmd_error`` and ``cmd_result`` are held while the
request is high and taken when the command ends.

4. Checks
=========

The bench has checks of the first two faults in existing runs, each seen
to fail on the RTL of 4e69f3f, where the sign-off command's bench check
gave 14 of 16 items::

    run/test=compute_reset: ERROR at 20780.415 ns: STATUS 00000000: error 0, expected 1; refused TABLE_WRITE of entry 27, crst_n low for 5.4 ns from 5.240 ns after the CMD write, s_hclk 400.0 MHz, cclk period 1.000 ns
    run/test=stream: ERROR at 14385.917 ns: IRQ_STATUS 00000008, expected underrun and compute_reset (c); crst_n low for 5.5 ns, write words from 10 cclk cycles after it rose, s_hclk 100.0 MHz

The table below gives the checks.

=====================  ============================  ==================================================
Fault                  Run                           Check
=====================  ============================  ==================================================
1, refused command     ``test=compute_reset``        a ``TABLE_WRITE`` to the active bank with LMS on,
                                                     ``crst_n`` low for 5.4 ns from a sweep of fifths of
                                                     an ``s_hclk`` cycle through the decision edge, at
                                                     400 and 100 MHz, ``cclk`` at 1.0 and 0.909 ns;
                                                     ``STATUS.error`` 1 and the entry unchanged
1, completing command  ``test=abort``                ``TABLE_READ``, ``CONFIG`` and a ``TABLE_WRITE`` to
                                                     the inactive bank over the same sweep;
                                                     ``STATUS.error`` 1 exactly when ``crst_n`` fell
                                                     before the decision edge, ``CMD_RESULT`` new or
                                                     previous accordingly
1, ready after a fall  ``test=compute_reset``        ``STATUS.ready`` read at the third ``s_hclk`` edge
                                                     after the fall must be 0, and a ``CMD`` write
                                                     right after the fall is refused or ends with
                                                     ``STATUS.error``
2, underrun            ``test=stream``               ``crst_n`` low for 0.9 to 23 ns, then words with no
                                                     track from 3 to 20 ``cclk`` cycles after the rise,
                                                     at 400 and 100 MHz; ``IRQ_STATUS`` 0xC. Flags high
                                                     across a reset, with ``cclk`` running and stopped,
                                                     read 0 by the third edge and set no interrupt
=====================  ============================  ==================================================

The bench learns the decision edge from the pins: it runs the command
with no reset and polls ``STATUS`` from edges one apart. On 4e69f3f the
completing-command sweeps pass, because that RTL ends its commands at its
own, earlier decision edge, and the ready checks pass, because that RTL
drops ``STATUS.ready`` at the fall itself.

The third fault cannot be shown by a zero-delay simulation. The project's
check ``reset_data`` (``scripts/reset_data.py``, ``make
check-reset-data``, part of ``make ci``) reads the RTL through Yosys and
fails where a flop outside a reset's own clock domain, other than the
first flop of a synchronizer, takes the output of a flop that the reset
sets or clears asynchronously through logic. On the RTL of 4e69f3f::

    VIOLATION crst_n: flop u_ahb.rdata_q[2] in s_hclk takes u_ahb.link_hold
    VIOLATION crst_n: flop u_ahb.read_pending in s_hclk takes u_ahb.link_hold
    VIOLATION crst_n: flop u_ahb.ready_q in s_hclk takes u_ahb.link_hold
    VIOLATION crst_n: flop u_ahb.resp_q in s_hclk takes u_ahb.link_hold
    VIOLATION crst_n: flop u_ahb.write_pending in s_hclk takes u_ahb.link_hold
    FAIL reset_data: crst_n 1339 examined, A(crst_n) 5, 1 synchronizer first flops, 5 violations; s_hresetn 3029 examined, A(s_hresetn) 2, 1 synchronizer first flops, 0 violations

On the RTL of 479d1c4::

    PASS reset_data: crst_n 1346 examined, A(crst_n) 7, 3 synchronizer first flops, 0 violations; s_hresetn 3029 examined, A(s_hresetn) 2, 1 synchronizer first flops, 0 violations

``make check-reset-data-bad`` makes ``status_ready`` take ``link_hold`` in a
copy of the RTL and requires the check to fail on it.

5. Both blocks from the mended RTL
==================================

release-9 (the 1.0 GHz block) and release-g8 (the grade) are built from
fresh clones of 479d1c4 with empty build folders, side by side at 8
threads, each through its ECO stage, then its finishing stage at 4 threads
under a lock that lets only one finishing stage run at a time (release-g7's
finishing stage, at 8 threads beside release-8's, had peaked at 37.4 GB
and been killed), then ``make signoff THREADS=8 SIGNOFF_ARGS=--record``.
Synthesis gave 10,250.5 um2 against release 1.2's 10,241.5 um2, with 9
flops with an asynchronous set or clear (7 before): the two underrun flags
are added and stay out of the scan chains, as the plan, section 7, states.
The stage reports, at SS and FF:

===========================  =========  =========  ==========  ===========  =====
Run and stage                cclk       hclk       path delay  hold (FF)    Util.
                             setup SS   setup SS   setup SS    cclk/hclk    (%)
===========================  =========  =========  ==========  ===========  =====
release-9 clock tree         +13.2      +5.7       +8.0        -4.1/+14.1   53.8
release-9 global route       +15.6      +15.1      +14.2       +15.0/+15.1  53.9
release-9 detailed route     +31.9      +17.5      +46.2       +7.8/+11.6   53.9
release-g8 clock tree        -6.1       +6.2       +49.1       +0.8/+13.8   54.0
release-g8 global route      -7.6       +15.1      +48.8       +14.6/+4.4   54.3
release-g8 detailed route    -3.9       +15.7      +50.2       +9.9/+4.3    54.3
release-9 ECO                +33.1      +17.3      +12.6       +10.2/+9.2   53.9
release-g8 ECO               +2.4       +15.4      +53.7       +10.8/+10.1  54.3
===========================  =========  =========  ==========  ===========  =====

The grade's worst ``cclk`` paths from the clock tree stage on are the
stream inputs (``ts_tdata`` to ``u_track.u_fetch.stream_data``, 4 cells,
their 550 ps input delay against 909 ps), where release-g7 had +4.4 ps at
global route. After detailed route one endpoint is left at -3.9 ps::

    -3.9   -213.3    275.5     4  ts_tdata[11] -> u_track.u_fetch.stream_data[11]$_DFF_P_/D

The ECO stage repairs setup to a margin of 0 and hold to 10 ps on the
routed parasitics before its full reroute. In release-9 it found no setup
miss and 9 hold endpoints, and inserted 1 hold buffer (150 nets touched);
in release-g8 it took the stream input to +0.9 ps by one threshold swap and
inserted 3 hold buffers (108 nets touched). Both reroutes ended with 0
router violations. The full reroute moves hold by a few ps, which left
``hclk`` of release-9 at +9.2 ps at FF, under the 10 ps margin and above
the sign-off limit, and took the grade's ``cclk`` setup to +2.4 ps.

The finishing stage of release-9, at 4 threads beside release-g8's ECO
reroute (20 GB), was killed by the out-of-memory killer (``make: ***
[flow/backend.mk:51: build/pangani_wpc/6_final.odb] Error 137``). Both
finishing stages then ran one after the other, at 8 threads, once the
grade's ECO stage had ended, and the two sign-off runs after them side by
side.

6. Sign-off of both blocks
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in both clones, moved to
2f4f522 (whose changes since 479d1c4 are the bench, documents, the sign-off
configurations' reasons, the reset check and the Makefile, so every stage
stood), passed every own script, the four-state reset check and the
grade's pin order comparison. The sign-off command failed ``gatesim`` alone,
on the gate-level ``abort`` runs of both blocks::

    fail synth/test=abort: fails from seed1, seed2, seed3, ones: BENCH FAIL (20 errors), after: ERROR at 22752.167 ns: CMD_RESULT 9616a59c, expected 00000000; TABLE_READ of entry 21, crst_n low for 5.4 ns from 15.412 ns after the CMD write (decision edge at 15.0 ns), s_hclk 400.0 MHz, cclk period 1.000 n

The ``TABLE_READ`` of the new completing-command check read an entry that
the bench had never written, which the RTL's SRAM models start at 0 and a
gate-level run with unknown contents. The check now writes both entries
it reads first, in the inactive bank (c1545d9). The clones' own scripts
gave::

    PASS insertion_delay: latest sink cclk 305.6, hclk 287.7 ps at SS; cclk 243.4, hclk 217.0 ps at TT; cclk 209.9, hclk 179.9 ps at FF (limit 350.0 ps)
    PASS feedthrough: SS: north 125.4, south 174.0, clock 109.3, match 16.1 ps; FF: north 78.6, south 102.7, clock 67.5, match 11.1 ps (limits 200.0 and 20.0 ps)
    PASS slvt_share: 7.9% SLVT (4066 of 51641 standard cells), limit 25%
    PASS utilization: 53.88% (target 54%, 53.5% to under 54.5%), core 205.20 x 101.52 um, aspect 2.02 (1.8 to 2.2)
    PASS pins: 0 faults in 336 ports, 90 north twins, lane codes within 0.000 um of their inputs (limit 1.0)
    PASS pair_abutment: 90 of 90 north pins meet their twins, worst AHB setup 766.3 ps at SS, hold 98.7 ps at SS, setup 1025.7 ps at FF, hold 41.9 ps at FF
    PASS liberty_agreement: worst offset 8.7 ps at SS, 5.9 ps at TT, 4.7 ps at FF (limit 10.0 ps)
    PASS scan_flush: 8 chains, 4391 flops, 1266 bits shifted through each
    XCHECK PASS: every output is known after reset

and for the grade::

    PASS insertion_delay: latest sink cclk 323.7, hclk 271.2 ps at SS; cclk 256.4, hclk 207.1 ps at TT; cclk 219.4, hclk 172.3 ps at FF (limit 350.0 ps)
    PASS feedthrough: SS: north 120.2, south 175.8, clock 106.7, match 13.5 ps; FF: north 73.4, south 102.2, clock 65.5, match 8.5 ps (limits 200.0 and 20.0 ps)
    PASS slvt_share: 8.8% SLVT (4539 of 51740 standard cells), limit 25%
    PASS utilization: 54.27% (target 54%, 53.5% to under 54.5%), core 205.20 x 101.52 um, aspect 2.02 (1.8 to 2.2)
    PASS pins: 0 faults in 336 ports, 90 north twins, lane codes within 0.000 um of their inputs (limit 1.0)
    PASS pair_abutment: 90 of 90 north pins meet their twins, worst AHB setup 626.1 ps at SS, hold 101.3 ps at SS, setup 953.0 ps at FF, hold 44.8 ps at FF
    PASS liberty_agreement: worst offset 8.8 ps at SS, 5.8 ps at TT, 4.7 ps at FF (limit 10.0 ps)
    PASS scan_flush: 8 chains, 4391 flops, 1266 bits shifted through each
    XCHECK PASS: every output is known after reset
    PASS same_pins: build/pangani_wpc_1100/views/pangani_wpc_pins.rpt equals runs/release_3_pins.rpt (336 ports, 209.520 x 105.840 um)

The sign-off command's ``--record`` runs on the same builds at c1545d9,
from the main checkout with its build folder pointed at the two builds,
gave::

    SIGNOFF PASS pangani_wpc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pangani_wpc (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
        fail synth/test=abort: fails from seed2, ones: BENCH FAIL (1 errors)
    ERROR at 78062.167 ns: entry reads 06325720, neither its value 00000000 nor the data written fdf3468b; TABLE_WRITE to the inactive bank of entry 37, crst_n low for 5.4 ns from 2.236 ns after the CMD write (decision edge at 15.0 ns), s_hclk 400.0 MHz, cclk period 1.000 ns

The ``TABLE_WRITE`` cut had the same fault as the read: the entry's old
value was never written. The bench writes it once first since d35841b.
The 1.0 GHz block is therefore not signed off in this record. With the
bench of d35841b, ``signoff run --only lock,design,bench,gatesim`` on the
same builds gave ``PASS  gatesim      24 of 24 items passed`` for both
blocks (bench 16 of 16 each); the 1.0 GHz block's whole ``--record`` run
was not repeated.

The table below sets the figures beside release 1.2's.

=============================  ===========  ===========  ===========  ===========
Figure                         release-8    release-9    release-g7   release-g8
=============================  ===========  ===========  ===========  ===========
setup, sign-off (SS)           +15.1 ps     +10.7 ps     +3.1 ps      +1.7 ps
hold, sign-off (FF)            +9.9 ps      +9.8 ps      +7.2 ps      +10.1 ps
utilization                    53.88%       53.88%       54.40%       54.27%
port skew of cclk              -            33.0 ps      40.6 ps      40.2 ps
feedthrough match (SS)         18.1 ps      16.1 ps      15.1 ps      13.5 ps
Liberty agreement (SS)         9.2 ps       8.7 ps       9.0 ps       8.8 ps
power (TT, workload)           81.49 mW     80.90 mW     89.31 mW     88.52 mW
IR drop, worst rail            1.78%        1.78%        1.95%        1.95%
scan flops in chains           4,386        4,391        4,386        4,391
=============================  ===========  ===========  ===========  ===========

Not checked here: the runs under the release bars, the routed and unit
pictures (``make pictures``), and the figures of the integration notes,
which remain release 1.2's.
