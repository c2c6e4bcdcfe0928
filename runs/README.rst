.. ===========================================================================
.. README.rst  Table of layout and sign-off runs
.. ===========================================================================

======================
Portofino-SF runs
======================

1 Runs
======

Every run that decided something is listed below, with the commit whose
sources it used. Setup figures are at the slow corner (1.08 V, 125 C) in mode
``func``, with 5% OCV and the setup uncertainty, and ideal clocks before the
clock tree. Area is the standard-cell area without fill. A dash means that the
stage did not produce the figure.

.. table:: Runs

   ===========  =========  =======================  ========  ========  ======  =========  =====  ===========  ==================
   Run          Commit     Stage                    WNS (ns)  TNS (ns)  Hold    Overflow   DRC    Cells        Std area (um2)
   ===========  =========  =======================  ========  ========  ======  =========  =====  ===========  ==================
   syn-1        f246806    synthesis, LANES=3       -         -         -       -          -      58,589       960,482
   syn-2        ef1acfc    synthesis, LANES=2       -         -         -       -          -      54,320       897,364
   place-1      3d92965+   detailed placement, 3    -0.347    -1.353    -       0.098      -      58,201       1,144,121
   place-2      ef1acfc    detailed placement, 2    +0.193    0.000     -       0.094      -      54,320       1,115,831
   grt-trial    ef1acfc    stock tree, global rte.  +0.34     0.00      -       0          -      -            -
   place-3      c931fa8    stitched placement, 2    +0.660    0.000     -       0.098      -      53,676       1,113,076
   cts-1        ccb5040    own tree, global route   +0.691    0.000     +0.100  0          -      -            -
   final-1      6e8cf54    routed, sign-off         +0.496    0.000     +0.057  0          0      53,666       1,184,729
   cts-2        72dcf32    gate feed, routed        +0.475    0.000     +0.058  0          -      53,666       1,193,120
   final-2      426797f    clean make signoff       +0.475    0.000     +0.058  0          0      53,666       1,193,120
   red-1        9ff124a    reduced, routed          -         -         -       0          -      53,666       -
   red-2        2f1a63b    reduced, no remap        +0.549    0.000     +0.028  0          0      53,666       1,179,556
   release-1    deacab2    make signoff, base       +0.475    0.000     +0.058  0          0      53,666       1,193,120
   release-1    deacab2    make signoff, reduced    +0.549    0.000     +0.028  0          0      53,666       1,179,556
   area-1       5b57449*   placed, bank ties        +0.390    0.000     -       0.098      -      53,666       1,098,215
   area-1       5b57449*   routed, slack+elec.      +0.851    0.000     +0.053  0          0      53,666       1,166,935
   syn-3        b45fe56+   synthesis, A1a, A6       -         -         -       -          -      51,628       885,588
   syn-4        b45fe56+   synthesis, + A7          -         -         -       -          -      47,261       849,698
   syn-5        b45fe56+   synthesis, + A5, A8      -         -         -       -          -      45,231       818,106
   syn-6        c0fd783    synthesis, kept rows     -         -         -       -          -      45,646       821,615
   place-4      7b5f4a0    placed, 1.0 outline      +0.435    0.000     -       -          -      45,646       1,032,109
   final-3      7b5f4a0    routed, slack+elec.      +0.506    0.000     +0.029  0          0      45,646       1,120,978
   place-5      5b57449    placed, bank ties        +0.424    0.000     -       0.097      -      45,646       1,018,768
   final-4      5b57449    routed, slack+elec.      +0.534    0.000     +0.042  0          0      45,646       1,101,636
   red-3        5b57449    reduced, routed          -         -         -       0          -      45,646       1,133,844
   red-4        9f372ec    reduced, no WLM repair   +0.396    0.000     +0.018  0          0      45,646       1,111,346
   release-2    695a923    make signoff, base       +0.534    0.000     +0.042  0          0      45,636       1,101,404
   release-2    695a923    make signoff, reduced    +0.396    0.000     +0.018  0          0      45,636       1,111,033
   clk-1        aa1655d    sparse-tap limit, base   +0.80     0.00      -       0          -      45,636       -
   clk-1        aa1655d    sparse-tap limit, red.   +0.76     0.00      -       0          -      45,636       -
   release-3    aa1655d    make signoff, base       +0.466    0.000     +0.051  0          0      45,636       1,105,356
   release-3    aa1655d    make signoff, reduced    +0.319    0.000     +0.038  0          0      45,636       1,100,564
   s-a          2b8a0ed    release 1.1 rebuilt      +0.466    0.000     +0.051  0          -      45,636       1,105,318
   s-m1         99b9e44    spares, corner timing    +0.812    0.000     +0.092  0          -      45,636       1,125,318
   s-n          4790f1f*   LEF via resistance       +0.659    0.000     +0.090  0          -      45,636       1,130,509
   release-4    4790f1f    make signoff, base       +0.659    0.000     +0.090  0          0      45,636       1,130,509
   release-4    4790f1f    make signoff, reduced    +0.586    0.000     +0.096  0          0      45,636       1,128,256
   eco-1        4790f1f    ECO trial on release-4   +0.659    0.000     +0.090  0          -      45,636       1,130,509
   eco-2        c906992    ECO trial, sign-off      +0.659    0.000     +0.090  0          0      45,636       1,130,509
   release-5    527a73c    make signoff, base       +0.659    0.000     +0.090  0          0      45,636       1,130,509
   release-5    527a73c    make signoff, reduced    +0.586    0.000     +0.096  0          0      45,636       1,128,256
   o-1          45cd8f3+   1.3 outline, base        +0.574    0.000     +0.072  0          -      45,636       1,126,684
   o-2          45cd8f3+   spares by centre, base   +0.794    0.000     +0.082  0          0      45,636       1,125,850
   o-2          45cd8f3+   spares by centre, red.   +0.730    0.000     +0.085  0          -      45,636       1,131,462
   eco-3        8dffa6f    ECO trial on o-2         +0.792    -         +0.082  0          0      45,636       1,125,850
   release-6    c8f6739    make signoff, base       +0.794    0.000     +0.082  0          0      45,636       1,125,850
   release-6    c8f6739    make signoff, reduced    +0.730    0.000     +0.085  0          0      45,636       1,131,462
   eco-4b       30e9a5d+   ECO 1.4, base, sign-off  +0.794    0.000     +0.082  0          0      45,538       1,125,850
   eco-4r       30e9a5d+   ECO 1.4, reduced, part   +0.731    0.000     +0.085  0          0      45,538       -
   release-7    e3ac5b7    make signoff, ECO base   +0.794    0.000     +0.082  0          0      45,538       1,125,850
   release-7    e3ac5b7    make signoff, ECO red.   +0.731    0.000     +0.085  0          0      45,538       1,131,462
   release-8a   7293409    make signoff, ECO base   +0.794    0.000     +0.082  0          0      45,538       1,125,850
   release-8    8238f19    make signoff, ECO base   +0.794    0.000     +0.082  0          0      45,538       1,125,850
   release-8    8238f19    make signoff, ECO red.   +0.731    0.000     +0.085  0          0      45,538       1,131,462
   w1           6e469a1    make signoff, base       +0.661    0.000     +0.083  7 tracks   0      45,989       1,134,474
   w1           6e469a1    routed, reduced (flow)   +0.369    -         +0.092  -          -      45,989       1,142,183
   x-6          65cc876    routed, reduced (flow)   +0.379    -         +0.082  -          -      45,989       1,127,867
   release-9    65cc876    make signoff, base       +0.661    0.000     +0.083  7 tracks   0      45,989       1,134,474
   release-9    65cc876    make signoff, reduced    +0.379    0.000     +0.082  3 tracks   0      45,989       1,127,867
   ===========  =========  =======================  ========  ========  ======  =========  =====  ===========  ==================

The records below give the reasons.

.. table:: Records

   ===============================  ==================================================
   Record                           Decision
   ===============================  ==================================================
   ``synthesis_lanes.rst``          cell counts and the choice of two lanes
   ``framer_throughput.rst``        frame buffers offered again once their header left
   ``placement.rst``                placed timing, floorplan figures and the next fixes
   ``signoff_excerpts.rst``         bench, mutants and early sign-off lines
   ``clock_tree.rst``               own trunk and spines, the sign-off's skew figure
   ``full_signoff.rst``             routed layouts, whole sign-off, worst paths
   ``reduced.rst``                  reduced outline: junction density, frozen logic
   ``layout_area.rst``              cell area the layout adds; bank tie cells shared
   ``area_plan.rst``                unit figures, area plan and attempts of release 1.1
   ``release_1_1.rst``              release 1.1: layouts, sign-off, paths asked about
   ``spares.rst``                   spare plan, flow timing against sign-off, 21 runs
   ``release_1_2.rst``              release 1.2: runs, figures, flow against sign-off
   ``eco_trial.rst``                trial of the metal-only ECO stage
   ``release_1_3.rst``              release 1.3: outline at 49%, pins, flow timing
   ``release_1_4.rst``              release 1.4: STATUS bit 1 by metal-only ECO
   ``release_1_4_1.rst``            release 1.4.1: workload rate at any core period
   ===============================  ==================================================

``placed.png`` is the placed layout of run place-2 (``routed.png`` showed
final-2 until release-3). Run cts-1 took the
placement of place-2 through the plan's clock tree and global route; its hold
figure is the worse of the two corners. Run final-2 is ``make signoff`` on a
clean checkout, from synthesis to the GDS and every check; its layout is
identical to that of cts-2 (same database hashes at every stage).

A commit with ``+`` ran with changes not yet committed: runs syn-3 to syn-5
are the synthesis trials of ``area_plan.rst`` (Section 4), on top of commit
b45fe56. Run area-1 (``*``) is the flow of commit 5b57449 on the netlist of
release 1.0. The routed runs named ``slack+elec.`` were judged by
``signoff run --only slack,electrical,clocks`` (and ``frozen`` for red-4),
not by a whole sign-off. Runs final-3 to release-2 are on the RTL of commit
c0fd783. Run release-2 (``release_1_1.rst``) is ``make signoff`` with
``--record`` on a clean checkout; its reduced layout is identical in area and
slack to red-4, and its reduced core-clock skew (0.676 ns at the slow
corner) failed the project's clock check. The standard-cell areas of
final-3 to red-4 were summed from the final DEF with the Liberty areas,
antenna cells included, and lie 230 to 320 um2 above the sign-off's own
figure of the same layout.

Runs clk-1 took the placed databases of release-2 through the clock tree
with the sparse-tap limit of commit aa1655d, routing and the GDS; their
figures are the flow's own final report (setup on the router's wire
estimate, no hold violation reported), and their core-clock skew on the
global routes is in ``release_1_1.rst``, Section 4.1. Run release-3 is
``make signoff`` with ``--record`` on a clean checkout of aa1655d (116 min,
every check passed); it is release 1.1 (``release_1_1.rst``).
``routed.png`` and ``routed_reduced.png`` are its final layouts.

Run release-1 is ``make signoff REDUCED_SIGNOFF_ARGS=--record`` on a clean
checkout of commit deacab2 with an empty build folder, in 97 minutes on
eight cores. It built the base revision from synthesis and the reduced
revision from the base's scan-inserted netlist, ran both sign-offs and every
project check on both, and built and checked both view sets, and exited 0::

   SIGNOFF PASS portofino: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS portofino_reduced: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its base DEF is identical to that of final-2 and its reduced DEF to that of
red-2 (same hashes), and the start netlist had the hash of red-2. The
reduced sign-off wrote the revision's first row of ``runs/signoff.csv``
(``record`` is therefore not applicable there); the base row of final-2 was
compared and passed. The release
verdicts (``signoff run --release``) are in ``reduced.rst``, Section 6.

Runs s-a to s-n (``spares.rst``, Section 3, where all 21 are listed) laid
out the base and most also the reduced revision from synthesis to the final
report; their slack in this table is the flow's own final report, except
for s-a and s-n, whose figures are the sign-off's (``--only
parasitics,slack``) on the same layout, and their area is the flow's design
area less the ten SRAMs (equal to the sign-off's for s-n, 38 um2 under it
for s-a). Run s-n (``*``) is the flow of
commit 4790f1f without its final-extraction engine, which changes no layout:
its layouts equal those of release-4. Run release-4 is ``make signoff`` with
``--record`` on commit 4790f1f with an empty build folder; its base sign-off
was ended by the machine's memory limit while the ECO's sign-off ran beside
it, and ran again alone on the same build (``release_1_2.rst``). Run eco-1
is the ECO trial of ``eco_trial.rst``; its figures are the sign-off's
timing reports of the ECO layout, and its area is that of the base, since
no cell was added. ``routed.png`` and ``routed_reduced.png`` now show the
final layouts of release-4, and ``spares.png`` its base spare cells.

Runs o-1 and o-2 (``release_1_3.rst``) laid out both revisions in the
outline of release 1.3; their setup and hold are the sign-off's (o-1:
``--only timing`` on the base; o-2: the whole base sign-off, run o-2b, and
``--only timing,frozen`` on the reduced revision, run o-2r), and their area
the sign-off's or the utilization check's. Run eco-3 is the ECO trial on
o-2's base; its figures are the stage's own on the sign-off's parasitics,
its DRC the router's, and its sign-off was partial (frozen and equiv).
Run release-6 is ``make signoff`` with ``--record`` on commit c8f6739 with
an empty build folder; its final DEFs equal those of o-2. ``routed.png``,
``routed_reduced.png`` and ``spares.png`` now show the final layouts of
o-2, which are release-6's.

Runs eco-4b, eco-4r and release-7 (``release_1_4.rst``) patched the layouts
of release 1.3 for release 1.4; their cell count is the sign-off's count of
the netlist of the new RTL (the layout keeps release 1.3's cells), and
their area the sign-off's. Run eco-4r was a partial sign-off (frozen,
equiv, routing, antenna, slack, electrical, structure). Run release-7 is
``make signoff`` with ``--record`` on commit e3ac5b7 in a clean clone with
an empty build folder; its start DEFs equal those of release-6 and its
patched base DEF that of eco-4b. Its make exited 2 on two faults of the
project's check scripts; run release-7c ran the mended checks on its build
(``release_1_4.rst``, Section 4), and run release-7r ``signoff run
--release`` on both configurations (31 checks passed on each).
``eco_patch.png`` and ``eco_patch_reduced.png`` show its patches.

Runs release-8a and release-8 (``release_1_4_1.rst``) are ``make signoff``
with ``--record`` of release 1.4.1 in clean clones with empty build
folders; they laid out and patched both revisions again, with netlists and
final DEFs byte for byte release-7's, so their figures are release-7's.
Run release-8a exited 2 (the feed-point check, and a reduced sign-off
ended by the memory limit while release-8 ran beside it); run release-8
exited 0, and run release-8r is ``signoff run --release`` on its build.
Runs p-1 to p-7 of that record ran the testbench alone.

Runs w1, x-1 to x-6, release-9 and release-9r (``release_1_5.rst``) laid
both revisions out anew from the netlist of release 1.5's RTL. Run w1 was
``make signoff`` in the working build, stopped in the reduced sign-off once
the reduced revision's area was seen over its goal; runs x-1 to x-6 are the
layout alone in a separate build, their figures the flow's own (the reduced
rows above: the flow's final report and the utilization check). Run
release-9 is ``make signoff`` with ``--record`` on commit 65cc876 in a
clean clone with an empty build folder, and run release-9r ``signoff run
--release`` on its build. Their overflow is the global router's last count
before detailed routing (tracks over capacity, no edge short of tracks);
detailed routing left no violation in either revision. Runs s-1 to s-7 of
that record ran the testbench alone. ``routed.png``, ``routed_reduced.png``
and ``spares.png`` show the final layouts of release-9.
