.. ===========================================================================
.. release_1_4_1.rst  Release 1.4.1: the workload's rate at any core period
.. ===========================================================================

============================
Portofino-SF release 1.4.1
============================

Release 1.4.1 changes the testbench and the documents only. The workload
run of ``tb/portofino_tb.sv`` required a sustained rate of at least the
constant 1.8 lookups a cycle, which is the specification's arrival rate at
133 MHz: six strip clusters each bunch crossing of 24.95 ns are 1.8036
lookups a 7.5 ns cycle. At another core period the constant measured the
ratio of the two clocks, not whether the block keeps up. The run now
requires 99.8% of the arrival rate of its own two periods. The RTL,
constraints, flow and layout inputs are those of release 1.4; the RTL stays
frozen at commit 946fd9c.

1 Bench
=======

The workload requires ``lookups_per_cycle`` >= 0.998 x 6 x *T* / *B*, with
*T* the core period of the run (``+period_ns``) and *B* the bunch period
measured from the edges of ``bx_clk`` between the two ``LOOKUPS`` reads:
1.8000 at 7.5 ns and 1.5000 at 6.25 ns. The run prints both rates on a line
of their own::

   arrival 1.8036 lookups per cycle (6 strip clusters per 24.950 ns crossing, clk 7.500 ns), required 1.8000

``FIGURE lookups_per_cycle`` and ``FIGURE dropped`` keep their names and
meaning, and nothing dropped is still required. The 0.2% leaves room for
the lookups in flight at either read, a few of the 11,700 between them.

The whole bench was read for other waits and limits that took 7.5 ns as
given. Three changed: ``test_mode`` rises 4 core cycles after a reset falls
(was 30 ns), the pulse with ``bx_clk`` stopped reads STATUS 400 core cycles
after ``rst_n`` (was 3,000 ns), and the wait for a truncated header gives
up after 600 crossings (was 2,000 core cycles). At 7.5 ns the first two are
as long as before and the third is never reached, so every run drives the
stimulus of release 1.4 (steady start 6,229 ns, 1.804 lookups a cycle, as
in run release-7). ``tb/README.rst``, Section 7, lists every changed line
against release 1.4 and the waits that were read and kept, with reasons.
``tests/cases`` is unchanged.

2 Runs at two periods
=====================

The runs below used the bench of commit fae0edd and the RTL of release 1.4
(unchanged since 946fd9c). The 6.25 ns design file and configuration are
written by ``tests/period/period_design.py`` under ``build/period`` and are
not committed; the script is (commit 7293409), and ``make bench-period``
and ``make bench-period-bad`` call it and run the sign-off's bench check.

The runs and the lines they printed are listed below.

- p-1, ``signoff run signoff/portofino.toml --only design,bench`` (the
  committed ``design.json``, ``clk`` 7.5 ns): ``PASS bench 16 of 16 items``,
  every run ``BENCH PASS``; ``FIGURE lookups_per_cycle 1.804``, ``FIGURE
  dropped 0``, ``arrival 1.8036 lookups per cycle (6 strip clusters per
  24.950 ns crossing, clk 7.500 ns), required 1.8000``.
- p-2, ``make bench-period``: design file
  ``build/period/clk_6p25/design.json`` (``clk`` 6.25 ns) and configuration
  ``build/period/clk_6p25/portofino.toml``: ``PASS bench 16 of 16 items``,
  every run ``BENCH PASS`` (the same check run by hand with ``-v`` printed
  ``clock/clk: period_ns is 6.25; the runs applied 6.25 ns``); ``FIGURE
  lookups_per_cycle 1.503``, ``FIGURE dropped 0``,
  ``arrival 1.5030 lookups per cycle (6 strip clusters per 24.950 ns
  crossing, clk 6.250 ns), required 1.5000``.
- p-3, ``make bench-period-bad``: the workload on a copy of
  ``strip_window.sv`` whose second pick is never open. At 7.5 ns
  (``slow_7p5``): ``sign-off exit 1, 1 expected``, ``FIGURE
  lookups_per_cycle 0.930``, ``sustained rate 0.930 lookups per cycle is
  below 1.8000, 99.8% of the arrival rate 1.8036``, ``12096 clusters or
  stubs dropped in the workload``. At 6.25 ns (``slow_6p25``): ``sign-off
  exit 1, 1 expected``, ``FIGURE lookups_per_cycle 1.000``, ``sustained
  rate 1.000 lookups per cycle is below 1.5000, 99.8% of the arrival rate
  1.5030``, ``8340 clusters or stubs dropped in the workload``.
- p-4, the bench of release 1.4 at 6.25 ns (commands below): ``FAIL bench
  15 of 16 items``, every run but the workload ``BENCH PASS``; ``ERROR
  56118.750 ns [workload] sustained rate 1.503 lookups per cycle is below
  1.8``, with ``FIGURE dropped 0``.
- p-5, ``make bench-period PERIOD_GOOD=--slow``: ``SIGNOFF FAIL``, make
  error 1; the check refuses the slow copy (workload, cap and cases report
  discarded crossings).
- p-6, ``make bench-period-bad PERIOD_SLOW=``: ``slow_7p5: sign-off exit 0,
  1 expected``, make error 1; the check refuses a copy that keeps up.

Runs p-3 keep only the workload, with ``+max_errors=100000`` so that it
reaches its figures whatever fails first; it failed also on 263 and 262
frames that reported discarded crossings without back-pressure. The block
has two match lanes (``LANES`` 2); with the second never given an entry it
completes one lookup a cycle at most: 0.930 at 7.5 ns, where the oldest
entry is sometimes not yet ready, and 1.000 at 6.25 ns. Runs p-5 and p-6
wrote to their own folders (``PERIOD_WORK`` and ``PERIOD_OUT`` set). Run
p-4's command was::

   mkdir -p build/period/tb_1_4
   git show 6e864a5:tb/portofino_tb.sv > build/period/tb_1_4/portofino_tb.sv
   python3 tests/period/period_design.py --period 6.25 --out build/period/old_6p25 \
     --bench build/period/tb_1_4/portofino_tb.sv
   signoff run build/period/old_6p25/portofino.toml --only design,bench --out build/signoff/old_6p25

3 Mutants
=========

The sign-off's draw on the RTL of release 1.4 with the new bench (run p-7,
``signoff run signoff/portofino.toml --only
lock,design,bench,mutants,coverage -j 8`` with its own ``--out``, the
command of ``make mutants``, on commit fae0edd's bench) gave the outcome of
release 1.4: 29 of 30 caught over all modules (6 others proved equivalent)
and 18 of 20 in control logic, survivors 26, 104 and 109, coverage 100% of
lines and branches, ``FIGURE lookups_per_cycle 1.804`` and steady start
6,229 ns. The whole sign-offs of run release-8 drew the same.

4 Release runs
==============

Both whole runs were ``make signoff ECO_SIGNOFF_ARGS=--record
ECO_REDUCED_SIGNOFF_ARGS=--record`` on 8 cores in a fresh clone of main with
an empty build folder.

.. table:: Release runs of release 1.4.1

   ===========  =========  ====================================================================
   Run          Commit     What
   ===========  =========  ====================================================================
   release-8a   7293409    77 min, make exit 2. The bench at 6.25 ns and on the slow copy
                           passed and failed as required; both starts, both patches, ``SIGNOFF
                           PASS portofino_eco: 29 passed`` and every project check of the base
                           passed, except the feed-point check of both ECO configurations
                           (below). The reduced sign-off was ended by the machine's memory
                           limit (``Killed``), because run release-8 had been started beside
                           it; the reduced checks and the view tables then failed for want of
                           its report. Start and patched DEFs byte for byte release-7's
   release-8    8238f19    95 min (5,751 s), the only whole run on the machine once
                           release-8a had ended, make exit 0. The bench at 6.25 ns passed
                           and the slow copy failed at both periods as required; both
                           starts and patches; ``SIGNOFF PASS portofino_eco: 29 passed``
                           and ``SIGNOFF PASS portofino_reduced_eco: 29 passed``; every
                           project check of both passed (feed points 525 and 497, scan
                           shift, three reset sequences, STATUS check, masks, utilization,
                           clocks, floorplan, pins, paths through the patch, flow against
                           sign-off timing); every bad input refused, the moved feed point
                           among them; views of both revisions built and checked, bad
                           views refused, view tables written. ``runs/signoff.csv`` was
                           rewritten with the same figures (no change)
   release-8r   c1ad4c3    ``signoff run --release`` on release-8's build from a worktree of
                           the project's folder (so that ``lock`` compares), each with its own
                           ``--out``, one after the other: base ``SIGNOFF PASS
                           portofino_eco: 31 passed`` (lock 1 of 1, record 19 of 19, 1,475
                           s), reduced ``SIGNOFF PASS portofino_reduced_eco: 31 passed``
                           (lock 1 of 1, record 19 of 19, 1,567 s)
   ===========  =========  ====================================================================

The feed-point check ``flow/power_sources.py --check`` compared all text
after ``[power]`` with the feed points of the patched DEF. The ECO
configurations that ``flow/eco/eco_config.py`` writes have their
``[frozen]`` table after ``[power]``, so the check printed ``the sources in
signoff/portofino_eco.toml differ from ...`` (and the same for the reduced
configuration) in run release-8a and, unnoticed, in run release-7. The
sources themselves equal the patched DEFs' (525 base, 497 reduced feed
points), so the sign-off's IR check read the right ones. Commit 8238f19
ends the table at the next table header; ``make eco-power-sources-bad``
(in ``make signoff`` and CI) sees it refuse the base configuration with one
feed point moved by 2 um.

Run release-8 is release 1.4.1: ``make signoff`` of commit 8238f19 exited 0
with both patched revisions signed off whole. The commits after 8238f19 add
``flow/gds_equal.py`` (a comparison script that no make target runs), records
and documents; none is a layout input or read by the sign-off.

5 Against release 1.4
=====================

The netlists and final DEFs of run release-8 are byte for byte those of run
release-7. Its GDS files differ from release-7's only in the dates of their
250 ``BGNLIB`` and ``BGNSTR`` records (1,500 bytes each): ``python3
flow/gds_equal.py`` prints ``equal without dates`` for all four, and
``DIFFER`` (exit 1) for the base start against the patched base of one run.

.. table:: Files of run release-8 against run release-7

   =================================  ================  ===========================================
   File                               SHA-256 (both)    Equal
   =================================  ================  ===========================================
   netlist of this RTL                ``f32737e3...``   byte for byte
   netlist of release 1.3             ``4524500d...``   byte for byte
   base start DEF (release 1.3)       ``e20b6da9...``   byte for byte
   patched base DEF                   ``cf29b9b8...``   byte for byte
   reduced start DEF (release 1.3)    ``07673cdd...``   byte for byte
   patched reduced DEF                ``2a44fc96...``   byte for byte
   four GDS files (starts, patches)   -                 without their dates (``6416af22...``,
                                                        ``7e97c988...``, ``28d6cb77...``,
                                                        ``e0de7fde...``)
   views of both revisions            -                 14 files byte for byte (LEF, Liberty,
                                                        netlists, SDC); SPEF differ in the
                                                        ``*DATE`` line only, GDS without dates
   =================================  ================  ===========================================

The sign-off's figures of both revisions equal release-7's, so
``--record`` left ``runs/signoff.csv`` as it was: setup +0.794 / +0.731 ns,
hold +0.082 / +0.085 ns, power 65.68 / 66.65 mW, wire 4,471,715 / 4,544,083
um, steady start 6,229 ns and 1.804 lookups a cycle (base / reduced).

6 Open
======

- The bench runs at 7.5 ns and at 6.25 ns only. The waits that it keeps in
  nanoseconds were read for shorter core periods (``tb/README.rst``,
  Section 7); a longer period than 7.5 ns was not run.
- The 0.2% share of the rate check is judged against the few lookups in
  flight at either read; at 7.5 ns the run measures 1.804 against 1.800,
  at 6.25 ns 1.503 against 1.500.
- Run release-8a's reduced sign-off was ended by the memory limit because
  a second whole run was started beside it; run release-8 then ran alone.
- The open items of release 1.4 stand (``runs/release_1_4.rst``, Section 8),
  apart from release-7's make exit, which run release-8 answers with exit 0.
