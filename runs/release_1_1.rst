.. ===========================================================================
.. release_1_1.rst  Release 1.1: both revisions rebuilt and signed off
.. ===========================================================================

==========================
Release 1.1 sign-off
==========================

1 Runs
======

Run release-3 is ``make signoff SIGNOFF_ARGS=--record
REDUCED_SIGNOFF_ARGS=--record`` on a clean checkout of commit aa1655d with an
empty build folder, on 8 cores (116 min, exit 0). It synthesized the RTL of
release 1.1 (last RTL change c0fd783), laid out the base revision to its GDS,
ran its whole sign-off and the project's checks, wrote the scan-inserted
netlist, laid out the reduced revision from it, ran its sign-off and checks,
and built and checked the views of both revisions. Every check passed.

Run release-2 was the same command on commit 695a923. Its reduced revision
missed the plan's core-clock skew at the slow corner (0.676 ns against
0.6 ns); Section 4 gives the cause and the change to the clock tree
(aa1655d) that release-3 carries. The inputs of release-3 differ from those
of release-2 only by that change: the RTL, the synthesis and every other
layout setting are the same. The commits after aa1655d change the order in which the make file
hashes its inputs (no layout input) and documents.

2 Base revision
===============

The base revision ended ``SIGNOFF PASS portofino: 28 passed``, with the goals
5 of 5 (45,636 synthesized cells, 1,105,356 um2 of standard cells). Its
figures are listed below beside those of release 1.0 (run release-1) and of
run release-2.

.. table:: Base revision, release 1.0 and 1.1

   ==================================  ==================  ==================  ==================
   Figure                              1.0 (release-1)     release-2           1.1 (release-3)
   ==================================  ==================  ==================  ==================
   synthesized cells                   53,666              45,636              45,636
   registers                           10,280              9,846               9,846
   standard cells, final (um2)         1,193,120           1,101,404           1,105,356
   utilization, start / final          48.99 / 51.70%      47.11 / 49.50%      47.11 / 49.60%
   power, workload, typ (mW)           79.8                65.65               65.72
   setup, func, slow / typ / fast      +0.475 / +2.020 /   +0.534 / +2.048 /   +0.466 / +2.212 /
                                       +2.725 ns           +2.692 ns           +2.781 ns
   setup, shift, slow / typ / fast     +2.191 / +4.370 /   +2.347 / +4.302 /   +2.544 / +4.379 /
                                       +5.499 ns           +5.359 ns           +5.380 ns
   hold, slow / typ / fast             +0.171 / +0.143 /   +0.124 / +0.107 /   +0.164 / +0.136 /
                                       +0.058 ns           +0.042 ns           +0.051 ns
   SRAM input hold, slow / typ / fast  +0.171 / +0.143 /   +0.125 / +0.107 /   +0.164 / +0.137 /
                                       +0.059 ns           +0.042 ns           +0.051 ns
   insertion delay, slow / fast        2.348 / 1.048 ns    2.414 / 1.071 ns    2.398 / 1.088 ns
   skew, slow / typ / fast             0.336 / 0.219 /     0.492 / 0.314 /     0.474 / 0.304 /
                                       0.148 ns            0.211 ns            0.218 ns
   static drop, VDD / VSS              0.15% / 0.10%       0.122% / 0.096%     0.145% / 0.109%
   DRC, LVS                            clean               clean (862 rules)   clean (862 rules)
   ==================================  ==================  ==================  ==================

The skew of the core clock grew with the clock gates of release 1.1: the
latest sinks are gated rows, whose gates sit on the twin buffers of their
taps. It stays within the 0.6 ns limit at every corner. The start
utilization is lower than the plan's 49% because the outline of release 1.0
is kept with its pins (``area_plan.rst``, Section 5). The change of
aa1655d also moved some base gates (Section 4), so the base layout of
release-3 differs from that of release-2; its standard cells grew by
3,952 um2 and stay under the goal.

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

3.2 Worst setup paths of release 1.1
------------------------------------

In run release-2 the worst base path (+0.534 ns, slow corner, ``func``) ran from
``u_framer.pick_first[4]`` to ``u_framer.stub_data[30]``: the decode of the
pick index drives the read selects of the places through four ``buf_1``
repair buffers in series (0.31 to 0.52 ns each at 34 to 76 fF), then the
read tree's ``sg13g2_nand4_1`` (59 fF, 0.98 ns) and ``sg13g2_nor4_1``
(25 fF, 1.00 ns). It is the same read tree as in release 1.0, reached from
the pick index instead of the buffer select, and it met in the flow's own
timing for the same reason.

In release-3 the worst base path (+0.466 ns) runs from
``u_window.stage_valid[1]`` to ``u_window.window_valid[5]``, the window's
staging logic, whose last stages are again single-size cells of the kit at
high load: an ``sg13g2_nor4_1`` driving 48 fF (1.21 ns) and an
``sg13g2_nand3_1`` driving 50 fF (1.14 ns). The worst reduced path
(+0.319 ns) is the framer's read tree from ``u_framer.pick_buf`` to
``u_framer.stub_data[31]``, with an ``sg13g2_inv_1`` driving 129 fF
(0.72 ns) and an ``sg13g2_a22oi_1`` driving 114 fF (1.21 ns). Both met in
the flow's own timing (flow report: +0.80 and +0.76 ns at the trials of
Section 4), so repair left them for the reasons of Section 3.1.

3.3 Reduced revision, hold from ``scan_in[4]``
----------------------------------------------

In release 1.0 the reduced revision's worst hold path at the fast corner ran
from the port ``scan_in[4]`` into the scan input of a bank port register
(+0.028 ns). In release 1.1 the same port reaches
``g_bank[8].u_bank.a_data[6]/SCD``, the first flop of chain 4, with
+0.217 ns (release-2) and +0.173 ns (release-3) at the fast corner in
``func``. The release-3 figure was read with ``report_checks -from
scan_in[4] -path_delay min`` on the reduced final database with the
sign-off's fast SPEF and the ``func`` constraints, and it equals the
sign-off's own figure for that endpoint (+0.1726 ns): the port's buffer and
wire take 0.154 ns, the capturing clock arrives 0.050 ns after the launch
reference (0.887 ns, the clock pin of
``u_writer.g_list[5].g_half[0].index_q[19]`` at 0.933 ns with the early
derate), and the flop's hold time is -0.118 ns. The slack is set by the port's
minimum input delay of 0 ns, which the sign-off counts from the clock pin of
a reference register near the mean clock arrival (in release-2
``u_framer.g_buffer[1].g_place[1].row_stub[16]``, in release-3 the writer
register above), against the clock arrival at the capturing
flop plus its hold time and the 0.05 ns hold uncertainty. The path itself is
only the port's input buffer and the wire to the flop, so the slack is the
difference of the two clock arrivals plus that delay; a capturing flop that
sits late on the tree, as the bank port registers on the far spines do, has
the least. The reference register of release 1.0 was not read again, so the
change from +0.028 ns is not split into its causes here.

The worst hold of the reduced revision was +0.018 ns in release-2 and is
+0.038 ns in release-3, at the fast corner into ``g_bank[6]``'s
``A_DIN[27]`` from the bank port register ``a_data[27]``. It meets the
limit with little margin; the base has +0.051 ns at ``g_bank[0]``'s
``A_DIN[8]``.

4 Reduced revision
==================

The reduced revision of release-3 ended ``SIGNOFF PASS portofino_reduced: 29
passed``, with the goals 6 of 6 (45,636 synthesized cells, 1,100,564 um2 of
standard cells), the frozen check 5 of 5 (no logic, port, pin or pin-order
change against the scan-inserted netlist), the pin checks against the base
and against the pin table of release 1.0 passed, and every project check
passed.

.. table:: Reduced revision, release 1.0 and 1.1

   ==================================  ==================  ==================  ==================
   Figure                              1.0 (release-1)     release-2           1.1 (release-3)
   ==================================  ==================  ==================  ==================
   standard cells, final (um2)         1,179,556           1,111,033           1,100,564
   utilization, floorplan / final      52.14 / 54.68%      49.47 / 52.94%      49.47 / 52.67%
   power, workload, typ (mW)           78.3                65.90               65.83
   setup, func, slow / typ / fast      +0.549 / +2.070 /   +0.396 / +2.035 /   +0.319 / +2.159 /
                                       +2.715 ns           +2.704 ns           +2.769 ns
   setup, shift, slow / typ / fast     +2.393 / +4.433 /   +2.104 / +4.177 /   +2.539 / +4.558 /
                                       +5.538 ns           +5.335 ns           +5.625 ns
   hold, slow / typ / fast             +0.170 / +0.107 /   +0.151 / +0.072 /   +0.154 / +0.121 /
                                       +0.028 ns           +0.018 ns           +0.038 ns
   SRAM input hold, slow / typ / fast  +0.170 / +0.141 /   +0.151 / +0.072 /   +0.154 / +0.121 /
                                       +0.058 ns           +0.018 ns           +0.039 ns
   insertion delay, slow / fast        2.332 / 1.050 ns    2.683 / 1.184 ns    2.352 / 1.057 ns
   skew, slow / typ / fast             0.396 / 0.256 /     0.676 (over 0.6) /  0.414 / 0.270 /
                                       0.178 ns            0.428 / 0.273 ns    0.189 ns
   static drop, VDD / VSS              0.156% / 0.105%     0.104% / 0.100%     0.131% / 0.102%
   ==================================  ==================  ==================  ==================

4.1 Skew of run release-2 and its fix
-------------------------------------

In release-2 the late sinks were the 54 flops of the window's parameter copy
and frame record (``u_window.active_shift``, ``record_cap``,
``record_tag``, ``record_frame``, ``record_restart``), behind the clock
gates ``u_window.g_record_gate[1]`` and ``[2]``: every sink later than
2.636 ns belonged to them. A clock path read on the sign-off's slow
extraction showed the gate pins at 1.95 ns where the other gates saw about
1.62 ns; the gate and its three-level tree added 0.47 ns more, to 2.683 ns
against the earliest flop at 2.036 ns.

The cause was in the clock tree script. A tap or twin buffer with fewer than
16 sinks gets no leaf buffers, so the script moved its sinks to the nearest
tap with more. The twin buffer of the canyon tap at x = 1197 um north of the
centre rows had seven gates (the three record and two range gates of the
window and two bank read gates), and the nearest twin with 16 gates or more was that
of the same x in the south canyon, 640 to 750 um away across the centre
macro rows. The tree builder then hung the moved gates on a long branch of
that twin's tree, behind an ``sg13g2_buf_2`` (0.28 ns) and an
``sg13g2_buf_4`` (0.23 ns). The layout tool's log listed 23 such moves in
the reduced revision and 19 in the base.

Commit aa1655d moves a sink off a sparse tap only to a served tap within
``CTS_SPARSE_MOVE_LIMIT`` (400 um, one trunk pitch); otherwise it stays on
its own tap. It was tried first from the placed databases of release-2, with the
final layouts timed on their global routes at the slow corner (trial
``clk-1`` in the runs table): reduced skew 0.749 to 0.414 ns and insertion
2.689 to 2.299 ns on that estimate, base skew 0.459 ns, the flow's setup
slack +0.70 to +0.76 ns (reduced) and +0.77 to +0.80 ns (base), no hold
violation. Release-3 then gave 0.414 ns (reduced) and 0.474 ns (base) on
the sign-off's extraction. In release-3, 19 sinks of the reduced revision
and 14 of the base stayed on their own taps (``FLW-0907`` in the tree
step's log), and 4 and 5 moved.

5 Release bars
==============

``signoff run --release`` ran on both configurations in the checkout of
release-3 after its record was committed there (commit 4b71ea3 of that
checkout, the same change as d0aa8d3 here): ``SIGNOFF PASS portofino: 29
passed`` (41 min, record 19 of 19) and ``SIGNOFF PASS portofino_reduced: 30
passed`` (23 min, record 19 of 19). The release runs leave out the kit's extra DRC rules above
10,000 cells; the runs of release-3 ran all 862 and passed.

The pictures ``routed.png`` and ``routed_reduced.png`` are the final
layouts of release-3 (``make picture-final``, ``make reduced-picture``).
