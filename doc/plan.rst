.. ===========================================================================
.. plan.rst  Portofino-SF implementation plan and specification
.. ===========================================================================

=================================
Portofino-SF implementation plan
=================================

1 Design
========

Portofino-SF is the pixel-strip stub finder of one sensor half of a tracker
module concentrator (960 strip columns, 16 macro-pixel rows). Pixel and strip
clusters arrive once per bunch crossing on the 40.08 MHz bunch clock ``bx_clk``
and cross into the 133.33 MHz core clock ``clk`` through two asynchronous
FIFOs. The pixel writer stores each crossing's pixel clusters in ten two-port
256x32 SRAM banks. The strip window then looks up every strip cluster in up to
``LANES`` match lanes per cycle, and the framer sends the stubs in frames of
eight crossings. The ports, formats and registers are specified in the
interface document, which this plan does not repeat.

The block is one level, ``portofino``, implemented flat in IHP SG13G2 with ten
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros. The parameter ``LANES`` (2 or 3)
sets the number of match lanes.

The block must sustain six strip and six pixel clusters every bunch
crossing with nothing dropped (interface, Section 3.2). A crossing lasts
24.95 ns, or 3.327 core cycles at 7.5 ns, so at the 133 MHz core clock the
block must complete 6 / 3.327 = 1.804 lookups per core cycle, the 1.8 of the
requirement; at a core period of *T* ns it is 6 x *T* / 24.95 (1.503 at
6.25 ns). The workload run of the testbench requires 99.8% of this rate, taken
from the two clock periods of the run.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks and their periods in each mode are listed below. Setup uncertainty
is 3% of each period and hold uncertainty is 50 ps.

.. table:: Clocks

   ==========  ==============  ===========  =================================
   Clock       func            shift        Drives
   ==========  ==============  ===========  =================================
   ``clk``     7.5 ns          40 ns        FIFO read sides and the core
   ``bx_clk``  24.95 ns        40 ns        input registers, FIFO write sides
   ==========  ==============  ===========  =================================

The clocks are asynchronous. Every signal between them crosses in one of
three schemes: Gray pointers through two-stage synchronizers, FIFO words
qualified by those pointers, and single-bit levels through two-stage
synchronizers (``core_open``, ``bx_closed`` and the bunch reset request).

2.2 Modes
---------

In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
and both clocks run at 25 MHz. Eight scan chains are stitched after placement,
split between the domains in proportion to their flip-flops. No chain mixes
domains, so no lockup latch is needed. Clock gates are ``sg13g2_slgcp_1``
behind the wrapper ``clock_gate``, whose scan enable is ``test_mode``.
Registers that load only on an enable (frame places, FIFO words, the writer's
lists and stage fields, the window's word, filter, staging and frame fields,
and the bank read data) are clock-gated rows of at most 40 flops, so that no
multiplexer holds their value. Their contents are used only under a valid bit
or after their first load, so their reset values are never seen. The reset
synchronizers pass the reset pin straight through when ``test_mode`` is
1, so that scan controls every asynchronous reset.

2.3 Resets
----------

``rst_n`` resets the whole core domain through the synchronizer
``u_core_rst``. ``bx_rst_n`` resets the bunch domain through ``u_bx_rst`` and
reaches the core as a request through a two-stage synchronizer, where it acts
as a synchronous flush of the data path (writer, window, lanes, framer and the
FIFO read sides). The configuration link and the counters are reset only by
``rst_n``. The crossing counter is reset only by ``bx_rst_n``, so the
crossing numbers keep their relation to the real bunch crossings through a
core reset.

After either reset the core clears all 256 words of every bank (256 cycles,
all banks at once), and the FIFOs open again only through the handshake below.
This is needed because the writer's lists of written words are lost.

.. table:: Open handshake

   ====  ========================================================================
   Step  Action
   ====  ========================================================================
   1     A core reset or flush drops ``core_open`` and holds the FIFO read sides
         at pointer 0.
   2     The bunch side sees ``core_open`` low through its synchronizer, stops
         writing, resets its write pointers, and one ``bx_clk`` cycle later
         raises ``bx_closed``.
   3     The core raises ``core_open`` once the bank clear has finished and it
         has seen ``bx_closed`` high since the flush began.
   4     The bunch side sees ``core_open`` high, drops ``bx_closed`` and accepts
         crossings again from write pointer 0.
   ====  ========================================================================

``bx_closed`` rises one bunch cycle after the write pointers reach 0, so the
Gray pointer that the core sees has settled at 0 before the core can open.

A bunch reset stops writes at once, but the write pointers have no
asynchronous reset. They are cleared by the write-side flush, which follows
``bx_rst_n`` through a second two-stage synchronizer on ``bx_clk``
(``u_run_sync``), so they move at the third edge of ``bx_clk`` at the
earliest, 49.9 ns after the reset asserts. The core has seen the request and
dropped ``core_open`` within three edges of ``clk`` (22.5 ns), so a read side
never sees its write pointer jump while it is open. Without this, a read side
could pop stale words in the cycles before the flush and move the counters
that a bunch reset keeps.

The minimum reset length of 50 ns covers two ``bx_clk`` edges for the bunch
reset synchronizer and six ``clk`` edges, of which the two-stage request
synchronizer needs two.

3 Data flow
===========

3.1 Units
---------

The units are listed in data-flow order below. Each is one module in its own
file under ``rtl/``.

.. table:: Units

   ===================  ===========  ===========================================
   Module               Domain       Function
   ===================  ===========  ===========================================
   ``bunch_input``      bunch        input registers, crossing counter,
                                     count of discarded crossings,
                                     acceptance, open handshake
   ``cluster_fifo`` x2  both         8-word FIFOs of 155-bit (pixel) and 140-bit
                                     (strip) words, Gray pointers
   ``core_control``     core         reset and flush sequencing, ``core_open``
   ``pixel_writer``     core         bank writes, written-word lists, clearing
   ``strip_window``     core         unpacking, parameter copy, eight-entry
                                     window, issue
   ``bank`` x10         core         SRAM wrapper with registered ports
   ``align_xbar``       core         routes bank words to each lane's columns
   ``match_lane``       core         candidate checks, smallest residual
   ``framer``           core         frame buffers, order, cap, stub port
   ``config_link``      core         packets, written parameter set, counters
   ===================  ===========  ===========================================

The wrappers ``clock_gate``, ``sync_2ff`` and ``reset_sync`` hold the only
kit cells and synchronizers.

Each FIFO word carries its crossing number. Crossing numbers repeat every
2048 crossings, so the core takes no gap from them. The bunch side counts
the crossings that it discards after each accepted one (16 bits, saturating
like ``DISCARDED``) and writes the count into the next pixel word, where the
writer adds it to ``DISCARDED``. The strip word carries one bit, set when the
count is seven or more, so that the window opens a new frame for that
crossing even when its frame number equals the open frame's.

3.2 Lookup pipeline
-------------------

A lookup without contention passes the stages below. Each row ends at a
register.

.. table:: Lookup pipeline

   =====  ====================================================================
   Cycle  Stage
   =====  ====================================================================
   1      issue picks up to ``LANES`` entries with disjoint bank masks
   2      bank read address selected by mask, registered at the macro
   3      SRAM samples the address
   4      SRAM read, data registered at the macro pins
   5      crossbar selects 8 candidate entries per lane
   6      candidate checks (generation, window, row range)
   7      smallest residual over the 8 candidates
   8      stub registered, framer entry
   =====  ====================================================================

Eight cycles are used of the twelve allowed. The crossbar stage carries up to
2.5 mm of repeated wire and is the one that a further stage would split.

4 Memories and slot protocol
============================

4.1 Bank layout
---------------

Bank *b* holds the four-column groups *g* with *g* mod 10 = *b*, 24 groups a
bank. The word address is {ring slot[2:0], *g* div 10}. The ring has eight
slots, so 192 of the 256 words are used. Word indices 24 to 31 are never
written and stay empty. They are the guard words beyond both sensor edges,
because the group index is taken by floor division (group -1 gives index 31,
group 240 gives index 24).

A word holds four 8-bit column entries, column *c* mod 4 at bits
[8(c mod 4)+7 : 8(c mod 4)]. An entry is {valid, generation, half, row[3:0],
0}. Port A writes whole words, so ``A_BM`` is tied high. Port B reads.
``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST ports are inactive.

4.2 Ring sequence
-----------------

The core numbers the crossings that it accepts with a 4-bit ring sequence
number *q*, which starts at 0 after each reset. The ring slot is *q* mod 8 and
the generation is bit 3 of *q*. The crossing number is not used for this,
because discarded crossings leave gaps in it, and after a gap of eight a
stale word would carry a matching generation bit.

4.3 Slot ownership
------------------

Slot ownership follows four rules.

1. The writer opens slot *s* for sequence *q* only after every lookup of
   *q* - 8 has sampled its words and the slot's stale list is empty.
2. Issue reads a slot only after the writer has closed it.
3. The writer writes each word that the crossing touches exactly once, with all
   four columns, so that columns not named by the crossing are empty.
4. The words that *q* wrote form the slot's list. They are cleared on idle
   port A cycles only after every lookup of *q* has sampled its words, and
   before the slot opens for *q* + 8, so every slot is empty when it opens.

Rule 4 keeps port A away from every word that a lookup may still read: a
clear during a read of the same word could return a mix of the old and new
entry, with the valid bit of one and the generation of the other. Clearing
every word of the list, rather than only those that the next crossing will
not rewrite, needs no comparison between the lists and half their storage.
The generation bit is then a second guard, since no stale word survives to a
crossing of the same generation. Port A and port B therefore never access one word in the same cycle,
which the bank wrapper asserts in simulation.

The strip window reports, as the registered ``done_seq``, the oldest
sequence with a lookup still in the unpack stage, the window or the issue
register, and the writer compares against it. When none is pending,
``done_seq`` is the sequence of the next strip word that the unpacker will
take, not the writer's ``closed_seq``: otherwise a crossing closed in the
cycle before its strip word is taken would already count as read, and its
words could be cleared under a pending lookup. The register on ``done_seq``
and the count of the issue register each add one edge between the SRAM's
sample of the last read of a word and the first port A access to it. One of
them alone is enough, so a later change to either path must keep the other.

The sequence comparisons are made modulo 16 and are listed below. Every
difference stays within 0 to 8.

.. table:: Sequence comparisons

   ===============================  ========================================
   Decision                         Condition
   ===============================  ========================================
   unpacker takes strip word *q*    1 <= ``closed_seq`` - *q* <= 8
   writer opens *q*                 *q* - ``done_seq`` < 8, slot list empty
   writer clears the list of *o*    1 <= ``done_seq`` - *o* <= 8
   ===============================  ========================================

4.4 Writer throughput
---------------------

The writer handles one crossing at a time. It merges the crossing's clusters
by group, and every bank writes one word a cycle, so a crossing takes as many
cycles as its most loaded bank. For six random clusters that averages 1.98
cycles, against 3.33 available. Clearing the previous occupant's words in the
same pass would need 3.0 cycles on average, 4.0 with a cycle to load each
crossing, which is why old words are cleared later on idle cycles. The next
crossing is loaded while the last words of the current one are written, and
the lists of two consecutive slots are cleared side by side. With the input
never empty the writer then takes 2.17 cycles a crossing.

Port A is driven from the write stage and registered once, by the bank
wrapper's port registers, which is the single stage that the pipeline model
assumes (Section 4.3). A word is written at the end of the cycle after the
one that presents it, and ``closed_seq`` moves at the same edge.

5 Strip window and issue
========================

The unpacker takes a strip word only after the writer has closed the same
crossing. It drops slots that are not looked up (Section 3.4 of the interface)
and computes for every remaining cluster, with the offset *d* of its own chip:

* the first column *c0* = floor((*H* + *d* - 7) / 2),
* the groups *g0* = floor(*c0* / 4), *g0* + 1 and *g0* + 2,
* the 10-bit bank mask and the three word indices,
* the crossbar select (*g0* mod 10 and *c0* mod 4),
* the bend base 2 *c0* - (*H* + *d*), which is -7 or -8.

The entry then carries its window, row range, segment, position in frame,
strip slot and frame buffer, so that the lanes need no parameter set.

The issue choice is one greedy pass, oldest entry first, that takes an entry
when its mask is disjoint from the masks already taken, up to ``LANES``
entries. The pass, the removal of the picked entries, the compaction of the
rest and the refill form a one-cycle loop, which contains no arithmetic.

At the first crossing of each frame the unpacker copies the written parameter
set, allocates the next frame buffer in the framer (waiting until that
buffer's previous frame has sent its header), and tells the framer the frame
number, cap, tag and restart flag.
When it takes a crossing of a later frame, it closes the current frame with
the number of lookups and accepted crossings that the frame holds.

6 Framer
========

The framer holds two frame buffers of 64 stubs, one place for each crossing
position and strip slot. Each place is a clock-gated row of 21 flops. The
select of the two lanes takes their stubs inverted, so its AND-OR gates drive
the flops directly. Each lookup result, with or without a stub, is
counted against its frame. A frame is complete when it is closed and all its
lookups have reported. Complete frames leave in the order they were allocated:
a header, then the stubs in place order, two a word, up to the frame's cap.

With 48 stubs a frame the port needs 25 of the 26.6 cycles of a frame. A
buffer that stayed allocated until its last word had left would be held for
about 62 cycles (26.6 filling, about 10 for the last lookups, up to 25
sending), more than the 53.2 cycles that two alternating buffers allow, and
the sustained workload then fell to 1.32 lookups a cycle with crossings
discarded. A buffer is therefore offered to the next frame as soon as its
header word has left the pick stage. The framer reports for each buffer and
crossing row whether a stub of the frame being sent still waits there
(``row_free``), and the window issues an entry only when its row is free. Rows
only change from busy to free while a buffer holds one frame, so the check
can be made a cycle early, off the issue loop.

7 Floorplan
===========

Utilization is the area of the placed standard cells (fill and decap excluded)
plus the macros, divided by the core area. Placement starts at 49% with the
scan-inserted netlist and the planned spare cells, which are placed with the
logic. The ten macros (702.83 x 136.97 um each, 0.963 mm2 in all) stand in
four rows, placed only as R0 or MX so that their Metal4 supply pins run
north-south under Metal5 straps.

.. table:: Macro rows

   ===============  =====  ===========  ===================================
   Row              Banks  Orientation  Pins face
   ===============  =====  ===========  ===================================
   north edge       3      R0           south, into the north canyon
   centre, upper    2      MX           north, into the north canyon
   centre, lower    2      R0           south, into the south canyon
   south edge       3      MX           north, into the south canyon
   ===============  =====  ===========  ===================================

Each canyon runs east-west and holds the bank registers within 60 um of the
pins. The centre pairs leave a west junction, which holds the FIFOs, the
writer and the window, and an east junction, which holds the crossbar, the
lanes and the framer next to the stub pins. The configuration link sits under
the north pins. The south-west corner is free of macros for the clock and
reset entry and the test pins. Halos are 10 um on the pin and back edges and
40 um at the macro ends.

No macro, and no north or south pin, lies in the east 6% of the width, so that
the reduced outline removes that strip without a new floorplan. The east pins
form one ordered group.

7.1 Outline
-----------

The core is sized from the area that placement starts with, at a 2:1 aspect
ratio with the long axis east-west, and the margins are whole sites and rows
(``flow/outline.tcl``, ``flow/spare_plan.tcl``). Since release 1.3 the
outline is that of the netlist of releases 1.1 and 1.2 (45,636 synthesized
cells) with its spare cells:

.. table:: Outline arithmetic, release 1.3

   ==========================================  ==============================================
   Item                                        Value
   ==========================================  ==============================================
   standard cells, scan-inserted, repaired     1,001,017 um2 (51,473 cells)
   planned spare cells                         99 clusters (13 x 7 tiles + 8) x 170.56 um2
                                               = 16,885 um2 (1,188 cells)
   macros                                      10 x 702.83 x 136.97 um = 962,666 um2
   sum                                         1,980,568 um2
   core at 49%                                 4,041,976 um2: 2843.23 x 1421.62 um at 2:1
   core on the site and row grid               5923 sites x 376 rows = 2843.04 x 1421.28 um,
                                               4,040,756 um2
   start utilization                           49.01% with the spares, 48.60% without
   margins                                     10.08 um (21 sites), 11.34 um (3 rows)
   die                                         2863.20 x 1443.96 um = 4,134,346 um2
   reduced die (east 6% off)                   2863.20 - 171.79 um, the core edge on a site:
                                               2691.36 x 1443.96 um = 3,886,216 um2
   ==========================================  ==============================================

The spare plan gives each core a grid of tiles at most 220 um wide and high
(13 x 7 in both revisions) and eight clusters more in the densest framer,
writer and window tiles; layout adds a cluster at each cell that is still
farther than 150 um from a cluster centre (``runs/spares.rst``). Those few
are not planned: they add 1,194 um2 (base) and 1,023 um2 (reduced), 0.03
points. Releases 1.0 to 1.2 kept the outline of release 1.0 (2907.84 x
1466.64 um, sized at 49% for its 53,666-cell netlist), in which the smaller
netlist of 1.1 started at 47.1%.

Release 1.5 keeps this outline (``CORE_OUTLINE`` in ``flow/config.mk``), so
the die and every pin stay where they are. Its netlist, with the longer FIFO
words, places 1,009,793 um2 of standard cells, which at 49% would give a
core of 2849.76 x 1425.06 um and a die of 4,154,909 um2, over the goal of
4,150,000 um2. In the kept core it starts at 49.23% with the planned spares
(48.81% without), within the target of 49% +- 1.

8 Clock tree and power grid
===========================

The core clock enters at the south-west corner and climbs the west junction to
two spines, one along each canyon. Leaves have a fanout of 8 at most.
Insertion delay from ``clk`` to every sink, macro clock pins included, is at
most 3.0 ns, and skew is at most 0.6 ns at every corner. The bunch clock
drives only the west junction.

The grid has Metal1 rails, Metal5 straps east-west and TopMetal1 straps
north-south. Over each macro the Metal5 straps cross its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins. The TopMetal1 straps are the block's supply
pins. Static drop is at most 3% per rail.

9 Budgets
=========

The main budgets are listed below.

.. table:: Budgets

   ==================  ========================================================
   Item                Budget
   ==================  ========================================================
   SRAM read           clock to ``B_DOUT`` up to 5.5 ns slow, 5.8 ns with
                       derate, about 1.3 ns left for wire and setup
   SRAM input hold     up to 1.16 ns slow and 0.40 ns fast, on 52
                       register-driven pins a bank
   issue loop          greedy pass over 8 entries, compaction and refill
   crossbar            up to 2.5 mm of repeated wire and a 40-to-1 select
   output              two stubs a cycle, 25 of 26.6 cycles a frame
   growth              cell area from placement to routing within 17%
   ==================  ========================================================

10 Verification
===============

The slot ownership rules and the framer's crossing order were model-checked
in Murphi (``make model``, outside CI) at a ring of two slots, the smallest
size at which a writer, a clear and a read collide. A ring of four did not
finish within five minutes. The models found the two ``done_seq`` rules of
Section 4.3, each reproduced by ``make -C model/murphi model-variants``. They
leave out three-bank lookups, order within a crossing, the cap, headers,
parameter sets, resets and the configuration link, which the testbench
covers.

A Python reference model (``model/portofino_model.py``) written from the
interface gives the expected words of the directed cases in ``tests/cases``,
and ``model/issue_rate.py`` measures the issue rate. The self-checking
testbench in ``tb/`` was written from the interface by a developer other than
the RTL's authors. Its runs are listed in the testbench's own README.
