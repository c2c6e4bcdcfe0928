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
little. The sign-off's ``clock_skew_ns`` figure stays at 0.811 ns. It is the
spread of the bunch clock's sinks, not of the core clock's
(``clock_tree.rst``, Section 4), and the sign-off's ``clocks`` check passes.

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

6 Worst paths of final-2
========================

6.1 Sources
-----------

The paths below belong to the final-2 layout. The sign-off's timing reports
of the ``--record`` run (checkout of commit 1498554, same layout) give the
five worst paths of each path group at every corner and mode on extracted
parasitics (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in its output
folder), and the worst slack at every endpoint. The setup and hold paths in
Sections 6.2 and 6.3 are quoted from those reports. They hold no path of
the SRAM read or the crossbar, so ``flow/path_report.tcl`` times the same
routed database with the sign-off's extracted SPEF of one corner per
session and the mode's constraints, through the flow's make like the clock
report (``make path-report``, about 30 s for three corners in two modes on
one core). Its worst slacks agree with the sign-off's to within 0.6 ps, as
listed below.

.. table:: Worst slacks, sign-off against the path report (ns)

   ============  ===============  ===============  ==============  ==============
   Mode, corner  Setup, sign-off  Setup, report    Hold, sign-off  Hold, report
   ============  ===============  ===============  ==============  ==============
   func, slow    +0.4746          +0.4741          +0.1707         +0.1712
   func, typ     +2.0203          +2.0206          +0.1430         +0.1431
   func, fast    +2.7245          +2.7243          +0.0584         +0.0585
   shift, slow   +2.1907          +2.1903          +0.1707         +0.1711
   shift, typ    +4.3703          +4.3700          +0.1430         +0.1431
   shift, fast   +5.4994          +5.4993          +0.0585         +0.0585
   ============  ===============  ===============  ==============  ==============

The report refused its bad inputs with status 2: a SPEF that does not
exist, the corner name ``worst``, and the floorplan database given with the
final SPEF ("5876 drivers partly annotated, slow_1p08V_125C.spef is not of
this layout").

6.2 Setup
---------

The worst setup paths in func at the slow corner are listed below. All
three lie in the clk group. The next group, the 7.5 ns bounds on the clock
crossings, starts at +2.191 ns.

.. table:: Worst setup paths, func, slow corner

   ==  ===============================  ===============================  ========
   No  Start                            End                              Slack
   ==  ===============================  ===============================  ========
   1   ``u_framer.pick_buf``            ``u_framer.stub_data[11]``       +0.475
   2   ``u_framer.pick_buf``            ``u_framer.skid_data[11]``       +0.516
   3   ``u_writer.sched_bank[31]``      ``u_writer.list_valid[40]``      +0.594
   ==  ===============================  ===============================  ========

Paths 1 and 2 share every stage up to 8.23 ns. Their largest stage is a
``sg13g2_nand4_1`` in the east junction that drives 79 fF of wire at a slew
of 1.43 ns::

   Fanout       Cap      Slew     Delay      Time   Description
        2   51.3206    0.5417    0.5936    5.0077 v _074988_/Y (sg13g2_a22oi_1)
        1   25.2814    0.4342    0.5718    5.5794 ^ _074989_/Y (sg13g2_a22oi_1)
        1   79.2047    1.4345    1.3624    6.9418 v _075052_/Y (sg13g2_nand4_1)
        1    3.2111    0.3591    0.4383    7.3801 ^ _075053_/Y (sg13g2_nor4_1)

The launch flop sees the clock at 2.186 ns and the capture flop at
1.990 ns, which costs 0.196 ns before 0.052 ns of reconvergence is given
back. If margin were needed, ``_075052_`` would be sized up or its output
net buffered first, because a stronger driver on that wire recovers most of
its 1.36 ns on both paths.

Path 3 crosses about 700 um of the south canyon, from the writer's schedule
to its word lists, and single-strength cells drive its long nets::

   Fanout       Cap      Slew     Delay      Time   Description
        4  127.3551    0.6568    0.6497    3.2441 v rebuffer12115/Y (sg13g2_inv_1)
        5   77.5486    0.9995    0.9135    5.2605 ^ _057995_/Y (sg13g2_nor2b_1)
        4   37.8745    0.4217    0.6195    5.8800 v rebuffer15074/Y (sg13g2_inv_1)
        6   40.3309    0.5562    0.6348    6.5149 ^ _058059_/Y (sg13g2_nor2_1)

Sizing up ``rebuffer12115`` and ``_057995_`` would be tried first.

In shift at the slow corner, the worst path is the same crossing bound as
in func, ``u_str_fifo.g_word[2].word[135]`` to ``u_window.active[39]``, at
+2.191 ns against 7.5 ns without clock latency. One ``sg13g2_nand3_1``
driving 110 fF takes 1.29 ns of its 4.92 ns::

   Fanout       Cap      Slew     Delay      Time   Description
        6   31.6826    0.2089    0.2680    3.3083 ^ fanout27497/X (sg13g2_buf_1)
        1  110.4832    1.5003    1.2920    4.6003 v _072126_/Y (sg13g2_nand3_1)
        1    4.8481    0.2495    0.3168    4.9171 ^ _072127_/Y (sg13g2_o21ai_1)

That cell would be sized up first. Paths on the shift clocks themselves
have at least +25.66 ns (``stub_ready`` to ``u_framer.stub_data[24]``).

6.3 Hold
--------

The worst hold paths in func at the fast corner all end at port A inputs of
the SRAMs, so the first of them is also the worst hold path into an SRAM
input pin. They are listed below.

.. table:: Worst hold paths, func, fast corner

   ==  ================================  =======================================  ========
   No  Start                             End                                      Slack
   ==  ================================  =======================================  ========
   1   ``g_bank[1].u_bank.a_data[28]``   ``g_bank[1].u_bank.u_sram/A_DIN[28]``    +0.058
   2   ``g_bank[7].u_bank.a_addr[6]``    ``g_bank[7].u_bank.u_sram/A_ADDR[6]``    +0.059
   3   ``g_bank[9].u_bank.a_data[31]``   ``g_bank[9].u_bank.u_sram/A_DIN[31]``    +0.059
   ==  ================================  =======================================  ========

Path 1 has one delay cell against a hold time of 0.357 ns, and the macro's
clock pin sees the clock 0.118 ns after its port register does::

   Fanout       Cap      Slew     Delay      Time   Description
                       0.0253    0.0015    0.9097 ^ g_bank[1].u_bank.a_data[28]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   28.2060    0.0818    0.1694    1.0791 ^ g_bank[1].u_bank.a_data[28]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        1   17.8554    0.0328    0.0801    1.1593 ^ rebuffer9311/X (sg13g2_buf_2)
        1   10.9135    0.0412    0.2564    1.4156 ^ hold24402/X (sg13g2_dlygate4sd3_1)
                       0.0165    0.0009    1.0282 ^ g_bank[1].u_bank.u_sram/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                 0.3566    1.3580   library hold time

Paths 2 and 3 have the same form, with one ``sg13g2_dlygate4sd2_1`` each.
If margin were needed, a second delay cell would go on the port A pins below
0.1 ns, as the plan allows two a pin. Outside the SRAM inputs the worst hold
paths are in the bunch domain, +0.076 ns from ``scan_in[1]`` and +0.078 ns
from ``u_bunch.sample_pix[99]`` into FIFO word registers, which see the
clock about 0.7 ns after the sample registers (``clock_tree.rst``,
Section 4).

6.4 SRAM read and crossbar
--------------------------

The bank wrapper registers ``B_DOUT`` next to the macro (``rd_data``), and
the crossbar runs from those registers to the candidate registers of the
lanes (``u_xbar.cand_entry``), so the two are timed as separate paths. The
worst of each at the slow corner in func, from the path report, are listed
below. The banks at the west end are bank 0 in the north row and bank 7 in
the south row, both at x = 454 um. Distances are taken between cell
origins, and for the SRAM read from the ``B_DOUT[31]`` pin.

.. table:: SRAM read and crossbar paths, func, slow corner

   ===========  ==================================  ===================================  ========  ========
   Path         Start                               End                                  Distance  Slack
   ===========  ==================================  ===================================  ========  ========
   SRAM read    ``g_bank[4].u_bank.u_sram/B_CLK``   ``g_bank[4].u_bank.rd_data[31]``     300 um    +0.824
   crossbar     ``g_bank[5].u_bank.rd_data[3]``     ``u_xbar.cand_entry[11]``            1,540 um  +2.609
   west, south  ``g_bank[7].u_bank.rd_data[5]``     ``u_xbar.cand_entry[21]``            2,080 um  +2.612
   west, north  ``g_bank[0].u_bank.rd_data[1]``     ``u_xbar.cand_entry[9]``             1,430 um  +3.150
   ===========  ==================================  ===================================  ========  ========

The sign-off gives +0.827 ns at ``g_bank[4].u_bank.rd_data[31]`` and
+2.608 ns at ``u_xbar.cand_entry[11]``, from the same start points. In the
SRAM read the macro takes 5.575 ns from clock to ``B_DOUT`` with the 5%
derate::

   Fanout       Cap      Slew     Delay      Time   Description
                       0.0397    0.0007    2.3158 ^ g_bank[4].u_bank.u_sram/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
        1   13.6728    0.0908    5.5748    7.8906 ^ g_bank[4].u_bank.u_sram/B_DOUT[31] (RM_IHPSG13_2P_256x32_c2_bm_bist)
        1   28.6675    0.0518    0.0709    7.9616 v rebuffer22840/Y (sg13g2_inv_4)
        1   43.7468    0.0486    0.0599    8.0215 ^ rebuffer22841/Y (sg13g2_inv_8)
        1    5.5669    0.1284    0.1281    8.1496 v _046340_/Y (sg13g2_a22oi_1)
                       0.0501    0.0022    9.4390 ^ g_bank[4].u_bank.rd_data[31]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
                                 0.1578    9.3718   clock reconvergence pessimism

The register sits about 300 um west of its pin, outside the 60 um band, and
sees the clock 0.377 ns before the macro does (0.219 ns after
reconvergence). If margin were needed, the register would first be held in
the band beside its pin, and the clock pin of bank 4 would then be moved to
the tap of its read registers.

The crossbar's data path takes 4.39 ns from bank 5 and 4.26 ns from bank 7,
against the plan's 4.0 ns. The time goes into single-strength cells on the
long nets more than into distance::

   Fanout       Cap      Slew     Delay      Time   Description
        3  113.3719    0.5901    0.7569    2.7770 v g_bank[5].u_bank.rd_data[3]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        6  205.8846    1.0577    1.0492    3.8261 v rebuffer9522/X (sg13g2_buf_1)
        4   63.2253    1.1531    1.0326    5.5260 v _044787_/Y (sg13g2_nand4_1)

From bank 7, ``rebuffer22829`` (``sg13g2_inv_1``, 145 fF) and
``rebuffer22830`` (``sg13g2_inv_2``, 190 fF) take 0.87 ns and 0.91 ns, and
``_044808_`` (``sg13g2_nand4_1``) 1.00 ns. Sizing up these drivers and the
``rd_data`` registers would be tried first. A slack of 2.6 ns leaves room
for both.
