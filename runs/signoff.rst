.. ===========================================================================
.. signoff.rst    Whole sign-off runs on the finished block
.. ===========================================================================

=====================================
Whole sign-off runs
=====================================

Both runs are ``make signoff THREADS=8 ROUTE_THREADS=8`` on the build of
route-2 (``runs/route_2.rst``): the views, ``signoff run
signoff/pangani_wpc.toml -j 8`` in the functional and shift modes, the
project's own scripts (``make check-own``) and the four-state reset check
(``scripts/reset_xcheck.sh``). The sign-off command's report is
``build/signoff/pangani_wpc/report.json``; the own scripts' logs are in
``build/checks/logs/``.

signoff-1
=========

The views of this run came from a first form of the early-arc step in
``flow/views.tcl``, which set false the paths to an output from every
register but the one of its shortest path. ``write_timing_model`` ignored
those exceptions, so the early arc of ``ts_tready`` still carried the path
from the compute reset synchronizer (``u_crst_sync_c.stage2``, through an
OAI21 and the NOR2 that ANDs it with ``ready_q``) and not the shorter one
from ``ready_q``. The sign-off command passed every group::

    PASS  slack        42 of 42 items passed, 148 s
    PASS  lvs          7 of 7 items passed, 159 s
    PASS  drc          3 of 3 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 734 s
    SIGNOFF PASS pangani_wpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the own scripts, seven passed and ``liberty_agreement`` failed on that
one arc::

    SS  ts_tready hold: block 362.9, view 449.4 ps
    FAIL liberty_agreement: worst offset 86.5 ps at SS, 55.0 ps at TT, 36.7 ps at FF (limit 10.0 ps)

The early session now disables the timing arcs of the registers that
start no output's shortest register path but reach an output beside one
that does; ``write_timing_model`` honours disabled arcs. A trial session at
SS gave the early ``ts_tready`` rise arc 357.0 to 369.9 ps over the three
smallest loads, against 434.9 to 447.7 ps before.

signoff-2
=========

This run followed the early-arc change and the early library's own name
(commit 0e408fe), so ``make signoff`` rebuilt the views and nothing else.
The seven other own scripts' bad cases (``make check-own-bad-*``) ran beside
it at 4 threads, in the same ``build/checks`` folder; each failed as it
must, and the own scripts' verdicts below equal those of signoff-1 figure
for figure, except Liberty agreement. The sign-off command passed every
group it judges, with every figure of its report equal to signoff-1's but
the bench's simulation time::

    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  slack        42 of 42 items passed, 107 s
    PASS  corners      11 of 11 items passed, 111 s
    PASS  crossings    9 of 9 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  clocks       16 of 16 items passed, 261 s
    PASS  exceptions   3 of 3 items passed, 261 s
    PASS  constrained  19 of 19 items passed, 261 s
    PASS  sdc          21 of 21 items passed, 261 s
    PASS  routing      6 of 6 items passed, 329 s
    PASS  macros       11 of 11 items passed, 336 s
    PASS  bench        16 of 16 items passed, 372 s
    PASS  power        4 of 4 items passed, 386 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  rtl          7 of 7 items passed, 479 s
    PASS  ir           2 of 2 items passed, 499 s
    PASS  gatesim      24 of 24 items passed, 519 s
    PASS  drc          3 of 3 items passed, 531 s
    PASS  mutants      2 of 2 items passed, 608 s
    SIGNOFF PASS pangani_wpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Groups not applicable, as the command gives them: ``rebuilt`` (no rebuilt
view is listed), ``frozen`` (the configuration freezes nothing; it is for
an ECO against a start database), ``antenna`` (the kit has no antenna
rules), ``levels`` (no hardened block among the macros) and ``faults`` (no
fault is listed for the run).

Figures from the report (``report.json``):

===============================  ==========================================
Figure                           Value
===============================  ==========================================
setup slack, both modes          +8.5 ps (SS), +59.3 ps (TT), +86.6 ps (FF)
hold slack, both modes           +15.4 ps (SS), +12.1 ps (TT), +6.4 ps (FF)
mean clock arrival at SS         cclk 240.3 ps, hclk 251.8 ps
clock skew, port skew            71.7 ps, 41.3 ps
synthesized, placed cells        48,567, 51,892
cell, macro area                 7,212.1 um2, 3,932.5 um2
utilization                      52.3%
die, core                        211.68 x 108.00 um, 207.36 x 103.68 um
wire length                      353,907 um, 497,439 vias, M2 to M7
power (sustained workload)       81.5 mW, of which 61.3 mW SRAM estimates
static IR drop                   1.73% (12.1 mV)
router and DRC violations        0 and 0 (25,591 stock-rule markers)
lines, branches covered          96.6%, 95.6%
mutants killed                   96.7% of all, 90.0% of control
===============================  ==========================================

The notes of the run say what it left out. The RTL comparison and the
netlist equivalence hold ``scan_en`` and ``test_mode`` at 0 and do not
compare the scan outputs, and 24 of 14,931 compare points of the RTL
comparison (``zero_count_s4`` of the lanes) rest on 20,000 random cycles.
The DRC deck ran on 49 of the die's 242 windows, and 25,591 markers in 19
rules that stock blocks also break were not judged. The kit has no LVS
deck: the GDS's metal and vias were traced to the cells' pins and no
device was extracted. The SRAMs are black boxes taken as their LEF pins,
and their timing and power are estimates. Shift mode was timed but not
searched for crossings. Three drawn mutants survive, as the README lists.

The own scripts and the reset check::

    PASS insertion_delay: latest sink cclk 305.6, hclk 287.0 ps at SS; cclk 249.5, hclk 217.4 ps at TT; cclk 219.3, hclk 179.4 ps at FF (limit 350.0 ps)
    PASS feedthrough: SS: north 125.9, south 182.4, clock 112.2, match 14.6 ps; FF: north 76.4, south 108.0, clock 69.6, match 9.4 ps (limits 200.0 and 20.0 ps)
    PASS slvt_share: 7.7% SLVT (3991 of 51892 standard cells), limit 25%
    PASS utilization: 52.3% (target 54 +/- 4%), core 207.4 x 103.7 um, aspect 2.00 (1.8 to 2.2)
    PASS pins: 0 faults in 336 ports, 90 north twins, lane codes within 0.000 um of their inputs (limit 1.0)
    PASS pair_abutment: 90 of 90 north pins meet their twins, worst AHB setup 645.7 ps at SS, hold 89.3 ps at SS, setup 943.3 ps at FF, hold 35.0 ps at FF
    PASS liberty_agreement: worst offset 8.7 ps at SS, 6.1 ps at TT, 4.8 ps at FF (limit 10.0 ps)
    PASS scan_flush: 8 chains, 4383 flops, 1262 bits shifted through each
    XCHECK PASS: every output is known after reset

The worst Liberty offset, 8.7 ps at SS, is still the hold of
``ts_tready``: the early view's arc is taken at the kit's minimum pin
capacitances, while the block's own path sees the routed loads. It is
within the 10 ps limit, with 1.3 ps to spare.

The bad cases, each failing on its judged figure (the Liberty case on the
views of the disabled-arc change before the early library took its own
name, the others beside signoff-2)::

    FAIL insertion_delay: latest sink cclk 1290.1, hclk 287.0 ps at SS; ...
    FAIL feedthrough: SS: north 188.3, south 182.4, clock 112.2, match 76.1 ps; ...
    FAIL slvt_share: 81.6% SLVT (42319 of 51892 standard cells), limit 25%
    FAIL utilization: 35.7% (target 54 +/- 4%), core 207.4 x 103.7 um, aspect 2.00 (1.8 to 2.2)
    FAIL pins: 2 faults in 336 ports, 90 north twins, lane codes within 12.038 um of their inputs (limit 1.0)
    FAIL pair_abutment: 89 of 90 north pins meet their twins, ...
    FAIL liberty_agreement: worst offset 33.2 ps at SS, 6.1 ps at TT, 4.8 ps at FF (limit 10.0 ps)
    FAIL scan_flush: 2 of 8 chains lost or changed bits

and ``scripts/reset_xcheck.sh +skip_reset``, which leaves the resets
unasserted::

    XCHECK FAIL: 80 unknown output bits after reset
