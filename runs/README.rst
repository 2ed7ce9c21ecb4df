.. ===========================================================================
.. README.rst    Table of the flow runs
.. ===========================================================================

=======
Runs
=======

Each row is one run of the flow on the committed scripts of its commit,
at the slow corner (SS, 0.63 V, 100 C) with the 5% derates unless the
stage column says otherwise. Slack is in ps, area is the standard-cell
area without fill, and utilization counts cells, taps and macros over the
core. A record of each run that decided something is beside this table.

===========  ================  =====  =========  ========  =========  =========  ========  =====  ==========  ===================
Run          Stage reached     T      cclk WNS   hclk WNS  TNS        Hold (FF)  Overflow  DRC    Area (um2)  Record
===========  ================  =====  =========  ========  =========  =========  ========  =====  ==========  ===================
synth-16     synthesis         16     -          -         -          -          -         -      9,358       tap_count.rst
synth-18     synthesis         18     -          -         -          -          -         -      9,790       tap_count.rst
synth-20     synthesis         20     -          -         -          -          -         -      10,300      tap_count.rst
place-1      placement         16     -          -         -          -          -         -      -           outline.rst
place-2      placement         20     -          -         -          -          -         -      -           outline.rst
place-3      placement         20     +49.3      +0.4      0          -          -         -      -           outline.rst
grt-1        global route      20     +5.1       +11.5     -12,315    +15.0      0         -      -           feedthrough_bound.rst
grt-2        global route      20     +4.1       +6.4      0          +15.0      0         -      -           feedthrough_bound.rst
route-1      detailed route    20     +26.4      +10.0     0          +3.9       0         0      7,192       route.rst
eco-1        ECO, stopped      20     +26.4      +10.0     0          +3.9       0         1,654  7,192       eco.rst
route-2      GDS               20     +21.1      +8.5      0          +6.4       0         0      7,212       route_2.rst
signoff-1    sign-off          20     +21.1      +8.5      0          +6.4       0         0      7,212       signoff.rst
signoff-2    sign-off          20     +21.1      +8.5      0          +6.4       0         0      7,212       signoff.rst
place-4      placement         20     +34.5      +1.6      0          -          -         -      -           route_3.rst
grt-3        global route      20     +5.7       +12.0     0          +14.6      0         -      -           route_3.rst
grt-4        global route      20     +15.7      +15.0     0          +15.0      0         -      -           route_3.rst
route-3      GDS               20     +30.2      +10.4     0          +4.4       0         0      7,210       route_3.rst
eco-2        ECO trial,        20     -          -         -          -          -         889    7,210       route_3.rst
             stopped
signoff-3    sign-off, record  20     +30.2      +10.4     0          +4.4       0         0      7,210       signoff.rst
             failed
signoff-4    sign-off,         20     +30.2      +10.4     0          +4.4       0         0      7,210       signoff.rst
             --record
signoff-5    sign-off          20     +30.2      +10.4     0          +4.4       0         0      7,210       signoff.rst
eco-3        ECO trial,        20     +30.3      +10.4     0          +10.1      0         0      7,211       release_1.rst
             10 ps hold
eco-4        router reread,    20     -          -         -          -          -         817    7,210       release_1.rst
             stopped
release-1    sign-off, from    20     +30.3      +10.4     0          +10.1      0         0      7,211       release_1.rst
             empty, resumed
signoff-6    sign-off,         20     +30.3      +10.4     0          +10.1      0         0      7,211       release_2.rst
             --release
eco-5        router reread,    20     -          -         -          -          -         0      7,210       release_2.rst
             rules off
eco-6        ECO trial,        20     +35.1      +10.4     0          +7.2       0         0      7,211       release_2.rst
             incremental
release-2    sign-off, from    20     +30.3      +10.4     0          +10.1      0         0      7,211       release_2.rst
             empty, 3bec219
signoff-7    sign-off,         20     +30.3      +10.4     0          +10.1      0         0      7,211       release_2.rst
             --release
release-3    sign-off, from    20     +30.3      +10.4     0          +10.1      0         0      7,211       release_2.rst
             empty, d31e9d7
grt-e1       global route,     20     +4.6       +7.3      -235.3     +15.0      0         -      -           grade_1100.rst
             909 ps
grt-e2       global route,     20     +2.1       +9.0      -5,162.0   +14.6      0         -      -           grade_1100.rst
             909 ps, 12/30
grt-x2       global route,     20     +2.9       +15.1     0          +15.0      0         -      -           grade_1100.rst
             909 ps, HB
release-g1   stopped at        20     -7.0       +5.5      -10.6      -0.3       -         -      -           grade_1100.rst
             global route
release-g2   stopped at        20     +14.5      +14.1     0          +10.6      0         0      -           grade_1100.rst
             finish, 909 ps
release-4    sign-off, from    20     +30.3      +10.4     0          +10.1      0         0      7,211       grade_1100.rst
             empty, cabccd6
g2-full      ECO, outside      20     +19.2      +14.7     0          +10.6      0         0      -           grade_1100.rst
             the flow, 909 ps
release-g3   detailed route,   20     -          -         -          -          -         -      -           grade_1100.rst
             lost, 909 ps
release-5    ECO, stopped,     20     +35.2      +10.4     0          +6.7       0         0      -           grade_1100.rst
             4c01310
release-g4   sign-off, FAIL,   20     +19.2      +14.7     0          +10.6      0         0      7,309       grade_1100.rst
             909 ps, 4c01310
leaves-3     clock tree,       20     -          -         -          -          -         -      -           grade_1100.rst
             leaf moves
release-6    views, no         20     +38.6      +11.3     0          +9.7       0         0      -           grade_1100.rst
             sign-off
release-g5   views, sign-off   20     +13.7      +17.2     0          +8.0       0         0      7,173       grade_1100.rst
             FAIL, 909 ps
release-7    sign-off, ECO     20     +41.9      +10.5     0          +15.0      0         0      7,189       grade_1100.rst
             of 76548e4
release-g6   sign-off, ECO     20     +13.0      +16.9     0          +9.4       0         0      7,174       grade_1100.rst
             of 76548e4, 909
release-8    sign-off,         20     +34.4      +15.1     0          +9.9       0         0      7,195       reset_repair.rst
             record, ce35ea3
release-g7   sign-off,         20     +4.2       +15.1     0          +7.2       0         0      7,303       reset_repair.rst
             record, 909 ps
release-9    sign-off,         20     +33.1      +17.3     0          +9.8       0         0      7,195       compute_reset_end.rst
             record, 479d1c4
release-g8   sign-off,         20     +2.4       +15.4     0          +10.1      0         0      7,275       compute_reset_end.rst
             record, 909 ps
release-10   sign-off, FAIL,   20     +17.4      +17.3     0          +8.5       0         0      7,138       command_end.rst
             00107d7
release-g9   views, lost,      20     +4.8       +14.0     0          +8.3       0         0      7,305       command_end.rst
             909 ps
release-11   sign-off,         20     +16.8      +17.0     0          +8.3       0         0      7,138       command_end.rst
             e140dce
release-g10  sign-off,         20     +4.8       +14.0     0          +8.3       0         0      7,305       command_end.rst
             e140dce, 909 ps
===========  ================  =====  =========  ========  =========  =========  ========  =====  ==========  ===================

The rows from grt-e1 on marked 909 ps are of the 1.1 GHz grade, with
``cclk`` at 909 ps; release-g1 gives the clock tree stage, where it
stopped, and release-g2 its ECO stage, after which the finishing stage
stopped on the router check (76,097 markers, in the DRC column's place
the router's own count, 0). Their area column is empty because the trials
report utilization (54.3% to 54.7%) rather than cell area.
release-5 (the 1.0 GHz block) gives its detailed route stage, before it
was stopped in its ECO stage. release-g4 is the grade's release run: its
slack columns are the ECO stage report, and the sign-off command failed
it on the port skew of ``cclk`` and the gate-level ``fabric_reset`` runs.
leaves-3 is a trial of the leaf moves on release-g4's clock tree stage
database, which took the largest distance of a ``cclk`` register from the
mean at SS from 47.0 to 33.7 ps. release-6 and release-g5 are the release
runs of both blocks on the RTL with the hold line; release-6's row gives
its ECO stage and release-g5's its detailed route stage. Both were built to
their views; release-g5's sign-off run failed on one slew, and
release-6's own utilization check failed (53.33%). release-7 and
release-g6 continue those two builds from their routed databases with the
ECO stage of 76548e4; their rows give the final stage report, and both
passed the sign-off command under the release bars
(runs/grade_1100.rst). release-8 and release-g7 are both blocks from the
repaired reset RTL of ce35ea3, in fresh clones with empty build folders;
their rows give the final stage report and the sign-off command's hold.
release-9 and release-g8 are both blocks from the RTL of 479d1c4, which
mends the compute reset at the fabric end, in the same way. release-10
and release-g9 are both blocks from the RTL of 2349a18, which ends a
command at the first sample of its acknowledge. release-10's sign-off
run failed the electrical check on a slew fault of the flow, and both
builds were lost with their machine before the grade's sign-off ended;
release-g9's row gives its ECO stage report. release-11 and release-g10
are both blocks from the same RTL with the slew sizing mended (e140dce);
their rows give the final stage report and the sign-off command's hold.

The TNS of grt-1 is that of the path delay group, all of it on the request
feedthroughs, whose bound missed the clock latency. place-1 used the plan's
217 x 108 um core and filled 42% of it, place-2 a 198.7 x 99.4 um core
filled to 54.3% at placement, and place-3 to signoff-2 the 207.36 x 103.68
um core. place-4 onwards use the 205.2 x 101.52 um core derived at 54%
from the areas of signoff-2 (the specification, section 8.1). place-4 is
the placement of grt-4; the placement of grt-3 put the north rings
0.048 um below the core edge. eco-2 is a trial of the ECO outside the
flow, rerouting only the nets near its changes; its DRC figure is the
router's count after its first iteration. The sign-off rows take the slack
of the stage report of their build and the DRC count of the sign-off deck;
their hold is the sign-off command's worst over both modes and all
corners. eco-3 ran the ECO stage with a 10 ps hold margin on the routed
block of route-3, eco-4 ran the router on that block with no change, and
its DRC figure is the router's count after its first iteration. release-1
is ``make signoff`` from a fresh clone, resumed once at the IR view.
signoff-6 and signoff-7 are the sign-off command with its release bars on
the builds of release-1 and release-2. eco-5 ran the router on the routed
block of release-1 with the clock nets' non-default rules taken off, and
eco-6 the ECO stage with the rules off and only the touched nets rerouted;
its slack and hold are those of its stage report, as the sign-off command
was not run on it. release-2 and release-3 are ``make signoff`` from a
fresh clone, uninterrupted. The commit of each run is in its record.
