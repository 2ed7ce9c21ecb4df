.. ===========================================================================
.. feedthrough_bound.rst    Request feedthrough bound after the clock tree
.. ===========================================================================

=========================================
Request feedthrough bound at global route
=========================================

The first global route (stages 4_1_feedthrough to 5_1_grt on the placed
database of the chosen outline) met both clocks at the slow and fast
corners, and every feedthrough chain measured well inside 200 ps. The path
delay group still failed 54 endpoints at the slow corner.

The stage report gave these lines::

    group          corner  setup_wns    setup_tns  failing
    cclk           slow          5.1          0.0        0
    hclk           slow         11.5          0.0        0
    path delay     slow       -234.2     -12315.1       54
    northward  slow      143.6 to    157.7, spread   14.1
    southward  slow      169.0 to    188.5, spread   19.5

The worst path, ``s_hwdata[21]`` to ``n_hwdata[21]``, started at 1403.5 ps:
283.5 ps of propagated clock latency at the reference register and the
1120 ps input delay. After the tree, ``at_mean_arrival`` ties the input
delay to a register near the mean clock arrival, but the bound of
``set_max_delay`` was the input delay plus 200 ps and did not include that
latency. The chain itself took 157.7 ps.

The bound now adds ``mean_clock_arrival hclk`` to the input delay and the
200 ps feedthrough. The table below gives the figures before and after on
the same database.

==========================  ===========  ==========
Figure (slow corner)        Before       After
==========================  ===========  ==========
path delay WNS              -234.2 ps    +5.4 ps
path delay failing          54           0
worst request feedthrough   157.7 ps     157.7 ps
==========================  ===========  ==========

The worst path delay endpoint after the fix is ``scan_en`` into an ``hclk``
register under the 1 ns crossing bound, which is a functional-mode view of
a test input.
