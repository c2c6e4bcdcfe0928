.. ===========================================================================
.. clock_tree.rst  First core clock tree against the stock tree
.. ===========================================================================

=======================
Core clock tree, trial
=======================

1 Stock tree
============

The flow's stock tree on the placement of place-2 (run grt-trial) gave
1.44 ns of setup skew. Its macro tree clocked the SRAMs about 1.15 ns early
while the bank registers arrived 2.35 ns late, far beyond the 0.6 ns limit.

2 Own trunk and spines
======================

``flow/clock_tree.tcl`` builds the plan's trunk from the south-west corner
up the west junction to a spine of three balanced levels in each canyon,
with 16 taps, and hangs every sink on its nearest tap, SRAM clock pins
included. The leaf trees are built below the taps with clusters of eight.
Run cts-1 (scripts of commit ccb5040 on the placement of place-2) was taken
through repair and global route. ``flow/clock_report.tcl`` then gave the
figures below on the global-route database, with estimated wires.

.. table:: Clock figures of cts-1

   ==============================  ==========  ==========
   Figure                          slow        fast
   ==============================  ==========  ==========
   insertion, every sink (ns)      2.382       1.100
   skew, flops and SRAM pins (ns)  0.423       0.191
   flop arrivals (ns)              1.96-2.38   0.91-1.10
   SRAM clock pins (ns)            1.97-2.03   0.91-0.95
   clock-gate pins (ns)            1.73-1.84   0.80-0.87
   setup WNS (ns)                  +0.691      +2.557
   hold WNS, SRAM inputs too (ns)  +0.205      +0.100
   global-route overflow           0           0
   ==============================  ==========  ==========

The report also failed as it must: with its skew limit lowered to 0.2 ns it
exited with 1, and at an unknown corner with 2.

3 Open
======

Two nets of the tree builder's own top levels carry 15 and 9 loads, over the
fanout limit of 8. Splitting the gate taps into twin buffers did not mend
them and raised the skew to 0.79 ns, so that change was taken back. The
bunch clock gets the stock tree and was not measured. Nothing was extracted
or routed in detail, the stitched placement of place-3 has not been taken
through the tree, and the sign-off was not run on it.
