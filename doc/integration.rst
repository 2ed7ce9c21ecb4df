.. ===========================================================================
.. integration.rst    Pangani-WPC notes for chip integration
.. ===========================================================================

==================================
Pangani-WPC integration notes
==================================

1. The block in the SoC
=======================

``pangani_wpc`` is the write precompensation and ATI estimator of one
actuator. It takes write data from the write PHY, readback errors from the
read channel and two neighbor-track images from the buffer manager, and it
returns a timing code for each transition to the write PHY 6 cycles after
its word. Firmware reaches it over AHB-Lite on the fabric clock. The SoC
places two instances abutted north-south, one per actuator. The ports,
registers and commands are those of the interface specification, and these
notes give the rules that the SoC, the buffer manager and the firmware must
follow around it.

2. Abutted pair
===============

2.1 Pins and feedthrough
------------------------

Each south AHB pin (``s_*``) repeats at the same x position as its north
twin (``n_*``), so the north pins of the lower instance meet the south pins
of the upper one without routing. The SoC connects only the south pins of
the lower instance. The upper instance takes its clock, reset and requests
through the lower one, and its response, merged into the response of the
lower one, leaves at the south pins of the pair.

The request ports, ``s_hclk`` and ``s_hresetn`` pass through the block
buffered but without a register. The clock feedthrough and the request
feedthroughs are matched chains (same cells, stage count, layer and length,
in one column), so the request timing seen by the upper instance equals
that of a single instance within 20 ps. The clock of the upper instance is
therefore later than that of the lower one by the feedthrough delay, at
most 200 ps. The SoC balances the pair with this in view. A fabric reset
reaches both instances, because ``n_hresetn`` is the twin of
``s_hresetn``.

2.2 Address window
------------------

``s_hsel`` selects the pair, and ``s_haddr[12]`` selects the instance. An
instance owns the transfers with ``s_haddr[12]`` equal to its ``id_strap``,
which is a static input on the west edge. The SoC ties ``id_strap`` to 0 on
one instance and to 1 on the other, which gives each instance a 4 KB window
of the 8 KB pair. The strap is on the west edge because a south pin of the
upper instance would face the north edge of the lower one.

2.3 Ties at the top
-------------------

The north response inputs of the upper instance have no instance above
them. The SoC ties them as listed in the table below, and leaves the north
request outputs of the upper instance open.

===============  ======
Port             Tie
===============  ======
``n_hreadyout``  1
``n_hresp``      0
``n_hrdata``     0
``n_irq``        0
===============  ======

2.4 Outline and abutment
------------------------

The block is a rectangle of 209.52 x 105.84 um, with the core 2.16 um
inside the die edge on every side. Both instances are placed in the same
orientation (R0), the upper one exactly 105.84 um above the lower one and
at the same x, so that their die edges touch. Mirrored or rotated placement
is not allowed, because the AHB pins and the M9 straps would no longer
line up. The table below gives the pin positions that the abutment relies
on. Every pin is 0.5 um deep into the die.

==================  =====  ========  ===========================  ========
Pins                Layer  Width     Centre                       Pitch
==================  =====  ========  ===========================  ========
``s_*`` (45)        M5     0.024 um  y = 0.25 um                  0.432 um
``n_*`` (45)        M5     0.024 um  y = 105.59 um                0.432 um
VSS straps (10)     M9     1.6 um    x = 6.16 um + k x 21.6 um    21.6 um
VDD straps (10)     M9     1.6 um    x = 9.36 um + k x 21.6 um    21.6 um
==================  =====  ========  ===========================  ========

The south pins run from x = 136.812 um (``s_hclk``) to x = 175.260 um
(``s_irq``), and each north pin has exactly the x of its south twin. The
M9 straps run from y = 2.151 um to y = 103.689 um, so the straps of the
two instances do not touch, and the SoC mesh joins each instance on its
own. The pin order view lists every port with its edge, layer, centre and
width, and the supply pins with their boxes.

3. Write PHY and read channel
=============================

The write PHY drives one word of four NRZ bit cells per cycle, with
``wr_nrz[0]`` first in time. ``wr_valid`` marks a valid word, and
``wr_sos`` marks the first word of a sector. A cycle with ``wr_valid`` low
is a gap and gives nothing. The code of bit cell ``i`` leaves on lane ``i``
of ``tc_code``, with ``tc_valid[i]``, exactly 6 cycles after its word.

During a verify read the write PHY replays the words of the sector with
``wr_valid`` high, and the read channel raises ``rb_valid`` in the same
cycles. The four timing errors on ``rb_err`` belong to the ``wr_nrz`` word
of the same cycle. The SoC aligns the read channel output to the replayed
words before the block. A verify word gives no code and no ATI term.
``rb_valid`` in a gap is ignored.

The neighbor bits of each valid word, write or verify, are taken at the
bit count of that word since the last ``TRACK_START``. A verify pass over
sectors already written therefore starts with its own ``TRACK_START`` and
its own images, streamed from the first verified bit, so that each replayed
word sees the same neighbor bits as when it was written.

4. Track-image stream
=====================

The buffer manager sends the images of tracks n-1 (``ts_tdest`` = 0) and
n-2 (``ts_tdest`` = 1) on one 64-bit stream. Its rules are these.

* The two images go one beat each in turn. One ``ts_tready`` serves both
  rings, and a full ring holds it low, so an image sent in one run would
  starve the other ring.
* Each image starts with the word that holds its first needed bit, which
  lies ``T/2`` bit cells ahead of the first written bit. Firmware writes the
  position of that bit within the word to ``OFFSET``.
* Each image ends with ``ts_tlast`` on its last beat.
* The next image is sent only after its ``TRACK_START`` is done.
* Each word arrives in time for the first write word that needs it, by the
  rule of the interface specification, section 5.2. For the first write
  word of a track these are the first one or two words of each image,
  depending on the offset and ``T``.

A ring holds 512 words, which is 8.2 us of track at the full rate. The
buffer manager can run about 8.1 us ahead of the write, because
``ts_tready`` falls while a ring has fewer than 4 free words.
``ts_tready`` is low during a compute reset, even with ``cclk`` stopped,
and until the first ``TRACK_START`` after it. No beat is therefore lost or
taken into the wrong image at power-up.

5. Clocks and resets
====================

``cclk`` runs at up to 1.0 GHz and is set per instance by zone. It may stop
and restart at another frequency only while the block is idle. Here idle
means that no valid word has been at the pins for at least 64 cycles of
``cclk`` and that ``STATUS.busy`` is low. The 64 cycles cover the
pipeline, the last LMS writes and an ATI publication crossing to the fabric
domain. ``s_hclk`` runs at up to 400 MHz and is
asynchronous to ``cclk``.

``crst_n`` may be asserted at any time, also with ``cclk`` stopped. Its
release is synchronized inside the block and needs ``cclk`` running.
``s_hresetn`` is asserted and released on ``s_hclk`` edges, as AHB-Lite
requires. The first word and the first transfer taken after each release
are given in the interface specification, sections 9.1 and 9.2, and the
state after each reset alone in section 9.3.

Every release up to 1.2 (commit 47fa14b) was built from RTL with faults
at these resets or at a track start, which the RTL of release 1.3
repairs. The
table below lists them.

=============================  ===================================================
Releases                       Fault
=============================  ===================================================
1.0, 1.0.1, grade release-g4   After ``s_hresetn`` alone ``STATUS.ready`` can stay
                               low until the next compute reset, when the period
                               of ``s_hclk`` is more than about 2.6 times that of
                               ``cclk``.
up to 1.1                      A pulse of ``crst_n`` shorter than about one
                               ``s_hclk`` period plus 4 to 6 ``cclk`` cycles can
                               leave ``STATUS.ready`` low until the next, longer
                               compute reset.
up to 1.1                      A second ``TRACK_START`` before the ``ts_tlast`` of
                               an image that the first began to drop forgets the
                               drop, and the retry aligns the rest of the old
                               image as its own.
up to 1.1                      After ``s_hresetn`` with ``cclk`` stopped, an
                               ``ati_lost`` seen before the reset can be set again
                               when ``cclk`` restarts.
up to 1.1                      A fall of ``s_hresetn`` within the setup window of a
                               ``cclk`` edge can leave a table command open until
                               a compute reset, or apply the bank of a ``SWITCH``
                               without its weights.
1.2                            A command whose acknowledge is crossing to the
                               fabric domain when ``crst_n`` falls can end without
                               ``STATUS.error``, so a refused ``TABLE_WRITE`` reads
                               as done.
1.2                            An underrun flag that rises soon after a compute
                               reset (within about 17 ns of the rise of ``crst_n``
                               at 400 MHz, 70 ns at 100 MHz) does not set
                               ``IRQ_STATUS.underrun``.
1.2                            A fall of ``crst_n`` about 0.1 ns before the
                               ``s_hclk`` edge that samples a ``CMD`` write can give
                               an OKAY response to a command that is never posted.
=============================  ===================================================

On those blocks the first fault is avoided by keeping ``s_hclk`` at no less
than 0.385 times ``cclk`` (385 MHz at 1.0 GHz) whenever the fabric reset may
be asserted alone. No use that avoids the others was simulated.

The current RTL takes the other domain's reset as data only at a clock
edge, through a clocked level, and holds the command link from the fall of
``crst_n`` by a line that goes only to the compute end, so it has no least
width of ``crst_n`` and no limit on the ratio of the two clocks (the plan,
sections 5 and 6). Compared with release 1.2, ``STATUS.ready`` can read 1
for up to 3 ``s_hclk`` cycles after ``crst_n`` falls (the interface
specification, section 9.3). A command ends as it did in release 1.2, at
the first ``s_hclk`` edge at which the fabric domain sees its acknowledge.

5.1 Clock insertion delay
-------------------------

The SoC balances its clock to the two instances with the insertion delay
of each tree, from the clock pin to the clock pins of the registers and
SRAMs. The table below gives the earliest and latest sink at each corner,
with the routed parasitics of the final block, as the project's own check
``insertion_delay`` measured them in the 1.0 GHz block's run release-11,
of release 1.3. The SRAM clock pins are timed with the
macros' typical-only models at every corner, so their arrivals rest on an
estimate.

======  ==============================  ==========  ==========
Corner  Clock and sinks                 Earliest    Latest
======  ==============================  ==========  ==========
SS      ``cclk``, 3,167 registers       223.5 ps    293.6 ps
SS      ``cclk``, 12 SRAM pins          243.0 ps    309.4 ps
SS      ``s_hclk``, 1,243 registers     222.8 ps    273.1 ps
TT      ``cclk``, 3,167 registers       171.1 ps    239.7 ps
TT      ``cclk``, 12 SRAM pins          185.0 ps    250.7 ps
TT      ``s_hclk``, 1,243 registers     170.1 ps    208.6 ps
FF      ``cclk``, 3,167 registers       141.6 ps    211.2 ps
FF      ``cclk``, 12 SRAM pins          152.8 ps    219.3 ps
FF      ``s_hclk``, 1,243 registers     141.0 ps    173.5 ps
======  ==============================  ==========  ==========

The Liberty views carry the same trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``cclk`` and ``s_hclk``.

5.2 Feedthrough delays
----------------------

The upper instance of a pair sees its clock, reset and requests through
the lower one. The table below gives the feedthrough delays of the lower
instance, with a ``BUFx4`` driver and a 5 fF load, as the project's own
check ``feedthrough`` measured them in release-11. The clock-to-request match is the
largest difference between the rising ``s_hclk`` to ``n_hclk`` delay and
either edge of any request feedthrough.

======  ==============  ==============  ==============  ===============
Corner  Clock           Worst request   Worst response  Match
======  ==============  ==============  ==============  ===============
SS      116.1 ps        127.3 ps        174.2 ps        16.6 ps
FF       72.0 ps         77.3 ps        101.3 ps        10.8 ps
======  ==============  ==============  ==============  ===============

The limits are 200 ps for every feedthrough and 20 ps for the match.

6. Firmware sequences
=====================

Each command below is posted by a write to ``CMD`` and is done when
``STATUS.busy`` falls. Firmware then checks ``STATUS.error``. A write
refused with an AHB ERROR response changed nothing and is repeated later.
The opcodes, the fields and the refusal rules are in the interface
specification, section 8.

6.1 Bring-up
------------

1. Start ``s_hclk`` and ``cclk`` and release ``s_hresetn`` and ``crst_n``.
2. Wait for ``STATUS.ready``, and read ``ID`` to learn the tap count ``T``.
3. Write ``IRQ_ENABLE`` and ``ATI_THRESHOLD``.
4. Load both banks of the table, one ``TABLE_WRITE`` per entry and bank
   with its value in ``CMD_DATA``. Bank 0 can be written although it is
   active, because LMS is off after reset.
5. Write the shadow weights ``W1``, ``W2``, ``V1`` and ``V2``.
6. Write ``CTRL`` with the LMS enables and steps, and post ``CONFIG``.
7. Start the first track (section 6.2). Because the active weights are 0
   after a compute reset, the track start is followed by a ``SWITCH`` with
   the commit flag.

6.2 Track start
---------------

1. Wait until the previous track has been written, or has been aborted.
2. Post ``ATI_FLUSH`` if the total of the last sector is wanted now.
   Otherwise it is published at the first ``wr_sos`` word of the next
   track.
3. Write ``OFFSET`` with the bit positions of both images.
4. Post ``TRACK_START``. Its discard flags are clear in normal operation.
5. Let the buffer manager send the two images.
6. Post a ``SWITCH`` if the bank or the weights change with this track
   (sections 6.3 and 6.4).
7. Let the write PHY start the track with a ``wr_sos`` word.

The ``SWITCH`` comes after ``TRACK_START``, because it keeps
``STATUS.busy`` high until it applies and no command is accepted until
then.

An aborted write needs no special step. ``TRACK_START`` drops the rest of
an image that has not reached its ``ts_tlast``, and the retry starts on
fresh words.

6.3 Bank load and switch
------------------------

1. Read ``STATUS.bank``. The other bank is free.
2. Load the free bank with ``TABLE_WRITE``. This is allowed with LMS on,
   because LMS writes only the active bank.
3. Post ``SWITCH`` with the bank flag and the new bank, and with the commit
   flag if new weights go with it.
4. Wait for ``STATUS.busy`` to fall. The switch applies at the next valid
   ``wr_sos`` word, which sees the new bank, as does every later word.
   Until then the block refuses other commands and writes to the command
   registers and shadow weights.

How early a ``SWITCH`` must be posted to apply at a given sector is stated
in the interface specification, section 8.

6.4 Weight commit
-----------------

1. Write the shadow weights while ``STATUS.busy`` is low.
2. Post ``SWITCH`` with the commit flag and the bank flag clear.
3. Wait for ``STATUS.busy`` to fall. All ``4T`` active weights take the
   shadow values at the next valid ``wr_sos`` word.

A commit replaces the weights that LMS has adapted. To keep them, read them
first with ``WEIGHT_READ`` and write them into the shadow weights.

6.5 ATI threshold and totals
----------------------------

Write ``ATI_THRESHOLD`` and set ``IRQ_ENABLE.ati_over``. A published total
greater than the threshold sets ``IRQ_STATUS.ati_over`` and raises
``s_irq``. The reset value 0xFFFFFFFF disables it, because a saturated
total equals it. On the interrupt, read ``ATI_TOTAL`` and ``ATI_COUNT`` and
clear the bit by writing 1 to it. ``ATI_COUNT`` steps once per
publication and tells firmware how many totals were published since its
last read. ``IRQ_STATUS.ati_lost`` marks a total lost to an ``ATI_FLUSH``
posted next to a ``wr_sos`` word.

6.6 Recovery after a reset
--------------------------

After a compute reset alone, shown by ``IRQ_STATUS.compute_reset``, the
compute domain has bank 0, zero active weights, LMS off, empty rings and no
track. The table and all fabric registers are kept.

1. Wait for ``STATUS.ready``.
2. Read ``STATUS`` bits 3 to 5 (bank, ``lms_en``, ``lms_w_en``).
3. Post ``CONFIG`` to bring the kept ``CTRL`` into the compute domain.
4. Post ``TRACK_START`` with the discard flag set for each ring whose image
   the reset cut short. The buffer manager knows which images were cut.
5. Post ``SWITCH`` with the commit flag, and with the bank flag if bank 1
   was in use, so that weights and bank are restored at the first
   ``wr_sos`` word.
6. Clear ``IRQ_STATUS.compute_reset``.

After a fabric reset alone the registers, ``IRQ_STATUS`` and
``IRQ_ENABLE`` hold their reset values and the shadow weights keep theirs,
while the compute domain goes on with its bank, weights and LMS settings.
A command open at the reset was dropped, and a pending ``SWITCH`` was
either cancelled or applied in full, as the interface specification,
section 9.3, gives for the time of the reset against its ``wr_sos`` word.

1. Wait for ``STATUS.ready``. It rises only once ``cclk`` runs.
2. Read ``STATUS`` bits 3 to 5 to learn the bank and the LMS enables still
   in force.
3. Write ``CTRL`` and post ``CONFIG`` between sectors. Write ``OFFSET``,
   ``ATI_THRESHOLD`` and ``IRQ_ENABLE`` again.
4. The shadow weights are kept. Read the active weights with
   ``WEIGHT_READ`` before a commit if LMS may have adapted them.
5. Post again the command that was open at the reset.
6. Start the next track with ``TRACK_START`` as usual, with a discard flag
   set only for an image that was cut short.

7. Port budgets
===============

The budgets are taken at the block's registers against the mean clock
arrival there. All ports are characterized with a ``BUFx4`` driver and a
5 fF load. The table below lists the delays that the SoC may use, given as
the earliest and latest arrival after the clock edge at the pin, and the
pin-to-pin delays of the feedthrough in both directions.

=============  =================================  ======  ====================  ===========================
Group          Ports                              Clock   Budget                Note
=============  =================================  ======  ====================  ===========================
write data     ``wr_valid``, ``wr_sos``,          cclk    input 0 to 0.45 ns
               ``wr_nrz``
readback       ``rb_valid``, ``rb_err``           cclk    input 0 to 0.50 ns
stream         ``ts_tdata``, ``ts_tvalid``,       cclk    input 0 to 0.55 ns    from the buffer manager
               ``ts_tlast``, ``ts_tdest``                                       across the die
stream ready   ``ts_tready``                      cclk    output 0 to 0.55 ns   registered, returns across
                                                                                the die
timing codes   ``tc_code``, ``tc_valid``          cclk    output 0 to 0.40 ns
AHB request    ``s_hresetn``, ``s_hsel``,         s_hclk  input 0 to 1.1 ns     the block is timed from
               ``s_haddr``, ``s_htrans``,                                       -0.02 to 1.12 ns for the
               ``s_hwrite``, ``s_hsize``,                                       upper instance
               ``s_hwdata``, ``s_hready``
AHB response   ``s_hrdata``, ``s_hreadyout``,     s_hclk  output 0 to 1.0 ns    the response of the block
               ``s_hresp``, ``s_irq``                                           itself is timed at 1.4 ns
northward      ``s_*`` requests, ``s_hclk`` and           at most 200 ps        clock and requests matched
               ``s_hresetn`` to ``n_*``                                         within 20 ps at SS and FF
southward      ``n_hrdata``, ``n_hreadyout``,             at most 200 ps
               ``n_hresp``, ``n_irq`` to
               ``s_*``
reset          ``crst_n``                         none                          asserted asynchronously
strap          ``id_strap``                       none    static
test           ``test_mode``, ``scan_en``,        both    shift mode, 10 ns
               ``scan_in``, ``scan_out``
=============  =================================  ======  ====================  ===========================

Every ``n_`` output is driven by a ``BUFx4`` or stronger, which is the
driver that the constraints of the upper instance assume. The insertion
delay of both clock trees is at most 350 ps.

8. Power and IR drop
====================

The power pins are the M9 straps of the block, VDD and VSS, at the same x
in each instance (section 2.4). The SoC connects its mesh to them. The
block holds static IR drop under 2% of 0.7 V per rail, measured from these
pins. In a hierarchy the limit is shared out between the levels, because
their drops add. The SoC grid must therefore keep its own drop to the M9
pins within what is left after the block's share.

The table below gives the figures of the sign-off command in release-11,
the 1.0 GHz block of release 1.3, on the sustained workload (``test=workload``, 15.4 us of traffic at 4.0 Gb/s) at the typical
corner, with the routed parasitics.

==========================  ==========  ===================================
Figure                      Value       Basis
==========================  ==========  ===================================
Total power                 81.0 mW     cells and SRAMs
Standard cells              19.7 mW     clock tree, registers and logic
SRAMs, models               33.3 mW     estimate, typical-only SRAM models
SRAMs, added                28.0 mW     estimate, 4 mW and 3 mW a macro
Leakage                     1.1 mW      typical corner, in the above
VDD drop, worst             11.9 mV     1.70% of 0.7 V, lane 1 table macro
VSS rise, worst             12.4 mV     1.78% of 0.7 V, lane 2 table macro
==========================  ==========  ===================================

The block therefore takes up to 1.78 of the 2% per rail, and about 0.22%
(1.5 mV) is left for the SoC grid down to the M9 pins if the chain is held
to 2% end to end. The SRAM figures are estimates, because the macros have
typical-only models without characterized power. The specification adds
4 mW for each ring macro and 3 mW for each table macro to the power that
the models give under the workload. The IR report view repeats the analysis
rail by rail on the same basis and shows where the worst drop lies. It
names the database and run that it came from, and the sign-off command's
figures above remain the signed-off ones.

The IR report of release-11 reads up to 0.3 mV under the sign-off command,
as the table below shows. Its worst points on both rails lie at the supply
nodes of the lane table SRAMs, where the sign-off command also finds them,
and the worst standard cells, both filler cells, read 11.0 mV (VDD) and
11.3 mV (VSS). Its standard cells draw 24.8 mW against the 19.7 mW of the
sign-off command, because its activity comes from a zero-delay gate-level
simulation of 2,048 cycles. The IR report of release 1.0 read 18.7 mV and
19.5 mV, because its solver session counted each SRAM's model power twice;
release 1.0.1 corrected it (the run records, release-2 and release-3).

======  ===================  =====================  ======================
Rail    Sign-off command     IR report, worst       IR report, worst SRAM
======  ===================  =====================  ======================
VDD     11.9 mV (1.70%)      11.7 mV (1.68%), SRAM  11.7 mV (1.68%)
VSS     12.4 mV (1.78%)      12.2 mV (1.74%), SRAM  12.2 mV (1.74%)
======  ===================  =====================  ======================

9. Scan
=======

Each instance has eight scan chains on its own west pins. None passes
through the feedthrough. The table below gives the chains of the final
block of release-11, stitched by location during placement.

======  ==========================================  ==========  ==========================
Chains  Ports                                       Clock       Flops
======  ==========================================  ==========  ==========================
0 to 5  ``scan_in[5:0]``, ``scan_out[5:0]``         ``cclk``    526, 526, 526, 526, 526, 527
6, 7    ``scan_in[7:6]``, ``scan_out[7:6]``         ``s_hclk``  615, 616
======  ==========================================  ==========  ==========================

The scan flops have only an inverted output, so each chain inverts along
its length.

Shift runs at up to 100 MHz on both clocks with ``test_mode`` and
``scan_en`` high. ``test_mode`` lets ``crst_n`` and ``s_hresetn`` reset
the block directly, past the reset synchronizers, and holds the memory
enables low. In functional use ``test_mode``, ``scan_en`` and ``scan_in``
are tied low.

The block contains 161 integrated clock gates (``ICGx2``): one for each of
the 80 active weight registers on ``cclk``, one for each of the 80 shadow
weights and one for ``CMD_DATA`` on ``s_hclk``. Their test enable is
``scan_en``, which opens every gate during shift.

10. Hand-off views
==================

``make views`` builds the views of the finished block from its final
database into ``build/pangani_wpc/views/``, and ``make signoff`` builds
them as part of the sign-off run. The table below lists them. The file
``MANIFEST`` in the same folder gives each file with its corner or mode
and its checksum, and the checksum of the database that the views came
from.

=============================  =================  ==================================
View                           Corner or mode     Use at the top
=============================  =================  ==================================
``pangani_wpc.gds``            all                layout for the SoC stream-out
``pangani_wpc.lef``            all                abstract for placement and routing
``pangani_wpc.v``              all                netlist, flat, without physical cells
``pangani_wpc_pins.rpt``       all                pin order and supply pins
``pangani_wpc_func.sdc``       func               block constraints in functional mode
``pangani_wpc_shift.sdc``      shift              block constraints in scan shift
``pangani_wpc_<C>.spef``       SS, TT, FF         routed parasitics
``pangani_wpc_<C>.lib``        SS, TT, FF         late paths: ``read_liberty -max``
``pangani_wpc_<C>_early.lib``  SS, TT, FF         early paths: ``read_liberty -min``
``pangani_wpc_ir.rpt``         TT, func           static IR drop of each rail
=============================  =================  ==================================

10.1 Timing models
------------------

Each corner's Liberty views come from an OpenROAD session with only that
corner's libraries loaded, so that no view takes another corner's delays.
Setup at the top is timed with the late view of the slow corner (SS), and
hold with the early view of the fast corner (FF). TT serves power and
typical checks. The early view's library is named ``pangani_wpc_<C>_early``.

The late view holds the block's arcs as ``write_timing_model`` writes them,
from the longest path to each output. The early view differs only in its
output arcs. They are taken at the minimum pin capacitances of the kit's
cells and, where registers of unequal depth reach one output, from the
register of the shortest path, so that hold at the top is timed on the
block's shortest paths. Both views are written without the driving cells
of the block's constraints, because the top adds its own drivers. The
clock feedthrough is one combinational arc from ``s_hclk`` to ``n_hclk``,
which the top times as a clock path.

The output tables are indexed by the load on the pin. The table below
gives the range that each covers. Outside it the top extrapolates. The
input setup and hold constraints are single values, taken with an ideal
edge at the pin, so the top's own driver and wire delay to the pin come
on top of them.

========================================================  ===================
Outputs                                                   Load range
========================================================  ===================
``n_*`` requests, ``n_hclk``, ``n_hresetn``               5.76 to 368.64 fF
``s_hrdata``, ``s_hreadyout``, ``s_hresp``, ``s_irq``     2.88 to 184.32 fF
``tc_code``, ``tc_valid``, ``ts_tready``                  2.88 to 184.32 fF
``scan_out``                                              1.44 to 92.16 fF
========================================================  ===================

The project's own check ``liberty_agreement`` compares each view with the
routed block's own port timing, with the block's drivers and loads on both
sides, at each corner, on every port path, setup and hold. It holds them to
within 10 ps.

10.2 Constraints and parasitics
-------------------------------

The two SDC files are written from the final block with its extracted
parasitics. Their port delays refer to the mean clock arrival at the
block's registers (section 7), which is why they name a register clock pin
as the reference of each budget. The SPEF of each corner comes from the
same extraction rules, and the rules of the kit have one set of values,
so the three files differ only in name.

10.3 IR report
--------------

The IR report gives the static drop of VDD and of VSS at the typical
corner on the sustained workload. The activity comes from a zero-delay
gate-level simulation of the final netlist over 2,048 cycles of the
testbench's workload run, so glitch power is not in it. The SRAMs take
their model power plus the specification's figures, and the block's M9
straps are the sources, with the SoC mesh above them taken as ideal.
Each rail is solved from a file of every instance's power, in a session
that reads only the LEFs and the database, because with timing libraries
loaded the solver adds its own power estimate to the power that it is
given. It lists the worst drop of each rail with its place, and marks the figures
that rest on the SRAM estimates. It is a view for integration with no pass
or fail of its own. The drop maps of the release run are committed beside
the run records.

11. The 1.1 GHz grade
=====================

The grade (the specification, section 13) has the outline, pins, macros
and SoC slot of the 1.0 GHz block; its pin order report must equal that of
release 1.0.1 in every line but the database hash, and its build compares
them. Its views are those of section 10, built into
``build/pangani_wpc_1100/views/`` with the same names, and its mode
constraints time ``cclk`` at 909 ps.

=============================  ==========================================
Zone clock (``cclk``)          Views
=============================  ==========================================
up to 1.0 GHz                  release 1.3 (``build/pangani_wpc/``)
above 1.0 GHz, up to 1.1 GHz   release 1.3, the grade (``build/pangani_wpc_1100/``)
=============================  ==========================================

The grade's figures below are those of its run release-g10, of release
1.3, whose ``--record`` run gave ``SIGNOFF PASS pangani_wpc_1100:
28 passed`` with every project script passing, and whose run under the
release bars gave ``SIGNOFF PASS pangani_wpc_1100: 29 passed`` (the
README, sections "Status" and "Releases"). Its functional constraints differ from the 1.0 GHz
block's in one bound, that of ``scan_en`` into ``hclk``, which counts from
the launching edge.

The clock insertion delay of the grade, earliest and latest sink, with
the routed parasitics, by the project's own check ``insertion_delay``:

======  ==============================  ==========  ==========
Corner  Clock and sinks                 Earliest    Latest
======  ==============================  ==========  ==========
SS      ``cclk``, 3,167 registers       235.6 ps    289.4 ps
SS      ``cclk``, 12 SRAM pins          264.8 ps    296.8 ps
SS      ``s_hclk``, 1,243 registers     234.8 ps    279.7 ps
TT      ``cclk``, 3,167 registers       182.0 ps    226.8 ps
TT      ``cclk``, 12 SRAM pins          201.3 ps    229.4 ps
TT      ``s_hclk``, 1,243 registers     179.7 ps    212.7 ps
FF      ``cclk``, 3,167 registers       152.4 ps    193.0 ps
FF      ``cclk``, 12 SRAM pins          165.9 ps    192.1 ps
FF      ``s_hclk``, 1,243 registers     149.8 ps    176.1 ps
======  ==============================  ==========  ==========

The latest ``cclk`` register is ``u_core.u_lms.update_sign2[0]`` at SS
and ``u_core.lane_slice[0].u_lane.table_half[10]`` at TT and FF; the port
skew of ``cclk`` that the sign-off command measured is 30.0 ps. The
feedthrough delays at SS are 112.9 ps (clock), 125.1 ps (worst request)
and 177.1 ps (worst response), with a match of 16.7 ps; at FF 69.8, 75.8
and 102.3 ps, match 11.0 ps (``feedthrough``).

Power and IR drop at 1.1 GHz, by the sign-off command on the sustained
workload at 909 ps (``test=workload``, 14.1 us) at the typical corner,
with the SRAM estimates of the grade's limits (4.4 mW for each ring
macro and 3.3 mW for each table macro, added to the model power):

==========================  ==========  ===================================
Figure                      Value       Basis
==========================  ==========  ===================================
Total power                 89.2 mW     cells and SRAMs
Standard cells              21.8 mW     clock tree, registers and logic
SRAMs                       67.4 mW     estimate: models and added figures
Leakage                     1.1 mW      typical corner, in the above
VDD drop, worst             13.1 mV     1.87% of 0.7 V, lane 1 table macro
VSS rise, worst             13.7 mV     1.95% of 0.7 V, lane 2 table macro
==========================  ==========  ===================================

The block therefore takes up to 1.95 of the 2% per rail at 1.1 GHz, and
leaves the SoC grid about 0.05% (0.3 mV) if the chain is held to 2% end
to end. The grade's IR report view (``pangani_wpc_ir.rpt``, section
10.3) of the same build reads 12.91 mV (1.84%) on VDD and 13.37 mV
(1.91%) on VSS, with 95.2 mW in all: its standard cells draw 27.8 mW
against the sign-off command's 21.8 mW, from the zero-delay gate-level
activity of 2,048 cycles, as in release 1.0.1.

The Liberty views of the grade index their output tables over the same
loads as those of section 10.1, in all six files (the late and early
view at SS, TT and FF): 5.76 to 368.64 fF for the ``n_*`` outputs,
2.88 to 184.32 fF for ``s_hrdata``, ``s_hreadyout``, ``s_hresp``,
``s_irq``, ``tc_code``, ``tc_valid`` and ``ts_tready``, and 1.44 to
92.16 fF for ``scan_out``, as read by ``runs/scripts/lib_load_ranges.py``.
