.. ===========================================================================
.. plan.rst    Pangani-WPC specification, floorplan, power and clocking
.. ===========================================================================

==================================
Pangani-WPC specification
==================================

1. Design
=========

Pangani-WPC computes the write precompensation shift and the adjacent-track
interference (ATI) estimate for one actuator of a dual-actuator disk drive
with shingled writing. Write data arrives as four NRZ bit cells in each
cycle of the compute clock, which is 4.0 Gb/s at 1.0 GHz. Each of four
lanes serves one bit cell of the word and gives a 6-bit timing code when its
cell holds a transition. The code is a table term, indexed by four
down-track bits and three bits of the previously written track, plus a
linear term that weighs the bits of the two previous tracks. The ATI
estimator forms the same kind of sum with its own weights and adds it up per
sector. During a verify read, LMS adaptation corrects the table
coefficients and the shift weights from the timing errors of the read
channel.

The block is hardened flat as ``pangani_wpc`` in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C). It holds about 50,000 cells and eight SRAM macros, four for
the neighbor-track rings and four for the lane tables. It is built as an
arrayable macro. The SoC abuts two instances north-south, one per actuator,
and the AHB-Lite pins of the south edge repeat at the same x positions on
the north edge.

The ports, the register map, the formats and the outcome of collisions
between requests are set by the interface specification, which is binding.
This document follows it and gives the implementation.

The units are listed in the table below with a first estimate of their size
at the planned tap count of 16. ``wpc_track`` holds the fetch and the
aligner, and ``wpc_core`` holds the lanes, weights, LMS and ATI.

=====================  ==============  =====  ===================================  ==========
Unit                   Module          Clock  Contents                             Est. cells
=====================  ==============  =====  ===================================  ==========
input and pattern      wpc_input       cclk   port registers, one-word lookahead,  1,000
                                              transitions, down-track bits
track fetch            wpc_fetch       cclk   stream skid buffer, two rings, read  1,500
                                              scheduler, underrun flags
aligner                wpc_aligner     cclk   two-word buffer and bit shifter per  3,000
                                              track, window of T+3 bits
lane (four copies)     wpc_lane        cclk   table lookup, shift and ATI sums,    4 x 7,000
                                              rounding, code register
weights                wpc_weights     cclk   active weights, commit, LMS update   5,000
LMS                    wpc_lms         cclk   error alignment, lane pointer,       2,500
                                              coefficient update, bypass, table
                                              write arbiter
ATI                    wpc_ati         cclk   four-term sum, sector total          800
command end            wpc_command     cclk   command decode, track start,         500
                                              ``SWITCH`` hold, table commands
AHB-Lite               wpc_ahb         hclk   slave, registers, shadow weights,    5,000
                                              feedthrough and response merge
crossings              wpc_sync,       both   synchronizers, reset synchronizers   300
                       wpc_reset_sync
wrappers               wpc_ring_ram,   cclk   macro and clock-gate wrappers
                       wpc_table_ram,
                       wpc_clock_gate
=====================  ==============  =====  ===================================  ==========

The units add up to about 47,600 cells. The outline of section 8 is sized
for 50,000.

2. Function and formats
=======================

A bit cell holds a transition when it differs from the cell before it. Only
the transitions of write words (``wr_valid`` high, ``rb_valid`` low) give a
code and an ATI term. Verify words (both high) are looked up for LMS alone,
and a word with ``wr_valid`` low is a gap that gives nothing and repeats the
last valid bit. The rules for bit history, lookahead and gaps are in the
interface specification, section 3.1.

The table index has 7 bits, four down-track bits around the cell and three
bits of track n-1 around it. The linear term sums ``T`` signed weights
against the bits of track n-1 and ``T`` against those of track n-2, each bit
taken as +1 or -1. ``T`` is the tap count, legal from 12 to 20 (even).
Throughput does not depend on it, and area does. It was planned at 16 and
is set to 20, the tap count whose first synthesis comes nearest 50,000
cells (42,401 cells at 16, 44,765 at 18 and 48,651 at 20; the record of
these runs is in runs/). The
neighbor bits come from the track rings after a bit-granular alignment that
firmware sets per track (the interface specification, section 3.2).

Shift terms are two's complement in units of 2^-12 bit cell. A table entry
holds an 18-bit shift coefficient and a 14-bit ATI weight, and the linear
weights have 12 bits. The code is the shift sum rounded to 2^-5 cell with
ties toward plus infinity and clamped to 6 bits signed. The ATI term is
clipped at zero and added into a 32-bit sector total that saturates. A
published total raises the interrupt when it is greater than the threshold.
The exact formulas and widths are in the interface specification, sections
3.3, 3.4 and 4.

LMS runs on verify words at one candidate in two, with a lane
pointer that rotates over the four lanes. It corrects the coefficient of
the entry that the lookup used and every shift weight, with a truncating
power-of-two step set by register and saturating results. The ATI weights
are never adapted. The update equations, and the cycle from which each
update is seen, are in the interface specification, sections 6.3 and 6.4.
Results are bit-exact against the reference model.

3. Pipeline
===========

The pipeline runs without stalls. Word ``n`` is at the pins in cycle 0, and
edge ``k`` is the ``k``-th rising ``cclk`` edge after that, as in the
interface specification, section 1. The stages are listed by edge in the
table below.

====  ===================================================================
Edge  Stage
====  ===================================================================
1     port registers take word ``n`` (``wr_*``, ``rb_*``)
2     word ``n+1`` is taken, which gives word ``n`` its lookahead bit.
      Transitions and down-track bits of word ``n`` are registered.
3     table index formed and taken by the four table macros. Aligner
      window of ``T+3`` bits per track registered.
4     table term registered from the active bank half. First half of the
      shift and ATI sums registered.
5     second half of the sums and the shift sum registered
6     rounding and clamping, code register drives ``tc_code`` and
      ``tc_valid``
====  ===================================================================

The latency from write data to timing code is therefore a constant 6
cycles, one under the bound of 7. The ATI sum and LMS take their inputs
from stages 4 to 6 and are not on the latency path. The sums start at edge
3, in parallel with the table read, and are split by adder depth so that
stages 4 and 5 carry about equal logic (section 11.1).

4. Memories
===========

The memories are the kit's fake SRAMs behind the wrappers ``wpc_ring_ram``
and ``wpc_table_ram``. The table below gives their use. Their sizes come
from the kit's abstracts. Their timing and power come from typical-only
views, and the figures derived from them in this document are estimates.

=============  ======================  =====  ==============  =======================
Use            Macro                   Count  Size (um)       Ports
=============  ======================  =====  ==============  =======================
track rings    ``fakeram_256x64``      4      16.72 x 42.0    one read-write port
lane tables    ``fakeregfile_128x64``  4      8.36 x 33.6     one read port, one
                                                              write port with a bit
                                                              mask
=============  ======================  =====  ==============  =======================

4.1 Track rings
---------------

Each neighbor track has a ring of 512 words of 64 bits, spread over two
macros, with words 0 to 255 in one and 256 to 511 in the other. The two
macros of a ring work as a ping-pong pair. With the stream well ahead, the
reads walk through one half while the stream refills the other, and the
two seldom meet on one macro. Each track starts with empty rings, and the
buffer manager streams the two neighbor images of that track afresh.

Ring reads have priority over stream writes. A stream beat that meets a
read on the same macro waits in a two-entry skid buffer. ``ts_tready`` is
registered from the buffer and ring fill and is ANDed with the compute
reset. No beat is then taken while the compute domain is in reset, even
with ``cclk`` stopped. It also stays low until the first ``TRACK_START``
after a compute reset, which keeps an image from being taken before its
offsets are set. At the full rate each track reads one word in 16 cycles,
and the 512 words hold 8.2 us of track (section 11.3). The image boundary
(``ts_tlast``), the discard at a track start and the underrun rule are
specified in the interface specification, section 5.

4.2 Lane tables
---------------

Each lane has its own copy of the 128-entry table in a two-port macro. A
word holds bank 0 in bits 31:0 and bank 1 in bits 63:32. Firmware loads one
bank while the other is in use and switches banks between sectors. Both
ports run on ``cclk``. Lookups read only when the cell has a transition.
LMS writes the coefficient field of one bank in all four copies through the
bit mask. Firmware table writes take the write port in a cycle that LMS
leaves free, which is at least one in two. Firmware reads take the read
port of one copy in a cycle without a lookup in that lane. The shipped
model of ``fakeregfile_128x64`` has the wrong ports, and the project keeps
a behavioural model of the macro instead.

5. Clocks, resets and modes
===========================

The block has two clocks, asynchronous to each other. The table below gives
their periods in the two sign-off modes.

=========  ==========  =============  ==============  ==============================
Clock      Port        Period (func)  Period (shift)  Domain
=========  ==========  =============  ==============  ==============================
``cclk``   ``cclk``    1.0 ns         10 ns           input, fetch, aligner, lanes,
                                                      weights, LMS, ATI, memories,
                                                      command end
``hclk``   ``s_hclk``  2.5 ns         10 ns           AHB-Lite slave, registers,
                                                      shadow weights
=========  ==========  =============  ==============  ==============================

The compute clock is set per instance by zone. It can stop, and restart at
another frequency, only while the block is idle. No virtual clocks are
used. The ``func`` mode times both clocks at their functional periods. The
``shift`` mode times both at 10 ns with ``test_mode`` and ``scan_en`` held
at 1. Capture uses the functional constraints.

Each domain has its own reset. ``crst_n`` is asserted asynchronously and
released through a two-stage reset synchronizer. A compute reset alone
clears the compute state (active weights, active bank, LMS settings, rings
and ATI total) and keeps the table contents. The fabric domain keeps its
registers and records the reset in ``IRQ_STATUS.compute_reset``.
``s_hresetn`` is released on an ``hclk`` edge by the AHB-Lite rules, so it
is used directly as the synchronous reset of the fabric domain. A fabric
reset alone returns the registers to their reset values and keeps the
shadow weights, which are held data without a reset, while the compute
domain goes on with its bank, weights and LMS settings.
Each reset also reaches the other domain through a reset synchronizer there
and clears that end of every crossing. The synchronizer is asserted
asynchronously, so that it holds a reset that comes while the other clock
is stopped, and the logic of that domain takes the reset as data only from
two further flops after it (the reset level), which change on its own
clock. Every register that takes the other domain's reset then sees it in
the same cycle. In the fabric domain the asynchronous output also sets the
hold line of the command link (section 6) at its set pin. The hold line
drives only the compute end's synchronizer, and the fabric logic that
answers a transfer uses a copy of it that the reset level sets. The full
state after each reset is given in the interface specification, section
9.3.

The compute reset clears the two underrun flags asynchronously, so that
they are low from the fall of ``crst_n`` even with ``cclk`` stopped. The
fabric end then counts a flag that is high once it stops seeing the reset
as a new rise, however short the flag's low was. The other flops, apart
from the synchronizers and the hold line, use a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset.

6. Crossings
============

Firmware never waits on ``cclk``. Each operation that needs the compute
domain is posted as a command and polled in ``STATUS``. The crossings are
listed in the table below.

==================  =============  ===========================  ==========================
Crossing            Direction      Mechanism                    Data held stable
==================  =============  ===========================  ==========================
command             hclk to cclk   4-phase request and          ``CMD``, ``CMD_DATA``,
                                   acknowledge, armed flags     ``CTRL``, ``OFFSET``,
                                                                shadow weights
command result      cclk to hclk   returned with the            ``CMD_RESULT``, error flag
                                   acknowledge, taken at the
                                   command's end
ATI publication     cclk to hclk   4-phase request and          sector total
                                   acknowledge
lost publication    cclk to hclk   4-phase request and          none
                                   acknowledge
status levels       cclk to hclk   two-stage synchronizer per   none (bank, LMS enables,
                                   bit                          underrun flags)
compute reset       into hclk      reset synchronizer and       none
                                   reset level
fabric reset        into cclk      reset synchronizer and       none
                                   reset level
==================  =============  ===========================  ==========================

Wide values are not synchronized bit by bit. They are held in registers of
the sending domain while the handshake is open and are taken in the other
domain by an enable from the synchronized request or acknowledge, which
sign-off checks as a qualified crossing. The fabric registers that feed a
command are held by refusing writes while ``STATUS.busy`` is high, and a
``SWITCH`` keeps ``STATUS.busy`` high until it applies, so the shadow
weights are stable when the compute domain copies them.

A 4-phase handshake raises its request, holds it until the acknowledge
rises, and lowers it. The next request waits until the acknowledge has
fallen. Both lines are low between transfers, which is also the state that
each end resets to. Each end keeps an armed flag, cleared by its own reset
and by the reset level of the other domain, and set only after it has seen
the line of the other end low. A loss of a publication is sent by a
handshake of its own, which sets ``IRQ_STATUS.ati_lost`` once for each
transfer, and a loss while it is busy waits for it to be idle.

The compute end of the command link also waits for a hold line from the
fabric end. The fabric end raises the hold at its own reset and, through
the asynchronous output of its compute reset synchronizer, at the fall of
``crst_n`` with no ``hclk`` edge, and the set lasts until that synchronizer
is released. The reset level sets it again, which undoes a drop taken from
a sample from before the reset. The fabric end then drops the hold at a sample of the compute
end's flag, taken after the reset began, that shows it low, and after its
own reset only once three samples have followed the release. The compute end arms only while it sees the hold low, four
cycles after either reset, and disarms if it sees the hold while armed.
The hold is therefore up before a compute reset of any width can end, and
the fabric end sees each reset through a disarmed compute end whatever the
ratio of the two clocks, with ``cclk`` running or stopped. The compute end
sends its flag to the fabric domain, which shows it as ``STATUS.ready`` and
refuses a ``CMD`` write with an ERROR response while it is low. The hold
line itself goes only to the compute end. ``STATUS.ready`` and the refusal
use a copy of the hold that the reset level sets, so the logic that
answers a transfer takes the compute reset only at an ``hclk`` edge, up to
three cycles after the fall of ``crst_n``.

A command ends at the first ``hclk`` edge at which the fabric end sees its
acknowledge. The compute end holds the result and the error flag while the
request is high, and its reset clears neither, so a sampled acknowledge
carries the command's own outcome. A command that is not done when
``crst_n`` falls sends no acknowledge, and the reset level, which has
priority at every edge, ends it with ``STATUS.error``. Because the level is
two flops deep, the command is decided 2 cycles before ``STATUS.busy``
falls.

Toggle handshakes were planned first and were dropped for two cases. A
toggle pair keeps its state in the difference between two flops in two
domains, and a reset of one domain changes only one of them.

* A fabric reset with ``cclk`` stopped clears the request, but the compute
  end cannot clear its acknowledge, because its flops reset synchronously
  and no ``cclk`` edge comes. The stale acknowledge then matches the next
  request, and that command is reported done before it has run.
* A compute reset clears the compute end while the fabric end may still
  post. A command posted during the reset, or just after it before the
  reset has crossed, is accepted by the fabric and lost in the compute
  domain.

With 4-phase levels a stale acknowledge is seen as high and holds the fabric
end back until it falls, which needs ``cclk``. ``STATUS.ready`` stays low
until then, and commands are refused instead of lost.

7. Test
=======

Full scan replaces every flop except the two asynchronously cleared stages
of each reset synchronizer, the hold line of the command link, the two
underrun flags and the first stages of the synchronizers. The reset-level flops after a reset
synchronizer are scan flops. The chains are split by clock domain, as
listed in the table below. No lockup latch is needed, and no chain ends on
the first stage of a synchronizer.

======  ==========  ==============  ======================================
Chains  Clock       Ports           Limit
======  ==========  ==============  ======================================
0 to 5  ``cclk``    ``scan_in``,    at most 1,000 flops each
                    ``scan_out``
                    bits 0 to 5
6, 7    ``s_hclk``  bits 6 and 7    at most 1,000 flops each
======  ==========  ==============  ======================================

Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. Clock gates
are the kit's ``ICGx2`` cells (LVT) behind ``wpc_clock_gate``, with ``SE``
on ``scan_en``, which opens all gates during shift. In ``test_mode`` the
reset synchronizers pass the reset ports straight through, which gives the
tester direct control of both resets, and the enables of all eight memories
are held low to keep them out of shift and capture.

8. Floorplan
============

8.1 Outline
-----------

The first outline was sized from the cell estimate, before any netlist
existed: 50,000 cells at about 0.14 um2 with 25% growth for scan, the
clock trees, hold buffers and repair (8,750 um2), plus 3,933 um2 of
macros, over a core at 54% utilization. Utilization is measured on the
final routed database as cells, taps and macros over the core area,
without fill.

With the RTL frozen, the outline is derived again from the areas measured
on the signed-off block of the first outline (run signoff-2 in runs/), as
the table below shows.

==========================================  ================
Item                                        Area (um2)
==========================================  ================
standard cells, 51,892                      7,212.1
well taps                                   102.1
ring macros, 4 x 16.72 x 42.0               2,808.9
table macros, 4 x 8.36 x 33.6               1,123.6
placed total                                11,246.7
core at 54% utilization                     20,827
2:1 core of that area                       204.1 x 102.0 um
==========================================  ================

The core is then put on the grids that the floorplan needs:

* Its height is a multiple of 2.16 um, eight rows of 0.27 um, which keeps
  the macro edges on both the row grid and the M4 track grid. Of the
  heights near 102.0 um, 101.52 um (376 rows) is chosen; 103.68 um is the
  outline it replaces.
* Its width is a multiple of 10.8 um, which is a whole number of sites
  (0.054 um), of the 5.4 um pitch of the M5 and M6 straps and of the
  10.8 um pitch of the M7 straps. 205.2 um is the multiple that gives
  54% on the 101.52 um height: 203.04 um, the 2:1 width, would give
  54.6%, which rounds to 55%.
* The die adds the 2.16 um core margin on each side.

The outline is therefore a die of 209.52 x 105.84 um (22,175.6 um2) with a
core of 205.2 x 101.52 um (20,831.9 um2, 2.02:1). The signed-off areas of
the first outline fill it to 53.99%. The block is held to a utilization
that rounds to 54%, from 53.5% to under 54.5%, so the cell area of the
closed block may differ from that of the first outline by -101 to
+107 um2. The die must stay within 22,200 um2. The outline is fixed at
RTL freeze.

8.2 Placement
-------------

Data flows from west to east. The core height of 101.52 um is split into
four lane stripes of 19.88 um and a middle band of 22 um between lanes 1
and 2, with lane 0 at the south. The sketch below shows the plan, not to
scale.

::

                      north edge: n_ pins in the east half
   +------------+---------+---------+----------------------------------+
   | ring n-2   |         | T2   T3 | lane 3                           |
   | (MY) (R0)  | aligner |         | lane 2                           |
   +------------+ and     |         +----------------------------------+
   | stream,    | pattern |         | middle band: weights, LMS, ATI   |
   | fetch      |         |         +----------------------------------+
   +------------+         | T0   T1 | lane 1                           |
   | ring n-1   |         |         | lane 0          AHB slave, regs  |
   +------------+---------+---------+----------------------------------+
                      south edge: s_ pins in the east half

* Track rings. The n-1 pair takes the south-west corner and the n-2 pair
  the north-west corner. In each pair the west macro is mirrored (MY), so
  that its pins face those of the east macro across an 11 um channel that
  holds the ring address and data logic. A pair is 44.4 um wide and 42 um
  tall.
* West middle band. The stream input registers, the skid buffer, the fetch
  control and the lane input registers sit between the two ring pairs, in
  the 17.5 um that the rings leave. The aligner and the pattern stage sit
  east of them.
* Lane tables. The four tables stand in two columns that face a shared
  channel, lanes 0 and 2 on the west (MY) and lanes 1 and 3 on the east
  (R0), each as close to its lane stripe as its 33.6 um height allows. The
  channel holds the table address multiplexers and the LMS write broadcast.
* Lanes. East of the tables, each lane stripe holds the sums, rounding and
  code register of its lane and ends at its east pins.
* Middle band. The active weights, LMS and ATI sit in the band between
  lanes 1 and 2, so that the broadcast of the 960 weight bits (at T = 20)
  reaches all four lanes within half the core height.
* AHB and feedthrough. The AHB pins sit in the east half of the south and
  north edges. The slave and register file sit near the south pins. The
  feedthrough buffers form one straight north-south column under the pin
  group.

Macros keep the orientations R0 and MY, so that their M4 pins stay
horizontal.

The flow places the macros and pins as planned, and the cells by timing
and wire length alone: no region holds a unit. The synthesized netlist is
flat, so only a lane's registers carry its name; held by regions at
global placement, they either were not read (a region without a group) or
fenced every other cell out of the stripes, so that the rest of the block
no longer fitted the core (runs place-r1 and place-r2,
runs/grade_1100.rst). As placed at the 54%
outline (run route-3, runs/pangani_wpc_units.png), the input, fetch and
aligner cells stand in the west band and between the ring pairs, the AHB
slave and the command end along the south edge under their pins, and ATI
in the south-east corner, as planned. The four lanes do not form stripes:
their cells mix over the east two thirds of the core, lanes 0 and 1
mostly in the south half. The weights spread over the north half and a
column in the middle rather than the middle band. Each lane reads the
track bits of its neighbours and every weight, which pulls the lanes
together.

8.3 Pins
--------

The pins are placed by edge as listed in the table below. West and east
pins are on the horizontal layers, south and north pins on the vertical
layer M5.

=====  ======================================  ======  ======================================
Edge   Ports                                   Layer   Placement
=====  ======================================  ======  ======================================
west   ``wr_*``, ``rb_*``                      M4, M6  ``wr_nrz[i]`` and error byte ``i`` at
                                                       the height of lane ``i``
west   ``ts_*``, ``cclk``, ``crst_n``          M4, M6  west middle band, between the rings
west   ``id_strap``, ``test_mode``,            M4, M6  west edge, clear of the lane pins
       ``scan_en``, ``scan_in``, ``scan_out``
east   ``tc_code``, ``tc_valid``               M4, M6  the seven pins of lane ``i`` at the
                                                       height of its west pins
south  ``s_*``                                 M5      east half, over the feedthrough column
north  ``n_*``                                 M5      same x as the south twin
=====  ======================================  ======  ======================================

The strap is on the west edge because a south pin of the upper instance
would face the north edge of the lower one. Signals route on M1 to M7.

9. Power grid
=============

The grid uses the layers in the table below. M8 and M9 carry power only.

=======  ==========  ====================================================
Layer    Direction   Use
=======  ==========  ====================================================
M1, M2   horizontal  rails along the cell rows
M5       vertical    straps, and straps over the M4 supply pins of each
                     macro
M6       horizontal  straps
M8       horizontal  mesh
M9       vertical    mesh, whose straps are the power pins of the block
=======  ==========  ====================================================

The straps are placed from the block origin on fixed pitches, so they
repeat at identical x positions in each instance and the M9 pins of two
abutted instances line up.

Static IR drop must stay under 2% per rail (VDD and VSS each). The power
is that of the sustained workload of the testbench plus 4 mW for each ring
macro and 3 mW for each table macro, 28 mW for the eight macros. The macro
figures are estimates, because the macro views are abstract and typical
only. In a hierarchy the IR-drop limit is shared out between the
levels, since their drops add. The 2% is the share of this block, measured
from its M9 pins, and the SoC grid above must hold its own share.

10. Clock trees
===============

Both clocks have an insertion delay of at most 350 ps at SS, so that the SoC
can balance the pair. That needs a planned tree.

* The trunks of both trees run on M5 and are driven by strong buffers.
* Clock gates are LVT cells of drive 2 or more, each driving at most about
  16 flops or a tree buffer. An ``ICGx1`` costs 80 to 100 ps of the budget
  at SS.
* The clock pins of the SRAM macros are leaves of the register tree, at the
  level of the registers that launch into and capture from them, so the
  macros add no tree of their own.
* The ``s_hclk`` to ``n_hclk`` feedthrough branches off at the pin and is
  kept out of the tree. It is built like the request feedthroughs (same
  cells, stage count, layer and length, in one column), and its delay
  matches theirs within 20 ps at SS and FF.
* Registers on port paths arrive within 5% of the period of their clock's
  mean (45.45 ps at 909 ps). For the 1.1 GHz grade, a ``cclk`` leaf buffer
  whose registers arrive more than 30 ps after the mean at SS, on
  placement parasitics, is moved after the tree is built to the nearby
  branch of the same buffered tree that narrows the spread most, and left
  where none does (``flow/clock_leaves.tcl``; run leaves-3 of
  runs/grade_1100.rst). The 1.0 GHz block, with 50 ps allowed, keeps the
  tree as built.

11. Sizes and margins
=====================

11.1 Stage timing
-----------------

Each stage of the pipeline has one cycle of 1.0 GHz at SS. The budget
below takes 30 ps of setup uncertainty and a 5% OCV derate on data and
clock paths, with the clock derate applied to about 150 ps of the tree
that launch and capture do not share. The flop figures are the kit's
values for ``DFFHQNx1`` (RVT, SS) at a light load.

=============================================  =========
Item                                           ps
=============================================  =========
clock period                                   1,000
setup uncertainty                              -30
clock OCV, 5% of 150 ps at each end            -15
flop clock to output                           -65
flop setup                                     -30
left for logic and wire                        860
after the 5% data derate (860 / 1.05)          819
=============================================  =========

At 35 to 40 ps for a loaded gate and its wire at SS, 819 ps is 20 to 23
levels of simple logic. An 18 to 20 bit adder and a multiplexer fit in one
stage. The 32-term sums of a lane do not and take stages 4 and 5. If the
adder tree were split by terms, stage 5 would need about 950 ps of its
970 ps after uncertainty. The tree is therefore split by depth, with the
first levels of both halves in stage 4.

11.2 Table macro
----------------

The table macro launches at edge 3 into the stage 4 register. Its view is
typical only and gives 218 ps from clock to output, with an output
transition of up to 227 ps at a heavy load. The budget takes 218 to 227 ps
and derates it by 10%, to 240 to 250 ps. The path from the macro is then
left with (1,000 - 30 - 15 - 250 - 30) / 1.05 = 643 ps for the bank-half
multiplexer and the wire to the stage 4 register. The address must meet
the 50 ps setup of the view, 55 ps derated, which leaves stage 3 with
(1,000 - 30 - 15 - 65 - 55) / 1.05 = 795 ps for the index and the address
multiplexer. The 50 ps hold of the view needs hold buffers at the macro
inputs, which the outline growth includes. All of these figures are
estimates.

11.3 Stream lead and ring capacity
----------------------------------

A ring holds 512 words x 64 bits = 32,768 bits of track. At full rate one
track uses 4 bits per ns. A full ring covers 32,768 / 4 = 8,192 ns, or
8.2 us. ``ts_tready`` falls while a ring has fewer than 4 free words, and
the ring keeps up to two words that the aligner still needs, so the stream
can run about 506 words, or 8.1 us, ahead of the write. The requirement is
8 us.

11.4 Stream bandwidth
---------------------

Each track uses one 64-bit word in 16 cycles, and the stream must deliver
2 beats in 16 cycles for the two rings. Each ring read takes one cycle of one
macro in 16, and in the worst case both reads block the stream beat, which
leaves the stream 14 of 16 cycles. Against the 2 of 16 needed, the margin
is a factor of 7, and the two-entry skid buffer absorbs a beat that meets a
read.

11.5 LMS update rate
--------------------

LMS makes at most one update in two cycles, because candidates are every
second verify word. The table write port is therefore free in at least one
cycle of two for firmware table writes. A coefficient update is seen by
lookups from four cycles after its word, so the lookup of the next
candidate, two cycles later, still reads the old value. A bypass on bank
and entry gives the update of that candidate the new value, as the
interface specification, section 6.4, requires.

11.6 AHB budget of the pair
---------------------------

The upper instance is reached through the lower one, and the pair must
close with the budgets of a single instance (1.1 ns in, 1.0 ns out, 2.5 ns
period). The clock and request feedthroughs of the lower instance are at
most 200 ps each and match within 20 ps. The upper instance therefore
sees its request inputs from 0 - 0.02 to 1.1 + 0.02 ns after its own
clock, and the block is timed over that range, -0.02 to 1.12 ns.

The upper instance gets its clock up to 200 ps late, and its response then
passes the merge of the lower instance in at most 200 ps. The output budget
leaves 2.5 - 1.0 = 1.5 ns after the clock edge at the pins, so the response
of the block must leave its registers within 1.5 - 0.2 - 0.2 = 1.1 ns. It
is timed at an output delay of 2.5 - 1.1 = 1.4 ns. The uncertainty of 75 ps
lowers both sides alike, to 1.025 + 0.4 = 1.425 ns against 2.5 - 1.0 -
0.075 = 1.425 ns. The response is driven from registers through the merge
multiplexer alone. Every ``n_`` output is driven by a ``BUFx4`` or
stronger, the driver that the constraints of the upper instance assume.

11.7 Feedthrough and clock insertion
------------------------------------

The column is about 108 um long. Each feedthrough in either direction must
stay under 200 ps, and the clock feedthrough must match the request
feedthroughs within 20 ps at SS and FF. The insertion delay of both trees
must stay under 350 ps. Both figures will be measured on the routed block
by the project's own scripts.

The chains are built alike, but the router can lengthen one wire of a
chain: in release-g5 the detailed route gave the middle-to-north wire of
``s_haddr[4]`` 13.2 fF where its neighbours carry about 8, and the request
arrived 21.9 ps after the clock. The ECO stage therefore times each
northward request against the rising clock at the slow corner, as the
project's check does, and gives a chain more than 15 ps late a ``BUFx16f``
middle stage, which drives that wire about 5.5 ps faster than the
``BUFx12``.

12. Status of the figures
=========================

The figures in this document are plans or estimates, apart from the
outline of section 8.1, which the areas of a signed-off run set. The figures that rest on the
typical-only SRAM views (macro timing and power) are estimates. Measured
results stand in the README's table of targets, each with the run that
gave it, and in runs/. The table below lists the main targets and the
planned values.

===================================  ==================  =================
Target                               Specification       Plan
===================================  ==================  =================
latency, write data to timing code   at most 7 cycles    6 cycles
sustained throughput                 4.0 Gb/s            4.0 Gb/s
utilization                          54%                 54%
core outline                         about 2:1           205.2 x 101.52 um
clock insertion delay                at most 350 ps      planned tree
feedthrough delay                    at most 200 ps      one column
static IR drop per rail              at most 2%          M8 and M9 mesh
SLVT cells                           at most 25%         only where LVT
                                                         misses timing
===================================  ==================  =================

The testbench prints ``FIGURE throughput_gbps`` and ``FIGURE
latency_cycles`` from its sustained workload. Throughput counts every bit
cell of a write word whose ``tc_valid``, and whose code where valid,
matched the model, over a window of whole cycles without a gap in
``wr_valid``.

13. The 1.1 GHz grade
=====================

13.1 What the grade is
----------------------

The SoC sets the compute clock of each instance by zone. The 1.1 GHz grade
is the same block with ``cclk`` at 909 ps in the functional mode: the same
RTL and testbench, outline, pins, macros and SoC slot, and every other
figure of this specification. At 909 ps the four bit cells a cycle carry
4.4 Gb/s. The SRAM power estimates scale with the clock, to 4.4 mW a ring
macro and 3.3 mW a table macro. The grade builds with ``GRADE=1100`` into
its own build folder, with its own mode constraints, sign-off
configuration and design description, and with the settings of
``flow/settings_1100.tcl`` over those of the 1.0 GHz block.

13.2 Budget at 909 ps
---------------------

The release-3 block (1.0 GHz, +30.3 ps of ``cclk`` setup at SS) was timed
at 909 ps with its extracted SS parasitics and the constraints of the
grade (run budget-1, runs/grade_1100.rst). 539 endpoints fail, the worst
by 60.7 ps, 17.6 ns in total. Grouped by unit, the failing paths are:

==========================================================  =====  ======  ==========
Paths (start to end)                                        Ends   Worst   Skew
                                                                   (ps)    against
                                                                           (ps, mean)
==========================================================  =====  ======  ==========
lane 3 ``table_half`` to ``shift_s5`` (18 cells)            3      -60.7   68.6
lane 0 ``taps2_s3`` to the sum trees of lanes 0 to 3        170    -50.5   62 to 68
lane 0 ``taps2_s3`` to ``zero_count_s4`` of lanes 0, 2, 3   8      -52.9   53 to 79
LMS step (``update_step``, ``update_sign2``) to the         328    -38.6   60.7
weight registers behind their clock gates
lane 2 ``table_half`` to the LMS ``write_coef``             16     -38.8   41.2
the rest (lane 1 taps, zero counts to ATI, sums to shift)   14     -30.8   35 to 57
==========================================================  =====  ======  ==========

Every one of the 539 failing paths has 25 to 94 ps of clock skew against
it (launch clock later than capture clock, 61.3 ps on average). The data
paths themselves fit: with the skew against each path taken away, the
worst of them has +0.4 ps at 909 ps. The 61 ps that the grade needs are
therefore the skew of the compute clock tree on these paths:

* The register tree of release-3 spread its register arrivals over
  71.0 ps at SS (226 to 298 ps) when it was built. Its eight third-level
  buffers drive 9 to 22 leaf buffers each; the most heavily loaded one
  (78 fF on the extracted block) makes its leaves 23 to 30 ps slower than
  those of its neighbours, and the launch registers of the worst lane
  paths hang under it.
* The weight registers sit behind 80 clock gates on a branch of their own
  whose latency the tree builder estimates but does not measure; they are
  clocked 60.7 ps on average, and up to 93.8 ps, ahead of the LMS registers
  that launch into them.
* The lane registers mix over the east of the core instead of standing in
  their stripes (section 8.2), so that lane 0's track bits reach the sum
  trees of all four lanes from the far end of the tree.

The levers, in the order of their expected gain, and what the runs of
runs/grade_1100.rst made of them:

1. The tree. Placement with ideal clocks met 909 ps within 3 ps on the
   grade's own netlist (run grade-1), so what the tree loses decides the
   grade. Smaller leaf clusters (12 sinks within 30 um, against 20 within
   40 um) narrowed the spread of register arrivals by 12 ps and gained
   19 ps at the clock tree stage, but after global route and repair both
   trees ended within 3 ps of each other (runs grt-e1 and grt-e2), and the
   smaller clusters cost 32 um2 of clock buffers. Hanging the launch
   registers of the failing classes one leaf buffer higher made the tree
   worse (run cts-e3). The grade keeps the tree of the 1.0 GHz block,
   but for the leaf moves of section 10, made for the port skew and not
   for these paths.
2. Threshold voltage. Repair swaps threshold voltage where a path needs
   it (730 swaps against 152 upsizings in the repair after global route
   of release-g1). A limit on the growth that setup repair may cause,
   which would leave it only such swaps, ends the repair in an error in
   this flow (run release-g1), so the grade has none.
3. Placement of the lanes in their stripes: not built (section 8.2).

Global route then met 909 ps on ``cclk`` with +2.9 ps before detailed
routing, which at 1.0 GHz added 19.5 ps (release-3: +15.7 ps after global
route, +35.2 ps routed). Area, not the clock, proved the narrow margin:
the growth over release-3 lies all in buffers, and the grade lets hold
repair use the kit's hold buffers (section 13.3).

13.3 Area
---------

The outline is fixed, so the cells may grow only within the utilization
band of 53.5% to 54.5%. Release-3 stands at 53.96%. The hold repair of
the clock tree stage sets most of the spread between builds: release-6
ended at 53.33%, under the band, and its ECO stage repaired hold to 20 ps
instead of 10 (409 buffers, 108 um2, to 53.85%, release-7), while the
repaired reset RTL fills 53.9% of the core at global route (release-8),
so both blocks again repair hold to 10 ps in the ECO stage. At 909 ps the trials
ended global route at 54.5% to 54.7%, with the logic and flop area of
release-3 to within 2 um2: timing-driven global placement buffered
102 um2 more (0.5% of the core), and about 2,700 hold buffers went in at
the clock tree stage (3,043 in release-3). With the kit's hold buffers HB1xp67 to HB4xp67 open to hold repair,
global route ended at 54.4% (run grt-x2).
