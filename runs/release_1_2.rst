.. ===========================================================================
.. release_1_2.rst  Release 1.2 of both revisions: spares, flow timing, ECO
.. ===========================================================================

==========================
Portofino-SF release 1.2
==========================

Release 1.2 adds spare cells to both revisions, brings the flow's timing to
the sign-off's and adds a metal-only ECO stage. Its inputs are those of
commit 4790f1f; the RTL is frozen at c0fd783 and the synthesized netlist is
release 1.1's. The spare plan and the runs that chose the settings are in
``spares.rst``, the ECO trial in ``eco_trial.rst``.

1 Runs
======

.. table:: Runs of release 1.2

   ===========  =========  ====================================================================
   Run          Commit     What
   ===========  =========  ====================================================================
   release-4    4790f1f    ``make signoff SIGNOFF_ARGS=--record REDUCED_SIGNOFF_ARGS=--record``
                           with an empty build folder, 8 cores, 4,592 s, exit 2. Base layout
                           and its project checks (scan shift, reset, utilization, clock,
                           floorplan, pins against release 1.0) passed; the base sign-off
                           was ended by the machine's memory limit after 12 checks had
                           passed, because a second whole sign-off (of the ECO trial) ran
                           beside it. Reduced layout, ``SIGNOFF PASS portofino_reduced`` (30
                           checks) and every reduced project check passed; the views of
                           both revisions were built and checked, and the check refused its
                           bad inputs.
   release-4b   4790f1f    ``signoff run signoff/portofino.toml -j 6 --record`` alone on the
                           build of release-4, no layout rerun, 3,412 s: ``SIGNOFF PASS
                           portofino: 29 passed``. Record committed in b586625 (base) and
                           5aa44f5 (reduced).
   release-4r   b586625    ``signoff run --release`` after the record commit, each with its
                           own ``--out``: base ``SIGNOFF PASS portofino: 30 passed`` (record
                           19 of 19, 1,808 s); reduced ``SIGNOFF PASS
                           portofino_reduced: 31 passed`` (record 19 of 19, 1,886 s)
   eco-1        4790f1f    ``make eco`` (27 s), ``make eco-bad`` and ``make eco-signoff``
                           with ``--record`` on the base layout of release-4
                           (``eco_trial.rst``); the sign-off, beside other whole sign-offs,
                           was ended three times before its end (twice by the memory
                           limit, once by hand at 3 GB of free memory)
   eco-2        c906992    ``make eco-signoff ECO_SIGNOFF_ARGS=--record``, the only whole
                           sign-off on the machine, on the ECO
                           layout of eco-1, 2,699 s: ``SIGNOFF PASS portofino_eco: 30
                           passed``, 0 cells added, removed, moved or resized, 7 nets
                           rerouted; its 17 record figures are in ``signoff.csv``
   release-5    527a73c    ``make signoff SIGNOFF_ARGS=--record REDUCED_SIGNOFF_ARGS=--record``
                           on a clean clone with an empty build folder, 8 cores, the only
                           whole sign-off on the machine, 5,199 s, exit 0: ``SIGNOFF PASS
                           portofino: 28 passed`` and ``SIGNOFF PASS portofino_reduced: 29
                           passed``, every project check of both revisions, views built and
                           checked, bad inputs refused. ``lock`` was not applicable (no
                           locked limits beside the clone to compare; it passed in
                           release-4b and release-4r on the same files). Both records left
                           ``signoff.csv`` unchanged
   ===========  =========  ====================================================================

The layout of each revision is that of run s-n of ``spares.rst`` (same
areas and slacks at every step): the flow is repeatable for the same inputs.
Run release-5 repeated release 1.2 from commit 527a73c, whose layout inputs
are those of 4790f1f: both final DEFs are byte for byte those of run
release-4, the GDS of the base differs only in the dates of its library and
structure records, the views' netlists, LEFs, slow models and SPEF are
equal, and the tables of ``make view-tables`` are the same.

2 Figures
=========

.. table:: Release 1.2 against release 1.1 (sign-off figures)

   ====================================  ===============  ===============  ===============  ===============
   Figure                                Base 1.1         Base 1.2         Reduced 1.1      Reduced 1.2
   ====================================  ===============  ===============  ===============  ===============
   verdict, checks                       PASS, 28         PASS, 29         PASS, 29         PASS, 30
   synthesized cells                     45,636           45,636           45,636           45,636
   spare cells / clusters                -                1,188 / 99       -                1,104 / 92
   spare area (um2)                      -                16,885           -                15,691
   standard cells (um2), goal 1,135,000  1,105,356        1,130,509        1,100,564        1,128,256
   utilization start / final             47.11 / 49.60%   47.09 / 50.20%   49.47 / 52.67%   49.48 / 53.38%
   power (mW)                            65.72            65.49            65.83            66.11
   setup func slow (ns)                  +0.466           +0.659           +0.319           +0.586
   setup func typ / fast (ns)            +2.212 / +2.781  +2.118 / +2.735  +2.159 / +2.769  +2.046 / +2.697
   setup shift slow (ns)                 +2.544           +2.282           +2.539           +2.101
   hold slow / typ (ns)                  +0.164 / +0.136  +0.241 / +0.150  +0.154 / +0.121  +0.289 / +0.184
   hold fast (ns)                        +0.051           +0.090           +0.038           +0.096
   SRAM input hold, fast (ns)            +0.051           +0.096           +0.039           +0.096
   insertion slow / fast (ns)            2.398 / 1.088    2.421 / 1.057    2.352 / 1.057    2.446 / 1.076
   core-clock skew slow (ns)             0.474            0.504            0.414            0.503
   core-clock skew typ / fast (ns)       0.304 / 0.218    0.312 / 0.202    0.270 / 0.189    0.322 / 0.215
   IR drop VDD / VSS                     0.145 / 0.109%   0.122 / 0.106%   0.131 / 0.102%   0.114 / 0.104%
   ====================================  ===============  ===============  ===============  ===============

Insertion, skew and SRAM input hold are the project's clock check
(``make clock-check``, ``make reduced-clock-check``) on the sign-off's SPEF
of each corner, mode func. Utilization is the project's check: start is
the floorplan (before spares, which come after global placement), final
the routed layout.

3 Flow timing against the sign-off
==================================

.. table:: Flow's final report (``FLW 943``) against the sign-off, same layout

   ========  ==========  ==============  =====  =========  =============  =====
   Revision  Flow setup  Sign-off setup  Apart  Flow hold  Sign-off hold  Apart
   ========  ==========  ==============  =====  =========  =============  =====
   base      +0.639      +0.659          20 ps  +0.091     +0.090         1 ps
   reduced   +0.559      +0.586          27 ps  +0.097     +0.096         1 ps
   ========  ==========  ==============  =====  =========  =============  =====

Flow setup is the slow corner, flow hold the fast corner, each on its own
scaled SPEF; the sign-off's figures are its worst over modes and corners,
which lie at the same corners. Both pairs are within the 50 ps asked.

4 Targets of release 1.1
========================

Every target of release 1.1 held in run release-4 (base sign-off in
release-4b): setup and hold at every corner and mode, insertion delay and
skew (limits 3.0 and 0.6 ns), SRAM input hold (now at least +0.05 ns in
both), IR drop, utilization (reduced at most 56%), die area, the frozen
check of the reduced revision (logic, ports, pins and pin order kept,
``spare_*`` and ``stub_*`` excepted with their reason), the scan shift
through the eight chains (the spare flops outside them), the three reset
sequences, the floorplan check, and the views check with its bad inputs.
Setup at the sign-off is above 1.1's in both revisions (+0.466 and +0.319
then).

5 Open
======

- The cell count against the 32,000 first planned (``signoff/pending``),
  unchanged.
- The repairs' areas scatter by about 10,000 um2 between settings that
  differ little (``spares.rst``, Section 3); the base revision is 4,500 um2
  under the area goal.
- The spare cells of each revision lie at most 177 um (base) and 154 um
  (reduced) from the farthest standard cell, a port buffer at the die edge;
  99% of cells lie within 141 um.
- The views' SPEF is extracted with the layout tool's main engine, whose
  capacitance is 2.5% over the sign-off's; the flow's final report uses the
  engine nearest the sign-off's (``tools/final_extraction.tcl``).
- Carried from 1.1: slow and fast SPEF views scaled from the nominal
  extraction; the sign-off's ``clock_skew_ns`` is the bunch clock's spread;
  the single-reset sequences start from a known state of the other domain;
  no run checks layer density.
