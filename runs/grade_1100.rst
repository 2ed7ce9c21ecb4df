The 1.1 GHz grade: budget, trials and release runs
====================================================

This record holds the runs that decided the 1.1 GHz grade (doc/plan.rst,
section 13): the budget from release-3 at 909 ps, the trials at placement,
clock tree and global route, and the release runs. Stage figures are the
flow's stage reports (``flow/stage_report.tcl``): slack at SS (slow) and
FF (fast) with the parasitics of the stage, register clock arrival at the
register clock pins, and utilization as cells, taps and macros over the
core. The trials ran each stage script by hand on a copy of a database,
with the environment of the flow, at 4 threads; the small scripts that
are not part of the flow are in ``runs/scripts/``.

budget-1: release-3 at 909 ps
-----------------------------

``runs/scripts/period_sta.tcl`` on the final database of release-3 with its
extracted SS parasitics and the grade's functional constraints, and
``runs/scripts/skew_classes.py`` on its 600 worst ``cclk`` endpoints::

    worst slack max -60.73
    tns max -17614.77
    600 paths, 539 failing; skew against: min 25.4 mean 61.3 max 93.8 ps
    worst slack with the skew against each path removed: +0.4 ps

The classes are in doc/plan.rst, section 13.2. The worst path, lane 3
``table_half[19]`` to ``shift_s5[11]`` (18 cells), launches at 300.4 ps
and captures at 224.7 ps: its leaf buffer sits under the third-level
buffer ``clkbuf_3_3_0_cclk_tree_regs``, which drives 16 leaf buffers and
77.8 fF, so that its leaves see 75 ps of input slew and take 83 ps, against
52 to 60 ps under its neighbours. The LMS step register
``update_step[1]`` launches at 291.2 ps into a weight register whose clock
gate branch reaches it at 204.6 ps.

grade-1: synthesis to clock tree at 909 ps
------------------------------------------

``make GRADE=1100 THREADS=8 build/pangani_wpc_1100/4_cts.odb`` with the
settings of the 1.0 GHz block. Synthesis at 909 ps gave 48,575 cells and
10,240.6 um2, the same area as at 1.0 GHz (48,567 cells). Placement with
ideal clocks closed to -2.9 ps on ``cclk`` (release-3: +34.5 ps at
1.0 GHz). The clock tree stage ended at -13.7 ps ``cclk`` setup and
-21.2 ps in the path delay group at SS, with the register arrivals spread
over 71.4 ps, at 54.4% utilization (release-3: +9.4 ps, 53.9%).

cts-x: tree builder settings on the placement of release-3
----------------------------------------------------------

The clock tree stage up to the built tree (no repair), on the placed
database of release-3 (``4_1_feedthrough.odb``), with the grade's
constraints. Slack before repair, at SS:

=====  ================================  =========  ===========  ========
Trial  Clusters (size, diameter um)      cclk (ps)  Arrival      Spread
                                                    mean (ps)    (ps)
=====  ================================  =========  ===========  ========
v0     20, 40 (the 1.0 GHz block)        -121.1     263.0        71.0
v1     12, 30                            -84.4      254.3        58.7
v4     12, 30, no level balancing        -84.4      254.3        58.7
v7     16, 25                            -92.4      264.2        58.4
v3     8, 20                             -95.8      263.8        58.4
v2     20, 40, buffers every 40 um       -122.6     261.0        69.1
=====  ================================  =========  ===========  ========

v0 gave the tree of release-3. Smaller clusters narrowed the spread by 12
to 13 ps and gained up to 37 ps before repair.

grt-e1, grt-e2, cts-e3: the tree after repair and global route
--------------------------------------------------------------

On the placed database of grade-1:

=======  ==============================  ===================  ===================  =====
Trial    Tree                            Clock tree stage     Global route,        Util.
                                         cclk / path delay    repaired             (%)
                                         (ps)                 cclk / path delay
=======  ==============================  ===================  ===================  =====
grt-e1   clusters 20, 40                 -13.7 / -21.2        +4.6 / -35.9         54.7
grt-e2   clusters 12, 30                 +5.6 / -2.8          +2.1 / -45.9         54.7
cts-e3   clusters 12, 30, early launch   -2.6 / -12.1         not run              54.6
=======  ==============================  ===================  ===================  =====

The smaller clusters' gain at the clock tree stage did not last through
global route: both trees ended global route within 3 ps of each other on
``cclk``, with the spread of arrivals at 85.4 ps (e1) and 68.6 ps (e2).

cts-e3 took the launch registers of the budget's classes (the track
registers and table halves of each lane, and the LMS step and sign
registers, 206 registers) off their leaf buffers and hung them, at most 16
under one parent net, on 19 buffers of their own fed from that parent net,
so as to clock them one leaf buffer earlier. The built tree was worse
(-68.1 ps against -52.3 ps for e2 before repair, spread 74.6 against
66.1 ps): the LMS step register ``update_step[0]`` now launched 108 ps
after its weight registers. Each group spans its parent net's area, so
its buffer drives long wires. Not adopted; the code is not in the flow.

In grt-e1 every miss of the path delay group was ``scan_en`` to the
scan-enable pins of the AHB registers (hclk), up to -34.7 ps, against the
crossing bound of one ``cclk`` period: the path starts at the port's input
delay of 300 ps counted from the mean ``cclk`` arrival of 301 ps, while
the bound ignores the clock latency of the capturing register. The
grade's functional constraints bound that port from the launching edge
instead (``constraints/pangani_wpc_1100_func.sdc``, with its reason); the
1.0 GHz block keeps its bound, which it meets with 48.9 ps to spare.

grt-p1 (``repair_timing -recover_power 100`` after the repair of grt-e1,
to take back area) saved 27 um2 and left ``cclk`` at -41.0 ps with 1,439
endpoints failing. Not adopted.

place-r1, place-r2: the lanes in their stripes
----------------------------------------------

Global placement of grade-1's floorplan with a region per lane stripe
(doc/plan.rst, section 8.2: east of the table column, 19.88 um high,
lane 0 at the south, the middle band between lanes 1 and 2). The
synthesized netlist is flat, so only the lanes' registers (265 to 301 a
lane) carry a lane in their names; the lanes' logic does not.

* place-r1: the registers added to a ``dbRegion`` alone. Global placement
  did not read the regions: its worst slack (-409.20 ps), total negative
  slack and wire length equalled those of grade-1 to the last digit.
* place-r2: the registers in a group of each region. Global placement took
  the regions as fences that exclude every other cell, so the rest of the
  block no longer fit the core: ``[ERROR GPL-0301] Utilization 117.790 %
  exceeds 100%.``

Holding the lanes by region would need a netlist that keeps the lanes'
hierarchy, which changes synthesis. The grade places the lanes as the
1.0 GHz block does; doc/plan.rst, section 8.2, describes that placement.

grt-x1, grt-x2, grt-y1: area
----------------------------

Every trial above ended global route at 54.5% to 54.7%, over the band of
53.5% to 54.5%. By cell kind, on the global-routed databases:

=============  ===============  ==============  ==============
Kind           release-3        grt-e2          grt-x1
               (um2)            (um2)           (um2)
=============  ===============  ==============  ==============
logic          4,567.0          4,568.5         4,567.7
flops          1,603.1          1,603.1         1,603.1
buffers        608.0            735.3           487.4
hold buffers   (in buffers)     (in buffers)    210.4 (2,062)
clock buffers  227.4            259.5           259.5
=============  ===============  ==============  ==============

The growth is all in buffers: the grade's timing-driven global placement
added 102 um2 of buffers more than release-3's (0.5% of the core), and the
smaller clusters 32 um2 of clock buffers. grt-x1 let hold repair use the
kit's hold buffers HB1xp67 to HB4xp67; it took 1,883 at the clock tree
stage instead of 2,698 BUFx2, but larger ones (0.102 um2 on average).

========  ==================================  ===================  ===================  =====
Trial     Settings                            Clock tree stage     Global route,        Util.
                                              cclk / path delay    repaired             (%)
                                              (ps)                 cclk / path delay
========  ==================================  ===================  ===================  =====
grt-x1    clusters 12, 30, HB1 to HB4         +5.3 / +47.0         -14.6 / +49.2        54.5
grt-x2    clusters 20, 40, HB1 to HB4         -7.0 / +47.7         +2.9 / +52.4         54.4
grt-y1    clusters 20, 40, HB1xp67 only,      -7.1 / +47.6         stopped              54.1
          setup repair up to 54.2%
========  ==================================  ===================  ===================  =====

grt-x1 and grt-x2 carry the scan_en bound above. The grade keeps the
1.0 GHz block's clusters, which cost 32 um2 less in clock buffers for the
same slack after global route. With HB1xp67 alone (grt-y1), hold repair at
the clock tree stage left 12 endpoints short, the worst at -25.5 ps at FF
(``RSZ-0064``, unable to repair all hold checks within margin), so the
grade allows HB1xp67 to HB4xp67. grt-y1 was stopped at global route when
the first release run had been started with the settings of grt-x2 and a
limit of 54.2% on setup repair.

eco-t: incremental ECO rounds on release-3
------------------------------------------

``flow/eco.tcl`` with ``eco_reroute incremental`` and three rounds, on the
routed database of release-3 with the 1.0 GHz constraints, at 4 threads.

Round 1 touched 38 nets, as in eco-6;
the router went from 65 violations to 1, 5 and 0. The extracted block then
had one clock group and corner under its margin, and round 2 touched 5
nets, which the router took from 22 violations to 0. After round 2 every
group met its margin. The stage took 49 minutes beside two full builds
(eco-6 alone: 23 minutes for its one round). Its report, against
release-3's ECO stage:

=====================  ==========  ==========
Figure (ps)            release-3   eco-t
=====================  ==========  ==========
cclk setup, slow       +30.3       +35.1
hclk setup, slow       +10.4       +10.4
cclk hold, fast        +10.1       +10.3
hclk hold, fast        +10.5       +11.3
=====================  ==========  ==========

The hold path that eco-6 left at 7.2 ps is above its 10 ps margin after
the second round. The 1.0 GHz block keeps the full reroute; the grade
takes the incremental ECO (``flow/settings_1100.tcl``).

v10: the 1.0 GHz stages after the grade's changes
-------------------------------------------------

The flow files of commit cabccd6, with ``GRADE`` empty, run by hand on
release-3's inputs at 8 threads: the placement stage (``3_place.odb``)
came out byte for byte equal to release-3's, and the clock tree stage
(``4_cts.odb``) equal to release-2's. release-1 and release-3 share one
clock tree database and release-2 has the other, of the same size, from
the same input: the clock tree stage gives one of two databases, and the
difference of release-2's final database (runs/release_2.rst) starts
there. Which bytes differ was not examined; the final DEF and netlist of
all three release runs are the same.

release-g1: stopped at global route
-----------------------------------

``make signoff GRADE=1100 THREADS=8 RUN_NAME=release-g1
SIGNOFF_ARGS=--record`` in a fresh clone of commit 6ea8f90, with the
settings of grt-x2 and ``repair_max_utilization 54.2``. The clock tree
stage repeated grt-x2 to the last figure (54.3%). At global route, setup
repair started above the limit, made its moves (87 buffers, 152 upsizings,
730 threshold voltage swaps) and then stopped the stage::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR RSZ-0025] max utilization reached.

The limit was taken out (commit 831c81f) and the release run started
again.

release-g2: stopped at the finishing stage
------------------------------------------

``make signoff GRADE=1100 THREADS=8 RUN_NAME=release-g2
SIGNOFF_ARGS=--record`` in a fresh clone of commit 831c81f, begun at
17:28. Every stage to global route repeated grt-x2 to the last figure.
The stage reports, at 909 ps:

========================  =========  =========  ==========  ===========  =====  =====
Stage                     cclk       hclk       path delay  hold (FF)    Util.  SLVT
                          setup SS   setup SS   setup SS    cclk/hclk    (%)    (%)
========================  =========  =========  ==========  ===========  =====  =====
clock tree (4_cts)        -7.0       +5.5       +47.7       -0.3/+10.5   54.3   -
global route (5_1_grt)    +2.9       +15.1      +52.4       +15.0/+15.0  54.4   9.1
detailed route (5_route)  +14.5      +14.1      +48.8       +2.7/+6.0    54.4   -
ECO (6_1_eco)             +14.5      +14.1      +48.7       +10.6/+11.7  54.4   9.1
========================  =========  =========  ==========  ===========  =====  =====

The ECO, incremental, touched 20 nets in one round; the router ended with
0 violations and every group met its margin, so no second round ran. The
finishing stage's router check then stopped the run::

    [INFO FLW-1306] router check before fill: 76097 markers, 67655 of them more than 0.1 um from the 3.99 um tile edges
    [ERROR FLW-1307] 67655 markers of the router check lie away from the tile edges, see 6_final_drc_before_fill.rpt

The markers (shorts to VDD and VSS on M5, end-of-line and metal spacing,
minimum area) name 17,564 nets, most of which the ECO did not touch, such
as ``rb_err[0]`` at the west edge. The same check on the routed database
before the ECO (``5_route.odb`` of this run) marked 491, all on the tile
edges, as on the 1.0 GHz block (485). The incremental ECO therefore
damages the wiring of nets that it does not reroute, although the router
counts no violation. eco-t was not checked this way. The cause was not
found; the grade reroutes in full after the ECO (commit e95fb8a), as the
1.0 GHz block does.

release-4: the 1.0 GHz block at commit cabccd6
----------------------------------------------

``make signoff THREADS=8 RUN_NAME=release-4 SIGNOFF_ARGS=--release`` in a
fresh clone of commit cabccd6, the commit that changed the files the
1.0 GHz build reads (the grade's variable, hooks and constraints), begun
at 16:36 beside the grade's runs. At 18:42 the machine ran out of memory
while the finishing stage of release-4 (24 to 28 GB) and the grade's ECO
(19 GB) ran together, and killed the finishing stage (make: Error 137).
The same command in the same clone resumed at 19:27 from that stage and
ended at 20:26 with exit status 0:

* ``SIGNOFF PASS pangani_wpc: 29 passed``, under the release bars, with
  the lock and the record (renewed from release-3) compared;
* every own script and the four-state reset check passed, with the
  figures of release-3 (utilization 53.96%, SLVT 7.7%, Liberty agreement
  8.1 ps, insertion delay 300.6 ps, feedthrough 180.6 ps, match 16.5 ps);
* the final database, DEF and netlist are byte for byte those of
  release-3, and its IR report gives 11.79 mV (VDD) and 12.15 mV (VSS),
  as release-3's. The GDS and SPEF differ from release-3's in their dates.

So the 1.0 GHz block builds as released from the grade's flow. The run was
interrupted once, by the machine and not by the flow.

Worst paths of the grade (release-g2, ECO stage)
------------------------------------------------

From the ECO stage report of release-g2 (``6_1_eco_paths.rpt``, extracted
parasitics, 909 ps), slack and clock skew (launch clock minus capture clock, the report's own
column) in ps.
These are the flow's figures on a block whose finishing stage then
stopped; the block that the grade's release run reroutes in full differs
after the ECO (g2-full, below).

Setup, ``cclk``, SS: the lane 0 track registers feeding the sum trees of
lanes 0 to 2 stay the worst class, as in the budget, now with 85 to
112 ps of skew against them and positive slack:

=====  =====  ======================================================================
Slack  Skew   Start -> end (cells)
=====  =====  ======================================================================
+14.5  111.9  lane 0 ``taps2_s3[2]`` -> lane 2 sum tree ``partial[0][8]`` (14)
+19.4  98.6   lane 0 ``taps2_s3[2]`` -> lane 2 sum tree ``partial[2][8]`` (13)
+20.0  90.6   lane 0 ``taps2_s3[2]`` -> lane 0 sum tree ``partial[2][10]`` (13)
+20.4  96.4   lane 0 ``taps2_s3[9]`` -> lane 0 sum tree ``partial[2][2]`` (12)
+22.7  94.8   lane 0 ``taps2_s3[16]`` -> lane 1 sum tree ``partial[3][6]`` (15)
+24.1  45.1   ``u_command.wrd_index[1]`` -> ``u_weights.wrd_value[3]`` (13)
+25.0  84.9   lane 2 ``table_half[18]`` -> lane 2 ``shift_s5[3]`` (16)
+25.6  98.7   lane 0 ``taps2_s3[1]`` -> lane 1 sum tree ``partial[2][9]`` (13)
+26.9  67.1   ``u_lms.lane_s4[0]`` -> ``u_lms.write_coef[14]`` (20)
+27.0  39.9   lane 0 ``taps1_s3[6]`` -> lane 3 sum tree ``partial[0][2]`` (13)
=====  =====  ======================================================================

Setup, ``hclk``, SS: the ten worst are the response feedthrough
``n_hrdata`` to ``s_hrdata`` (7 cells, no clock), +14.1 to +26.1 ps, the
same class as in the 1.0 GHz block (+10.4 ps there on ``n_hreadyout``).

Hold, FF: ``cclk`` +10.6 to +12.6 ps, on the ring write data and address
(``stream_data[1]`` to the ring macros' ``wd_in[1]``, ``next_index[0]``
to ``addr_in[0]``), scan paths into ``SI`` pins (weights, aligner) and
the LMS pipeline (``coef_step_s3`` to ``coef_step_s4``), each with 24 to
78 ps of skew against it (capture clock later than launch clock); ``hclk`` +11.7 to
+14.9 ps, all scan paths of the AHB registers into ``SI``. Every one was
repaired to the 10 ps margin by the ECO.

g2-full: the grade's ECO with the full reroute
----------------------------------------------

``flow/eco.tcl`` with the settings of commit e95fb8a (full reroute, one
round), run by hand at 8 threads on the routed database of release-g2:
20 nets touched, the block rerouted in full, 0 router violations. Its
stage report at 909 ps: ``cclk`` setup +19.2 ps, ``hclk`` +14.7 ps, path
delay +48.9 ps at SS; hold +10.6 ps (``cclk``) and +11.4 ps (``hclk``)
at FF. The finishing stage was started on it; its router check had not
ended at this commit.

release-g3
----------

``make signoff GRADE=1100 THREADS=8 RUN_NAME=release-g3
SIGNOFF_ARGS=--record`` in a fresh clone of commit e95fb8a, begun at
19:38. It was in its detailed route at commit 4c01310 and stopped when
the machine was shut down; the machine was then replaced, so its
build folder and that of g2-full, whose finishing stage had not ended
either, are lost. Neither gave a result.

release-5: the 1.0 GHz block on the replaced machine
----------------------------------------------------

``make signoff THREADS=8 RUN_NAME=release-5 SIGNOFF_ARGS=--release`` in a
fresh clone of commit 4c01310, begun at 21:55 beside release-g4 at the
lowest scheduling priority. No file that the 1.0 GHz build reads differs
between commit cabccd6 (release-4) and 4c01310. Its detailed route
stage report gave the figures of route-3 (runs/route_3.rst) to the last
digit: cclk setup +35.2 ps and hclk +10.4 ps at SS, hold +6.7 ps (cclk)
and -11.1 ps (hclk) at FF before the ECO. It was stopped at 00:34 in its
ECO stage, so that release-g4 had the machine's cores and memory for its own
detailed routes; it gave no sign-off result.

release-g4: the grade's release run, not signed off
---------------------------------------------------

``make signoff GRADE=1100 THREADS=8 RUN_NAME=release-g4
SIGNOFF_ARGS=--record`` in a fresh clone of commit 4c01310 with an empty
build folder, begun at 21:50 and run through without a stop (release-5
beside it to 00:34, at the lowest priority). Its global route and
detailed route stage reports repeated release-g2's, and its ECO stage
report g2-full's, to the last figure. Detailed route took 100 minutes and
the ECO stage, with its full reroute, 99 (9,165 violations at the
router's first pass, 0 at the end). The
finishing stage's router check marked 440 places, all on the tile edges,
and passed. The stage reports, at 909 ps:

========================  =========  =========  ==========  ===========  =====
Stage                     cclk       hclk       path delay  hold (FF)    Util.
                          setup SS   setup SS   setup SS    cclk/hclk    (%)
========================  =========  =========  ==========  ===========  =====
global route (5_1_grt)    +2.9       +15.1      +52.4       +15.0/+15.0  54.4
detailed route (5_route)  +14.5      +14.1      +48.8       +2.7/+6.0    54.4
ECO (6_1_eco)             +19.2      +14.7      +48.9       +10.6/+11.4  54.4
========================  =========  =========  ==========  ===========  =====

The sign-off command gave ``SIGNOFF FAIL pangani_wpc_1100 (not signed
off): 26 passed; failed: gatesim, clocks, record``:

- ``clocks``, ``port_skew/func/SS/cclk``: 45.8 ps against the check's
  45.45 ps at 909 ps; two of 3,155 port registers lie over, the worst
  ``u_core.u_lms.update_step[11]`` at 298.6 ps against a mean of
  252.8 ps. It is also the latest ``cclk`` register at every corner in
  the project's insertion delay check. Not repaired in this run.
- ``gatesim``, ``synth/test=fabric_reset`` and ``final/test=fabric_reset``:
  seeds 1 and 3 fail with ``STATUS.ready never rose`` after one of the
  run's fabric resets, then every ``CMD`` write is refused. The RTL
  fails the same way: the sign-off command's RTL bench binary, run
  outside it with ``+verilator+rand+reset+2``, fails with seeds 1 and 3
  at 0.909 ns, and without
  random initial values at 0.95, 0.92 and 0.90 ns. The bench group
  passed because its one run per test, without random initial values,
  happens to pass at 0.909 ns. See the next section.
- ``record``: the pending row for the grade's missing record had nothing
  under it, since ``--record`` wrote the grade's figures to
  runs/signoff.csv in the same run. The row is removed.

The same build, judged again after the run with this commit's pending
list (``signoff run signoff/pangani_wpc_1100.toml -j 6 --out
build/signoff/g4-open``), gave ``SIGNOFF OPEN pangani_wpc_1100 (not signed
off): 27 passed; open: gatesim, clocks``: the record is compared and
passes, and the two failures stand under their pending rows.

Every other check passed, among them setup and hold in both modes and
all corners (``cclk`` setup +19.2 ps, lane 0 ``taps2_s3[2]`` to a lane 2
sum tree register; worst setup +14.7 ps, ``n_hrdata[13]`` to
``s_hrdata[13]``;
worst hold +10.6 ps at FF), static IR drop (VDD 13.1 mV, 1.88%; VSS
13.6 mV, 1.95%, over a lane table macro), power 89.5 mW on the workload at
TT, routing, DRC, LVS, equivalence, crossings, bench (4.4 Gb/s, latency 6),
coverage and mutants. The project's own scripts: insertion delay (latest
sink 317.7 ps at SS), feedthrough (176.5 ps south, match 17.2 ps at SS),
SLVT share 9.1%, utilization 54.43%, pins (0 faults), pair abutment
(setup +616.9 ps, hold +42.8 ps), Liberty agreement (8.5, 6.4 and
4.8 ps at SS, TT and FF), scan flush (8 chains, 4,383 flops), the
four-state reset check and the pin order comparison with release 1.0.1
(``same_pins``: equal, 336 ports, 209.52 x 105.84 um) all passed. The run
ended at 03:18 with make's exit status 2, from the sign-off command's
FAIL.

The load ranges of the six Liberty views in the integration notes,
section 11, were read by ``runs/scripts/lib_load_ranges.py``, which
exits with an error on a library without output pins or with an output
pin without a load-indexed table (tried on an empty library).

leaves-3: late leaves moved on release-g4's tree
-------------------------------------------------

The port skew miss of release-g4, read on its final database and SPEF at
SS (an own script outside the repository that prints each ``cclk``
register's clock arrival by the sign-off's SDC helper, and its leaf
buffer; it gives the same 298.6 ps and 252.8 ps mean as the check): the
late registers are those of five leaves, ``clkbuf_leaf_28`` to ``_32`` of
``cclk_tree_regs``, 29 to 46 ps after the mean, every register of a leaf
within 5 ps of the others. All five hang on one branch buffer,
``clkbuf_3_3_0_cclk_tree_regs`` at (33.5, 50.2) um, while they stand at
x = 63 to 94 um. The earliest registers, 28.6 ps before the mean, are a
leaf and weight clock-gate branches of lane 2.

``flow/clock_leaves.tcl`` tries each leaf whose registers are more than a
limit later than the mean on the nearest nets of the same buffered tree
(four that drive leaf buffers and two others), and keeps a move that
lowers the largest distance of any ``cclk`` register from the mean at SS,
on placement parasitics, or keeps it and lowers the latest register's.
A first version that judged candidates by their driver alone put a leaf
behind a weight clock gate; candidates now must reach the same net as the
leaf's own branch through buffers alone. Run on release-g4's clock tree
stage database (``4_cts.odb``, after repair) with a limit of 30 ps, it
moved ``clkbuf_leaf_30`` to ``clknet_3_4_0`` and then to ``clknet_3_6_0``,
and ``clkbuf_leaf_32`` to ``clknet_3_2_0``, and took the largest distance
from the mean from 47.0 ps to 33.7 ps (the latest register
``update_step[11]`` from 307.6 to 295.1 ps; mean 260.7 to 261.4 ps), in
409 s at 4 threads. At release-g4's tree stage the largest distance was
46.9 ps, and 45.8 ps on the routed block, so the placement estimate is
taken as a guide to within a few ps. The grade's clock tree stage now
runs it before its repair (``cts_late_leaf_ps`` 30 in
``flow/settings_1100.tcl``); the 1.0 GHz block leaves it off.

release-6 and release-g5: both blocks from the RTL with the hold line
---------------------------------------------------------------------

release-6: ``make signoff THREADS=8 RUN_NAME=release-6
SIGNOFF_ARGS=--release`` in a fresh clone of d0d676b with an empty build
folder, begun at 04:50. release-g5: ``make signoff GRADE=1100 THREADS=8
RUN_NAME=release-g5 SIGNOFF_ARGS="--release --record"`` in a fresh clone
of d79b354 with an empty build folder, begun at 05:16 at a lower priority
(``nice``, and a raised out-of-memory score); two earlier starts of it, at
13cc901, were stopped within minutes to move the leaf setting out of
``flow/settings.tcl`` and to add ``--release``. During its detailed
route the clone was pulled to 1a96d80, which changes only
``signoff/pending`` and documents, none of them an input of a flow stage.

The grade's clock tree stage found no leaf more than 30 ps late (``cclk``
registers within 29.6 ps of the mean of 255.5 ps at SS on placement
parasitics before repair; 0 leaves moved): on the new netlist the tree
builder balanced the branches that release-g4 had left late. Stage
reports, at SS and FF:

===========================  ====  =========  =========  ==========  ===========  ===========  =====
Run and stage                T     cclk       hclk       path delay  hold (FF)    cclk spread  Util.
                                   setup SS   setup SS   setup SS    cclk/hclk    max - mean   (%)
===========================  ====  =========  =========  ==========  ===========  ===========  =====
release-g5 global route      20    +6.3       +15.1      +49.1       +15.1/+15.0  29.8         53.8
release-g5 detailed route    20    +13.7      +17.2      +42.3       +8.0/+10.3   31.6         53.8
release-6 detailed route     20    +40.4      +10.7      +44.8       +4.7/+11.6   -            53.3
release-6 ECO                20    +38.6      +11.3      +43.5       +9.7/+10.5   -            53.3
===========================  ====  =========  =========  ==========  ===========  ===========  =====

The finishing stage of one block and the ECO reroute of the other had run
the machine out of memory once (release-4, above), so release-6's make
was held (``SIGSTOP``) once its ECO stage had begun, at 07:16, and its ECO
ran to the end (09:12) with no stage after it. Its make was then ended and
its checkout moved to 1a96d80, whose flow files differ from d0d676b's in
``flow/cts.tcl`` (the leaf-move hook, which the 1.0 GHz settings leave
off), ``flow/clock_leaves.tcl`` and the clock tree stage's inputs in
``flow/backend.mk``. The clock tree stage of release-6 run again at that
commit, outside make, in the environment that make gave release-6's
stages (read from its router process), wrote a database byte for byte
that of release-6 (SHA-256 6fbb8bb9...). ``make cts THREADS=8`` in the
clone at 1a96d80 then remade that stage alone, since its stamp had
changed (no earlier stamp changed), and its database was again byte for
byte release-6's, so the later stages' stamps, which hash the databases,
stay as they were.

The ends of both runs, as far as this session reached:

- release-g5's ECO stage ended at 10:05 and its finishing stage at 10:17
  (router check passed). Its ``make signoff`` then stopped at the sign-off
  command at once: ``SIGNOFF ERROR: CI and releases compare figures with
  the record; write it in a run of your own``, that is, ``--release`` and
  ``--record`` may not be given together. The project's own scripts ran:
  insertion delay (latest sink 282.8 ps ``cclk``, 277.6 ps ``hclk`` at
  SS), SLVT share 8.9%, utilization 53.78%, pins (0 faults), pair
  abutment, Liberty agreement (8.5, 5.8 and 5.4 ps), scan flush (8 chains,
  4,384 flops), the four-state reset check and the pin order comparison
  with release 1.0.1 (equal) passed; **feedthrough failed**: the
  clock-to-request match at SS is 21.9 ps against 20 ps, on
  ``s_haddr[4]`` to ``n_haddr[4]`` (129.2 ps against the clock
  feedthrough's 107.3 ps). A path report on the final database with the
  SS SPEF view shows the same three ``BUFx12`` stages as ``s_haddr[5]``'s
  chain, 135.6 ps from the input delay to ``n_haddr[4]`` against 114.8 ps
  for ``s_haddr[5]``, with 9.7 and 13.2 fF on its two inner wires where
  ``s_haddr[5]`` has 7.3 and 8.4 fF. The stage figures of the build read
  128.6 ps for that chain at global route, 135.6 ps after the detailed
  route, and 135.6 ps again after the ECO's full reroute, whose router
  follows the same guides: the longer way was taken in the detailed
  route stage (an earlier reading of this record put it on the ECO).
  Not repaired in release-g5; it stands in signoff/pending.
- release-g5's sign-off was started again by hand in the same clone,
  ``signoff run signoff/pangani_wpc_1100.toml -j 8 --record``. It gave
  ``SIGNOFF FAIL pangani_wpc_1100 (not signed off): 27 passed; failed:
  electrical``. ``clocks`` passed (the port skew that release-g4 missed)
  and ``gatesim`` passed all 24 items (the ``fabric_reset`` runs that
  release-g4 failed). ``electrical`` failed on one pin's slew at SS,
  ``_58292_/B`` at 323.5 ps against 320 ps, in both modes. Figures: setup
  +11.9 ps, hold +9.7 ps, power 88.7 mW, wire 352,210 um, cell area
  7,172.8 um2; they were written to runs/signoff.csv (the record check is
  N/A in a recording run).
- release-6, resumed at 1a96d80 with ``make signoff THREADS=8
  SIGNOFF_ARGS="--release --record"`` at 10:27, remade its clock tree
  stage only (the same database) and ran its finishing stage (10:37) and
  views, and stopped at the sign-off command with the same ``SIGNOFF
  ERROR``. Its own scripts: insertion delay (306.0 ps ``cclk``, 301.0 ps
  ``hclk`` at SS), feedthrough (179.7 ps south, match 15.9 ps), SLVT 8.9%,
  pins, pair abutment, Liberty agreement (8.2, 5.8 and 5.7 ps), scan flush
  and the reset check passed; **utilization failed** at 53.33%, under the
  band of 53.5% to 54.5% (release-3: 53.96%). Its sign-off command run is
  not made yet.

So neither block is signed off at the commit with the hold line: the
grade misses one slew and its feedthrough match, the 1.0 GHz block's
sign-off run is not made and its utilization is under the band; each miss
is listed in signoff/pending.

release-7 and release-g6: repairs in the ECO stage
---------------------------------------------------

The three misses of release-6 and release-g5 are repaired in the ECO
stage (commit 76548e4, ``flow/eco.tcl``), so both blocks were built again
from their routed databases, in the clones of release-6 and release-g5
moved to 76548e4: their stamps, which hash each stage's inputs, left every
stage before the ECO as it was. ``make eco`` ran in both side by side
(begun at 15:21, 8 router threads each, router peaks 21.6 and 21.7 GB),
then the finishing stages one after the other, then ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` in each. release-7 is the 1.0 GHz block
and release-g6 the grade.

- Slew on a net that a logic gate drives: the new ``size_slew_gates``
  gives such a driver the next stronger cell of its function and
  threshold voltage that is not barred. It changed one NAND2x1 to a NAND2x2
  in each block (``_58291_`` in the grade, whose load ``_58292_/B`` was the
  slew miss of release-g5; ``_58364_`` in the 1.0 GHz block). The stage
  reports of both ECOs give no slew or capacitance miss.
- Feedthrough match: chains whose request, timed by the flow at the slow
  corner, came more than 15 ps after the rising clock got a ``BUFx16f``
  middle stage: ten in the grade (``s_haddr[4]`` at 23.0 ps the worst, then
  ``s_hwdata[15]`` at 19.2 ps) and two in the 1.0 GHz block
  (``s_haddr[9]`` 16.8 ps, ``s_hsize[0]`` 15.9 ps). The grade's
  ``s_haddr[4]`` feedthrough read 135.6 ps at slow in the stage reports
  before the ECO and 129.0 ps after it; the northward spread at slow fell
  from 20.6 to 13.9 ps.
- Utilization of the 1.0 GHz block: hold repair to 20 ps inserted 409
  buffers (1,595 endpoints under the margin at FF before repair), and the
  cell area rose from 7,081.0 to 7,188.8 um2, 53.9% of the core in the
  stage report. The full reroute left 15.0 ps of ``cclk`` hold at FF.

===========================  ====  =========  =========  ==========  ===========  =====
Run and stage                T     cclk       hclk       path delay  hold (FF)    Util.
                                   setup SS   setup SS   setup SS    cclk/hclk    (%)
===========================  ====  =========  =========  ==========  ===========  =====
release-7 ECO                20    +41.9      +10.5      +46.6       +15.0/+17.9  53.9
release-g6 ECO               20    +13.0      +16.9      +49.0       +11.1/+9.4   53.8
===========================  ====  =========  =========  ==========  ===========  =====

Both detailed routes ended with 0 violations (release-7: 6,440 nets
touched by the repair, 2 h 04 min of routing; release-g6: 115 nets,
1 h 54 min).

The sign-off runs, each a ``make signoff`` that also ran the project's
own scripts and the four-state reset check:

- release-g6, ``SIGNOFF_ARGS=--record`` at 76548e4: ``SIGNOFF FAIL
  pangani_wpc_1100: 27 passed; failed: electrical``, whose one failed item
  was the pending row of release-g5's slew (``nothing fails under the
  pending row ... remove the row``). Setup +13.0 ps, hold +9.4 ps, power
  88.74 mW, wire 352,247 um, port skew 32.1 ps; written to
  runs/signoff.csv. Own scripts all passed: insertion delay 283.0 ps
  ``cclk`` and 277.5 ps ``hclk`` at SS, feedthrough 174.4 ps south with a
  match of 15.5 ps at SS and 11.9 ps at FF (``s_haddr[4]``, 21.9 ps in
  release-g5), SLVT 8.9%, utilization 53.78%, pins, pair abutment,
  Liberty agreement 8.5, 6.2 and 5.4 ps, scan flush (8 chains, 4,384
  flops), the reset check and the pin order comparison.
- release-7, ``SIGNOFF_ARGS=--record`` at 76548e4: ``SIGNOFF PASS
  pangani_wpc: 28 passed`` (record not applicable in a recording run).
  Setup +10.5 ps, hold +15.0 ps, power 81.09 mW, wire 353,286 um; written
  to runs/signoff.csv. Own scripts all passed: insertion delay 304.6 ps
  ``cclk`` and 300.7 ps ``hclk`` at SS, feedthrough 180.5 ps south with a
  match of 12.8 ps at SS and 8.2 ps at FF, SLVT 8.6%, utilization 53.85%,
  pins, pair abutment, Liberty agreement 8.1, 6.2 and 5.4 ps, scan flush
  and the reset check.
- release-g6, ``SIGNOFF_ARGS=--release`` at ecb65d3 (pending rows removed,
  grade record renewed): ``SIGNOFF PASS pangani_wpc_1100: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``, and every own
  script, the reset check and the pin order comparison passed with the
  figures above; make ended with status 0.
- release-7, ``SIGNOFF_ARGS=--release`` at 89eac44 (1.0 GHz record
  renewed): ``SIGNOFF PASS pangani_wpc: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``, and every own script and
  the reset check passed with the figures of its ``--record`` run; make
  ended with status 0.

Both blocks are therefore signed off at the commit with the hold line;
release 1.1 is commit 89eac44 (README, section "Releases").

The fabric-reset fault
----------------------

After a fabric-only reset, the fabric end of the command link
(``wpc_ahb``) sets ``link_ok``, and so ``STATUS.ready``, only when it sees
the compute end disarmed in a sample taken at least three ``s_hclk``
cycles after ``s_hresetn`` rose (``link_settle[2] & !armed_sync``). The
compute end (``wpc_command``) holds ``cmd_armed`` low while it sees the
fabric reset and then re-arms four ``cclk`` cycles after its synchronized
copy of the reset rises. If it re-arms before the fabric end's settled
sample, ``link_ok`` stays low until the next compute reset, which clears
it and disarms the compute end. Whether it does depends on the ratio of
the clock periods, not on the layout. A copy of the bench outside the
repository with ``s_hclk``'s period as an argument (the bench itself is
unchanged) gave, for the ``fabric_reset`` run with random initial values
and seeds 1 to 4 on the RTL:

==============  =================  =======================
``cclk`` (ns)   ``s_hclk`` (ns)    seeds failing (of 4)
==============  =================  =======================
1.0             2.5, 2.6           0
1.0             2.7, 2.8           4
0.98            2.5                0
0.96            2.5                4
0.909           2.5                2 (seeds 1 and 3)
1.1, 1.2        2.5                0
==============  =================  =======================

So the run fails once ``s_hclk``'s period is more than about 2.6 times
``cclk``'s, and the 1.0 GHz block has the fault too: at 1.0 GHz with
``s_hclk`` below about 380 MHz, both within the specification's ranges.
The locked bench runs ``s_hclk`` at 400 MHz only, so the 1.0 GHz sign-off
did not see it. A fix changes the RTL of both blocks (for example, the
compute end re-arming only after a settled request from the fabric end)
and needs both rebuilt and signed off again; it is not made at this
commit.

link-1, a trial fix, not landed: a hold line from the fabric end
(``u_ahb.link_hold``, set by the fabric reset and at the start of a compute
reset, cleared where ``link_ok`` was set, with ``link_ok`` its inverse),
synchronized into the compute domain, where ``cmd_armed`` may rise only
while it is low. On the RTL with the same bench copy and random initial
values, ``fabric_reset`` passed with seeds 1 to 4 at every pair tried
(``cclk`` 0.9 to 1.2 ns, ``s_hclk`` 2.5 to 10 ns), and all twelve runs
passed with seeds 1 to 3 at 1.0 and 0.909 ns with ``s_hclk`` at 400 MHz.
But ``compute_reset`` at 0.909 ns with ``s_hclk`` at 200 MHz failed with
all three seeds (``stream did not fill the rings (0 and 0 words)``), and
the trial was first not landed.

link-1 again, on the RTL of 6ca6c40 and the same bench copy, each built
with the sign-off's Verilator command: the RTL without the hold line fails
``compute_reset`` at 0.909 ns with 200 MHz in the same way and at the same
time (41,053.7 ns, seeds 1 to 3). Both fail it at 0.909 ns with 200 and
100 MHz and at 1.0 ns with 100 MHz, and both pass it at the other pairs
tried (``s_hclk`` periods of 2.5, 3.0, 3.3 and 4.0 ns at both periods, and
5.0 ns at 1.0 ns; seed 1), so the miss is not the hold line's. The
model's counters at the end of the run (a probe module bound into the
bench copy) give the cause: it dropped 78 beats on each ring and kept none,
where at 400 MHz it drops 49 and keeps 78. At a slow ``s_hclk`` the bench's
register accesses take longer, the image that the test means the reset to
cut has ended before the reset, and the discard flags of the next
``TRACK_START`` then drop the whole next image, as the interface
specification asks. It is a limit of that test at clock pairs that the
bench does not run, not a fault. The twelve runs with the hold line pass at
1.0 and 0.909 ns with 400 MHz (seed 1, and seeds 2 and 3 with random
initial values), and ``fabric_reset`` passes at 1.0 and 0.909 ns with
``s_hclk`` periods of 2.5, 2.7, 3.0, 4.0, 5.0 and 10 ns (seeds 1 and 3 with
random initial values), where the RTL without it fails at every pair but
1.0/2.5 ns. The hold line is the fix of the RTL from the commit after
6ca6c40 on; the plan's section on the command link and the design review's
C5 give it.
