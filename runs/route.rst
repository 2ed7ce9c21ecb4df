.. ===========================================================================
.. route.rst    First detailed route of the block
.. ===========================================================================

=============================
First detailed route
=============================

The first full back-end pass ran the committed stages from synthesis to
detailed route at T = 20 with 8 threads (``make route THREADS=8
ROUTE_THREADS=8``), then ``signoff run --only`` with the timing, layout,
structure and crossing checks on ``5_route.odb`` (``-D final=5_route``).

The router started from 9,080 violations after its first pass, mostly
end-of-line keep-outs on M2, and ended clean after four optimization
iterations in 42 minutes::

    [INFO DRT-0199]   Number of violations = 9080.
    [INFO DRT-0199]   Number of violations = 786.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The stage report, with the SPEF of the routed block read per corner, gave
the figures below.

=========================  ==========  ==========
Figure                     SS          FF
=========================  ==========  ==========
cclk setup WNS             +26.4 ps    +288.8 ps
hclk setup WNS             +10.0 ps    +85.1 ps
cclk hold WNS              +23.2 ps    +3.9 ps
hclk hold WNS              +34.9 ps    +9.8 ps
cclk mean arrival          240.2 ps    163.1 ps
hclk mean arrival          252.2 ps    162.2 ps
request feedthrough        136.8 to 160.0 ps
response feedthrough       139.9 to 190.0 ps
=========================  ==========  ==========

The sign-off checks passed placement, grid, macros, routing, structure,
crossings, parasitics, corners, clocks, constrained, exceptions, sdc,
power (81.4 mW, of which 61.3 mW are the SRAM estimates) and IR drop
(1.73%). Two checks failed::

    fail setup/shift/SS: -0.063588 ns (at least 0), s_hresetn to u_command.cfg_mu[0]$_SDFFE_PN0P_/D
    fail slew/func/SS: 10 pins over; worst _57759_/A1 0.4111 ns (at most 0.32)

The shift-mode path runs from ``s_hresetn`` through the test-mode bypass of
the compute-side reset synchronizer into the reset tree of the compute
registers. The crossing bound was a fixed 1 ns, one functional cclk
period, in both modes. It now follows the mode, one period of the faster
clock, which leaves the functional constraints unchanged. The flow repairs
only the functional mode, so no stage saw this path.

The slew misses lie on high-fanout nets that the repair before routing
judged with estimated parasitics. The ECO stage repairs design rules and
timing with the extracted parasitics before the final database.

The clock feedthrough took 160.0 ps against 136.8 ps for the fastest
request chain, a difference of 23.2 ps against the 20 ps that the pair
needs. The cause has not been analysed yet.
