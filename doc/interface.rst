.. ===========================================================================
.. interface.rst  Portofino-SF ports, formats and registers
.. ===========================================================================

===============================
Portofino-SF interface
===============================

1 Overview
==========

Portofino-SF receives pixel and strip clusters once per bunch crossing on the
40.08 MHz bunch clock, matches every strip cluster against the stored pixel
clusters on the 133 MHz core clock, and sends the resulting stubs in frames of
eight crossings. This document gives everything that can be seen at the ports:
the signals, the data formats, the matching rule, the frame format, the
configuration registers, the resets, and the outcome wherever two requests
meet on one resource. The block's internal structure is described in the plan.

2 Ports
=======

The ports are listed below by interface. Every input is expected to be driven
by a ``sg13g2_buf_4`` and every output sees a 10 fF load.

.. table:: Ports

   ==================  =====  ======  =========  =================================
   Port                Width  Dir     Clock      Function
   ==================  =====  ======  =========  =================================
   ``clk``             1      in      -          core clock, 133.33 MHz
   ``rst_n``           1      in      async      core reset, active low
   ``bx_clk``          1      in      -          bunch clock, 40.08 MHz
   ``bx_rst_n``        1      in      async      bunch reset, active low
   ``pix_data``        128    in      bx_clk     eight pixel cluster slots
   ``pix_valid``       1      in      bx_clk     ``pix_data`` carries clusters
   ``str_data``        128    in      bx_clk     eight strip cluster slots
   ``str_valid``       1      in      bx_clk     ``str_data`` carries clusters
   ``cfg_in_data``     8      in      clk        configuration byte
   ``cfg_in_valid``    1      in      clk        configuration byte valid
   ``cfg_in_ready``    1      out     clk        configuration byte accepted
   ``cfg_out_data``    8      out     clk        read-back byte
   ``cfg_out_valid``   1      out     clk        read-back byte valid
   ``cfg_out_ready``   1      in      clk        read-back byte accepted
   ``stub_data``       48     out     clk        frame header or two stubs
   ``stub_valid``      1      out     clk        ``stub_data`` valid
   ``stub_ready``      1      in      clk        ``stub_data`` accepted
   ``scan_in``         8      in      shift      scan chain inputs
   ``scan_out``        8      out     shift      scan chain outputs
   ``scan_en``         1      in      shift      scan shift enable
   ``test_mode``       1      in      static     scan test mode
   ==================  =====  ======  =========  =================================

In functional operation ``test_mode`` and ``scan_en`` are held low and
``scan_in`` is ignored. ``scan_out`` is low in the RTL; scan chains are
inserted during implementation.

The two clocks are asynchronous to each other. The valid/ready interfaces on
``clk`` transfer a word at a rising edge of ``clk`` where both valid and ready
are high. An output that is valid keeps its data until the transfer. While
``stub_valid`` is low, ``stub_data`` is zero. While ``cfg_out_valid`` is low,
``cfg_out_data`` is zero.

3 Cluster inputs
================

3.1 Crossings
-------------

Every rising edge of ``bx_clk`` is one bunch crossing. At each edge the block
samples ``pix_data``, ``pix_valid``, ``str_data`` and ``str_valid``. A bus
whose valid bit is low is taken as eight empty slots, so a crossing with both
valid bits low is an empty crossing. It still takes part in the numbering and
in the framing.

A crossing counter of 11 bits numbers the crossings. It is reset only by
``bx_rst_n`` and advances at every edge of ``bx_clk`` after that, whether the
crossing is accepted or not. The first edge of ``bx_clk`` at which
``bx_rst_n`` is sampled high is edge 1. The word sampled at edge 3 is
crossing 0, the word at edge *k* is crossing (*k* - 3) mod 2048.
``bx_rst_n`` must be released at least 3 ns away from a rising edge of
``bx_clk``, so that edge 1 is defined.

The frame number of crossing *n* is *n* div 8 (8 bits), and its position in
the frame is *n* mod 8.

3.2 Acceptance
--------------

A crossing is accepted into both cluster FIFOs or into neither. It is
discarded when the block is closed (during and after a reset, Section 8) or
when either FIFO is full. The FIFOs fill under back-pressure on the stub port,
when the pixel clusters of many consecutive crossings fall into one bank, and
when the strip clusters need more lookups than the match lanes issue, because
more than six arrive in every crossing or their windows share banks. A bank
takes one write and one read a core cycle, and a crossing lasts 3.33 core
cycles. Lookups whose windows share a bank are therefore issued one a cycle.
There is no ready signal on the cluster buses. Discarded crossings are
counted (Section 7).

The block sustains six strip and six pixel clusters at random positions in
every crossing, at core periods of 7.5 ns or less, with nothing discarded or
dropped while the block is open and the stub port is ready. In core cycles
this is 6 x *T* / 24.95 lookups a cycle for a core period of *T* ns: at the
133 MHz core clock (7.5 ns) 1.804, the 1.8 lookups per cycle of the
requirement, and 1.503 at 6.25 ns.

3.3 Pixel slots
---------------

``pix_data`` holds eight 16-bit slots. Slot *k* occupies bits
[16k+15:16k]. The format of a slot is given below.

.. table:: Pixel slot

   =======  ===========  ==============================================
   Bits     Field        Meaning
   =======  ===========  ==============================================
   15       valid        slot holds a cluster
   14:5     column       pixel column, 0 to 959
   4        half         cluster centre lies in the upper half-column
   3:0      row          macro-pixel row, 0 to 15
   =======  ===========  ==============================================

The position of a pixel cluster in half-strips is *P* = 2 x column + half.
A slot whose column is above 959 is ignored.

When several valid slots of one crossing name the same column, the lowest
slot is kept, and each other slot naming that column is dropped and counted as
one column collision. A discarded crossing counts no collisions. A column
collision is not a loss.

3.4 Strip slots
---------------

``str_data`` holds eight 16-bit slots in the same places. The format of a slot
is given below.

.. table:: Strip slot

   =======  ===========  ==============================================
   Bits     Field        Meaning
   =======  ===========  ==============================================
   15       valid        slot holds a cluster
   14:13    width        cluster width in strips, less one
   12:11    segment      strip segment, which selects a row range
   10:0     position     cluster centre in half-strips, *H*, 0 to 1919
   =======  ===========  ==============================================

The chip of a strip cluster is *H* div 240 (eight chips of 120 strips).
A slot is looked up when it is valid, its position is at most 1919, its chip
is enabled and its width code is at most the configured width limit. Every
slot that is looked up is one lookup. Other slots give no stub and are not
counted as lost.

4 Matching
==========

A strip cluster at position *H* on a chip with offset *d* is compared with the
pixel clusters of the same crossing whose positions *P* lie in the range
*H* + *d* - 7 to *H* + *d* + 7. For each such pixel cluster the bend is

    bend = *P* - (*H* + *d*)

A pixel cluster is a candidate when ``|bend|`` is at most the chip's window *w*
and its row lies within the row range of the strip cluster's segment
(first row <= row <= last row). The offset, window and row range are those of
the parameter set of the crossing's frame (Section 6.3).

Each lookup gives at most one stub, from the candidate with the smallest
``|bend|``. Where two candidates have the same ``|bend|``, the one with the negative
bend is kept. A lookup with no candidate gives no stub. Pixel clusters on
either side of a chip boundary are compared in the same way, and a range that
extends beyond column 0 or 959 finds nothing there.

5 Stub port
===========

5.1 Stubs
---------

A stub is 24 bits, in the format below.

.. table:: Stub

   =======  ===========  ==============================================
   Bits     Field        Meaning
   =======  ===========  ==============================================
   23:21    crossing     position of the crossing in its frame, 0 to 7
   20:10    position     strip cluster position *H*
   9:6      bend         bend in half-strips, two's complement, -7 to +7
   5:2      row          pixel row of the kept candidate
   1:0      segment      strip segment
   =======  ===========  ==============================================

The value 24'hFFFFFF is the empty stub. Its position field (2047) never
occurs in a real stub.

5.2 Frames
----------

Stubs leave in frames. A frame covers eight consecutive crossings that share
a frame number and starts with a header word, followed by the frame's stubs
two to a word. Within a frame the stubs are ordered by crossing, and within a
crossing by the strip slot that the cluster came in. The first stub of a word is in bits
[47:24], the second in [23:0]. A frame with an odd number of stubs ends with
an empty stub in bits [23:0]. The header format is given below.

.. table:: Frame header

   =======  ===============  ==============================================
   Bits     Field            Meaning
   =======  ===============  ==============================================
   47:45    marker           3'b111
   44:34    marker           11'h7FF
   33:26    frame            frame number
   25:18    count            stubs in the frame, after truncation
   17:10    truncated        stubs dropped by the cap, saturating at 255
   9:6      discarded        crossings of the frame not accepted, 0 to 8
   5:2      tag              tag of the parameter set that the frame used
   1        reserved         0
   0        restart          first frame after a reset
   =======  ===============  ==============================================

Bits [44:34] of a header are all ones, which no stub word has in that place,
so a receiver can find the header of the next frame even after a cut frame.
The header is followed by exactly ceil(count / 2) stub words.

A frame is sent for every frame that holds at least one accepted crossing,
in the order of its crossings, so frame numbers increase modulo 256. Crossings
that share a frame number but lie 2048 or more crossings apart, as after a
long stall of the stub port, belong to two frames with a header each. A frame
is sent once all of its accepted crossings have been looked up and a crossing
of a later frame has been accepted. The delay from that acceptance to the
frame's header is free, also while ``stub_ready`` is high.

5.3 Cap and truncation
----------------------

The cap of the frame's parameter set limits the stubs sent in that frame.
The first ``cap`` stubs in frame order are sent and the rest are dropped.
They are counted in the header's ``truncated`` field and in the
``TRUNCATED`` counter. A cap of 0 sends headers only, and a cap of 64 or more
never truncates.

5.4 Back-pressure
-----------------

``stub_ready`` may be held low for any time. The block then stops matching
once its buffers are full, the cluster FIFOs fill, and further crossings are
discarded and counted until the stub port moves again. Stubs of accepted
crossings are never lost by back-pressure.

6 Configuration link
====================

6.1 Packets
-----------

Configuration bytes arrive on ``cfg_in`` as packets. The first byte of a
packet is a command byte, whose bits [7:6] give the operation and bits [5:0]
the register address.

.. table:: Command byte

   =========  =========  ======================================================
   Bits 7:6   Packet     Action
   =========  =========  ======================================================
   2'b01      write      the next byte is written to the register
   2'b10      read       the register is returned on ``cfg_out``
   2'b00      idle       one byte, ignored
   2'b11      idle       one byte, ignored
   =========  =========  ======================================================

A write takes effect in the cycle after its data byte is transferred. A read
is answered with two bytes on ``cfg_out``: the command byte, then the
register's value. ``cfg_in_ready`` is low from the transfer of a read command
until the last byte of its answer has been transferred, so reads never
overlap. It is high at every other time outside reset, and the link then takes
one byte a cycle. Reads of unlisted addresses return 0, and writes to them are
ignored.

6.2 Registers
-------------

The register map is listed below. Values after ``rst_n`` are given in the
last column.

.. table:: Register map

   ===========  ===========  ====  ============================================  =====
   Address      Name         Acc   Content                                       Reset
   ===========  ===========  ====  ============================================  =====
   0x00-0x07    CHIP0-7      rw    [7] enable, [6:4] window *w*,                 0xF0
                                   [3:0] offset *d* (two's complement)
   0x08-0x0B    SEG0-3       rw    [7:4] last row, [3:0] first row               0xF0
   0x0C         CAP          rw    stubs per frame                               0x40
   0x0D         WIDTH        rw    [1:0] largest accepted width code             0x03
   0x0E         TAG          r     [3:0] tag of the written parameter set        0x00
   0x0F         STATUS       r     [1] TRUNC, the cap has dropped a stub,        0x00
                                   [0] cluster inputs open
   0x10, 0x11   FRAMES       r     frames sent, low and high byte                0
   0x12, 0x13   STUBS        r     stubs sent                                    0
   0x14, 0x15   TRUNCATED    r     stubs dropped by the cap                      0
   0x16, 0x17   DISCARDED    r     crossings not accepted                        0
   0x18, 0x19   COLLISIONS   r     pixel column collisions                       0
   0x1A, 0x1B   LOOKUPS      r     strip clusters looked up                      0
   0x1F         CLEAR        w     any write clears all counters                 -
   ===========  ===========  ====  ============================================  =====

Bits [7:2] of WIDTH and of STATUS, bits [7:4] of TAG and a read of CLEAR
return 0, and writes to TAG, STATUS and the counters change nothing. The
counters are 16 bits wide and stop at
0xFFFF. Reading a counter's low byte returns it and copies the high byte into a
holding register, which a read of the high byte returns, so that a counter is
read whole. The counters change while traffic runs. A register's value is
taken when the first byte of the answer (the echoed command) is transferred,
and the high byte of a counter is copied at the same edge.

A write to CLEAR in the same cycle as a count leaves the counter at 0, and it
also clears the holding registers. Each counter has its own holding register.

DISCARDED counts the crossings skipped between consecutive accepted
crossings, however many there are. For the first crossing accepted after a
reset it adds the crossings of its own frame that came before it, and
nothing before that.

6.3 Parameter sets
------------------

Registers 0x00 to 0x0D form the written parameter set. Every write to one of
them adds one to TAG (modulo 16). Frames do not use the written set directly.
When the first accepted crossing of a frame is taken up for matching, the
written set as it stands is copied into that frame's own set, and the frame
uses only that copy for its offsets, windows, row ranges, chip enables, width
limit and cap. The header reports the copy's tag. A write therefore never
changes a frame that has already started, and it reaches every frame that
starts after it. Several writes meant for one frame are taken together only if
they all arrive before that frame starts, which the tags in the headers show.

6.4 Order
---------

Configuration writes and reads are independent of the cluster traffic and of
the stub port, and their order against frames is free apart from the rule of
Section 6.3. A read of a counter during traffic returns its value when the
answer's first byte is transferred.

7 Counters and losses
=====================

The block counts what it sends and what it loses. Clusters are lost only as
whole discarded crossings, and stubs only by the cap. Column collisions, strip
clusters of disabled chips and strip clusters wider than the width limit are
not losses. The counters are kept through a reset by ``bx_rst_n`` alone and
cleared by ``rst_n``.

STATUS bit 1 (TRUNC) reads 1 once the cap has dropped a stub since the last
``rst_n`` or write to CLEAR, and 0 otherwise. It is set by every truncation
that TRUNCATED counts, also when TRUNCATED has stopped at 0xFFFF. A write to
CLEAR clears it, and a truncation counted in the same cycle as that write
leaves it at 0, as it leaves the counter. Like the counters, TRUNC is kept
through a reset by ``bx_rst_n`` alone. It therefore equals TRUNCATED != 0 in
every cycle. A read of STATUS takes TRUNC when the first byte of the answer is
transferred, as for every register (Section 6.2).

8 Resets
========

8.1 Reset actions
-----------------

Both resets assert asynchronously. Each has a synchronizer in its own domain
that releases it two edges after the pin rises. The actions of each reset are
listed below.

.. table:: Reset actions

   ======================  ============================  ============================
   Part                    ``rst_n`` low                 ``bx_rst_n`` low alone
   ======================  ============================  ============================
   crossing counter        kept, keeps counting          reset to 0
   cluster FIFOs           flushed, both sides           flushed, both sides
   matching and framing    reset                         reset, synchronously in clk
   pixel banks             cleared after release         cleared after release
   parameters and TAG      set to reset values           kept
   counters, STATUS bit 1  cleared                       kept
   configuration link      reset                         keeps running
   stub port               ``stub_valid`` low            ``stub_valid`` low
   ======================  ============================  ============================

``bx_rst_n`` reaches the core through a two-stage synchronizer on ``clk``, and
its assertion and release both act there at clock edges. A reset of the bunch
domain therefore never changes a core register between edges of ``clk``.

After either reset the block is closed: crossings are discarded until the
pixel banks have been cleared (256 core cycles, about 1.9 us) and the
bunch side has been told through its synchronizer. The first crossing accepted
after that gets the header bit ``restart`` in its frame. STATUS bit 0 shows
that the block is open.

8.2 A cut frame
---------------

A frame that is being sent when either reset acts is cut. The words already
transferred stay sent, and no further word of that frame follows. The next
word on the stub port is the header of the first frame after the reset, with
``restart`` set. Frames that were complete but not yet sent are dropped with
the cut frame.

8.3 Minimum length and release
------------------------------

Each reset must stay low for at least 50 ns. That covers two edges of
``bx_clk`` and six of ``clk``, enough for the reset synchronizer of either
domain and for the two-stage synchronizer that carries ``bx_rst_n`` into the
core. Both resets may be applied together, in any order and overlap.
``rst_n`` may be released at any time. ``bx_rst_n`` is released as stated in
Section 3.1.

Crossings that are in the FIFOs or in the core when a reset acts are dropped
with the frames that hold them. They are not counted as discarded, because the
counters cannot tell them from crossings that were never sent.

No port accepts a transfer while the logic behind it is in reset.
``cfg_in_ready`` is low while the configuration link is in reset. It goes high
at the third rising edge of ``clk`` after ``rst_n`` rises, or at the fourth
when the rise is too close to an edge for the synchronizer to take it there, so
the first byte is taken at the next edge at the earliest. A cluster word
sampled while the block is closed is discarded.

With ``test_mode`` high and ``scan_en`` low, both resets act and release
without their synchronizers. ``cfg_in_ready`` then goes high at the first edge
of ``clk`` after ``rst_n`` rises, and the word sampled at edge 1 (Section 3.1)
is crossing 0.

9 Shared resources
==================

The outcome, or that the order is free, is given below for each place where
two requests can meet.

.. table:: Requests that meet

   ==========================================  ====================================================
   Requests                                    Outcome
   ==========================================  ====================================================
   port A and port B of one bank               never the same word in one cycle (plan, Section 5)
   two pixel clusters in one column            lower slot kept, upper counted as a collision
   two strip clusters at one position          both looked up, each may give a stub
   configuration write against a frame         the frame keeps the set copied at its start
   read-back during traffic                    value at the answer's first byte, order free
   reset during a FIFO transfer                the crossing is dropped with the FIFO contents
   ``stub_ready`` low                          held word stays until transfer, input discards
   ``rst_n`` and ``bx_rst_n`` together         as ``rst_n``, the counter restarts at 0
   CLEAR write and a count in one cycle        counter at 0, and TRUNC too for TRUNCATED
   ==========================================  ====================================================

A pixel cluster may be the kept candidate of several strip clusters, and each
of them gives its own stub.

10 Changes by release
=====================

The changes at the ports and registers are listed below by release. The
text of this specification was the same for releases 1.0 to 1.3, which
differ in their implementation only. Release 1.4.1 states the throughput
per bunch crossing (Section 3.2) and changes nothing at the ports.

.. table:: Changes by release

   =======  ================================================================
   Release  Change at the ports and registers
   =======  ================================================================
   1.0      first issue
   1.1      none (area recovery inside the block)
   1.2      none (spare cells in the layout)
   1.3      none (smaller outline)
   1.4      STATUS bit 1, TRUNC (Sections 6.2 and 7)
   1.4.1    none (throughput stated per bunch crossing, Section 3.2)
   1.5      frames and DISCARDED after a stall of 2048 crossings or more
            (Sections 5.2 and 6.2); conditions of the sustained rate,
            collision counts, frame release, register access and
            ``cfg_in_ready`` stated (Sections 3.2, 3.3, 5.2, 6 and 8.3)
   =======  ================================================================
