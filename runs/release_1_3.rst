.. ===========================================================================
.. release_1_3.rst  Release 1.3 of both revisions: the outline at 49%
.. ===========================================================================

==========================
Portofino-SF release 1.3
==========================

Release 1.3 gives both revisions a smaller outline, sized for the netlist of
releases 1.1 and 1.2 with its spare cells at the plan's starting
utilization of 49% (the Portofino-SF implementation plan, Section 7.1), and
places every pin anew on it. The RTL is frozen at c0fd783 and the
synthesized netlist is release 1.1's (45,636 cells). Its layout inputs are
those of commit c8f6739; the release is commit c4d39a0, which adds the
record.

1 Runs
======

.. table:: Runs of release 1.3

   ===========  =========  ====================================================================
   Run          Commit     What
   ===========  =========  ====================================================================
   o-1          45cd8f3+   both revisions in the new outline, the far-cell spares measured
                           from the cluster's point; ``signoff run --only timing`` on the
                           base (+0.5735 / +0.0720 ns) showed the flow's own extraction 60 ps
                           off, which commit 3ce03bd mended (Section 3)
   util-1.2     45cd8f3+   the new start check (``flow/utilization.tcl``, stage start) on
                           release 1.2's floorplan: ``FAIL utilization 47.53% at the start
                           with the spare cells, the target is 49% +- 1`` (47.09% without
                           the 18,079 um2 that the plan gives that core), exit 2
   o-2          45cd8f3+   both revisions with the far-cell spares measured from the
                           cluster's centre, sources committed in 896c36c to 8dffa6f: the
                           layout of the release (final DEFs sha256 ``e20b6da9...`` base,
                           ``07673cdd...`` reduced)
   o-2b         8dffa6f    ``signoff run signoff/portofino.toml -j 8`` on o-2's base, own
                           ``--out``: 3,206 s, ``SIGNOFF FAIL portofino: 29 passed; failed:
                           record`` - every check passed but ``record``, whose core and
                           die area lay 3.1% under release 1.2's record, the change of
                           this release
   o-2r         81e64e3    ``signoff run signoff/portofino_reduced.toml --only timing,frozen``
                           on o-2's reduced layout, own ``--out``: every item passed, setup
                           +0.7302 ns, hold +0.0849 ns
   eco-3        8dffa6f    ``make eco`` on o-2's base and ``signoff run
                           signoff/portofino_eco.toml --only frozen,equiv``, own ``--out``
                           (``eco_trial.rst``, Section 4)
   release-6    c8f6739    ``make signoff SIGNOFF_ARGS=--record REDUCED_SIGNOFF_ARGS=--record``
                           with an empty build folder, 8 cores, the only whole sign-off on
                           the machine, 6,911 s, exit 0: ``SIGNOFF PASS portofino: 29
                           passed`` and ``SIGNOFF PASS portofino_reduced: 30 passed``, every
                           project check of both revisions passed and every bad input was
                           refused, views built and checked; final DEFs byte for byte
                           those of o-2. Record committed in c4d39a0
   release-6r   c4d39a0    ``signoff run --release`` after the record commit, each with its
                           own ``--out``: base ``SIGNOFF PASS portofino: 30 passed`` (record
                           19 of 19, 1,619 s); reduced ``SIGNOFF PASS portofino_reduced: 31
                           passed`` (record 19 of 19, 1,631 s); the kit's extra DRC rules
                           are left out for a release of over 10,000 cells (590 rules run,
                           862 in release-6)
   ===========  =========  ====================================================================

Excerpt of run release-6 (``rel6`` make log, the verdict lines of both
sign-offs)::

   PASS  slack        39 of 39 items passed, 304 s
   PASS  lvs          10 of 10 items passed, 978 s
   PASS  routing      6 of 6 items passed, 1787 s
   PASS  ir           2 of 2 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 3185 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS portofino: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 224 s
   PASS  slack        39 of 39 items passed, 482 s
   PASS  drc          3 of 3 items passed, 3155 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS portofino_reduced: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote the new figures (not compared, as ``--record`` does); the
release runs compared them (release-6r).

A commit with ``+`` ran with changes not yet committed. Those of o-2 were
committed unchanged in 896c36c to 8dffa6f (the final report's mode-func
figures followed in 81e64e3, which changes no layout), and the final DEFs
of release-6, built from the committed files, equal o-2's. o-1 differs from
o-2 only in the far-cell spares, measured from the cluster's point, and in
the final report.

2 Outline and floorplan
=======================

2.1 Outline
-----------

``flow/outline.tcl`` sizes the core from the scan-inserted netlist after
the floorplan's repair (1,001,017 um2 of standard cells, 51,473 cells), the
planned spare cells of that core (``flow/spare_plan.tcl``: 13 x 7 tiles and
8 dense-tile clusters, 99 clusters, 16,885 um2) and the ten macros (962,666
um2), at 49% and 2:1: a core of 2843.04 x 1421.28 um (5923 sites, 376 rows)
and a die of 2863.20 x 1443.96 um, 4,134,346 um2, under the goal of
4,150,000 um2. The start check (``make utilization-check``, stage start, and
the floorplan check) reads 49.01% with the planned spares and 48.60%
without; both hold it to 49 +- 1 now that the frozen-outline branch is gone.
Run util-1.2 saw the check fail on release 1.2's outline, and ``make
utilization-check-bad`` and ``make check-floorplan-bad`` see it fail on a
start target of 51% and on a core cut 10% low (``flow/break_outline.py``:
54.46%). The arithmetic is in the implementation plan, Section 7.1.

The reduced revision takes 6% of the new width (171.79 um) off the east
edge, its core edge on the site grid: 2691.36 x 1443.96 um, 3,886,216 um2,
a core of 2671.20 x 1421.28 um (aspect 1.880). It starts at 51.05% (51.50%
with the planned spares).

2.2 Floorplan
-------------

``flow/floorplan.tcl`` draws the plan's shape from the core alone, so the
smaller outline keeps it: the four bank rows (north edge R0, centre rows MX
and R0 back to back, south edge MX; pins into the north and south
canyons), the west junction for the FIFOs, writer and window, the east
junction for the crossbar, lanes and framer beside the stub pins, the
configuration pins over the free west end of the north row, the clock,
reset and test pins from the south-west corner, and no bank and no west,
north or south pin in the east 6% (the floorplan check passed on the
floorplan, placed and final DEFs of both revisions). The canyons are 422.47
and 426.25 um high (433.81 and 437.59 um in 1.2), the west junction 552.32
um wide (573.44), and the free west ends of the edge rows 362.24 um (404.00).
The eastmost banks end at x = 2680.91 um, 0.37 um west of the reduced core
edge.

.. table:: Junction density (``make junction-density``), release 1.3 (run o-2) against 1.2 (run release-4)

   ========  ========  ============  ============  ============  ============
   Revision  Layout    West 1.2      West 1.3      East 1.2      East 1.3
   ========  ========  ============  ============  ============  ============
   base      placed    36.0%         37.6%         37.0%         38.9%
   base      final     40.1%         41.7%         40.1%         41.9%
   reduced   placed    40.6%         43.3%         45.4%         46.8%
   reduced   final     44.8%         47.9%         49.0%         50.3%
   ========  ========  ============  ============  ============  ============

The junctions are 592.3 x 1144.5 um (west) and 765.0 x 1144.5 um (east,
593.2 um in the reduced revision) against 613.4 and 788.5 x 1167.1 um in
1.2: the same cells in 3% to 4% less area, 1.5 to 3 points denser.

.. table:: Global route before detailed routing (``5_1_grt.log``), release 1.3 (run o-2) against 1.2 (run release-4)

   ========  =======  ==========  ========  ==========  =====================================
   Revision  Release  Usage       Overflow  Wire (m)    Tightest gcell area
   ========  =======  ==========  ========  ==========  =====================================
   base      1.2      16.58%      0         5.792       116% at (1310, 850) um, 0.8% of the
                                                        die over 100%
   base      1.3      16.99%      0         5.720       112% at (1339, 778) um, 0.7%
   reduced   1.2      18.04%      0         5.831       116% at (1310, 850) um, 0.8%
   reduced   1.3      18.06%      0         5.810       113% at (1296, 576) um, 0.8%
   ========  =======  ==========  ========  ==========  =====================================

Usage is demand over the routing resource of Metal2 to Metal5; the tightest
area is the gcell region that the router names, between the centre banks in
both releases. What changed: the base revision has 3.5% less routing
resource (3,669,111 against 3,803,044) for the same nets and 0.4 points more
usage, the reduced one 0.3% less resource (3,518,056 against 3,527,524; the
router counts resource after its own adjustments) and the same usage; no
overflow in either, and 1.2% (base) and 0.4% (reduced) less wire. Detailed
routing then ended with no violation in both.

3 Flow timing against the sign-off
==================================

On run o-1's base layout the flow's final report read setup +0.513 ns and
hold +0.075 ns against the sign-off's +0.5735 and +0.0720 ns (``signoff run
--only timing``): 60 ps apart in setup, over the 50 ps asked. The worst path
(``u_window.stage_valid[1]`` to ``u_window.conflict[13]``, 30 stages of
small gates) was the same in both; its data path read 59 ps longer on the
flow's SPEF. On that layout the layout tool's extraction engines read more
capacitance than the sign-off's SPEF of the same DEF:

.. table:: Extraction of run o-1's base layout against the sign-off's SPEF (58,887 nets)

   ==========================================  ===========  ===========  ==========
   Engine                                      Total C      Median net   Total R
   ==========================================  ===========  ===========  ==========
   layout tool, main and f48ff27f              +2.60%       +6.51%       -0.40%
   layout tool, 79f63564 (1.2's choice)        +0.78%       +3.00%       -0.15%
   layout tool, 164eeb49, e6c046fa             +0.78%       +3.00%       -0.15%
   OpenROAD's OpenRCX (``rcx_extract.tcl``)    0.00%        0.00%        0.00%
   ==========================================  ===========  ===========  ==========

``flow/final_corners.tcl`` now extracts the final DEF with OpenROAD's
OpenRCX and the platform's rules (29 s), as the sign-off does, and scales
that SPEF for each corner. The flow's SDC leaves ``scan_en`` and
``test_mode`` free, and on run o-2's reduced layout its worst setup was a
recovery path from ``test_mode`` to the framer's clears (+0.476 ns) that
neither sign-off mode times; the report gives mode func (both held at 0)
as well (``FLW 947``), and that is the figure set beside the sign-off's.

.. table:: Flow's final report against the sign-off, same layout

   ========  ===========================  ==============  =====  =========  =============  =====
   Revision  Flow setup, mode func (947)  Sign-off setup  Apart  Flow hold  Sign-off hold  Apart
   ========  ===========================  ==============  =====  =========  =============  =====
   base      +0.792                       +0.7936         2 ps   +0.082     +0.0821        0 ps
   reduced   +0.730                       +0.7302         0 ps   +0.087     +0.0849        2 ps
   ========  ===========================  ==============  =====  =========  =============  =====

The views' nominal SPEF is the same OpenRCX extraction (``flow/views.mk``);
it had been the layout tool's main engine with the platform's via values
(``views_parasitics.tcl``, removed).

4 Pins
======

Every pin was placed anew by ``flow/floorplan.tcl`` on the new outline, on
its edge, in its order and by the plan's spacing: west pins spread over the
canyons and centre rows, configuration pins over the free west end of the
north row, clocks, resets and test pins from the south-west corner, and the
stub pins one ordered group ten tracks apart at the height between the
centre rows. ``make pins-order`` (``check_pins.py --order``) compared the
placed base with release 1.0's table: the same 350 signal pins (258 west,
20 north, 50 east, 22 south), each on its edge with its layer and shape, in
the same order, on its tracks, at least two tracks apart, stubs ten apart;
``make pins-order-bad`` saw it fail on two swapped west pins and on a stub
pin moved by one track. The supply pins are 37 VDD and 38 VSS TopMetal1
straps (38 and 39 in 1.0) with 259 and 266 feed points (reduced: 35 and 36
straps, 245 and 252 feed points).

``make pins-tables`` wrote the tables of release 1.3 from o-2's final DEFs
(``flow/pins/release_1_3_base.csv``, ``flow/pins/release_1_3_reduced.csv``,
352 pins, 425 and 421 shapes); their heads name the inputs as
``build/flow/...`` and ``build/reduced/...``, as those of release 1.0 now do
(rows unchanged). The table checks of CI and ``make signoff`` compare with the
1.3 tables, and ``make pins-release-bad`` saw the check fail on
``stub_valid`` moved by one track (``FAIL stub_valid port 0 shape 0: y ...``).
The reduced revision's pins passed the check against the base (west, north
and south exact, east in order on its edge) and against its own table.

5 Spare cells
=============

The plan of release 1.2 over the new cores; the grid's counts are now
rounded up, and cells farther than 150 um from a cluster centre get one
(``spares.rst``, Section 1.5): base 106 clusters, 1,272 cells, 18,079 um2;
reduced 105, 1,260 cells, 17,908 um2. In the final layouts the farthest
standard cell lies 151 um (base) and 147 um (reduced) from a cluster centre,
the clock's root buffer in the south-west corner, which the tree adds after
the spares; 99% lie within 135 and 131 um. The port buffers at the edges,
158 um from a cluster in both revisions of 1.2 by the same measure, lie
within 150 um.

6 Figures
=========

.. table:: Release 1.3 against release 1.2 (sign-off figures)

   ====================================  ===============  ===============  ===============  ===============
   Figure                                Base 1.2         Base 1.3         Reduced 1.2      Reduced 1.3
   ====================================  ===============  ===============  ===============  ===============
   verdict, checks                       PASS, 29         PASS, 29         PASS, 30         PASS, 30
   die (um2), goal 4,150,000             4,264,750        4,134,346        4,008,503        3,886,216
   core (um2)                            4,169,694        4,040,756        3,917,405        3,796,523
   synthesized cells                     45,636           45,636           45,636           45,636
   spare cells / clusters                1,188 / 99       1,272 / 106      1,104 / 92       1,260 / 105
   spare area (um2)                      16,885           18,079           15,691           17,908
   standard cells (um2), goal 1,135,000  1,130,509        1,125,850        1,128,256        1,131,462
   utilization start / final             47.09 / 50.20%   48.60 / 51.69%   49.48 / 53.38%   51.05 / 55.16%
   utilization start with spares         -                49.01%           -                51.50%
   power (mW)                            65.49            65.68            66.11            66.64
   setup func slow (ns)                  +0.659           +0.794           +0.586           +0.730
   setup func typ / fast (ns)            +2.118 / +2.735  +2.144 / +2.742  +2.046 / +2.697  +2.128 / +2.760
   setup shift slow (ns)                 +2.282           +2.603           +2.101           +1.687
   hold slow / typ (ns)                  +0.241 / +0.150  +0.291 / +0.167  +0.289 / +0.184  +0.287 / +0.173
   hold fast (ns)                        +0.090           +0.082           +0.096           +0.085
   SRAM input hold, fast (ns)            +0.096           +0.088           +0.096           +0.105
   insertion slow / fast (ns)            2.421 / 1.057    2.341 / 1.043    2.446 / 1.076    2.356 / 1.031
   core-clock skew slow (ns)             0.504            0.385            0.503            0.389
   core-clock skew typ / fast (ns)       0.312 / 0.202    0.247 / 0.174    0.322 / 0.215    0.232 / 0.158
   IR drop VDD / VSS                     0.122 / 0.106%   0.106 / 0.103%   0.114 / 0.104%   0.120 / 0.117%
   wire length (m)                       4.518            4.464            4.540            4.537
   ====================================  ===============  ===============  ===============  ===============

Insertion, skew and SRAM input hold are the project's clock check (``make
clock-check``, ``make reduced-clock-check``) on the sign-off's SPEF of each
corner, mode func; utilization is the project's check (start: the
floorplan, before the spares; final: the routed layout). Every target of
release 1.2 holds in both revisions: setup and hold at every corner and
mode, setup at least +0.466 ns (base) and +0.319 ns (reduced), SRAM input
hold at least +0.05 ns, the flow's final timing within 50 ps of the
sign-off's (Section 3), insertion at most 3.0 ns and skew at most 0.6 ns,
IR drop, the cell and area goals, the frozen check of the reduced revision
(logic, ports, pins and pin order 0 changes, ``spare_*`` and ``stub_*``
excepted with their reason), the scan shift through the eight chains, the
three reset sequences, the floorplan check and the views check with its
bad inputs. The reduced revision's final utilization, 55.16%, is under its
limit of 56%.

7 Open
======

- The cell count against the 32,000 first planned (``signoff/pending``),
  unchanged.
- The pins of release 1.3 keep the edges and order of releases 1.0 to 1.2
  but not their positions: the chip's routes to the block follow the 1.3
  tables.
- The scan chains were stitched again in the new placement: the same
  9,846 flops, domains and lengths, a new order (9,312 flops in the same
  chain as in release 1.2, 193 at the same place); no test patterns exist.
- The ECO stage passed only a partial sign-off on release 1.3's base layout
  (run eco-3: frozen and equiv); the whole ECO sign-off is left to the next
  functional change, and the ECO record figures are release 1.2's.
- The far-cell spare clusters are not counted in the planned area that
  sizes the outline (1,194 and 1,023 um2 more, 0.03 points).
- Carried from 1.2: slow and fast SPEF views scaled from the nominal
  extraction; the sign-off's ``clock_skew_ns`` (0.812 and 0.813 ns) is the
  bunch clock's spread; the single-reset sequences start from a known state
  of the other domain; no run checks layer density; mutants 26 and 109
  survive (104 proved equal).
