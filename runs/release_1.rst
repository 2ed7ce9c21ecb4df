.. ===========================================================================
.. release_1.rst    Hold margin of the ECO, router reread, release run
.. ===========================================================================

=================================================
ECO hold margin, router reread and release 1.0
=================================================

The block of route-3 met every target, but its worst hold at FF was
+4.4 ps, 2.0 ps less than at signoff-2, because the ECO stage repaired
only real misses and then routed the block again in full. Flat timing of
two instances at the top reads hold inside a block 4 to 6 ps worse than
the block alone, so +4.4 ps left the pair without margin. Two trials on
the routed database of route-3 (commit a93f371) came first, then the
release run from a fresh clone.

eco-3: hold repaired to 10 ps
=============================

``flow/eco.tcl`` with ``hold_margin`` set to 10 ps, run outside the flow
on ``5_route.odb`` of route-3 at 8 threads, then ``flow/finish.tcl``.
The repair found 11 endpoints under 10 ps and inserted 9 hold buffers, and
38 nets were touched::

    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    [INFO FLW-1202] nets touched by the ECO: 38

The full reroute ended with 0 violations (9,558, 783, 439, 8 and 0 by
iteration). ``signoff run --only
timing`` on the finished block gave the figures below, against those of
signoff-5 on route-3.

=====================  ==========  ==========
Figure (ps)            signoff-5   eco-3
=====================  ==========  ==========
setup, worst, SS       +10.4       +10.4
hold, FF               +4.4        +10.1
hold, SS               +13.2       +12.5
hold, TT               +20.5       +19.9
=====================  ==========  ==========

Setup did not move, and the router's check before and after fill gave 485
markers, all on the tile edges, the same before and after fill. The margin
was committed (commit 165656b).

eco-4: the router on a reread routed block
==========================================

eco-1 and the trial eco-2 rerouted only the nets that the ECO touched and
stopped at 1,654 and 889 violations, nearly all M1 and M2 spacing, spread
over the block. eco-2 had shown that cells moved by legalization are not
the cause. eco-4 took out the ECO altogether: the routed database of
route-3 was read in a new OpenROAD session, no cell was changed and no
wire was destroyed, and ``detailed_route`` was started with the flow's
settings at 4 threads. Its first iteration reported::

    [INFO DRT-0199]   Number of violations = 817.
    Viol/Layer          M1     M2
    Metal Spacing      249    568

These are the same faults as in eco-2 (249 on M1, 570 on M2), and they
grew in the same way over the iteration (none in its first 20%). So the
faults come from the router reading back a routed block that it had
finished with 0 violations, and not from any change of the ECO. The
router computes the pin access of the 492 unique instance patterns again
in every session (DRT-0079), but the markers point elsewhere.

The router's report of that iteration names the nets of each marker.
Every one of the 817 markers involves a clock net that carries one of the
non-default rules that the tree builder gave its root nets (165 rules,
``CTS_NDR_0`` to ``CTS_NDR_164``, on 336 nets), and 768 of them pair it
with an M1 or M2 rail of VDD or VSS. 325 of the 336 nets with such a rule
have a marker. Most are the outputs of the 161 clock gates and the roots
below them (``u_ahb.g_shadow[*].u_gate.gclk``,
``u_core.u_weights.weight_group[*].tap[*].gclk`` and their ``clknet_0``
nets). The router that routed these nets accepted their wires next to the
rails, while the router that reads them back judges them at the wider
spacing of their rule. This is the cause of the spacing faults of eco-1
and eco-2: any detailed route on the routed block, however small the
change, starts from these 817 markers.

Not tried: taking the rules off the clock nets before an incremental ECO,
or rerouting the 336 rule nets with the touched nets. The ECO stage keeps
its full reroute, which clears them (0 violations in route-3, eco-3 and
release-1).

release-1: make signoff from a fresh clone
==========================================

``make signoff THREADS=8 RUN_NAME=release-1`` in a fresh clone of commit
165656b, with its ``build/`` a link to an empty folder. Synthesis,
floorplan, placement, trees and global route repeated route-3 exactly (the
same global-route figures, 9,465 router violations after the first
iteration and 0 at the end), and the ECO repeated eco-3 (38 touched nets,
0 violations). The run stopped at the IR view after 126 minutes, because
the drop-map script had lost its layer styles when the view code was
shared out::

    ERROR: NameError: name 'styles' is not defined
    [ERROR FLW-1501] ir_report: no drop map for VDD (see build/pangani_wpc/ir/pangani_wpc_ir_map_VDD.log): child process exited abnormally

Commit 3bec219 put the lines back. The same clone was brought to that
commit and ``make signoff`` was run again on its build folder. By their
content stamps only the IR view and the manifest were built again, then
the sign-off command, the own scripts and the reset check ran (27
minutes). So release-1 is one build from an empty folder, resumed once at
the view that had failed, and not a single uninterrupted run::

    SIGNOFF PASS pangani_wpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS insertion_delay: latest sink cclk 300.6, hclk 261.4 ps at SS; cclk 238.5, hclk 204.0 ps at TT; cclk 207.7, hclk 172.6 ps at FF (limit 350.0 ps)
    PASS feedthrough: SS: north 125.7, south 180.6, clock 109.2, match 16.5 ps; FF: north 76.1, south 103.9, clock 66.9, match 9.2 ps (limits 200.0 and 20.0 ps)
    PASS slvt_share: 7.7% SLVT (3991 of 51807 standard cells), limit 25%
    PASS utilization: 53.96% (target 54%, 53.5% to under 54.5%), core 205.20 x 101.52 um, aspect 2.02 (1.8 to 2.2)
    PASS pins: 0 faults in 336 ports, 90 north twins, lane codes within 0.000 um of their inputs (limit 1.0)
    PASS pair_abutment: 90 of 90 north pins meet their twins, worst AHB setup 544.0 ps at SS, hold 90.6 ps at SS, setup 984.2 ps at FF, hold 36.3 ps at FF
    PASS liberty_agreement: worst offset 8.1 ps at SS, 6.4 ps at TT, 5.3 ps at FF (limit 10.0 ps)
    PASS scan_flush: 8 chains, 4383 flops, 1262 bits shifted through each
    XCHECK PASS: every output is known after reset

The clone lay outside the project's working folder, so the sign-off
command found no locked limits beside it and marked the lock check not
applicable. ``signoff run --only lock`` in the same clone, once the locked
limits were reachable from it, gave ``PASS lock 2 of 2 items passed``.
The record check compared the run with runs/signoff.csv (17 of 17 items
passed), so the file was not written again.

The table below compares the figures of the sign-off command with those of
signoff-5 on route-3.

===============================  ==================  ==================
Figure                           signoff-5           release-1
===============================  ==================  ==================
setup, SS / TT / FF              +10.4 / +64.5 /     +10.4 / +64.0 /
                                 +91.3 ps            +90.9 ps
hold, SS / TT / FF               +13.2 / +20.5 /     +12.5 / +19.9 /
                                 +4.4 ps             +10.1 ps
placed cells                     51,799              51,807
cell area                        7,210.3 um2         7,210.9 um2
utilization                      53.96%              53.96%
power, sustained workload        81.5 mW             81.5 mW
static IR drop, VSS / VDD        1.77% / 1.71%       1.77% / 1.71%
DRC stock-rule markers           24,829              24,851
clock-to-request match, SS       17.5 ps             16.5 ps
Liberty agreement, SS            8.1 ps              8.1 ps
===============================  ==================  ==================

The worst setup path is still the response feedthrough (``n_hreadyout`` to
``s_hreadyout``, 189.6 of its 200 ps at SS). The ten worst hold paths at
FF now lie between +10.1 and +11.5 ps for ``cclk`` (the skid buffer into
the ring write data and scan shift paths between lane registers, with 55
to 81 ps of skew against them) and between +10.5 and +14.4 ps for
``hclk`` (``scan_in[6]`` through the hold buffer to ``u_ahb.result_q[23]``,
then scan shift paths of the shadow weights): the repair left every path
that it touched just above its 10 ps.

The IR view
-----------

The IR report of the release run (``pangani_wpc_ir.rpt``, drop maps
``pangani_wpc_ir_VDD.png`` and ``pangani_wpc_ir_VSS.png`` beside this
record) reads more than the sign-off command on the same block.

=====================  ===============  ===============
Figure                 VDD              VSS
=====================  ===============  ===============
worst, IR report       18.72 mV         19.52 mV
worst cell, IR report  13.07 mV         13.87 mV
worst, sign-off        12.0 mV          12.4 mV
=====================  ===============  ===============

Both worst points are supply nodes of lane table SRAMs. The report's power
is 86.9 mW against 81.5 mW: the SRAMs are equal (61.3 mW), and the cells
draw 25.5 mW on the activity of the view's own zero-delay gate-level
simulation, against 20.2 mW in the sign-off command. Resistance was ruled
out as the cause: the same rail solved with the sheet resistances set in
the database instead of ``set_layer_rc`` gave the same 19.5 mV. With the SRAM power set to zero the same VSS
solve gave 8.1 mV, at the same place and with 25.5 mW of cells, so 11.4 mV
of the 19.5 mV comes from the 61.3 mW of SRAM estimates taken at the
macros' supply nodes, in the grid between the table macros. How the
sign-off command spreads the same SRAM power was not examined, and what
makes up the difference was not found.

*Later finding* (runs/release_2.rst): the solver session of this IR view
counted each SRAM's model power twice, and its check with the SRAM power
set to zero solved the SRAMs' model power alone, so the 11.4 mV given to
the SRAM estimates above is wrong. The view was fixed in commit 62baa52. The sign-off command's
figure is the signed-off one, and the integration notes give both.

What was not run
----------------

release-1 was resumed once, as described above. The IR view was seen to
stop on bad inputs in trial runs on the route-3 database before commit
165656b: a missing SPEF and an empty VCD each ended the report script with
``FLW-1501``, and in the release run the broken drop-map script ended it
the same way. The scan flush script, whose netlist and cell models moved
to ``scripts/gate_models.sh``, was run again on its bad case (a broken
chain), which it failed as it must (``FAIL scan_flush: 2 of 8 chains lost
or changed bits``). A second, uninterrupted
run from a fresh clone of commit 3bec219 (release-2) was started when
release-1 was resumed. It was stopped in its detailed route, 38 minutes
after it began, because it could not finish within the working session.
Up to there its figures equalled those of release-1 (the same
global-route slack and 9,465 router violations after the first
iteration).
