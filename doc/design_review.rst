.. ===========================================================================
.. design_review.rst  Review findings against the plan
.. ===========================================================================

==========================
Portofino-SF design review
==========================

1 Findings
==========

The plan was reviewed before design work began by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
that the plan and the interface now carry, and the testbench run or flow run
that covers it. Runs of the testbench are named by their ``+test`` plusarg.

.. table:: Findings of the first review

   ==  ====================================  ========  ==========================================  ==============================
   No  Failing case                          Severity  Fix                                         Covered by
   ==  ====================================  ========  ==========================================  ==============================
   1   A pixel in column 504 with the half   serious   The column entry stores the half-column     ``edges``, ``cases``
       flag set sits at half-strip 1009.               flag: {valid, generation, half, row, 0}.
       Without the flag it reads as 1008,
       giving bend +7 and a false stub.
   2   Offset +8, strip at 1004: the pixel   serious   The first column is floor((H+d-7)/2) with   ``edges``, ``cases``
       in column 509 lies in a group that              the offset of the strip's own chip, and
       is never read.                                  mask, addresses and select follow from it.
   3   A frame's tail and the next frame's   serious   Each frame copies the written parameter     ``config``
       head issue together, so one switch              set when its first crossing is taken up,
       instant gives a frame two offsets.              and carries the copy's tag in its header.
   4   A bunch reset while frame 4 is open   serious   Either reset flushes both FIFOs and the     ``reset_bunch``,
       leaves frame 4 blocking the framer              core data path, clears the banks, and the   ``reset_both``,
       or mixes old and new crossing 38.               block reopens through a handshake.          ``reset_sweep``
   5   Under back-pressure the strip FIFO    serious   One crossing counter for both buses. A      ``backpressure``
       fills first and the buses drift by              crossing enters both FIFOs or neither.
       three crossings.
   6   40 um halos leave a register band of  serious   Halos of 10 um on pin and back edges and    first placement run,
       141% occupancy.                                 40 um at macro ends.                        floorplan check in CI
   7   Four macro rows and two 370 um        minor     The canyon height is derived from the       floorplan script
       canyons leave 15 um in the centre.              core height.
   8   SRAM input hold is 1.16 ns slow, not  minor     Hold budget of 1.16 ns slow, delay cells    hold into the SRAM inputs on
       1.03 ns, on 520 pins.                           in the canyons.                             the routed final-2 layout,
                                                                                                   +0.171, +0.143 and +0.059 ns
                                                                                                   slow, typical and fast
                                                                                                   (Routed layouts and sign-off,
                                                                                                   Section 4)
   9   The westmost north-row register lies  minor     2.5 mm and about 4.0 ns planned for the     routed crossbar paths at the
       2.0 to 2.5 mm from the lanes.                   crossbar, repeaters in the growth budget.   slow corner, +2.609 ns worst,
                                                                                                   +2.612 and +3.150 ns from the
                                                                                                   westmost banks (Routed layouts
                                                                                                   and sign-off, Section 6.4)
   10  Six random pixels share a column in   minor     Lower slot kept, collision counted apart    ``collision``, ``workload``
       1.55% of crossings.                             from losses, workload avoids the case.
   ==  ====================================  ========  ==========================================  ==============================

2 Second review
===============

A second reading of the plan worked five further cases through it. Each is
listed below with the decision that the interface and the plan now carry.

.. table:: Findings of the second review

   ==  ====================================  ========  ==========================================  ==============================
   No  Failing case                          Severity  Fix                                         Covered by
   ==  ====================================  ========  ==========================================  ==============================
   1   With two parameter sets chosen by     serious   One written set. Each frame copies it at    ``config``
       frame parity, a write reaches only              its first crossing into a copy of its own,
       every second frame, and a write for             so no live frame ever sees a write.
       frame 3 changes the set that the
       tail of frame 1 still uses.
   2   Clearing a stale word on port A       serious   Stale words are cleared only after every    bank assertion in every run,
       while a lookup of the current                   lookup of the slot's current crossing has   ``workload``, slot protocol
       crossing reads it on port B can                 sampled its words (plan, Section 4.3).      model
       return {valid 1, generation 0}.
   3   ``bx_rst_n`` asserted alone clears    serious   ``bx_rst_n`` reaches the core through a     ``reset_bunch``,
       the framer's outputs between edges              two-stage synchronizer and acts there as    ``reset_sweep``
       of ``clk``, so a false stub or a                a synchronous flush.
       torn counter can be captured.
   4   After ``rst_n`` alone, crossing 0     serious   The crossing counter is reset only by       ``reset_core``,
       may be the first after release or               ``bx_rst_n``, released at a stated edge,    ``reset_bunch``
       the first accepted, one crossing                and advances every cycle. The framer
       apart.                                          starts at the first accepted crossing.
   5   No reset sets the configuration and   serious   ``rst_n`` sets parameters, tag and          ``reset_core``
       counters, so a power-up followed by             counters to stated values; only a reset
       two single-domain resets leaves them            by ``bx_rst_n`` alone keeps them.
       arbitrary.
   ==  ====================================  ========  ==========================================  ==============================

3 Architecture changes of release 1.1
=====================================

The area recovery of release 1.1 (``runs/area_plan.rst``) changed the
structures below. Each is listed with the case that it must not break, the
change and the run that covers it.

.. table:: Architecture changes of release 1.1

   ==  ====================================  ==========================================  ==============================
   No  Case                                  Change                                      Covered by
   ==  ====================================  ==========================================  ==============================
   1   A clear of a word on port A must      Port A is registered once, in the bank      ``make model`` (pipeline),
       still reach the SRAM two edges after  wrapper; the writer's own port registers    bank assertion in every run,
       the last read of the word samples.    are gone. The pipeline model already had    ``workload``
                                             this single stage.
   2   The window must issue staged          The staging list keeps clusters in slot     ``workload`` (1.804 lookups a
       clusters in slot order, with none     order with valid bits and ranks, and the    cycle), ``cases``, ``edges``
       lost or repeated.                     refill takes the cluster of each rank.
   3   Registers that load on an enable      The writer's lists and stage fields, the    every bench run, scan shift
       must hold their value between loads,  window's word, filter, staging and frame    through every chain, clock
       in both modes.                        fields and the bank read data are           tree report
                                             clock-gated rows.
   ==  ====================================  ==========================================  ==============================

4 Register change of release 1.4
================================

Release 1.4 adds STATUS bit 1 (TRUNC), which the RTL takes as TRUNCATED != 0
rather than from a register of its own. The cases below were worked through
the change. Each is listed with the case, the behaviour that the interface
and the RTL give it, and the run that covers it.

.. table:: Register change of release 1.4

   ==  ====================================  ==========================================  ==============================
   No  Case                                  Change                                      Covered by
   ==  ====================================  ==========================================  ==============================
   1   A truncation is counted in the cycle  A CLEAR wins over a count of the same       ``cap`` (CLEAR at six offsets
       of a CLEAR write. A flag that the     cycle, and TRUNC is the counter's nonzero   around the transfer of a
       count sets ahead of the clear would   test, so both stay at 0.                    truncated header, the first
       read 1 with TRUNCATED at 0.                                                       offset that leaves 0 being the
                                                                                         counting cycle)
   2   TRUNCATED at 0xFFFF takes further     The counter stops at 0xFFFF and never       ``cap`` (cap 0 until TRUNCATED
       truncations. A counter that wrapped   wraps, so TRUNC stays 1.                    stops at 0xFFFF, then more
       would read 0 and clear TRUNC.                                                     truncated frames)
   3   ``bx_rst_n`` alone after a            TRUNC follows the counter, which only       ``cap`` (``bx_rst_n`` and
       truncation. A flag reset with the     ``rst_n`` and CLEAR clear.                  ``rst_n`` with TRUNC set)
       core data path would read 0 while
       TRUNCATED keeps its value.
   4   STATUS read while truncated frames    The value is taken at the answer's first    ``cap`` (reads during traffic,
       are sent, or while the block is       byte. Between clears TRUNCATED only         with CLEAR writes among them,
       closed after a reset.                 grows, so TRUNC agrees with counter reads   and after each reset of the
                                             before and after it.                        run)
   5   Writes of 0x00 and 0xFF to STATUS.    They change nothing, and bits [7:2] read    ``cap``
                                             0.
   6   First frame over the cap after        TRUNC is 0 after a frame within the cap     ``cap`` (cap 1, one stub, then
       CLEAR.                                and 1 after the first truncated frame.      two stubs)
   ==  ====================================  ==========================================  ==============================
