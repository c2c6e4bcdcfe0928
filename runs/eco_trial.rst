.. ===========================================================================
.. eco_trial.rst  Trial of the metal-only ECO stage on the base revision
.. ===========================================================================

===================================
Metal-only ECO trial, base revision
===================================

The ECO stage (``make eco``; the Portofino-SF layout, Section 12) was tried
once on the released base layout of run release-4 with a change that leaves
the function equal, and the result was signed off by
``signoff/portofino_eco.toml``. The trial is not released; the stage and its
configuration are, for the next functional change.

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

The whole sign-off of the ECO configuration (``make eco-signoff
ECO_SIGNOFF_ARGS=--record``) was started three times, each beside another
whole sign-off, and each time it was ended before its last checks: by the
machine's memory limit (first and third run; in the third its processes
were marked to go first, so that the release run beside it went on) or by
hand when the free memory fell to 3 GB (second run). No verdict of a whole
run exists yet; it stays open (README). Run one whole sign-off at a time on
this machine. The third run had passed 23 checks, each on the ECO layout
(``build/signoff/portofino_eco``):

.. table:: Checks of the ECO configuration that ran to the end (third run)

   ==================================  =========================================================
   Check                               Result
   ==================================  =========================================================
   frozen                              PASS, 4 of 4: ``base_layers``, ports, pins, outline kept
                                       against the released base DEF
   equiv                               PASS, 6 of 6: the ECO netlist equals the synthesized one
   rtl                                 PASS, 6 of 6
   routing                             PASS, 6 of 6: no router marker, open or short
   lvs                                 PASS, 10 of 10
   antenna                             PASS
   slack                               PASS, 39 of 39
   electrical                          PASS, 19 of 19
   clocks                              PASS, 16 of 16
   structure, placement, grid, macros  PASS
   parasitics, corners, sdc            PASS
   crossings, exceptions, constrained  PASS
   lock, design, size, bench           PASS
   not reached                         drc, power, ir, gatesim, coverage, mutants, goals, record
   ==================================  =========================================================

Timing of the ECO layout on its own extraction (the sign-off's reports in
``timing/``) and the project's clock check (``make eco-clock-check``) on
that extraction, against the released base of run release-4:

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
move; the moved loads had slack to spare. The frozen figures (cells added,
moved, resized, nets rerouted) are written only at the end of a whole run
and are not yet known; the stage itself added, removed, moved and resized
no cell and touched 7 nets (Section 2).

4 Limits of the trial
=====================

- The trial moves loads of one register; a functional change must write its
  own edit script from the resynthesized netlist (the stage copies no logic
  cone by itself).
- The stage reroutes the touched nets only. The router may move wires of
  neighbouring nets; the sign-off's ``base_layers`` check compares cells,
  fill included, not wires.
- The sign-off of an ECO needs the base sign-off's parasitics of the same
  layout first (``make signoff-base``).
