.. ===========================================================================
.. tap_count.rst    Trial synthesis at three tap counts
.. ===========================================================================

==========================
Tap count from synthesis
==========================

The requirements plan 16 taps per neighbor track and accept 12 to 20 once
trial synthesis gives the area. The design was synthesized at 16, 18 and
20 taps with the flow's synthesis settings (ORFS, slow-corner mapping,
flow/config.mk of the same commit), and the tap count whose cell count
comes nearest the 50,000 cells of the requirements was taken.

The table below gives the synthesized netlist of each run, before scan
swap, clock tree and repair.

=====  ========  ===============  ======================================
T      Cells     Cell area (um2)  Run
=====  ========  ===============  ======================================
16     42,401    9,358            ``make synth`` at commit 7e0c396
18     44,765    9,790            ORFS synth, ``VERILOG_TOP_PARAMS="T 18"``
20     48,651    10,300           ORFS synth, ``VERILOG_TOP_PARAMS="T 20"``
=====  ========  ===============  ======================================

T = 20 comes nearest and is the default from then on. The lanes and the
active and shadow weights grow with T, and the rest of the block does not,
so each step of 2 taps adds about 2,000 to 3,900 cells. Repair, hold
buffers and the clock tree are added after this count.
