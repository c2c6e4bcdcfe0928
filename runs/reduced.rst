.. ===========================================================================
.. reduced.rst  Reduced-outline revision from the frozen netlist
.. ===========================================================================

======================================
Reduced-outline revision
======================================

1 Start and outline
===================

The reduced revision starts from the base layout's netlist right after scan
stitching (``make scan-inserted``, from ``3_1_place_gp_skip_io.odb`` of the
base flow). Its hash is written to ``build/reduced/start.sha256`` by every
reduced floorplan; in runs red-1 and red-2 it was::

   8b7283000953ea503f083d10b1860c687dc517e5a7a5e7e68f796625fac6e7b6  build/flow/scan_inserted.v

The die keeps its height and its west, south and north edges and ends
174.72 um further west, 6.01% of the base width (6% is 174.47 um, and the
core ends on the 0.48 um site grid, 5652 sites wide). The pin check passed
on the floorplan and on the final layout of both runs::

   Pin check: 258 west, 20 north, 22 south and 50 east pins, east strip 174.720 um
   PASS

2 Floorplan and placement
=========================

The base floorplan already kept every bank west of the reduced core edge, so
the banks, row cuts, register bands and pins are those of the base, and only
the stub pins move with the east edge. What the outline takes is the free
area east of the centre rows, the east junction, which shrinks from 788.5 to
613.8 um. ``make junction-density`` gives the density of standard cells in
both junctions, as listed below (placement of red-2, final layouts of
final-2 and red-2).

.. table:: Junction density

   ==================  =============  ===============  ===============
   Layout              Utilization    West junction    East junction
   ==================  =============  ===============  ===============
   base, placed        49.78%         38.6%            38.9%
   base, final         51.70%         41.8%            42.2%
   reduced, placed     52.91%         42.8%            46.6%
   reduced, final      54.68%         45.9%            50.2%
   ==================  =============  ===============  ===============

The east junction loses 22% of its width and so of its area, and
its final density rises by eight points, against four in the west junction.
Global routing still found no overflow. Its tightest area stays in the centre, between the two
centre bank pairs, not in the east junction::

   Total          3527524        631437           17.90%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1368.0, 849.6) (1396.8, 878.4) um: 116% of what detailed routing can fill; 0.8% of the die is above 100%.

The base layout has its tightest area in the same channel (1310.4, 835.2),
at 120%. Placed timing in mode func at the slow corner, with estimated
wires, fell from +0.660 ns (place-3) to +0.398 ns, on the framer's stub
data path (``u_framer.stub_data[24]``), which now runs through the denser
east junction.

3 Clock tree
============

The tree script draws its trunk from the core's extent, and gave the same
shape: 60 trunk buffers and 16 taps over 5197 direct sinks. The project's
clock report on the sign-off's extracted parasitics of red-2 gave the
figures below, the same in both modes.

.. table:: Clock tree of red-2

   ===========  ===============  ===============  ======================
   Corner       Insertion (ns)   Skew (ns)        SRAM input hold (ns)
   ===========  ===============  ===============  ======================
   slow         2.332            0.396            +0.170
   typical      1.503            0.256            +0.141
   fast         1.050            0.178            +0.058
   ===========  ===============  ===============  ======================

Skew rose from 0.336 to 0.396 ns at the slow corner against the base, and
stays under the 0.6 ns limit.

4 Routing and the frozen logic
==============================

Run red-1 (commit 9ff124a) took the floorplan to the GDS in under two
minutes with no router violation. Its sign-off was stopped after nine
minutes, once ``frozen`` had failed; the checks that had ended by then
(among them grid, electrical, slack, equiv and crossings) passed::

   FAIL  frozen       4 of 5 items passed, 212 s
           fail logic: 764 changes: g_bank[2].u_bank.rd_data[26] (its logic differs from remap24377.X on), ...

Timing repair after the clock tree and after global routing had rebuilt the
input cones of 764 registers (cells named ``remap*``), which the frozen
netlist does not allow. Run red-2 (commit 2f1a63b) sets ``SKIP_PIN_SWAP``,
under which repair keeps to sizes, buffers and clones. The layout then had no
``remap`` cell, and ``frozen`` passed all five items (logic, ports, pins, pin
order, and the except list, which allows the 50 stub pins to move). The
change cost no slack: the flow's own final slack went from +0.86 to +0.83 ns.

.. table:: Routing of red-1 and red-2

   =====================  ==============  ==============  ==============
   Figure                 final-2 (base)  red-1           red-2
   =====================  ==============  ==============  ==============
   global route wire      6,156,433 um    5,930,791 um    5,885,318 um
   routed wire            4,783,848 um    4,570,218 um    4,531,307 um
   router violations      0               0               0
   cells (no fill)        67,985          -               66,503
   =====================  ==============  ==============  ==============

5 Sign-off
==========

``signoff run signoff/portofino_reduced.toml`` on red-2 took 46 minutes on
seven cores. Every check passed but ``record``, because
``runs/signoff.csv`` had no row for the revision yet::

   PASS  frozen       5 of 5 items passed, 233 s
   PASS  slack        39 of 39 items passed, 660 s
   PASS  clocks       16 of 16 items passed, 886 s
   PASS  ir           2 of 2 items passed, 2074 s
   PASS  drc          3 of 3 items passed, 2738 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for portofino_reduced: run once with --record, and commit it
   SIGNOFF FAIL portofino_reduced (not signed off): 30 passed; failed: record

The worst slack of each mode and corner is listed below, against the base
revision's run final-2.

.. table:: Slack, base and reduced

   ====================  =============  =============
   Mode, corner          final-2 (ns)   red-2 (ns)
   ====================  =============  =============
   func setup, slow      +0.475         +0.549
   func setup, typical   +2.020         +2.070
   func setup, fast      +2.725         +2.715
   shift setup, slow     +2.191         +2.393
   hold, slow            +0.171         +0.170
   hold, typical         +0.143         +0.107
   hold, fast            +0.058         +0.028
   ====================  =============  =============

Hold is the same in both modes. The worst hold at the fast corner is now the
path from ``scan_in[4]`` to the scan input of ``g_bank[8].u_bank.a_data[10]``
(+0.028 ns), a port path that the base met with +0.076 ns. The worst setup
path at the slow corner runs from ``u_writer.clear_seq[1]`` to
``u_writer.wr_addr[0]``.

The other figures of red-2 were: static drop 0.156% on VDD (1.87 mV) and
0.105% on VSS (1.26 mV) with 540 feed points, power 78.3 mW on the workload,
utilization 54.68% (the sign-off's and ``flow/utilization.tcl`` agree),
router and DRC violations 0, LVS clean, and the outline goal met
(4,008,503 um2). The project's checks on the red-2 layout all passed: pin
check, floorplan check (floorplan, placed and final), scan shift through
all eight chains and the three reset sequences on the routed netlist, and the
clock report at every corner and mode.

6 Release
=========

Run release-1 (``make signoff REDUCED_SIGNOFF_ARGS=--record`` on a clean
checkout of commit deacab2, 97 minutes) rebuilt the reduced layout from the
base's scan-inserted netlist with the same start hash, and its DEF equals
that of red-2. Its reduced sign-off wrote the revision's record row::

   SIGNOFF PASS portofino_reduced: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Every project check on the reduced layout passed in the same run: the feed
points (540), the pin check, scan shift through eight chains and the three
reset sequences on the routed netlist, utilization at each stage (52.14%,
52.91%, 54.49%, 54.68%, 54.68% final), the clock report at every corner and
mode, the floorplan check, and the views check with its bad inputs.

With that row committed (commit d18d81e), ``signoff run --release`` ran on
both configurations in the same checkout, on eight cores::

   SIGNOFF PASS portofino: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS portofino_reduced: 30 passed; not applicable: lock, rebuilt, levels, faults

The release runs took 29 and 30 minutes. Their DRC ran 590 rules and left
out the kit's extra rules, which the release bars skip for a block of over
10,000 cells; the ordinary runs of release-1 ran all 862 and passed. No run
checked layer density. The lock item is not applicable in a checkout outside
the project's own folder; ``signoff lock`` there passed.
