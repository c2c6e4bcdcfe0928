.. ===========================================================================
.. release_1_5.rst  Release 1.5: long stalls, reset window, new layouts
.. ===========================================================================

==========================
Portofino-SF release 1.5
==========================

Release 1.5 mends two faults of the function and one of the constraints,
and lays both revisions out anew from one scan-inserted netlist of the new
RTL, in the outline and pins of release 1.3.

1 Long stalls of the stub port
==============================

The core learned which crossings were discarded only from the 11-bit
crossing number in each FIFO word, and took the difference of two such
numbers as if every gap were shorter than 2048 crossings. Two places did so:

- ``strip_window`` opened a frame only when the frame number of the head
  word differed from the open one, so a crossing 2048 crossings after the
  open frame's joined it. Its accepted count then passed 8, the header's
  ``discarded`` field (8 less that count) wrapped, and places of the frame
  were written twice.
- ``pixel_writer`` added ``pop_crossing - last_crossing - 1`` to
  ``DISCARDED``, modulo 2048, so every stall of more than 2048 crossings
  lost 2048 of the count.

The interface lets ``stub_ready`` stay low for any time, so the mend must
hold for a stall of any length. ``bunch_input`` now counts the crossings
that it samples and does not accept after each accepted one (16 bits,
saturating like ``DISCARDED``) and writes the count into the next pixel
word; the writer adds it to ``DISCARDED`` (the first crossing after a reset
still adds only its position in its frame). The strip word carries one
bit, set when the count is seven or more, and the window opens a new frame
for such a word whatever its frame number. No difference of crossing
numbers is left in the core (commit 7ae454d). The pixel word grows from 139
to 155 bits and the strip word to 140; the writer keeps only bits [2:0] of
the crossing number, so synthesis drops bits [10:3] of the pixel words.

2 Testbench runs
================

The back-pressure run gained two phases (commit fc0ac1d; ``tb/README.rst``,
Sections 2 and 8): a stall of 2300 crossings after a ``CLEAR``, then
``DISCARDED`` read whole, and eight stalls of 2060 to 2067 crossings that
start at frame place 0, so that at 7.5 ns the first crossing accepted after
each stall falls on places 0 to 7 of the frame that waits. Every crossing
carries a strip and pixel pair at bend 0, so each accepted crossing gives a
stub. The scoreboard follows a frame across such a gap: with the frame
before known, it tries every instance of the frame's crossings after that
frame, oldest first, and takes the first whose header and stubs match.

The runs below used the sign-off's bench check (``signoff run ... --only
design,bench``, each with its own ``--out``); the back-pressure-only runs
used a design file written by ``tests/period/period_design.py --runs
backpressure``.

.. table:: Testbench runs of the long stalls

   =====  ===================================  =====================================================
   Run    Bench and RTL                        Result
   =====  ===================================  =====================================================
   s-1    bench of 4d88cbc, RTL of 4d88cbc     12 runs ``BENCH PASS``
   s-2    bench of fc0ac1d, RTL of 4d88cbc     back-pressure ``FAIL`` (stopped after 25 errors),
                                               the other 11 runs pass with the logs of s-1
   s-3    back-pressure only, as s-2           ``BENCH FAIL``, 33 errors (below)
   s-4    bench of fc0ac1d, RTL of 7ae454d     12 runs ``BENCH PASS``, lookups 1.804, dropped 0
   s-5    as s-4 at 6.25 ns                    12 runs ``BENCH PASS``, lookups 1.503, dropped 0
   s-6    back-pressure, RTL of 7ae454d with   ``BENCH PASS``, 234 frames and 1,665 stubs checked
          ``LANES`` 3
   s-7    back-pressure with the scoreboard    ``FAIL``, 71 errors (``frame 104 follows frame 103
          of 4d88cbc, RTL of 7ae454d           out of order``, words of the wrong instance)
   =====  ===================================  =====================================================

Run s-3 printed, among others::

   ERROR 81615.000 ns [backpressure] DISCARDED reads 232, expected 2280 to 2280 from the ports
   ERROR 134261.250 ns [backpressure] header fffe78400200 reports 8 discarded crossings
   ERROR 136410.000 ns [backpressure] DISCARDED reads 2272, expected 4328 to 4328 from the ports
   ERROR 189153.750 ns [backpressure] header fffec43c0240 reports 9 discarded crossings

and one header with 8 to 15 discarded crossings after each stall of the
sweep. Run s-4 printed::

   stall of 2300 crossings: DISCARDED 2280, headers and skipped frames 2280
   frame 158 (0 discarded) after frame 158 and 255 skipped frames
   ...
   frame 35 (7 discarded) after frame 35 and 255 skipped frames

With this traffic the 2300-crossing stall discards 2280 crossings, and the
RTL of 4d88cbc reads 232. At 6.25 ns the sweep lands on places 1, 2, 4, 6
and 7 only, since its lengths are set for 7.5 ns. The framer's ``row_busy``
assertion did not fire in these runs.

3 Bunch reset release window
============================

Crossings are numbered from the first ``bx_clk`` edge at which the bunch
reset synchronizer ``u_bunch.u_bx_rst`` takes the release of ``bx_rst_n``,
which the interface lets come 3 ns before or after an edge. The constraints
bounded every path from the pin by 7.5 ns without clock latency and dropped
the removal check, so a long reset net inside the block could meet them and
still take a release 3 ns before an edge at the next edge. Commit 31453ca
times the paths to the synchronizer's two clears in func against
``bx_clk`` with its latency: ``set_max_delay 3.0`` for recovery and
``set_min_delay -3.0`` for removal, the pin's input delay at 0. The request
synchronizers keep the 7.5 ns bound, and shift keeps it on every path.

The early sign-off of the synthesized netlist passed ``lock``, ``sdc``,
``constrained`` and ``exceptions`` with these constraints (run early_syn3),
and a timing session on it showed the recovery and removal checks at both
clears and the 7.5 ns bound at both request synchronizers. The slack of the
window in run release-9, read from the sign-off's timing facts
(``timing/func/CORNER/sta.tsv``) of each revision, is listed below. The
figures count the derates and the clock uncertainty (0.749 ns for recovery,
0.05 ns for removal).

.. table:: Release window at ``u_bunch.u_bx_rst``, run release-9

   ===============================  ======================  ======================
   Slack (ns), worse of the flops   Base                    Reduced
   ===============================  ======================  ======================
   recovery, slow / typ / fast      +2.349 / +2.335 /       +2.459 / +2.409 /
                                    +2.319                  +2.372
   removal, slow / typ / fast       +2.718 / +2.780 /       +2.626 / +2.717 /
                                    +2.826                  +2.779
   ===============================  ======================  ======================

The slow base path from the sign-off's report (``setup.rpt``)::

   0.3293 ^ u_bunch.u_bx_rst.held$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   3.0000   max_delay
   3.6410 ^ u_bunch.u_bx_rst.held$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.7490   clock uncertainty
  -0.2135   library recovery time
   2.3492   slack (MET)

The pin reaches both flops through two buffers in 0.33 ns (slow), against a
``bx_clk`` latency of 0.64 ns there. The block therefore takes a release at
an edge when it reaches the pin at least 0.681 ns (base) or 0.628 ns
(reduced) before that edge, and at the next edge when it reaches the pin at
least 0.282 ns or 0.374 ns after it; the integration notes (Section 8) give
this window.

4 Layout
========

The longer FIFO words rule out a metal-only change, so both revisions are
laid out again: the base from the netlist of this RTL, the reduced revision
from the base's scan-inserted netlist. The metal-only ECO of release 1.4
(``flow/eco``) stays in the tree and runs at commit 4d88cbc.

The outline is release 1.3's (``CORE_OUTLINE``, commit 1346f47): at 49%
the new netlist's 1,009,793 um2 of cells would give a core of 2849.76 x
1425.06 um and a die of 4,154,909 um2, over the goal of 4,150,000 um2. In
the kept core the base starts at 49.23% with its planned spares, and the
pins are placed exactly as in the tables of release 1.3.

The first full run of the new flow in the working build (run w1, commit
45e4077 and its successors up to c88255b, ``make signoff`` with
``--record``) signed the base off (``SIGNOFF PASS portofino: 29 passed``)
with every project check of the base passing, and showed the reduced
revision over the goal of standard-cell area that both revisions share:
1,142,183 um2 against 1,135,000 (base 1,134,474). Run w1 was stopped in the
reduced sign-off. Trials x-1 to x-6 then ran the layout alone in a separate
build (4 threads):

.. table:: Area trials of the reduced revision

   =====  ==============================================  ===========  ===========  ============
   Run    Change                                          Base (um2)   Reduced      Reduced
                                                                       (um2)        setup (ns)
   =====  ==============================================  ===========  ===========  ============
   w1     none                                            1,134,474    1,142,183    +0.369
   x-1    hold margin 0.05 ns instead of 0.1              1,137,017    1,145,872    -
   x-2    the flow's stock ``RECOVER_POWER``              -            -            -
   x-3    recovery after global route, margin 0, both,    1,125,852    1,126,363    +0.391
          logic of the frozen netlist rebuilt (52 cones)
   x-4    recovery, margin 0.4 ns, both                   1,134,474    1,138,781    +0.500
   x-5    recovery, margin 0.2 ns, both                   1,129,774    1,137,821    +0.315
   x-6    recovery, margin 0, reduced only, no pin swap   1,134,474    1,127,867    +0.379
   =====  ==============================================  ===========  ===========  ============

Areas are those of the project's utilization check of the final layout,
and setup is the flow's final figure at the slow corner, on the same
extraction as the sign-off's. Run x-2 stopped in global routing: the flow's helper for ``RECOVER_POWER``
calls ``report_power`` without naming one of the corners that the flow
defines. Run x-3 is not allowed: the reduced revision's netlist is frozen, and
recovery with pin swapping rebuilt cones of its logic; it also took the
base below release 1.1's setup slack of +0.466 ns (+0.371 ns). Run x-6 is
commit 65cc876: ``flow/post_global_route.tcl`` runs ``repair_timing
-recover_power 100 -setup_margin 0 -skip_pin_swap`` in the reduced revision
before the SRAM hold repair (2,549 buffers removed, 1,317 inserted, 3,017
cells resized), and leaves the base as in run w1.

5 Release run
=============

Run release-9 was ``make signoff SIGNOFF_ARGS=--record
REDUCED_SIGNOFF_ARGS=--record`` on 8 cores, on commit 65cc876 in a fresh
clone of main with an empty build folder, the only whole run on the machine
(a CI run started beside it once its base sign-off had passed). It exited 0
after 7,016 s:

- the testbench at 6.25 ns passed (``arrival 1.5030 ... required
  1.5000``), and the copy whose second lane never issues failed at 7.5 and
  6.25 ns as required;
- ``SIGNOFF PASS portofino: 28 passed`` and ``SIGNOFF PASS
  portofino_reduced: 29 passed`` (the reduced configuration also checks the
  frozen netlist; ``lock`` had no lock to compare in the clone, and
  ``record`` wrote 17 figures of each revision to ``runs/signoff.csv``);
- every project check of both revisions passed: feed points, scan shift
  through the eight chains (1,315, 1,316, five of 1,216 and 1,217 flops),
  the three reset sequences, the gate-level STATUS check, utilization,
  clock insertion, skew and SRAM input hold at every corner and mode, the
  floorplan check, the pin table of release 1.3 and the pin order of
  release 1.0 (base), the pins against the base (reduced), and the flow's
  final timing against the sign-off's (at most 5 ps apart in the base, 0
  in the reduced revision);
- every bad input was refused: utilization over a limit and under a start
  target, swapped and moved pins, the RTL without TRUNC, a flow report
  60 ps off and a feed point moved by 2 um;
- the views of both revisions were built and checked, the three bad copies
  of each refused, and the view tables written; ``view_tables.py`` stopped
  on a model without its clock tree arcs, as required.

Run release-9r was ``signoff run --release`` on release-9's build from a
worktree of the project's folder at commit 052a149 (the record of
release-9), so that ``lock`` compares, both configurations side by side
with 4 jobs each and their own ``--out``: ``SIGNOFF PASS portofino: 30
passed`` (lock 3 of 3, record 19 of 19, 2,823 s) and ``SIGNOFF PASS
portofino_reduced: 31 passed`` (lock 2 of 2, record 19 of 19, 2,928 s).
As a release of over 10,000 cells their DRC left out the kit's extra
rules, which release-9's sign-offs ran (862 rules).

Lines of the logs of release-9 and release-9r::

   SIGNOFF PASS portofino: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan shift: all 8 chains passed
   reset_check: passed
   status_check: passed
   flow_timing: passed, every pair within 50 ps
   SIGNOFF PASS portofino_reduced: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS portofino: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS portofino_reduced: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run`` under ``env -i`` with an empty home folder, on a clean
clone of commit 1a9eb7e, whose layout inputs are those of 65cc876) exited 0
after 1,024 s; it ran beside release-9's reduced sign-off.

Run w1 was the same ``make signoff`` in the working build on commit
6e469a1, before the area recovery; the testbench of fc0ac1d arrived in the
working folder during the run, after its base bench check, so the base's
mutant draw and the reduced revision's checks read it. Its base layout and
every figure of its base sign-off equal release-9's.

6 Against release 1.4.1
=======================

The sign-off's figures of both revisions in run release-9 are set against
release 1.4.1 (run release-8, whose layouts are release-7's) below.

.. table:: Release 1.5 against release 1.4.1

   ============================  =====================  =====================  =====================  =====================
   Figure                        Base 1.4.1             Base 1.5               Reduced 1.4.1          Reduced 1.5
   ============================  =====================  =====================  =====================  =====================
   synthesized cells             45,538                 45,989                 45,538                 45,989
   registers                     9,846                  9,928                  9,846                  9,928
   standard cells, final (um2)   1,125,850              1,134,474              1,131,462              1,127,867
   utilization, final            51.69%                 51.90%                 55.16%                 55.06%
   setup, func, slow (ns)        +0.794                 +0.661                 +0.731                 +0.379
   setup, shift, slow (ns)       +2.603                 +2.858                 +1.687                 +2.891
   hold, worst (ns)              +0.082                 +0.083                 +0.085                 +0.082
   hold into SRAM inputs (ns)    +0.088                 +0.106                 +0.105                 +0.112
   core-clock skew, slow (ns)    0.385                  0.532                  0.389                  0.503
   insertion delay, slow (ns)    2.341                  2.472                  2.356                  2.444
   static drop, VDD (%)          0.106                  0.181                  0.120                  0.141
   power (mW)                    65.7                   65.4                   66.6                   66.2
   ============================  =====================  =====================  =====================  =====================

The base keeps the goal of standard-cell area with 526 um2 to spare and the
synthesized cells that of 46,000 with 11. The reduced revision's setup
slack is its recovery's: the margin of 0 on the global routes leaves
+0.379 ns after extraction, above release 1.1's +0.319 ns. The core-clock
skew grew in both revisions and stays under the 0.6 ns limit.

7 Not run or open
=================

- The cell count against the 32,000 first planned stays in
  ``signoff/pending``.
- The 2048-crossing faults were shown at 7.5 ns with ``LANES`` 2; ``LANES``
  3 ran the back-pressure run once (s-6) and is not part of the bench. At
  6.25 ns the sweep does not reach places 0, 3 and 5 of the waiting frame.
- The scoreboard takes the older of two instances of a frame that give the
  same words, so a stall over idle traffic could be counted 2048 crossings
  short by the bench; the marked traffic avoids it (``tb/README.rst``,
  Section 5).
- The saturation of the new count (65,535 crossings) is not reached by any
  run; the sign-off's branch coverage lists it as its one uncovered
  branch (363 of 364).
- Mutants 26, 104 and 109 survive the sign-off's draw as before; the
  project's tests of them (``make mutant-26-check``, ``mutant-proof``,
  ``mutant-109-proof``) passed on this RTL in the working build and in CI.
- The views' timing models leave out path exceptions with ``-to``, as the
  layout tool warns. They carry setup and hold arcs of ``bx_rst_n`` against
  ``bx_clk`` and ``clk`` in place of the release window (0.54 ns setup
  and 0.19 ns hold against ``bx_clk`` in the slow base model at the
  smallest transition), which is timed in the block and given in the
  integration notes.
- The bench message of a cut frame pads its time with spaces.
