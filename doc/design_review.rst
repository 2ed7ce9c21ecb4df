.. ===========================================================================
.. design_review.rst    Pangani-WPC design review result
.. ===========================================================================

==================================
Pangani-WPC design review
==================================

1. Review result
================

The plan of Pangani-WPC was reviewed against the requirements before design
work began. Cases were worked through it step by step, and only faults that
could be shown with a failing case were kept. Findings R1 to R15 come from
that review and R16 to R20 from a second reading of the plan. C1 to C9 are
changes made to the plan since, each with the case that led to it. The
interface specification carries the fixes that are seen at the ports.

The table below gives each failing case, its severity, the fix or the
reason for none, and the test or run that covers it. A ``test=`` name is a
run of the testbench.

====  ============================================  ========  ============================================  ==================================
No.   Failing case                                  Severity  Fix, or reason for none                       Covered by
====  ============================================  ========  ============================================  ==================================
R1    A sector is written and then verified by      serious   A verify word (``rb_valid`` high) is looked   ``test=verify_once``,
      replaying its words. Each transition gave a             up for LMS and gives no code and no ATI       ``test=ati``
      code and an ATI term, so ``tc_valid`` pulsed            term.
      during the read and the total of the sector
      was published twice, with two interrupts.
R2    An LMS update from the last verify word on    serious   An update carries the bank of its lookup,     ``test=lms``
      bank 0 is in flight when a ``SWITCH``                   and the bypass matches bank and entry. An
      applies at ``wr_sos``. It was written into              update whose bank is no longer active is
      the freshly loaded entry of bank 1, and the             dropped, and weight updates from words
      bypass on the index alone passed it on. A               before a commit are lost.
      weight commit was overwritten the same way.
R3    With 180 ps of clock feedthrough and 60 ps    serious   Clock and request feedthroughs are matched    pair timing of two abutted routed
      of request feedthrough in the lower                     chains within 20 ps at SS and FF. Requests    instances at SS and FF
      instance, the upper one sees -120 ps of                 are timed from -0.02 to 1.12 ns and the       (``scripts/pair_abutment.tcl``),
      input delay against the 0 ps it was closed              response of the block at 1.4 ns. Every        feedthrough match
      at, and 1.22 ns against 1.1 ns with the two             ``n_`` output has a ``BUFx4`` or stronger     (``scripts/feedthrough.tcl``),
      swapped. Its response reaches the SoC at                driver.                                       ``test=window``
      0.2 + 1.425 + 0.2 ns against 1.425 ns.
R4    Counting only the cells that have codes       serious   Every bit cell of a write word counts when    ``test=workload``
      gives about 2.0 Gb/s on random data, and the            its ``tc_valid``, and its code where valid,
      throughput figure could never reach 4.0                 match the model, over a window of whole
      Gb/s.                                                   cycles without a gap.
R5    A write aborted 2 us into a track leaves      serious   ``ts_tlast`` ends each image,                 ``test=abort``
      about 6 us of old image in each ring. The               ``TRACK_START`` drops the rest of an
      retry applies its offset to a stale word and            unfinished image, and a compute reset
      all its codes are wrong while the outputs               empties both rings.
      look normal. The locked limits name
      ``ts_tlast``, which the plan lacked.
R6    With request and acknowledge toggles both at  serious   Each reset reaches the other domain through   ``test=compute_reset``,
      1, a fabric reset clears the request and the            a reset synchronizer and clears that end of   ``test=fabric_reset``
      compute end runs a command built from reset             every crossing. An open command ends with
      values. A compute reset alone repeats the               ``STATUS.error``. The handshakes were later
      last command.                                           made 4-phase (C1).
R7    ``ts_tready`` from a synchronously reset      serious   ``ts_tready`` is ANDed with the               ``test=compute_reset``,
      flop stays high until the first edge after              asynchronously asserted compute reset.        ``test=fabric_reset``
      ``crst_n`` falls, or through the whole reset            ``s_hresetn`` is used directly as the
      with ``cclk`` stopped, and a beat is lost.              synchronous reset of the fabric domain.
      An AHB write in the first cycle after
      ``s_hresetn`` rises met a slave still held
      by its synchronizer and was dropped with an
      OKAY response.
R8    The outline allowed 15% growth. Scan adds     minor     25% growth, a first core of about 217 x 108   the outline at the first placed
      about 12% and the kit grows 8 to 24% from               um, and utilization measured on the final     run
      the scan netlist to routing, which would                routed database.
      have ended at 57% utilization.
R9    Four lane stripes of 26 um filled the core    minor     Lane stripes of about 21 um and a middle      the outline at the first placed
      height and left no room for the middle band.            band of about 22 um.                          run
R10   An ``ICGx1`` clock gate costs 80 to 100 ps    minor     LVT gates of drive 2 or more, each driving    insertion-delay script
      of the 350 ps insertion budget at SS.                   at most about 16 flops or a tree buffer.      (``scripts/insertion_delay.tcl``)
R11   A ``TABLE_READ`` starves while the chosen     minor     No change. The read waits for a cycle         ``test=collide``
      lane has a transition in every cycle.                   without a lookup and may complete only after
                                                              the burst, as the interface specification
                                                              states.
R12   A gap of one word in ``wr_valid`` moved       minor     A word with ``wr_valid`` low gives nothing,   ``test=workload``
      transitions into the gap.                               and its bits repeat the last valid bit.
R13   One ``ts_tready`` serves both rings, so a     minor     The buffer manager sends the two images one   ``test=stream``
      full ring starves the other. The stream                 beat each in turn, as the integration notes
      keeps 14 of 16 cycles, not the 15 that the              state. The figure is corrected.
      plan gave.
R14   An ``ATI_THRESHOLD`` of 2^32-1 never fires.   minor     No change. The interrupt needs a total        ``test=saturate``
                                                              greater than the threshold, so the largest
                                                              threshold disables it, as the interface
                                                              specification states.
R15   Stage 5 is tight if the sums are split by     minor     The adder tree is split by depth, with the    setup at SS in the first placed
      terms (about 950 ps against 970 ps).                    first levels of both halves in stage 4.       run
R16   A weight commit during a ``wr_valid`` gap     serious   The immediate load is dropped. A ``SWITCH``   ``test=lms``
      loaded the active weights at once and                   applies commit and bank switch together at
      changed them under words still in flight.               the next valid ``wr_sos`` word.
R17   A fabric reset while ``cclk`` is stopped      serious   4-phase handshakes with an armed flag at      ``test=fabric_reset``
      left a stale acknowledge, and the next                  each end, shown to firmware as
      command was reported done before it ran.                ``STATUS.ready``.
R18   After a compute reset in mid-image the rest   serious   ``TRACK_START`` has a discard flag for each   ``test=compute_reset``,
      of the old image was taken as the new one.              ring.                                         ``test=abort``
R19   A command posted during or just after a       serious   A ``CMD`` write gets an AHB ERROR response    ``test=compute_reset``
      compute reset was accepted and lost.                    while ``STATUS.ready`` is low.
R20   The active bank, weights and LMS settings     serious   The state table of the interface              ``test=compute_reset``,
      after a reset of one domain were undefined.             specification, section 9.3, and ``STATUS``    ``test=fabric_reset``,
                                                              bits 3 to 5.                                  ``test=registers``
C1    Plan change for the cases of R17 and R19.     serious   Handshakes are 4-phase, with held data and    ``test=compute_reset``,
      Toggle handshakes keep their state in two               an armed flag at each end.                    ``test=fabric_reset``
      flops of two domains, and a reset of one
      domain changes only one of them.
C2    Plan change. A verify of a sector, or a       serious   A total is published only when open, that is  ``test=ati``
      flush just after a publication, closed a                when a write word has been counted since the
      total with no write word in it, which was               last publication. The single total of R1
      published as a second total for the sector.             holds.
C3    Plan change, part of R18. A stream beat       serious   ``ts_tready`` stays low until the first       ``test=compute_reset``,
      taken after a compute reset but before the              ``TRACK_START`` after a compute reset.        ``test=stream``
      first ``TRACK_START`` belonged to no track,
      and an image at power-up could be lost or
      misaligned.
C4    Plan change. A fabric reset between edges 2   serious   The shadow weights are held data with no      ``test=fabric_reset``,
      and 3 of the ``wr_sos`` word of a ``SWITCH``            reset, and a write cut short by a fabric      ``test=registers``
      switched the bank but blocked the weight                reset does not land in them. A ``SWITCH``
      load, because the shadow weights that it                that has passed edge 2 applies in full.
      copies were being cleared.
C5    Plan change, found with the 1.1 GHz grade.    serious   The compute end arms only once the fabric     ``test=fabric_reset``
      After a fabric reset alone the compute end              end has released a hold line, which the       at 909 ps, and at 1.0 GHz
      re-armed four ``cclk`` cycles after it saw              fabric end raises at its own reset and at     with ``s_hclk`` from 100 to
      the reset end, before the fabric end's                  the start of a compute reset and drops on     400 MHz (outside the bench)
      settled sample, when ``s_hclk``'s period                seeing the compute end disarmed (changed by
      was over about 2.6 times ``cclk``'s.                    C8).
      ``STATUS.ready`` then stayed low until the
      next compute reset.
C6    Plan change. A ``TRACK_START`` began the      serious   A drop that a track start has begun goes on   ``test=abort``
      drop of an image cut short by an aborted                through any later ``TRACK_START`` until its
      write, and a second ``TRACK_START`` before              ``ts_tlast``.
      that image's ``ts_tlast`` cleared the drop,
      so the retry aligned the rest of the old
      image as its own.
C7    Plan change. After a lost publication and a   serious   Losses cross by a 4-phase handshake of their  ``test=fabric_reset``
      fabric reset with ``cclk`` stopped, the                 own, whose fabric end first sees the request
      toggle of the compute end, cleared only at a            low after a reset of either domain.
      ``cclk`` edge, was taken as a new loss when
      ``cclk`` restarted.
C8    Plan change. A ``crst_n`` pulse of a few      serious   The fabric end sets the hold line at the      ``test=compute_reset``
      ``cclk`` cycles ended, and the compute end              fall of ``crst_n`` through the asynchronous
      armed, before the fabric end saw the reset              output of its reset synchronizer, and the
      at an ``s_hclk`` edge. The fabric end then              compute end disarms while it sees the hold.
      raised the hold and waited for a disarm that
      never came, and ``STATUS.ready`` stayed low.
C9    Plan change. The asynchronous output of each  serious   Each domain takes the other's reset as data   ``test=fabric_reset`` (the
      reset synchronizer was used as data in the              only from two flops after its synchronizer    ``SWITCH`` boundary); each use is
      other domain, so a reset falling in a setup             (the reset level). The asynchronous outputs   listed in the run record of the
      window could reach registers in different               set only the hold line.                       repair, since a zero-delay
      cycles: a table command left open for good,                                                           simulation cannot place a reset
      or half a ``SWITCH`` applied.                                                                         in a setup window
C10   Plan change. The fabric end saw the compute   serious   The error flag and result are not cleared     ``test=compute_reset``
      reset two ``hclk`` edges after the compute              by the compute reset and hold while the
      end had cleared its acknowledge and error               request is high. A command ends at the
      flag, so a command acknowledged as                      first ``hclk`` edge that sees the
      ``crst_n`` fell ended without                           acknowledge, and the reset level ends one
      ``STATUS.error`` and a refused                          that sends none with ``STATUS.error``.
      ``TABLE_WRITE`` read as done.
C11   Plan change. The underrun detectors waited    serious   The compute reset clears the flags            ``test=compute_reset``
      for the compute reset level to settle while             asynchronously, and the fabric end clears
      their last values followed the flags, so an             the last values while it sees the reset and
      underrun soon after a compute reset never               counts a flag high after it as a rise.
      set ``IRQ_STATUS.underrun``.
C12   Plan change. The hold line, set               serious   The hold line goes only to the compute end.   the check ``reset_data`` (no flop
      asynchronously at the fall of ``crst_n``,               The fabric logic uses a copy that the reset   outside a reset's domain other than a
      reached the registers that answer a                     level sets.                                   synchronizer's first stage takes an
      transfer, so a fall near an ``hclk`` edge                                                             asynchronously reset flop through
      could give an OKAY response to a ``CMD``                                                              logic)
      write that was never posted.
====  ============================================  ========  ============================================  ==================================
