.. ===========================================================================
.. synthesis_lanes.rst  First synthesis and the lane count
.. ===========================================================================

==========================
Synthesis and lane count
==========================

1 Counts
========

The full RTL was first synthesized flat at the slow corner with three lanes,
the planned count. Every register keeps its name, and the clock gates of the
wrapper are kept. The counts of the two accepted lane numbers are listed
below, from commit f246806 (the RTL of both runs differs only in the
``LANES`` default).

.. table:: Cell counts

   =====  ======  =======  =========  ==========================  ==============
   LANES  Cells   Buffers  Registers  Cells less buffers, ties    Std area (um2)
   =====  ======  =======  =========  ==========================  ==============
   3      58,589  5,432    10,625     53,155                      960,482
   2      54,320  4,632    10,219     49,686                      897,364
   =====  ======  =======  =========  ==========================  ==============

An earlier synthesis, before the late write-pointer clear and the buffer
reuse, gave 58,201 and 53,629 cells.

2 Choice
========

Two lanes come nearest the planned 32,000 cells, so ``LANES`` is 2 from commit
ef1acfc. With two lanes the testbench workload (6 strip and 6 pixel clusters a
crossing) still measures 1.804 lookups a cycle with nothing dropped, and the
issue-rate model gives 1.98 saturated, so the stated rate holds with 9% to
spare.

Both counts stay far from 32,000. The block holds about 10,200 registers: the
two FIFOs (2,300), the two frame buffers of 64 stubs (2,700 data flops), the
writer's lists and port registers (1,400), the window (1,400) and the bank
port registers (830). Per unit, the framer takes about 19,500 cells and the
writer 11,800. The corrected planned size is therefore about 54,000 cells and
0.90 mm2 of standard cells at two lanes, and the outline follows from that
(Section 7 of the plan). Nothing was padded or cut to move the count.
