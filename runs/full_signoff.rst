.. ===========================================================================
.. full_signoff.rst  Routed layouts and their whole sign-off
.. ===========================================================================

=================================
Routed layouts and sign-off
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

3 Misses of final-1
===================

The project's clock report measured 0.705 ns of skew over the flops and SRAM
clock pins at the slow corner against the 0.6 ns limit on global-route
estimates (0.727 ns on the sign-off's extracted parasitics), and 0.315 ns at
the fast corner. The earliest sinks were the two core reset synchronizer
flops on a tap of their own, and the latest were frame-buffer flops behind
clock gates in the east junction. ``clock_tree.rst`` gives the diagnosis and
the fix. The drop was computed with every TopMetal1 pin shape as an ideal
supply, and the hand-off views were not written.

4 Clean rebuild and sign-off (final-2)
======================================

``make signoff`` ran on a clean checkout of commit 426797f, with the build
folder empty, in 55 minutes on eight cores. It synthesized the block, placed
it with scan stitching, built the clock tree with the gate feed of
``clock_tree.rst``, routed it, wrote the GDS, checked the ``[power]`` feed
points against the final DEF, ran the whole sign-off and then the project's
checks. Every stage database has the same hash as in run cts-2. The make
target ended with status 0::

   PASS  slack        39 of 39 items passed, 214 s
   PASS  clocks       16 of 16 items passed, 480 s
   PASS  power        4 of 4 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 2026 s
           note: static, with ideal supplies: VDD at the 304 points of
           power.sources; VSS at the 273 points of power.sources
   PASS  drc          3 of 3 items passed, 3076 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS portofino: 29 passed; not applicable: lock, frozen, rebuilt,
   levels, faults
   scan shift: all 8 chains passed
   reset check: 6 edges in reset, 600 edges from 0 after release, 12 stub words
   reset check: end of run, passed
   Utilization of 2_floorplan.odb   48.99 %   PASS
   Utilization of 6_final.odb       51.70 %   PASS
   insertion  2.348 ns (limit 3.000)   skew  0.336 ns (limit 0.600)   slow
   Floorplan check passed

The clock report of commit da98e77, run afterwards on the same layout, adds
the hold into the SRAM inputs. Its figures are listed below.

.. table:: Clock figures of final-2, extracted parasitics, both modes

   ===========  ==============  ==========  ======================
   Corner       Insertion (ns)  Skew (ns)   SRAM input hold (ns)
   ===========  ==============  ==========  ======================
   slow         2.348           0.336       +0.171
   typical      1.511           0.219       +0.143
   fast         1.048           0.148       +0.059
   ===========  ==============  ==========  ======================

The sign-off's figures of final-2 are listed below, with those of final-1.

.. table:: Sign-off figures

   ===========================  ==================  ==================
   Figure                       final-1             final-2
   ===========================  ==================  ==================
   setup slack, func, slow      +0.496 ns           +0.475 ns
   setup slack, func, typical   +2.184 ns           +2.020 ns
   setup slack, func, fast      +2.811 ns           +2.725 ns
   setup slack, shift, slow     +1.964 ns           +2.191 ns
   hold slack, func, slow       +0.170 ns           +0.171 ns
   hold slack, func, typical    +0.139 ns           +0.143 ns
   hold slack, func, fast       +0.057 ns           +0.058 ns
   hold slack, shift, fast      -                   +0.058 ns
   static drop, VDD / VSS       0.14%, every pin    0.15% / 0.10%
   power, workload              79.6 mW             79.8 mW
   utilization, final           51.5%               51.70%
   cells placed                 66,728              67,983
   router violations, DRC       0, 0                0, 0
   ===========================  ==================  ==================

The feed point check (``make power-sources``) refused a copy of the
configuration with one point moved by 1 um ("the sources in ... differ"),
and the clock report failed as it must on the final-2 layout with its skew
limit lowered to 0.3 ns ("FAIL skew over the limit") and with a SPEF that
does not exist ("cannot read").

The drop of final-2 comes from the chip's feed points: TopMetal2 straps of
one net every 200 um, crossing each TopMetal1 supply pin (``flow/README.rst``,
Section 2.4), 304 points on VDD and 273 on VSS. Because the block's own
TopMetal1 pins run every 75.6 um per net, a denser chip grid would change
little. The sign-off's ``clock_skew_ns`` figure stays at 0.811 ns; it is not
the plan's sink skew, and the sign-off's ``clocks`` check passes.

A second whole run with ``--record`` on the same layout, from a checkout of
commit 1498554 (54 minutes on seven cores), ended with ``SIGNOFF PASS
portofino: 28 passed`` and wrote the final-2 figures to
``runs/signoff.csv``.

5 Hand-off views
================

``make views views-check views-check-bad`` ran on the final-2 layout in the
same checkout (2.5 minutes). It wrote the GDS, the abstract LEF, the netlist,
one SPEF, a timing model at each of the slow, typical and fast corners (each
in a session of its own, from ``constraints/portofino_views.sdc``) and the
func and shift SDC; the check passed on them and refused a LEF without one
pin and a fast model written at the slow corner. The platform's extraction
rules are nominal only, so that first set rested on nominal RC at every
corner. The views now add slow and fast SPEF copies with every capacitance
scaled by 1.12 and 0.88, as the sign-off derives its own corners, and each
timing model reads its corner's copy. On the same layout (1 minute) the
check passed and also refused the nominal SPEF given as the slow one::

   FAIL portofino_slow.spef: capacitance 752.7 pF is not 1.12 times the
   nominal 752.7 pF
