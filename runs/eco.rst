.. ===========================================================================
.. eco.rst    First ECO stage on the routed block, stopped
.. ===========================================================================

=================================
First ECO stage, stopped
=================================

The ECO stage (``flow/eco.tcl``) ran on ``5_route.odb`` with the SPEF of
each corner read, a setup margin of 0 and a hold margin of 10 ps. Repair
of design rules found nothing, setup repair found no violation, and hold
repair inserted 9 buffers on scan inputs to raise the fast-corner hold
from +3.9 ps to the 10 ps margin::

    0 |       0 |       0 |            0 |    +0.0% |   3.861 |   0.000 | u_core.u_lms.update_sign1[16]$_DFF_P_/SI
    final |       0 |       9 |            0 |    +0.0% |  10.111 |   0.000 | u_command.tw_data[4]$_DFFE_PP_/SI
    [INFO FLW-1202] nets touched by the ECO: 48

Legalization moved cells by 22.4 um in total and 5.5 um at most. The
detailed route of the 48 touched nets then met a pin without an access
point, rerouted that net, and did not converge: it stayed at about 1,650
violations, all metal spacing on M1 and M2, through two optimization
iterations over 25 minutes::

    Viol/Layer          M1     M2     M3
    Metal Spacing      538   1114      2
    [INFO DRT-0199]   Number of violations = 1679.
    [INFO DRT-0199]   Number of violations = 1654.

The run was stopped. Sign-off on the routed database before the ECO
already gave +3.9 ps of hold at FF, so these buffers are margin only, and
the ten slew misses that sign-off reported were not seen by the flow's
design-rule repair, which judged them within the Liberty limits. Both
points are open: the ECO must repair against the limits that sign-off
uses, and the spacing faults point at the cells moved by legalization
under existing wires, which the touched-net list does not cover. Neither
cause has been confirmed yet.
