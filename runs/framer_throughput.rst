.. ===========================================================================
.. framer_throughput.rst  Frame buffers and the sustained workload
.. ===========================================================================

=============================
Frame buffer throughput
=============================

1 Failure
=========

The first integration of the strip window and the framer failed the
sustained workload. From 4,406 ns on the testbench reported discarded
crossings with ``stub_ready`` high::

   frame 19 reports 1 discarded crossings
   FIGURE lookups_per_cycle 1.321
   FIGURE dropped 6684

A probe showed the unpacker waiting for a free frame buffer in 496 of its
first 1,188 cycles with a strip word waiting. A buffer was freed on average
22.6 cycles after its frame closed, at worst 35.

2 Cause
=======

A buffer was held from its frame's first crossing until its last word had
left: 26.6 cycles of filling, about 10 for the last lookups and up to 25 for
sending, about 62 cycles. Two buffers allocated alternately allow 53.2.

3 Fix
=====

A buffer is now offered to the next frame once its header word has left the
pick stage, because the send mask and the header fields are no longer needed
from the buffer then. The framer reports for each buffer and crossing row
whether a stub of the frame being sent still waits there, and the window
issues an entry only when its row is free. No storage was added.

.. table:: Before and after

   ==============================  ======  =====
   Figure                          Before  After
   ==============================  ======  =====
   lookups per cycle (workload)    1.321   1.804
   clusters dropped                6,684   0
   buffer reopened while sending   -       262
   ==============================  ======  =====

All twelve testbench runs passed after the fix in both simulators. The pick
loop kept its slack in a synthesis of the window alone.
