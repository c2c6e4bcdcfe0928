.. ===========================================================================
.. eco_trial.rst  Trial of the metal-only ECO stage on the base revision
.. ===========================================================================

===================================
Metal-only ECO trial, base revision
===================================

The ECO stage (``make eco``; the Portofino-SF layout, Section 12) was tried
once on the released base layout of run release-4 with a change that leaves
the function equal (run eco-1), and the result was signed off by
``signoff/portofino_eco.toml`` (run eco-2: ``SIGNOFF PASS``, 30 checks).
On the base layout of release 1.3 the same trial was repeated and its
frozen and equivalence checks passed (run eco-3, Section 4).
The trial is not released; the stage and its
configuration are. Release 1.4 used them for its functional change, on both
revisions (``release_1_4.rst``); the trial's edit script stays available as
``make eco-trial``, and the stage now reads the release layout's own
extraction instead of the sign-off's parasitics.

1 Start
=======

- Layout: ``build/flow/results/ihp-sg13g2/portofino/base/6_final.odb`` of run
  release-4 (commit 4790f1f), 99 spare clusters.
- Parasitics: the slow and fast SPEF that the base sign-off of run release-4
  extracted (``build/signoff/portofino/parasitics``). On them the stage read
  worst setup +0.658 ns and hold +0.090 ns before the edit (``FLW 958``),
  which are the sign-off's figures of that layout.
- Edit script: ``flow/eco/trial.tcl`` of commit 4790f1f.

2 Change
========

``flow/eco/trial.tcl`` chose the scan flop with the most data loads whose
clock, reset and D nets have room for one more load (at most eight, the
kit's limit) and which has an unused spare flop within 150 um:

.. table:: Trial edit (log ``build/flow/logs/ihp-sg13g2/portofino/eco/eco.log``)

   ==========================  ================================================================
   Item                        Value
   ==========================  ================================================================
   register cloned             ``g_lane[1].u_lane.check_base_odd`` (8 data loads)
   spare flop used             ``spare_054_sdfrbpq_1_8`` (``sg13g2_sdfrbpq_1``), 123 um away
   spare gate used             ``spare_054_buf_4_7`` (``sg13g2_buf_4``)
   clone's clock               the register's leaf ``clknet_leaf_77_clock_trunk_51_net``
                               (now 8 loads)
   clone's reset and D         the register's nets; SCE and SCD stay tied low
   loads moved to the clone    4: ``rebuffer9565/A``, ``_054793_/A``, ``_054780_/A``,
                               ``_054776_/B``, the nearest to the clone, through the buffer
   nets touched                7: the clock leaf, the register's D and Q nets, two new nets
                               (``eco_trial_clone_q``, ``eco_trial_clone_out``) and the
                               spares' tie net
   cells added, removed        0 (the stage stops on any, ``FLW 957``)
   detailed routing            0 violations; no antenna violation
   stage time                  27 s, with the final report and GDS, 4 threads
   ==========================  ================================================================

The clone loads D in every mode, as the register does in the functional
mode, so the equivalence check, which compares in the functional mode
(``scan_en`` held 0), sees a cloned register. The clone stays out of the
scan chains; scan loads of the register were not moved.

``make eco-bad`` ran the stage with ``tests/cases/eco_add_cell.tcl``, which
adds a buffer: it stopped with ``FLW 957`` (``the edits changed the cell
count from 229201 to 229202``) and wrote no database.

3 Sign-off
==========

Run eco-2: ``make eco-signoff ECO_SIGNOFF_ARGS=--record`` started on commit
c906992 (commit 7b3b616, which landed during the run, changes no file that
the sign-off reads), as the only whole sign-off on the machine (8 jobs;
a 4-thread placement of 50 s ran beside it), on the ECO layout of run eco-1 (``make eco``
on run release-4's base layout; ``flow/eco`` and
``signoff/portofino_eco.toml`` are unchanged since commit f9e0b64). The
sign-off took 2,664 s, the make with the project's clock check 2,699 s::

   PASS  frozen       4 of 4 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  lvs          10 of 10 items passed, 943 s
   PASS  routing      6 of 6 items passed, 1449 s
   PASS  gatesim      24 of 24 items passed, 1454 s
   PASS  drc          3 of 3 items passed, 2664 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS portofino_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every check of the configuration passed; the lines above are an excerpt of
its 34 (the others: lock, design, size, structure, antenna, placement,
parasitics, electrical, corners, slack, grid, crossings, exceptions,
constrained, clocks, sdc, rtl, macros, bench, coverage, power, mutants and
ir passed; rebuilt, levels and faults do not apply, as in the base
configuration). ``record`` had no earlier figures of ``portofino_eco`` to
compare, so it wrote its 17 figures to ``runs/signoff.csv``: they are the
reference for the next ECO of this configuration, not part of the release.
The frozen figures of the ECO layout against the released base DEF
(``build/signoff/portofino_eco/report.json``):

.. table:: Frozen figures of the ECO (run eco-2)

   ========================  =====================================================
   Figure                    Value
   ========================  =====================================================
   ``base_layers``           0 changes (cells, fill and every layer below Metal1)
   ports, pins, outline      0 changes each
   cells added               0
   cells removed             0
   cells moved               0
   cells resized             0
   nets rerouted             7, the nets of Section 2
   placed cells              59,564, as the base
   wire length               4,518,761 um (base 4,518,062: +699 um)
   vias                      505,316 (base 505,274: +42)
   timed endpoints           55,128 (base 55,124: the clone's D and its
                             recovery and removal ends)
   power, sign-off workload  65.51 mW (base 65.49)
   static drop, VDD          0.122% (base 0.122%)
   ========================  =====================================================

Earlier, three runs of the same make, each beside another whole sign-off,
were ended before their last checks by the machine's memory limit or by
hand when free memory fell to 3 GB; the third had passed 23 checks. One
whole sign-off at a time fits this machine.

Timing of the ECO layout on its own extraction (the sign-off's reports in
``timing/`` of run eco-2) and the project's clock check (``make
eco-clock-check``, run by the same make) on that extraction, against the
released base of run release-4:

.. table:: ECO against the released base

   ======================================  =========================  =========================
   Figure                                  Released base              ECO
   ======================================  =========================  =========================
   setup func, slow / typ / fast (ns)      +0.6595 / 2.1180 / 2.7353  +0.6595 / 2.1180 / 2.7353
   setup shift, slow (ns)                  +2.2815                    +2.2815
   hold, slow / typ / fast (ns)            +0.2415 / 0.1505 / 0.0902  +0.2415 / 0.1505 / 0.0902
   SRAM input hold, fast (ns)              +0.096                     +0.096
   insertion slow / typ / fast (ns)        2.421 / 1.543 / 1.057      2.421 / 1.543 / 1.057
   core-clock skew slow / typ / fast (ns)  0.504 / 0.312 / 0.202      0.504 / 0.312 / 0.202
   ======================================  =========================  =========================

The clone on the leaf of its register added no skew that the clock check
resolves (0.000 ns at three decimals), and the worst setup and hold did not
move; the moved loads had slack to spare. The sign-off's own clock figures
of run eco-2 equal the base's (bunch-clock ``clock_skew_ns`` 0.814 ns,
``port_skew_ns`` 0.643 ns).

4 Trial on release 1.3 (run eco-3)
==================================

Release 1.3 gives the base revision a new outline and layout, so the ECO
configuration was written again by ``flow/eco/eco_config.py`` from the new
``signoff/portofino.toml`` (new feed points; ``[frozen]`` starts from the
final base DEF that make builds, named in its comment as release 1.3's),
and the trial was repeated on the new base layout (run o-2, whose final DEF,
sha256 ``e20b6da9...``, is the release's):

- ``make eco ECO_SPEF_DIR=...`` with the parasitics of the base sign-off of
  the same layout (run o-2b), 6 threads, 53 s with the final report and GDS.
  The trial chose ``u_xbar.group_select[37]`` (8 data loads) and cloned it
  into ``spare_046_sdfrbpq_1_8``, 52 um away, behind ``spare_046_buf_4_7``;
  4 loads moved to the clone; 2 spare cells used, 7 nets touched; detailed
  routing 0 violations, 0 antenna violations. Before the edit the stage read
  worst setup +0.792 ns and hold +0.082 ns on the sign-off's parasitics
  (``FLW 958``); the final report of the ECO layout read the same.
- ``signoff run signoff/portofino_eco.toml --only frozen,equiv`` with its
  own ``--out``, 92 s::

     PASS  equiv        6 of 6 items passed, 71 s
     PASS  frozen       4 of 4 items passed, 91 s
     SIGNOFF PARTIAL portofino_eco (not signed off): 2 passed

  ``frozen``: base_layers, ports, pins and outline 0 changes; cells added,
  removed, resized and moved 0; nets rerouted 7. ``equiv``: 59 of 59
  outputs, 9,890 of 9,890 registers' next states, clocks and resets, and
  3,080 of 3,080 macro inputs proved equal to the synthesized netlist, with
  ``scan_en`` = 0.

This is a partial run: the whole ECO sign-off of release 1.3 (drc, lvs,
timing, power and the rest) was not run, and is left to the next functional
change. The 17 record figures of ``portofino_eco`` in ``signoff.csv`` are
still those of run eco-2 on release 1.2's layout; the next whole ECO
sign-off with ``--record`` writes them again.

5 Limits of the trial
=====================

- The trial moves loads of one register; a functional change must write its
  own edit script from the resynthesized netlist (the stage copies no logic
  cone by itself).
- The stage reroutes the touched nets only. The router may move wires of
  neighbouring nets; the sign-off's ``base_layers`` check compares cells,
  fill included, not wires.
- The sign-off of an ECO needs the base sign-off's parasitics of the same
  layout first (``make signoff-base``).
