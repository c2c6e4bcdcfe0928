.. ===========================================================================
.. spares.rst  Spare cells and the flow's timing against the sign-off's
.. ===========================================================================

==========================================
Spare cells and corner-correct flow timing
==========================================

Release 1.2 adds spare cells to both revisions, so that a later change can be
made in the metal layers alone, and brings the flow's timing to the
sign-off's, so that such a change is judged on the figures that the sign-off
will give. This record gives the spare plan (Section 1), the timing of the
flow against the sign-off (Section 2) and the layout runs that chose the
repair settings (Section 3). The release figures are in
``release_1_2.rst``.

All runs of this record are repeatable: the inputs of run s-d gave the same
layout with 8 threads in the project's build folder and with 5 threads in
another (run s-j1; equal areas and slacks at every step).

1 Spare plan
============

1.1 Mix
-------

A cluster holds nine cells and three tie cells:

.. table:: Cluster

   ======================  =====  ==========  =====================================================
   Cell                    Count  Area (um2)  Reason
   ======================  =====  ==========  =====================================================
   ``sg13g2_inv_1``        1      5.44        inversions; the netlist holds 5,031 inverters
   ``sg13g2_nand2_1``      1      7.26        two-input NAND, 2,112 in the netlist
   ``sg13g2_nor2_1``       1      7.26        two-input NOR, 1,809 in the netlist
   ``sg13g2_a21oi_1``      1      9.07        and-or-invert; a gate, enable or a forced term
   ``sg13g2_o21ai_1``      1      9.07        or-and-invert, 2,350 in the netlist
   ``sg13g2_mux2_1``       1      18.14       a selection or a bypass
   ``sg13g2_xor2_1``       1      14.52       parity, compare or an inverted sense
   ``sg13g2_buf_4``        1      14.52       a long or heavy net, a clone's loads
   ``sg13g2_sdfrbpq_1``    1      63.50       the register of the netlist: scan flop with
                                              asynchronous reset, so an ECO register can reset and
                                              join a chain
   ``sg13g2_tielo``        3      21.77       the 22 inputs, eight to a tie cell
   ======================  =====  ==========  =====================================================

The logic counts are those of the synthesized netlist of release 1.1
(``build/syn/cells.txt``). The and-or-invert of the netlist's control logic
is mostly ``a22oi`` and ``a21oi``; ``a21oi`` is the smaller and with a tied
input gives a NAND or NOR of two. A cluster is 170.6 um2 (the sum of the
table; 16,885 um2 for 99 clusters).

1.2 Count and placement
-----------------------

``flow/spares.tcl`` runs after the full global placement
(``POST_GLOBAL_PLACE_TCL``), so that the scan-inserted netlist, which the
reduced revision starts from, has none, and each revision lays out the same
plan over its own core:

- a grid of ``SPARE_PITCH`` = 220 um over the core: 13 x 7 points in the base
  revision (222 x 206 um), 12 x 7 in the reduced one; a point on a macro or
  its halo moves to the nearest free side of that macro, 10 um clear of the
  halo (20 points in each revision);
- a second cluster in each of the eight grid tiles that hold the most
  cells of ``u_framer``, ``u_writer`` and ``u_window``, at the centre of
  those cells (``SPARE_DENSE_MODULES``, ``SPARE_DENSE_EXTRA``);
- the cells of a cluster are put side by side in two rows at the point; the
  detailed placement that follows legalizes them with the logic.

``spares.png`` (``make spare-map``, ``flow/spare_map.py``) shows the spare
cells of the base revision of run release-4 over the cell density; the
larger dots are the flops.

.. table:: Spare cells at placement (runs s-m1 and s-n, the plan of the release)

   ========  ========  ======  =====  =====  ==========  ============  ==============================
   Revision  Clusters  Cells   Ties   Flops  Area (um2)  Share         Distance to the nearest cluster
   ========  ========  ======  =====  =====  ==========  ============  ==============================
   base      99        1,188   297    99     16,885      1.63% (1)     at most 177 um, 99% within 140
   reduced   92        1,104   276    92     15,691      1.52% (1)     at most 154 um, 99% within 142
   ========  ========  ======  =====  =====  ==========  ============  ==============================

(1) Of the 1,033,809 um2 of standard cells at global placement; of the final
standard-cell area it is about 1.5% and 1.4%. The farthest cell of each
revision is a port's input buffer at the die edge. The release's own figures
are in ``release_1_2.rst``.

1.3 Connection
--------------

- Every input is tied low through the cluster's three ``sg13g2_tielo``
  cells, eight pins or fewer to each (the kit's fanout limit of 8). The
  flop's clock and reset are tied low too: it stays out of the clock tree
  and held in reset, and its SCE and SCD keep it out of the scan chains.
- Outputs are open.
- Gates and tie cells carry ``dont_touch``, and so do the tie nets, so that
  no repair sizes, buffers or removes them. The flop does not: a
  ``dont_touch`` flop stops the tree builder, and a flop whose clock pin is
  on a tie net is no sink of the tree. All spares survived every step in
  every run of Section 3 (1,188 and 1,104 cells in the final layouts).
- Names: ``spare_NNN_CELL_K`` for a cell, ``spare_NNN_tie_K`` for a tie cell
  and ``spare_NNN_low_K`` for its net. The tie net first had the tie cell's
  name; the sign-off's SPEF gives one name-map entry to both, and its
  parasitics check failed on those 396 nets (run s-b). With their own names
  they are annotated (runs s-d and on).

1.4 Checks
----------

- The floorplan check (``flow/check_floorplan.tcl``) leaves spare flops out
  of the register and chain counts, and fails if any of their pins is wired
  into the logic. ``make check-floorplan-bad`` moves the first spare flop's
  SCE onto ``scan_en`` (``flow/break_spare.py``) and must see that failure;
  it did on the placed layout of run s-l1 (``1 pins of spare flops are wired
  into the logic, such as spare_000_sdfrbpq_1_8/SCE on scan_en``).
- The reduced revision's frozen check excepts ``spare_*`` with its reason
  (``signoff/portofino_reduced.toml``); logic, ports, pins and pin order are
  kept.
- A partial sign-off of run s-l1's base layout (structure, equiv, placement,
  grid, antenna, parasitics, electrical, slack, macros, exceptions,
  constrained, clocks, sdc; ``--out`` of its own) passed every one of these
  checks with its 86 spare flops on tie nets; its routing check had not
  ended when this was written and is not counted here.

1.5 Release 1.3
---------------

Release 1.3 lays the same plan over the smaller outline, with two changes
to the placement of the clusters (``flow/spares.tcl``, ``flow/spare_plan.tcl``):

- The grid's counts are rounded up, ``ceil(width / SPARE_PITCH)`` by
  ``ceil(height / SPARE_PITCH)``, so that no tile is wider or taller than
  220 um: 13 x 7 in both revisions (218.7 x 203.0 um base, 205.5 x 203.0 um
  reduced). Release 1.2 rounded to the nearest count, 12 x 7 in the reduced
  revision (226 um wide tiles). The outline (``flow/outline.tcl``) and both
  utilization checks count this plan, 99 clusters, before placement.
- After the grid and the dense tiles, while a standard cell lies farther
  than ``SPARE_REACH`` = 150 um from every cluster centre, the farthest one
  gets a cluster centred on it, at most one for every ten of the plan.
  Distances are taken from the cluster's centre (half a row's width east of
  its point and one cell height north), as the final layout shows it; in
  release 1.2 they were taken from the point, which read up to about 20 um
  less than the final layout.

.. table:: Spare cells of release 1.3 (layout of run o-2, the release's)

   ========  ========  ======  ==========  ===========  ======================  ==========================
   Revision  Clusters  Cells   Area (um2)  Far cells    At placement (point)    Final (cluster centre)
   ========  ========  ======  ==========  ===========  ======================  ==========================
   base      106       1,272   18,079      7 clusters   at most 149 um, 99%     at most 151 um, 99% within
                                                        within 138              135 (``clock_trunk_0``)
   reduced   105       1,260   17,908      6 clusters   at most 144 um, 99%     at most 147 um, 99% within
                                                        within 133              131 (``clock_trunk_0``)
   ========  ========  ======  ==========  ===========  ======================  ==========================

The final distances are those of ``make spare-map`` (``flow/spare_map.py``,
cluster centres on the final DEF). By the same measure the final layouts of
release 1.2 had their farthest cell 158 um from a cluster in both revisions,
a port's input buffer at the west edge (``input8223``, ``input5711``); with
the far-cell clusters the port buffers at the edges lie within 150 um, and
the farthest cell is the clock's root buffer in the south-west corner, which
the tree adds after the spares. A first try with the far-cell clusters
measured from the point (run o-1) left a west port buffer 155 um from its
nearest cluster centre in the final layout (``input8338``).

2 Flow timing against the sign-off
==================================

The sign-off extracts one nominal model (OpenRCX with the platform's rules)
with the kit's via resistance, and scales capacitance to its corners: times
1.12 at the slow corner (maximum RC) and 0.88 at the fast one (minimum RC),
resistance unchanged. In release-3 the flow's stock report read setup
+0.80 ns where the sign-off read +0.466 ns. Three causes were found and
each was taken out:

#. The stock report reads one unscaled SPEF for both of its corners, and
   the repairs estimate wires with the platform's values at both corners.
   ``flow/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) now sets the platform's
   layer and wire values for each corner with the capacitance scaled by
   ``RC_CAP_SCALE_slow`` (1.12) and ``RC_CAP_SCALE_fast`` (0.88), and
   ``flow/final_corners.tcl`` (``POST_FINAL_REPORT_TCL``) writes a scaled
   copy of the final extraction for each corner (``flow/scale_spef.py``),
   reads each for its corner and reports the worst setup and hold slack of
   each (``FLW 943``, ``reports/.../6_final_corners.rpt``).
#. The platform's wire script sets every via layer to a tenth of the
   technology LEF's resistance (2 ohm a cut for 20) in the database, and
   the stock detailed placement sources it, so every later stage and the
   final extraction took 2 ohm. Extracted nets had 0.25 of the sign-off's
   resistance (sum over all nets of run s-m1's base layout; clock leaf
   ``clknet_leaf_9_clock_trunk_46_net``: 73 against 381 ohm). With the
   LEF's values, which are the kit's (Cont 22, Via1 to Via4 20, TopVia1 4,
   TopVia2 2.2 ohm), the same extraction gave 0.996 of the sign-off's
   resistance. ``layer_rc.tcl`` leaves the platform's via values out and
   sets each cut layer to the LEF's value again in every stage.
#. The layout tool's own extraction engine read 2.5% more capacitance than
   the sign-off's (sum over nets; median net 6.4%) on run s-n's base
   layout. The engine of its commit 79f63564 read 0.7% (median 2.9%); the
   final report takes that one (``tools/final_extraction.tcl``). The
   repairs' estimates do not depend on it.

.. table:: Same layout, flow against sign-off

   ======  ========================================  ==========  ==========  ==========================
   Run     Timing                                    Setup slow  Hold fast   Note
   ======  ========================================  ==========  ==========  ==========================
   s-a     sign-off (``--only slack``)               +0.4659     +0.0511     release-3 layout
   s-a     stock final report                        +0.80       -           one SPEF, both corners
   s-a     corner copies (cause 1 only)              +0.4666     +0.0616
   s-a     sign-off SPEF read by the flow            +0.4657     +0.0513
   s-b     flow, cause 1 only                        +0.742      +0.039      first spares
   s-b     sign-off                                  +0.7232     +0.0330
   s-d     flow, cause 1 only                        +0.620      +0.092
   s-d     sign-off                                  +0.6119     +0.0587
   s-m1    flow, cause 1 only                        +0.812      +0.092      base
   s-m1    sign-off SPEF read by the flow            +0.745      +0.049
   s-m1    flow extraction with the LEF's vias       +0.710      +0.051      by hand, same layout
   s-n     flow, causes 1 and 2                      +0.588      +0.090      base
   s-n     flow, causes 1 to 3                       +0.639      +0.091      base, report step again
   s-n     sign-off                                  +0.6595     +0.0902     base
   s-n     flow, causes 1 and 2                      +0.570      +0.097      reduced
   s-n     engine 79f63564 by hand                   +0.559      +0.097      reduced
   s-n     sign-off                                  +0.5859     +0.0963     reduced
   ======  ========================================  ==========  ==========  ==========================

Before cause 2 was found the setup figures agreed or missed by chance:
within 19 ps in s-b and 8 ps in s-d, 67 ps apart in s-m1, depending on
whether the worst path ran through many vias. With all three, setup agrees
within 20 ps (base) and 27 ps (reduced, by hand) and hold within 1 ps. The
"sign-off SPEF read by the flow" rows time the flow's SDC, which leaves the
scan controls free, on the sign-off's SPEF files; the sign-off rows are its
own figures (``setup_slack_ns``, ``hold_slack_ns``, every mode). The
release's figures of both revisions are in ``release_1_2.rst``.

3 Repair settings
=================

With corner-correct estimates the repairs saw what the sign-off sees, and
first spent more area than the goal allows. Each row below is a base (and,
from s-f on, reduced) layout from synthesis to the final report, the
standard-cell area of the final layout (design area less the ten SRAMs),
and the flow's own final setup (slow) and hold (fast) slack. The goal is
1,135,000 um2 with spares, setup at least +0.466 ns base and +0.319 ns
reduced, hold into the SRAMs at least +0.05 ns.

.. table:: Layout runs of 2026-12-25 (areas in um2)

   ======  ====================================================  ==========  =============  ==========  =============
   Run     Settings                                              Base area   Base s / h     Red. area   Red. s / h
   ======  ====================================================  ==========  =============  ==========  =============
   s-a     release 1.1 (2b8a0ed)                                 1,105,318   +0.80 / -      -           -
   s-b     12-cell spares, corner estimates, margin 0            1,144,653   +0.742/+0.039  -           -
   s-e1    s-b, ``SETUP_SLACK_MARGIN`` -0.3                      1,130,633   +0.788/+0.043  -           -
   s-e2    s-b, -0.3 at global route only                        1,142,074   +0.734/+0.044  -           -
   s-e3    s-e1, ``HOLD_SLACK_MARGIN`` 0.15                      1,145,402   +1.015/+0.077  -           -
   s-c     s-e1, SRAM hold 0.11 at tree and global route         1,146,407   +0.677/+0.092  -           -
   s-d     s-e1, SRAM hold 0.11 at tree, hold-only pass          1,146,498   +0.620/+0.092  1,127,719   +0.646/+0.094
   s-g1    s-d, ``SKIP_LAST_GASP`` 1                             1,133,830   +0.929/+0.095  -           -
   s-g2    s-d without the SRAM hold at the tree                 1,131,747   +0.839/+0.086  -           -
   s-g3    s-d, margin -0.5                                      1,142,811   +0.805/+0.090  -           -
   s-h1    s-g1 and s-g2                                         1,143,493   +0.825/+0.086  -           -
   s-h2    s-g1, ``HOLD_SLACK_MARGIN`` 0.07                      1,136,805   +0.757/+0.070  -           -
   s-h3    s-h1, ``HOLD_SLACK_MARGIN`` 0.07                      1,147,102   +0.642/+0.058  -           -
   s-f     s-g1, 10-cell spares                                  1,130,709   +0.984/+0.093  1,143,907   +0.750/+0.086
   s-k1    s-f, global-route setup repair on fails               1,127,907   +0.569/+0.093  1,135,980   +0.619/+0.088
   s-k2    s-k1, the same after the tree too                     1,132,228   +0.546/+0.093  1,130,881   +0.283/+0.089
   s-k3    s-k1 without ``SKIP_LAST_GASP``                       1,127,624   +0.686/+0.094  1,135,256   +0.486/+0.088
   s-l1    s-k3, 9-cell spares on a 230 um grid                  1,122,582   +0.775/+0.101  1,121,900   +0.608/+0.084
   s-l2    s-k3, ``HOLD_SLACK_MARGIN`` 0.08                      1,128,174   +0.518/+0.085  1,136,207   +0.426/+0.048
   s-m1    s-k3, 9-cell spares on the 220 um grid                1,125,318   +0.812/+0.092  1,129,820   +0.641/+0.085
   s-n     s-m1, the LEF's via resistance (cause 2, Section 2)   1,130,509   +0.588/+0.090  1,128,256   +0.570/+0.097
   ======  ====================================================  ==========  =============  ==========  =============

What was learned:

- The setup repair after the tree and at global route reads 0.3 to 0.6 ns
  worse than the extracted layout. With margin 0 it repaired eight ends that
  the extraction meets: 3,753 cells sized and 1,284 buffers at global route
  (s-b). A margin of -0.3 ns stops that (s-e1).
- Before detailed routing the layout tool's setup repair sizes all cells
  together for slack and area even where no end fails (1,772 cells sized up
  in s-f's reduced layout, from -0.003 to +0.436 ns). Limited to the cells
  of failing paths by the tool's option of that meaning
  (``tools/repair_args.tcl``), it sized none there (s-k1, s-k3); after the
  tree it cost the reduced revision its setup (s-k2), so it is used at
  global route only.
- Hold into the SRAM inputs loses about 0.06 ns from the repair's estimates
  to extraction (s-e1: +0.043). The SRAM clock pins therefore get a hold
  uncertainty of 0.11 ns in place of 0.05 ns while the hold repairs after
  the tree and a hold-only pass after global route run
  (``flow/sram_hold.tcl``, ``sram_hold_repair.tcl``). Given to the whole
  global-route repair instead, it cost 15,800 um2 of setup buffers (s-c).
- The areas scatter by about 10,000 um2 between settings that differ
  little (s-g1, s-h1, s-h2, s-h3): repair is chaotic at this size, though
  repeatable. s-m1's settings left 9,700 um2 (base) and 5,200 um2
  (reduced) under the goal; the grid of 230 um (s-l1) left more but put
  cells up to 187 um from a cluster. The release takes s-m1's settings with
  the via resistance of Section 2 (s-n): 4,500 um2 and 6,700 um2 under the
  goal.
- ``SKIP_LAST_GASP`` saved area in s-g1 and s-f and cost setup with
  repair on failing paths (s-k1 against s-k3); it is not kept. The layout
  tool's own price of area against period (0.6 for 1.2), exported to the
  flow as a make variable, left the layout of s-d unchanged (run s-j2), as
  release 1.1's record ``layout_area.rst`` found.
