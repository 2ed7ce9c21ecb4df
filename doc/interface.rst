.. ===========================================================================
.. interface.rst    Pangani-WPC ports, registers and behaviour at the pins
.. ===========================================================================

==================================
Pangani-WPC interface
==================================

1. Scope
========

This document gives everything that is seen at the ports of
``pangani_wpc``: the ports, the pipeline timing, the formats, the register
map, the posted commands, and the outcome of every collision between
requests. A testbench and a reference model can be written from it alone.
``T`` is the tap count, a parameter of the design (default 20, legal 12 to
20, even). The cycle in which a word is at the pins is called cycle 0 of
that word. Edge ``n`` is the ``n``-th rising ``cclk`` edge after cycle 0
begins, so the port registers take the word at edge 1.

2. Ports
========

2.1 Compute domain
------------------

All compute ports are sampled or driven on the rising edge of ``cclk``.

===================  =====  ======  ============================================
Port                 Dir    Width   Function
===================  =====  ======  ============================================
``cclk``             in     1       compute clock, 1.0 GHz
``crst_n``           in     1       compute reset, asynchronous assert, low
``wr_valid``         in     1       write word valid
``wr_sos``           in     1       first word of a sector (qualified by
                                    ``wr_valid``)
``wr_nrz``           in     4       NRZ bit cells, bit 0 first in time
``rb_valid``         in     1       verify word: readback errors valid
``rb_err``           in     32      four signed 8-bit timing errors, lane ``i``
                                    in bits ``8i+7:8i``, unit 2^-7 cell
``ts_tdata``         in     64      track-image beat, bit 0 first in time
``ts_tvalid``        in     1       beat valid
``ts_tlast``         in     1       last beat of a track image
``ts_tdest``         in     1       ring select: 0 track n-1, 1 track n-2
``ts_tready``        out    1       beat accepted when high with
                                    ``ts_tvalid``
``tc_code``          out    24      four signed 6-bit timing codes, lane ``i``
                                    in bits ``6i+5:6i``, unit 2^-5 cell
``tc_valid``         out    4       code of lane ``i`` valid
``id_strap``         in     1       address window select, static
===================  =====  ======  ============================================

2.2 Fabric domain and feedthrough
---------------------------------

The south ports form an AHB-Lite slave port on ``s_hclk``. Each south
request port is buffered, without a register, to its north twin, and the
north response ports are merged into the south response.

====================  =====  ======  ===========================================
Port                  Dir    Width   Function
====================  =====  ======  ===========================================
``s_hclk``            in     1       fabric clock, 400 MHz
``s_hresetn``         in     1       fabric reset, low, released on an ``hclk``
                                     edge
``s_hsel``            in     1       slave select of the abutted pair
``s_haddr``           in     13      byte address; bit 12 selects the instance
``s_htrans``          in     2       transfer type
``s_hwrite``          in     1       write
``s_hsize``           in     3       transfer size; only 2 (word) is served
``s_hwdata``          in     32      write data
``s_hready``          in     1       previous transfer done
``s_hrdata``          out    32      read data
``s_hreadyout``       out    1       transfer done
``s_hresp``           out    1       error response
``s_irq``             out    1       interrupt, high level
``n_hclk`` to         out            twin of each south request port above,
``n_hready``                         ``s_hclk`` and ``s_hresetn`` included
``n_hrdata``          in     32      response of the instance above
``n_hreadyout``       in     1       response of the instance above
``n_hresp``           in     1       response of the instance above
``n_irq``             in     1       interrupt of the instance above
====================  =====  ======  ===========================================

2.3 Test
--------

=============  =====  ======  ==================================================
Port           Dir    Width   Function
=============  =====  ======  ==================================================
``test_mode``  in     1       reset synchronizers bypassed, memories disabled
``scan_en``    in     1       scan shift enable, also opens every clock gate
``scan_in``    in     8       chain inputs, chains 0 to 5 on ``cclk``, 6 and 7
                              on ``s_hclk``
``scan_out``   out    8       chain outputs
=============  =====  ======  ==================================================

In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are tied low.

3. Write path
=============

3.1 Bit cells and transitions
-----------------------------

A word is valid when ``wr_valid`` is high. A valid word with ``rb_valid``
low is a write word, and a valid word with ``rb_valid`` high is a verify
word. A word with ``wr_valid`` low is a gap and gives nothing. Write bit
``k`` of a track is bit cell ``i`` of the valid word ``n`` counted from the
track start (section 5.4), ``k = 4n + i``. Lane ``i`` serves bit cell ``i``
of every word.

Bit cell ``k`` holds a transition when ``b[k] != b[k-1]``. For bit cell 0,
``b[k-1]`` is bit 3 of the last valid word, whatever gaps lie between, and
``b[k-2]`` is bit 2 of that word (bit 3 for bit cell 1). After a compute
reset both are 0. The history is kept across a track start. The count
``k`` runs over verify words too, so a verify pass starts with its own
``TRACK_START`` and the images of the sectors that it verifies.

The lookahead bit ``b[k+1]`` of bit cell 3 is bit 0 of the word in the next
cycle if that word is valid. Otherwise it is ``b[k]``, because a gap repeats
the last valid bit.

3.2 Neighbor bits
-----------------

``p1`` is track n-1 and ``p2`` is track n-2. Each is taken from its ring
(section 5) after alignment: ``p[k]`` is image bit ``offset + k + T/2``,
where image bit ``64w + j`` is ``ts_tdata[j]`` of the ``w``-th beat of the
image (from 0) and ``offset`` is the ring's 6-bit offset. So the image
starts ``T/2`` bit cells ahead of the first written bit.

3.3 Table index and terms
-------------------------

The 7-bit table index of bit cell ``k`` is, from the most significant bit,
``{b[k-2], b[k-1], b[k], b[k+1], p1[k-1], p1[k], p1[k+1]}``.

With ``s(1) = +1`` and ``s(0) = -1`` the shift sum and the ATI term are::

    shift = coef[bank][index]
          + sum over t = 0..T-1 of ( w1[t]*s(p1[k-T/2+t]) + w2[t]*s(p2[k-T/2+t]) )
    ati   = max(0, atiw[bank][index]
          + sum over t = 0..T-1 of ( v1[t]*s(p1[k-T/2+t]) + v2[t]*s(p2[k-T/2+t]) ))
    code  = clamp((shift + 64) >>> 7, -32, 31)

``>>>`` is an arithmetic shift on the full-width sum, so the code is the
sum rounded to 2^-5 cell with ties toward plus infinity. The formats are
given in the table below.

===================  ========  ===========================  ==================
Quantity             Width     Unit                         Range handling
===================  ========  ===========================  ==================
``coef``             18 s      2^-12 cell                   saturates (LMS)
``atiw``             14 s      ATI unit                     fixed
``w1``, ``w2``       12 s      2^-12 cell                   saturates (LMS)
``v1``, ``v2``       12 s      ATI unit                     fixed
``code``             6 s       2^-5 cell                    clamped
``rb_err``           8 s       2^-7 cell                    as given
sector total         32 u      ATI unit                     saturates at
                                                            2^32-1
===================  ========  ===========================  ==================

3.4 Codes and latency
---------------------

For every bit cell of a write word that holds a transition, ``tc_valid[i]``
is high and ``tc_code`` lane ``i`` holds its code in cycle 6 of the word,
that is, after edge 6. Every other lane and cycle has ``tc_valid[i]`` low
and the lane's code at 0. The latency is exactly 6 cycles for every code.
Verify words and gaps give no code.

4. ATI estimate
===============

The ATI terms of all transitions of write words are added into the sector
total, which saturates at 2^32-1. Verify words add nothing. The total is
open once a write word has been counted after the last publication, whether
or not that word holds a transition.

An open total is published, and a new total starts at 0, at the next valid
word with ``wr_sos`` (write or verify) or at an ``ATI_FLUSH`` command. A
total that is not open is not published. The total published at a
``wr_sos`` word holds exactly the write words before it. Every write word
is counted in one total only.

``ATI_FLUSH`` closes the total in the cycle in which the command reaches the
compute domain. Its total holds every write word whose cycle 0 ends at
least 3 ``cclk`` cycles before the ``hclk`` edge at which the ``CMD`` write
completes, and no word whose cycle 0 ends later than 2 ``cclk`` cycles
before that edge. The word whose cycle 0 ends in between can fall in either
total. A ``CMD`` write that completes within 2 ``hclk`` plus 3 ``cclk``
cycles after ``STATUS.busy`` fell can find the acknowledge of the previous
command still high. The request then waits for it, and the cut moves later
by up to 1 ``hclk`` plus 3 ``cclk`` cycles.

A published total appears in ``ATI_TOTAL``, ``ATI_COUNT`` steps by one, and
``IRQ_STATUS.ati_over`` is set if the total is greater than
``ATI_THRESHOLD`` as it is at the ``hclk`` edge at which ``ATI_TOTAL`` is
updated. A publication that finds the previous one still crossing to the
fabric domain is lost. It sets ``IRQ_STATUS.ati_lost`` and changes neither
``ATI_TOTAL`` nor ``ATI_COUNT``. Counted from the ``cclk`` edge at which a
total closes, the crossing lasts more than 4 ``hclk`` plus 3 ``cclk``
cycles and at most 6 ``hclk`` plus 5 ``cclk`` cycles. A total that closes
within the shorter time after a published one is always lost, and one that
closes after the longer time is never lost. A sector lasts far longer than
the crossing, so a loss happens only with a flush right next to a
``wr_sos``, or with two ``wr_sos`` words closer than a sector.

5. Track rings
==============

5.1 Stream
----------

A beat is taken at a ``cclk`` edge when ``ts_tvalid`` and ``ts_tready`` are
high. ``ts_tdest`` selects the ring and ``ts_tlast`` marks the last beat of
an image. Each ring holds up to 512 words of one image. ``ts_tready`` comes
from a register and is low while the compute domain is in reset, before the
first ``TRACK_START`` after a compute reset, and while either ring has
fewer than 4 free words. One ``ts_tready`` serves both rings, so the
buffer manager sends the two images one beat each in turn.

5.2 Reads
---------

Ring reads have priority over stream writes, and each track reads one word
in 16 cycles at the full rate. A beat counts from the cycle in which it is
at the pins with ``ts_tvalid`` and ``ts_tready`` high. A beat at the pins
in cycle ``c-8`` or earlier is in time for the word at the pins in cycle
``c``. Word ``w`` of the image is first needed by write word ``n`` when
``(offset + 4n + T + 2) >> 6`` reaches ``w``, and the ring keeps each word
until no later write word needs it.

5.3 Underrun
------------

A word taken fewer than 8 cycles before the first word that needs it may
be late. When a write or verify word needs an image word that has not been
taken in time, ``STATUS.underrun1`` or ``STATUS.underrun2`` is set and
``IRQ_STATUS.underrun`` is set. The codes and ATI terms of that track are
not defined from that word until the next ``TRACK_START``, which clears the
two status flags. LMS updates from that word on leave the coefficients of
the entries they reach and the shift weights undefined until they are
written again.

5.4 Track start
---------------

``TRACK_START`` takes the offsets from ``OFFSET``, empties both rings and
restarts the write bit count at 0 for the next valid word. For each ring,
a drop starts if its current image has not ended (a beat was taken after
the last ``ts_tlast`` or track start and no ``ts_tlast`` has followed), or
if the command's discard flag for that ring is set. A drop takes every beat
up to and including the next one with ``ts_tlast``, and it goes on through
any later ``TRACK_START`` until that beat. Beats after it form the new
image. Firmware sets the discard flag when a compute reset cut an image
short, because after a reset the block has no record of it. The buffer
manager sends a new image only after its ``TRACK_START`` is done.

The block is idle after at least 64 ``cclk`` cycles without a valid word
and with ``STATUS.busy`` low. ``cclk`` may stop, or restart at another
frequency, only while the block is idle.

6. Table, weights and LMS
=========================

6.1 Table
---------

Each lane has its own copy of the 128-entry table in a two-port macro. A
table word holds bank 0 in bits 31:0 and bank 1 in bits 63:32, each as
``{coef[17:0], atiw[13:0]}``. Lane ``i`` looks up copy ``i``. Every LMS
update and every ``TABLE_WRITE`` is written to all four copies alike, so the
copies stay equal. Firmware reads one chosen copy. The active bank selects
the half used by lookups.

6.2 Weights
-----------

The active weights ``w1``, ``w2``, ``v1`` and ``v2`` (``4T`` values) are
compute registers. The shadow weights are fabric registers that firmware
writes. A ``SWITCH`` command with its commit flag copies every shadow
weight to the active set at the next valid word with ``wr_sos``. The same
command can also switch the active bank at that word. Both changes apply
together from that word on, so a sector never mixes two sets. A word in a
gap never applies them.

6.3 LMS
-------

LMS runs on verify words only. The first verify word after a compute reset,
a ``CONFIG`` or a ``TRACK_START``, and every second verify word after it,
is a candidate. The candidate's lane is a pointer that starts at 0 at those
same events and steps by one, modulo 4, at each candidate. The candidate
makes an update when its lane's bit cell holds a transition, with error
``e`` from that lane's byte of ``rb_err``::

    u     = (e << 5) >>> MU          (arithmetic shift, low bits dropped)
    uw    = (e << 5) >>> MU_W
    coef' = sat18(coef - u)          of the entry and bank that the lookup used
    w1[t] = sat12(w1[t] - s(p1[k-T/2+t]) * uw)    for every t
    w2[t] = sat12(w2[t] - s(p2[k-T/2+t]) * uw)    for every t

The coefficient update is made when ``CTRL.lms_en`` was set by the last
``CONFIG``, and the weight update when ``CTRL.lms_w_en`` was. The ATI
weights ``atiw``, ``v1`` and ``v2`` are never adapted. Every update starts
from the value that all earlier updates left, so updates of one entry in
consecutive candidates are chained.

6.4 When changes are seen
-------------------------

The rules below are exact, and the reference model follows them. A word of
cycle ``c`` is the valid word at the pins in cycle ``c``.

=====================================  ==============================================
Change                                 Seen by
=====================================  ==============================================
LMS coefficient update of the word     lookups of words of cycle ``c+4`` and later;
of cycle ``c``                         words of cycles ``c+1`` to ``c+3`` see the
                                       old value. The next update of the entry
                                       still starts from the new value.
LMS weight update of the word of       words of cycle ``c+1`` and later
cycle ``c``
``SWITCH`` applied at the ``wr_sos``   that word and every later word (bank and
word of cycle ``s``                    weights alike)
=====================================  ==============================================

Updates in flight across a switch follow these rules.

* A coefficient update of the word of cycle ``c`` is written to the bank
  that its lookup used. It is dropped when a bank switch applies at a word
  of cycles ``c+1`` to ``c+3``. A ``SWITCH`` to the bank that is already
  active is no bank switch and drops no update.
* A weight commit at the word of cycle ``s`` replaces every active weight,
  so a weight update of any word before ``s`` is lost. Updates of the
  word of cycle ``s`` and later apply to the committed weights.

6.5 Firmware table access
-------------------------

``TABLE_WRITE`` writes one bank half of one entry in all four copies, in a
cycle that LMS leaves free (at least one in two). It is refused with
``STATUS.error`` when its bank is the active bank and the coefficient LMS
is enabled in the compute domain (``STATUS.lms_en``). ``TABLE_READ`` reads one bank half of one entry of the chosen
copy, in a cycle in which that lane makes no lookup. Under a pattern with a
transition in that lane in every cycle it completes only after the burst.
A write to the active bank with LMS off is served, and the cycle from which
lookups see it is not defined, so firmware does so only between tracks.

7. Register map
===============

The block owns transfers with ``s_hsel`` high and ``s_haddr[12]`` equal to
``id_strap``. The offset is ``s_haddr[11:0]``. Only word transfers
(``s_hsize`` = 2) are served. A transfer of another size gets an ERROR
response. A read of an unmapped offset returns 0 and a write to one is
ignored, both with OKAY. A write to a read-only register (``ID``,
``CMD_RESULT``, ``STATUS``, ``ATI_TOTAL`` or ``ATI_COUNT``) is ignored with
OKAY as well. Reserved bits read 0. The table below lists the registers.

==========  ==================  ======  ==========  ===================================
Offset      Name                Access  Reset       Fields
==========  ==================  ======  ==========  ===================================
0x000       ``ID``              RO      see field   [31:16] 0x5750, [15:8] 1, [7:0] T
0x004       ``CTRL``            RW      0           [0] lms_en, [1] lms_w_en,
                                                    [11:8] MU, [15:12] MU_W
0x008       ``OFFSET``          RW      0           [5:0] offset of n-1,
                                                    [13:8] offset of n-2
0x00C       ``ATI_THRESHOLD``   RW      0xFFFFFFFF  [31:0]
0x010       ``CMD``             RW      0           last accepted write in [22:16],
                                                    [14:8] and [6:0], whatever the
                                                    opcode, other bits 0 (section 8)
0x014       ``CMD_DATA``        RW      0           table write data
                                                    {coef[17:0], atiw[13:0]}
0x018       ``CMD_RESULT``      RO      0           result of the last read command
0x01C       ``STATUS``          RO      see text    see below
0x020       ``IRQ_STATUS``      W1C     0           [0] ati_over, [1] ati_lost,
                                                    [2] underrun, [3] compute_reset
0x024       ``IRQ_ENABLE``      RW      0           bits as ``IRQ_STATUS``
0x028       ``ATI_TOTAL``       RO      0           last published total
0x02C       ``ATI_COUNT``       RO      0           [15:0] publications, wrapping
0x100+4t    ``W1[t]``           RW      none        [11:0] shadow ``w1[t]``,
                                                    read sign-extended
0x180+4t    ``W2[t]``           RW      none        shadow ``w2[t]``
0x200+4t    ``V1[t]``           RW      none        shadow ``v1[t]``
0x280+4t    ``V2[t]``           RW      none        shadow ``v2[t]``
==========  ==================  ======  ==========  ===================================

``t`` runs from 0 to ``T-1``. Higher offsets in each group of 32 words are
unmapped. The shadow weights are held data with no reset: they are
undefined after power-up until written, and a fabric reset keeps them.

``STATUS`` has these fields, read from the compute domain through
synchronizers where marked (c):

======  ===============  =================================================
Bit     Name             Meaning
======  ===============  =================================================
0       busy             a command is open
1       error            the last command was refused or aborted
2       ready            the compute domain is out of reset and a command
                         can be posted
3       bank (c)         active bank
4       lms_en (c)       coefficient LMS enabled in the compute domain
5       lms_w_en (c)     weight LMS enabled in the compute domain
8       underrun1 (c)    ring n-1 underrun since the last ``TRACK_START``
9       underrun2 (c)    ring n-2 underrun since the last ``TRACK_START``
======  ===============  =================================================

Bits 3 to 5 are valid while ``STATUS.ready`` is high. They come from
compute registers with a synchronous reset, which keep stale values while
``cclk`` is stopped or has never run. The underrun flags (bits 8 and 9) are
cleared asynchronously when ``crst_n`` falls, even with ``cclk`` stopped,
and read 0 within 3 ``s_hclk`` cycles.

``s_irq`` is high when any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is
set, or when ``n_irq`` is high. ``IRQ_STATUS.underrun`` is set when either
underrun flag rises. Because a compute reset clears both flags, a flag that
is high at the first ``s_hclk`` edge after the fabric domain stops seeing
the compute reset counts as a rise, however short its low was.
``IRQ_STATUS.compute_reset`` is set in every
``s_hclk`` cycle in which the fabric domain sees the compute domain in
reset, up to the fourth ``s_hclk`` edge after ``crst_n`` rises. A write
that clears it during a compute reset therefore has no effect. At power-up
it is set unless ``crst_n`` rises more than 4 ``s_hclk`` cycles before the
first ``s_hclk`` edge at which ``s_hresetn`` is high.

8. Commands
===========

A write to ``CMD`` posts a command to the compute domain. ``STATUS.busy``
is high from the write until the command is done. The command reaches the
compute domain within 4 ``hclk`` and 4 ``cclk`` cycles after the write, and
``STATUS.busy`` falls within 4 ``hclk`` and 4 ``cclk`` cycles after it is
done there. The command is decided at the ``s_hclk`` edge 2 cycles before
``STATUS.busy`` falls (the decision edge), and ``STATUS.error`` and
``CMD_RESULT`` take their new values with the fall of ``STATUS.busy``. A write to ``CMD``, ``CMD_DATA``, ``CTRL``, ``OFFSET`` or a
shadow weight while ``STATUS.busy`` is high, and a write to ``CMD`` while
``STATUS.ready`` is low, gets an ERROR response and changes nothing. A
command with an unknown opcode is done as soon as it reaches the compute
domain, and ends with ``STATUS.error``.
``STATUS.error`` is cleared by the next command that is accepted.

``CMD`` holds the opcode in bits [3:0] and the fields below.

======  ===============  ======================================================
Opcode  Name             Fields and action
======  ===============  ======================================================
1       ``CONFIG``       copies ``CTRL`` to the compute domain and restarts
                         the LMS candidate count and lane pointer
2       ``TRACK_START``  [16] discard n-1, [17] discard n-2; takes ``OFFSET``
                         and starts a track (section 5.4)
3       ``SWITCH``       [16] commit the shadow weights, [17] switch the bank
                         to [4]; applied at the next valid ``wr_sos`` word,
                         and busy until then
4       ``TABLE_WRITE``  [4] bank, [14:8] entry; writes ``CMD_DATA`` to all
                         four copies
5       ``TABLE_READ``   [4] bank, [6:5] copy, [14:8] entry; result
                         ``{coef, atiw}`` in ``CMD_RESULT``
6       ``WEIGHT_READ``  [22:16] index: ``w1[t]`` at ``t``, ``w2[t]`` at
                         ``T+t``, ``v1[t]`` at ``2T+t``, ``v2[t]`` at
                         ``3T+t``; result sign-extended in ``CMD_RESULT``.
                         An index of ``4T`` or more gives 0 without an error
7       ``ATI_FLUSH``    publishes the open total now
======  ===============  ======================================================

``CONFIG``, ``TRACK_START`` and the table and weight commands are made
between tracks or between sectors, because the word at which they act is
not defined. A ``SWITCH`` applies at a ``wr_sos`` word whose cycle 0
begins at least 1 ``hclk`` cycle plus 6 ``cclk`` cycles after the ``hclk``
edge at which the ``CMD`` write completes.

9. Resets
=========

9.1 Compute reset
-----------------

``crst_n`` is asserted asynchronously. It is released inside the block by
a two-stage synchronizer, so the first word taken after a release is the
one at the pins before the third ``cclk`` edge after ``crst_n`` rises.
Earlier words give nothing. ``ts_tready`` is low from the moment
``crst_n`` falls, even with ``cclk`` stopped.

9.2 Fabric reset
----------------

``s_hresetn`` is the synchronous reset of the fabric domain. The slave
does not respond while it is low, so the feedthrough then passes the
response of the instance above, which is in reset as well because
``n_hresetn`` is the twin of ``s_hresetn``. A transfer in the first cycle after its
release is served.

9.3 State after a reset of one domain
-------------------------------------

Each reset also reaches the other domain, which clears its end of every
crossing. The table below gives the state after each reset alone.

============================  ==================================  ==================================
State                         After ``crst_n`` alone              After ``s_hresetn`` alone
============================  ==================================  ==================================
fabric registers,             kept                                reset values
``IRQ_ENABLE``
shadow weights                kept                                kept
``IRQ_STATUS``                ``compute_reset`` set               cleared
active weights                all 0                               kept
active bank                   0                                   kept
LMS enables, MU, MU_W in the  0 (LMS off)                         kept; LMS goes on adapting
compute domain                                                    with them
offsets, rings, write bit     0, empty, no track started          kept
count
underrun flags                0 from the fall of ``crst_n``       kept
ATI sector total              0, not open. A publication, or an   kept; a publication crossing
                              ``ati_lost`` report, whose total    at the reset is lost
                              closed less than one ``s_hclk``
                              cycle before ``crst_n`` falls can
                              be lost without ``ati_lost``
table contents                kept, except that the LMS update    kept
                              of a verify word is lost if
                              ``crst_n`` falls before edge 5 of
                              that word
open command                  ends with ``STATUS.error``, and     one not yet started in the
                              may already have acted (for         compute domain is dropped, one
                              example a ``TABLE_WRITE`` may       started there may complete; a
                              have written its entry); see        pending ``SWITCH`` is cancelled
                              below for when a command is open    or applied in full, see below
``STATUS.ready``              low from the third ``s_hclk`` edge  low until the compute end of the
                              after ``crst_n`` falls until the    command crossing is idle, high
                              fabric domain has seen the compute  within 5 ``s_hclk`` plus 8
                              domain out of reset, high within    ``cclk`` cycles after the first
                              10 ``s_hclk`` plus 6 ``cclk``       ``s_hclk`` edge at which
                              cycles after ``crst_n`` rises       ``s_hresetn`` is high
============================  ==================================  ==================================

While ``STATUS.ready`` is low every posted command is refused with an ERROR
response. The fabric domain sees a fall of ``crst_n`` only through a
synchronizer, so ``STATUS.ready`` can still read 1 for up to 3 ``s_hclk``
cycles after it. A ``CMD`` write accepted then is posted and ends with
``STATUS.error``.

A command is open for the compute reset until its decision edge (section
8). It ends with ``STATUS.error`` if ``crst_n`` falls before that edge, by
at least the setup time of the first reset-level flop, and with its own
outcome if ``crst_n`` falls after it, although ``STATUS.busy`` then reads 1
for 2 more cycles. A fall within the setup and hold window of that flop can
give either outcome, and neither outcome takes an error flag or a result
that the compute reset has cleared. After a fabric reset the compute end is idle only once ``cclk``
runs, so a stopped ``cclk`` keeps ``STATUS.ready`` low and no command can
complete against a stale acknowledge. After a reset of both domains
``STATUS.ready`` rises within 10 ``s_hclk`` plus 8 ``cclk`` cycles after the
later of the rise of ``crst_n`` and the first ``s_hclk`` edge at which
``s_hresetn`` is high. With ``cclk`` stopped, each of these times counts
from the restart of ``cclk`` if that is later. Firmware reads ``STATUS``
bits 3 to 5 once ``STATUS.ready`` is high to learn the compute state after
a reset of either domain.

A ``SWITCH`` takes effect at edge 2 of its ``wr_sos`` word, where the bank
changes, and its weights are loaded at edge 3. The compute end sees the
fall of ``s_hresetn`` itself, whichever ``s_hclk`` edge samples it, and
takes it into its reset level at the ``cclk`` edge at which cycle 0 of the
word begins (edge 0). A fall of ``s_hresetn`` before edge 0 cancels the
``SWITCH``, and a fall after edge 0 leaves it applied in full, bank and
weights alike, because the shadow weights have no reset. A fall within the
setup and hold window of the first reset-level flop at edge 0 can give
either outcome.

10. Collisions
==============

The table below gives the outcome wherever two requests meet on one
resource.

===========================================  ==============================================
Case                                         Outcome
===========================================  ==============================================
LMS write and ``TABLE_WRITE``                LMS has the write port; the firmware write
                                             takes the next free cycle. Refused if it
                                             targets the active bank with LMS on.
Lookup and ``TABLE_READ`` on one copy        the lookup has the read port; the firmware
                                             read waits for a cycle without a lookup
Bank switch and an LMS update in flight      the update is dropped (section 6.4)
Weight commit and an LMS update in flight    the update is lost (section 6.4)
Consecutive LMS updates of one entry         chained through a bypass on bank and entry
Ring read and stream beat on one macro       the read goes first; the beat waits in a
                                             two-entry buffer
``wr_sos`` publication and ``ATI_FLUSH``     the one that comes first publishes; the
                                             other finds the total closed and publishes
                                             nothing
Command and a reset of either domain         see section 9.3
AHB write and read of one register in        in order of the transfers; a read sees every
consecutive transfers                        earlier write
===========================================  ==============================================
