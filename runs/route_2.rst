.. ===========================================================================
.. route_2.rst    Second back-end pass: routed, ECO'd and finished block
.. ===========================================================================

=========================================
Second back-end pass, to GDS
=========================================

The pass ran every committed stage from synthesis to the GDS from an empty
build folder, at T = 20 with 8 threads (``make gds THREADS=8
ROUTE_THREADS=8``), on the scripts of commit df2cc9c: feedthrough chains
built from ``BUFx12`` stages, tie-off slews repaired, and the ECO stage
repairing only real misses and rerouting in full when it changes cells. It
took 67 minutes, 41 of them in detailed route. An earlier build of the
same commit at the same thread count gave the same stage reports line for
line.

The router started from 9,554 violations and ended clean::

    [INFO DRT-0199]   Number of violations = 9554.
    [INFO DRT-0199]   Number of violations = 790.
    [INFO DRT-0199]   Number of violations = 355.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage, with the SPEF of each corner read, found nothing to repair,
so it left the routing as it was::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-1202] nets touched by the ECO: 0
    [INFO FLW-1204] router violations after the ECO: 0

The stage reports of ``5_route`` and ``6_final`` agree in every timing and
area figure (``build/pangani_wpc/reports/*_figures.rpt``):

=========================  ==================  ==================
Figure                     SS                  FF
=========================  ==================  ==================
cclk setup WNS             +21.1 ps            +291.0 ps
hclk setup WNS             +8.5 ps             +86.6 ps
path delay group WNS       +41.5 ps            +123.8 ps
cclk hold WNS              +15.4 ps            +6.4 ps
hclk hold WNS              +37.8 ps            +10.2 ps
cclk register arrival      209.0 to 280.7 ps   135.3 to 204.6 ps
hclk register arrival      225.6 to 278.7 ps   141.0 to 174.6 ps
SRAM clock pins            226.4 to 295.3 ps   151.9 to 211.7 ps
request feedthrough        114.2 to 132.2 ps   65.7 to 80.2 ps
s_hclk to n_hclk           129.1 ps            76.2 ps
response feedthrough       143.8 to 191.5 ps   78.1 to 113.4 ps
=========================  ==================  ==================

Global route had no overflow, and no pin broke a slew or capacitance
limit. The block has 51,892 standard cells with 7,212.1 um2 of cell area
(7.7% of the cells SLVT), 102.1 um2 of taps and 3,932.5 um2 of SRAM
macros, 52.3% of the 207.36 x 103.68 um core; fill and decap add
9,522.4 um2 in ``6_final``.

The router's own checker, run on the filled block, reports 496 markers,
mostly end-of-line keep-outs on M2 and M3, none of them on fill. The same
checker marks faults at the edges of its tiles on a bare block, which is
why ``flow/finish.tcl`` stops only on markers that name a fill cell. The
sign-off DRC of the GDS (run signoff-1, ``runs/signoff.rst``) judges the
layout.

Compared with route-1, the clock feedthrough is now in the spread of the
request feedthroughs (129.1 ps against 114.2 to 132.2 ps at SS), which
brings the clock-to-request match from 23.2 ps to within the 20 ps target,
and the ten slew misses of route-1 are gone.
