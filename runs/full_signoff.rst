.. ===========================================================================
.. full_signoff.rst  First routed layout and its whole sign-off
.. ===========================================================================

=================================
First routed layout and sign-off
=================================

1 Run
=====

The stitched placement of place-3 was taken through the plan's clock tree
(with the trunk fanout split of commit 6e8cf54), global and detailed routing,
fill and the GDS merge (run final-1), and ``signoff run
signoff/portofino.toml`` judged it in both modes at every corner, in 45
minutes on eight cores. The router ended with no violation. Every check
passed but ``record``, because ``runs/signoff.csv`` had no row yet::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL portofino (not signed off): 29 passed; failed: record

A second whole run with ``--record`` on the same layout ended with
``SIGNOFF PASS portofino: 29 passed`` and wrote ``runs/signoff.csv``.

An earlier run on the layout without the fanout split failed ``electrical``
on two trunk nets (13 and 12 loads against 8), which led to that split.

2 Figures
=========

The main figures of the run are listed below.

.. table:: Figures of final-1

   ===========================  ==========================================
   Figure                       Value
   ===========================  ==========================================
   die, core                    2907.84 x 1466.64 um, 2887.68 x 1443.96 um
   utilization, final           51.5% (48.99% at the start)
   cells placed, synthesized    66,728 with fill and taps, 53,666
   setup slack, func            +0.496 slow, +2.184 typical, +2.811 fast ns
   hold slack, func             +0.170 slow, +0.139 typical, +0.057 fast ns
   setup slack, shift           +1.964 ns slow
   clock latency, clk           2.115 ns slow, 0.949 ns fast
   clock skew (sign-off)        0.813 ns
   static drop                  0.14% (1.69 mV), supplies over every pin
   power, workload              79.6 mW
   DRC, router violations       0, 0
   mutants caught               96.7% of all, 95% of control logic
   coverage                     99.8% of lines, 99.7% of branches
   ===========================  ==========================================

3 Misses
========

The project's clock report (``make clock-check``) measures 0.705 ns of skew
over the flops and SRAM clock pins at the slow corner against the 0.6 ns
limit, and 0.315 ns at the fast corner; insertion is 2.375 ns and 1.091 ns.
The earliest sinks are flops on short leaf trees near the taps and the
latest are frame-buffer flops behind clock gates in the east junction. The
sign-off's own skew figure (0.813 ns) is also over the limit, though its
``clocks`` check, whose bar is the port registers' spread, passes.

The drop was computed with every TopMetal1 pin shape as an ideal supply. The
chip's TopMetal2 feed points (``[power]`` sources) are not set yet, so the
0.14% says little. Hand-off views, the reduced outline and RTL freeze are
not done.
