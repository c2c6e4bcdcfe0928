.. ===========================================================================
.. release_1_1.rst  Release 1.1: both revisions rebuilt and signed off
.. ===========================================================================

==========================
Release 1.1 sign-off
==========================

1 Run
=====

Run release-2 is ``make signoff SIGNOFF_ARGS=--record
REDUCED_SIGNOFF_ARGS=--record`` on a clean checkout of commit 695a923 with an
empty build folder, on 8 cores. It synthesized the RTL of release 1.1 (last
RTL change c0fd783), laid out the base revision to its GDS, ran its whole
sign-off and the project's checks, wrote the scan-inserted netlist, laid out
the reduced revision from it, ran its sign-off and checks, and built and
checked the views of both revisions. The commits after 695a923 change only
documents and records.

2 Base revision
===============

The base revision ended ``SIGNOFF PASS portofino: 28 passed``, with the goals
5 of 5 (45,636 synthesized cells, 1,101,404 um2 of standard cells). Its
figures are listed below beside those of release 1.0 (run release-1).

.. table:: Base revision, release 1.0 and 1.1

   ==================================  ======================  ======================
   Figure                              1.0 (release-1)         1.1 (release-2)
   ==================================  ======================  ======================
   synthesized cells                   53,666                  45,636
   registers                           10,280                  9,846
   standard cells, final (um2)         1,193,120               1,101,404
   utilization, start / final          48.99% / 51.70%         47.11% / 49.50%
   power, workload, typ (mW)           79.8                    65.65
   setup, func, slow / typ / fast      +0.475 / +2.020 /       +0.534 / +2.048 /
                                       +2.725 ns               +2.692 ns
   setup, shift, slow / typ / fast     +2.191 / +4.370 /       +2.347 / +4.302 /
                                       +5.499 ns               +5.359 ns
   hold, slow / typ / fast             +0.171 / +0.143 /       +0.124 / +0.107 /
                                       +0.058 ns               +0.042 ns
   SRAM input hold, slow / typ / fast  +0.171 / +0.143 /       +0.125 / +0.107 /
                                       +0.059 ns               +0.042 ns
   insertion delay, slow / fast        2.348 / 1.048 ns        2.414 / 1.071 ns
   skew, slow / typ / fast             0.336 / 0.219 /         0.492 / 0.314 /
                                       0.148 ns                0.211 ns
   static drop, VDD / VSS              0.15% / 0.10%           0.122% / 0.096%
   DRC, LVS                            clean                   clean (862 rules)
   ==================================  ======================  ======================

The skew of the core clock grew with the clock gates of release 1.1: the
latest sinks are gated rows, whose gates sit on the twin buffers of their
taps. It stays within the 0.6 ns limit at every corner. The start
utilization is lower than the plan's 49% because the outline of release 1.0
is kept with its pins (``area_plan.rst``, Section 5).

3 Paths asked about
===================

3.1 Worst setup path of release 1.0
-----------------------------------

In release 1.0 the worst setup path ran from ``u_framer.pick_buf`` to
``u_framer.stub_data[11]`` (+0.475 ns, ``runs/full_signoff.rst``,
Section 6). One stage of it was the ``sg13g2_nand4_1`` ``_075052_`` of the
framer's read tree, driving 79 fF in 1.36 ns. Repair left it for three
reasons, read from the flow's logs of release-1 and the kit's Liberty:

1. The flow never saw the path fail. On the router's estimate of the wires
   it timed the layout at +0.841 ns after its global-route repair and at
   +0.812 ns in the final report ("No setup violations found" before that
   repair, whose 1,445 resized cells and 1,306 buffers went to paths that
   it ranked worse). The sign-off's extraction, with its 5% derate on
   wires, gave the lower +0.475 ns.
2. The kit has the four-input NAND in one size only (``sg13g2_nand4_1``),
   so sizing, the cheapest repair, could not make the stage faster; only
   buffering its output or rebuilding the cone could, and repair does that
   only on failing paths.
3. ``repair_design`` fixes slew, capacitance and fanout limits only: 79 fF
   is far under the cell's ``max_capacitance`` of 0.3 pF, and the slew of
   1.43 ns under the 2.507 ns default limit.

3.2 Worst setup path of release 1.1
-----------------------------------

The worst path of release 1.1 (+0.534 ns, slow corner, ``func``) runs from
``u_framer.pick_first[4]`` to ``u_framer.stub_data[30]``: the decode of the
pick index drives the read selects of the places through four ``buf_1``
repair buffers in series (0.31 to 0.52 ns each at 34 to 76 fF), then the
read tree's ``sg13g2_nand4_1`` (59 fF, 0.98 ns) and ``sg13g2_nor4_1``
(25 fF, 1.00 ns). It is the same read tree as in release 1.0, reached from
the pick index instead of the buffer select, and it met in the flow's own
timing for the same reason.

3.3 Reduced revision, hold from ``scan_in[4]``
----------------------------------------------

In release 1.0 the reduced revision's worst hold path at the fast corner ran
from the port ``scan_in[4]`` into the scan input of a bank port register
(+0.028 ns). In release 1.1 (release-2) the same port reaches
``g_bank[8].u_bank.a_data[6]/SCD``, the first flop of chain 4, with
+0.217 ns at the fast corner in ``func``. The slack is set by the port's
minimum input delay of 0 ns, which the sign-off counts from the clock pin of
a reference register (``u_framer.g_buffer[1].g_place[1].row_stub[16]``,
near the mean clock arrival), against the clock arrival at the capturing
flop plus its hold time and the 0.05 ns hold uncertainty. The path itself is
only the port's input buffer and the wire to the flop, so the slack is the
difference of the two clock arrivals plus that delay; a capturing flop that
sits late on the tree, as the bank port registers on the far spines do, has
the least. The reference register of release 1.0 was not read again, so the
change from +0.028 ns is not split into its causes here.

The worst hold of the reduced revision is now +0.018 ns at the fast corner
into ``g_bank[6]``'s ``A_DIN[25]``, from the bank port register
``a_data[25]`` through a repair buffer and a hold delay cell, against the
SRAM's hold time of 0.363 ns. It meets the limit with little margin; the
base has +0.042 ns at ``g_bank[7]``'s ``A_MEN``.

4 Reduced revision
==================

The reduced revision ended ``SIGNOFF PASS portofino_reduced: 29 passed``,
with the goals 6 of 6 (45,636 synthesized cells, 1,111,033 um2 of standard
cells), the frozen check 5 of 5 (no logic, port, pin or pin-order change
against the scan-inserted netlist) and the pin checks against the base and
against the pin table of release 1.0 passed. One project check failed: the
skew of the core clock at the slow corner is 0.676 ns in both modes,
against the plan's 0.6 ns.

.. table:: Reduced revision, release 1.0 and 1.1

   ==================================  ======================  ======================
   Figure                              1.0 (release-1)         1.1 (release-2)
   ==================================  ======================  ======================
   standard cells, final (um2)         1,179,556               1,111,033
   utilization, floorplan / final      52.14% / 54.68%         49.47% / 52.94%
   power, workload, typ (mW)           78.3                    65.90
   setup, func, slow / typ / fast      +0.549 / +2.070 /       +0.396 / +2.035 /
                                       +2.715 ns               +2.704 ns
   setup, shift, slow / typ / fast     +2.393 / +4.433 /       +2.104 / +4.177 /
                                       +5.538 ns               +5.335 ns
   hold, slow / typ / fast             +0.170 / +0.107 /       +0.151 / +0.072 /
                                       +0.028 ns               +0.018 ns
   SRAM input hold, slow / typ / fast  +0.170 / +0.141 /       +0.151 / +0.072 /
                                       +0.058 ns               +0.018 ns
   insertion delay, slow / fast        2.332 / 1.050 ns        2.683 / 1.184 ns
   skew, slow / typ / fast             0.396 / 0.256 /         0.676 (over 0.6) /
                                       0.178 ns                0.428 / 0.273 ns
   static drop, VDD / VSS              0.156% / 0.105%         0.104% / 0.100%
   ==================================  ======================  ======================

The late sinks are the 54 flops of the window's parameter copy and frame
record (``u_window.active_shift``, ``record_cap``, ``record_tag``,
``record_frame``, ``record_restart``), behind the clock gates
``u_window.g_record_gate[1]`` and ``[2]``: every sink later than 2.636 ns
belongs to them. A clock path read on the sign-off's slow extraction shows
why: the gates take their clock from trunk buffer 19 through two small
tree buffers (``sg13g2_buf_2``, 0.28 ns, and ``sg13g2_buf_4``, 0.23 ns), so
the gate pin sees 1.95 ns where the other gates see about 1.62 ns, and the
gate and its three-level tree add 0.47 ns more, to 2.683 ns against the
earliest flop at 2.036 ns. The base layout of the same netlist has
0.492 ns. The fix, a tree fed from the
twin buffer for these gates or larger buffers on their feed, needs the
reduced layout and its sign-off to run again and was not made in this run.
The sign-off's own clock checks, which judge port-register skew and clock
slew, passed.

5 Release bars
==============

``signoff run --release`` ran on both configurations in the same checkout
after the record of release-2 was committed there: ``SIGNOFF PASS
portofino: 29 passed`` (35 min, record 19 of 19) and ``SIGNOFF PASS
portofino_reduced: 30 passed`` (31 min). The release runs leave out the
kit's extra DRC rules above 10,000 cells; the runs of release-2 ran all 862
and passed. These verdicts do not cover the project's own clock check, which
the reduced revision fails (Section 4).
