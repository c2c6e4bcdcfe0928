.. ===========================================================================
.. integration.rst  Portofino-SF integration notes for the chip
.. ===========================================================================

================================
Portofino-SF integration notes
================================

1 Block
=======

Portofino-SF finds the pixel-strip stubs of one sensor half. It is one flat
cell, ``portofino``, in IHP SG13G2 with ten ``RM_IHPSG13_2P_256x32_c2_bm_bist``
SRAM banks and 45,989 synthesized cells (release 1.5). Its ports, formats, registers and resets are specified in the Portofino-SF
interface, and its floorplan and clocking in the Portofino-SF implementation
plan.

The block is delivered in two revisions, both laid out from one frozen
scan-inserted netlist with the same constraints. Release 1.5 of both
revisions and their views was built in run release-9, a ``make signoff``
with an empty build folder that laid both revisions out from the netlist of
the release's RTL (Section 2.5). Both revisions passed their sign-off and
every project check (Section 11). The reduced revision gives up
a strip along the east edge to the output formatter. Its strip is 6% of the
base width (171.79 um) rounded up to whole 0.48 um sites, which is 358
sites or 171.84 um (6.00%). The two revisions are compared below.

.. table:: Revisions

   ==========================  ==========================  ==========================
   Item                        Base                        Reduced
   ==========================  ==========================  ==========================
   revision                    ``portofino``               ``portofino_reduced``
   cell in the views           ``portofino``               ``portofino``
   die                         2863.20 x 1443.96 um        2691.36 x 1443.96 um
   core                        2843.04 x 1421.28 um        2671.20 x 1421.28 um
   core origin                 (10.08, 11.34) um           (10.08, 11.34) um
   west, north and south pins  Section 5.2                 base position, layer and
                                                           shape
   east pins (``stub_*``)      on the edge at 2863.20 um   on the edge at 2691.36 um,
                                                           base y and order
   SRAM banks                  Section 5.1                 base positions
   supply pins                 Section 5.3                 recomputed for the outline
   scan chains                 Section 9                   base chains
   placement, tree, routing    run release-9               redone in run release-9
   spare cells                 103 clusters, 1,236 cells,  106 clusters, 1,272 cells,
                               none in use                 none in use
   views                       ``build/views/base/``       ``build/views/reduced/``
   ==========================  ==========================  ==========================

2 Releases
==========

2.1 Release 1.1
---------------

Release 1.1 recovers standard-cell area at the same function. Its ports,
pins, outline, supply pins and constraints are those of release 1.0, so the
chip's floorplan and its routes to the block serve both releases. The
changes lie inside the block. The load registers of the writer, the window
and the bank read data are clock-gated, which raises the clock gates on
``clk`` from 128 to 187 and changes the clock trees and their latency. The
writer no longer registers port A of the banks, and the port registers of
the bank wrapper are now its only stage. The framer's lane select and the
window's staging, which now keeps clusters in slot order, take fewer cells.
Neighbouring bank pins share their tie cells (``flow/macro_ties.tcl``). The
synthesized netlist holds 45,636 cells instead of 53,666.

The base outline is frozen at the core of release 1.0 (``CORE_SIZE`` in
``flow/config.mk``), so the base starts at 47.11% utilization instead of
49%. The reduced floorplan no longer repairs the frozen netlist on wire-load
models. A sparse tap of the clock tree keeps its gates when no served tap
lies within 400 um, so that no gate hangs on a long branch of another tap's
tree (this held the reduced skew of an earlier build, run release-2, at
0.676 ns). Both revisions and their views were rebuilt from commit aa1655d
in run release-3. The effect on what the chip receives is listed below.

.. table:: Release 1.1 against release 1.0

   ================================  =======  ==============================================
   Item                              Changed  Release 1.1, run release-3
   ================================  =======  ==============================================
   netlist                           yes      45,636 synthesized cells instead of 53,666
   timing models                     yes      new arcs and checks, clock tree path arcs in
                                              Section 6.2
   parasitics                        yes      extracted from the new routing
   layout                            yes      new placement, clock tree and routing
   abstract                          partly   antenna data only, pins, supply pins and
                                              obstructions as in release 1.0
   clock latency                     yes      Section 6.2
   port slack                        yes      Section 7
   scan chains                       yes      9,846 flops instead of 10,280, Section 9
   reference registers of the SDC    yes      Section 4.3
   ports                             no       names, directions and widths
   signal pins                       no       position, layer and shape in both revisions
   outline, core and SRAM banks      no       Sections 1 and 5.1
   supply pins, straps, feed points  no       Section 5.3
   constraints                       no       ``constraints/`` as in release 1.0
   view files                        no       the files of Section 4.1
   ================================  =======  ==============================================

The pins of both revisions, supply pins included, were checked against the
pin tables of release 1.0 (``flow/pins/release_1_0_base.csv`` and
``flow/pins/release_1_0_reduced.csv``) by ``make pins-release`` and
``make reduced-pins-release``, which ``make signoff`` runs. Every figure
below that release 1.1 changes is that of run release-3, and the figures
that did not change were checked on run release-3.

2.2 Release 1.2
---------------

Release 1.2 makes the block ready for changes in the metal layers alone. Its
function, ports, pins, outline, supply pins and constraints are those of
releases 1.0 and 1.1, and the synthesized netlist is release 1.1's (45,636
cells, RTL frozen at commit c0fd783). The changes lie inside the block:

- Spare cells. Each revision holds clusters of nine spare cells and three
  tie cells: an inverter, NAND2, NOR2, a21oi, o21ai, MUX2, XOR2,
  ``sg13g2_buf_4`` and the netlist's scan flop with asynchronous reset
  (``sg13g2_sdfrbpq_1``). The base revision has 99 clusters (1,188 cells,
  16,885 um2, 1.5% of its standard-cell area) and the reduced one 92 (1,104
  cells, 15,691 um2): one on a grid of about 220 um over the core, moved
  beside a bank where the grid point falls on one, and one more in each of
  the eight areas densest in framer, writer and window logic. Every input is
  tied low (the flop's clock and reset too, so it is outside the clock tree,
  held in reset and outside the scan chains), every output is open, and the
  names start with ``spare_``. ``runs/spares.png`` shows where they stand.
- Layout. Placement, clock trees, repairs and routing were redone in run
  release-4 with the spares and with the flow's timing brought to the
  sign-off's (``runs/spares.rst``), so the netlists, parasitics, timing
  models and clock latencies of the views are new.
- Metal-only ECO. A scripted stage (``make eco``, ``flow/README.rst``
  Section 12) rewires spare cells in the released base layout without
  touching a base layer, and has its own sign-off configuration; its trial
  is recorded in ``runs/eco_trial.rst`` and is not part of the release.

.. table:: Release 1.2 against release 1.1

   ================================  =======  ==============================================
   Item                              Changed  Release 1.2, run release-4
   ================================  =======  ==============================================
   netlist of the views              yes      release 1.1's logic, the spare cells added
   timing models                     yes      new arcs and checks from the new layout
   parasitics                        yes      extracted from the new routing
   layout                            yes      new placement, clock tree and routing
   clock latency                     yes      Section 6.2
   port slack                        yes      Section 7
   function, synthesized netlist     no       release 1.1's, 45,636 cells
   ports                             no       names, directions and widths
   signal pins                       no       position, layer and shape in both revisions
   outline, core and SRAM banks      no       Sections 1 and 5.1
   supply pins, straps, feed points  no       Section 5.3
   constraints                       no       ``constraints/`` as in release 1.0
   scan chains                       yes      the same 9,846 flops, domains and lengths,
                                              a new order within the chains (below)
   view files                        no       the files of Section 4.1
   ================================  =======  ==============================================

The chains are stitched by location after the first global placement
(Section 9), and that placement is new: the floorplan's timing repair now
runs with the setup margin and the wire values of release 1.2, which
changed the buffers it inserts (2,819 for release 1.1's 2,776) and with
them the placement. Against the chain file of release 1.1 (rebuilt from
commit f984a58 up to placement), every chain keeps its domain and length
and every flop stays in a chain of its domain, but only 8,624 of the 9,846
flops stay in the same chain and 173 at the same place in it. Test patterns
written for release 1.1's chains do not fit release 1.2; none were
generated (Section 12). The reduced revision has the base's chains of
release 1.2.

The pins of both revisions were checked against the pin tables of release
1.0 by ``make pins-release`` and ``make reduced-pins-release`` in run
release-4, and Section 11 of that release gave its figures. The reference
registers, clock latency and port slack of release 1.2 were replaced by
those of release 1.3 (Sections 4.3, 6.2 and 7).

2.3 Release 1.3
---------------

Release 1.3 gives the block a smaller outline, sized for the netlist of
releases 1.1 and 1.2 with its spare cells at the plan's starting
utilization of 49% (the Portofino-SF implementation plan, Section 7.1).
Releases 1.0 to 1.2 kept the outline that release 1.0 sized for its 53,666
cells, in which the 45,636 cells of release 1.1 started at 47.1%. The RTL
(commit c0fd783) and the synthesized netlist are release 1.1's; the chip
sees the changes below.

.. table:: Release 1.3 against release 1.2

   ================================  =======  ==============================================
   Item                              Changed  Release 1.3, run release-6
   ================================  =======  ==============================================
   die, base                         yes      2863.20 x 1443.96 um (4,134,346 um2), was
                                              2907.84 x 1466.64 um (4,264,750 um2)
   die, reduced                      yes      2691.36 x 1443.96 um (3,886,216 um2), was
                                              2733.12 x 1466.64 um
   east strip                        yes      171.84 um, 6% of the new width on the site
                                              grid (was 174.72 um)
   core                              yes      2843.04 x 1421.28 um base, 2671.20 x 1421.28
                                              um reduced; the same margins, 10.08 and
                                              11.34 um
   SRAM banks                        yes      new positions, the same rows, orientations
                                              and order (Section 5.1)
   signal pins                       yes      every pin placed anew: the same edge, layer,
                                              shape and order, new positions (Section 5.2)
   supply pins, feed points          yes      37 VDD and 38 VSS straps base, 35 and 36
                                              reduced; feed points by the same rule
                                              (Section 5.3)
   abstract                          yes      new outline, pins and obstruction
   timing models, parasitics         yes      from the new layout; the nominal SPEF is
                                              the sign-off's extraction engine (OpenRCX)
   clock latency, port slack         yes      Sections 6.2 and 7
   spare cells                       yes      the same plan over the new core: 106
                                              clusters base, 105 reduced
   function, synthesized netlist     no       release 1.1's, 45,636 cells
   clocks, constraints               no       ``constraints/`` as in release 1.0
   ports                             no       names, directions, widths and order
   pin edges and order               no       checked against release 1.0's tables
   spare plan                        no       the same cluster, grid and dense tiles
   view files                        no       the files of Section 4.1
   ================================  =======  ==============================================

The chip's floorplan and its routes to the block must follow the new pin
positions: pins keep their edge and order, but not their place, since the
die is 44.64 um narrower and 22.68 um lower. The pin
tables of release 1.3 (``flow/pins/release_1_3_base.csv`` and
``flow/pins/release_1_3_reduced.csv``) list every pin of both revisions and
are the reference of later releases; those of release 1.0 hold releases 1.0
to 1.2. The reduced revision keeps the base's west, north and south pins at
their exact positions and its east pins in their order, as before. The scan
chains are stitched again in the new placement (Section 9): the same flops,
domains and lengths in a new order. A chip's supply straps at the pitch of
Section 5.3 give the feed points of the new pins.

2.4 Release 1.4
---------------

Release 1.4 adds STATUS bit 1 (``TRUNC``), which reads 1 once the cap has
dropped a stub since the last ``rst_n`` or ``CLEAR`` write (the
Portofino-SF interface, register map). The change is made as a metal-only
ECO of both revisions of release 1.3: the RTL of config_link changes
(commit 946fd9c), and the new logic is patched into the released layouts on
their spare cells, with no cell added, removed, moved or resized
(``flow/README.rst``, Section 12). The sign-off proves each patched layout
equal to the netlist synthesized from the new RTL. The chip sees the
changes below.

.. table:: Release 1.4 against release 1.3

   ================================  =======  ==============================================
   Item                              Changed  Release 1.4
   ================================  =======  ==============================================
   function                          yes      STATUS bit 1 ``TRUNC``; every other port,
                                              register and timing of the interface as before
   synthesized netlist               yes      from the new RTL, 45,538 cells (1.3: 45,636);
                                              the layouts keep release 1.3's cells, with 22
                                              spare gates of each revision in use
   metal and via masks               yes      Metal1 to Metal5 and Via1 to Via4 (the
                                              patch's wires and router vias); TopVia1,
                                              TopMetal1, TopVia2 and TopMetal2 unchanged
   timing models, parasitics         yes      rebuilt from the patched layouts (Sections 4,
                                              6.2 and 7); port slack within 25 ps of
                                              release 1.3's
   view netlist                      yes      the patched layout's netlist
   constraints views                 yes      reduced only: the ``clk`` reference register
                                              is ``row_stub[0]`` of the same place (Section
                                              4.3); base unchanged
   abstract                          no       the LEF of each revision is byte for byte
                                              release 1.3's
   base layers                       no       every layer below Metal1 and every placed
                                              cell, fill included, as in release 1.3
   outline, SRAM banks               no       release 1.3's
   signal and supply pins            no       the pin tables of release 1.3
   clocks, constraints               no       ``constraints/`` as in release 1.0
   ports                             no       names, directions, widths and order
   scan chains                       no       release 1.3's chains and lengths
   ================================  =======  ==============================================

The paths through the patch have a setup slack of +2.337 ns (base) and
+2.150 ns (reduced) at the slow corner and a hold slack of +0.610 and
+0.666 ns at the fast corner (run release-7, on the sign-off's parasitics);
every other figure of Section 11 is release 1.3's within 1 ps.

A readout that already reads STATUS to see whether the block is open
learns from the same read whether any frame since its last clear was
truncated by the cap. Software that masked STATUS to bit 0 is not affected;
software that compared the whole byte with 0x01 must mask bit 1.

2.5 Release 1.5
---------------

Release 1.5 mends the handling of long stalls of the stub port and times
the release of ``bx_rst_n`` at its synchronizer. A stall of 2048 crossings
or more merged the frame that waited with the frame of the same number
2048 crossings later, and ``DISCARDED`` lost 2048 for each such stall. Each
accepted cluster word now carries the count of crossings discarded before
it (Portofino-SF implementation plan, Section 3.1), so both hold for a
stall of any length. The FIFO words are longer, so both revisions are laid
out anew from the netlist of the new RTL, in the outline and with the pins
of release 1.3. The chip sees the changes below.

.. table:: Release 1.5 against release 1.4

   ================================  =======  ==============================================
   Item                              Changed  Release 1.5, run release-9
   ================================  =======  ==============================================
   function                          yes      frames and ``DISCARDED`` after a stall of
                                              2048 crossings or more; every other port,
                                              register and behaviour as before
   synthesized netlist               yes      45,989 cells, 9,928 registers (1.4:
                                              45,538 and 9,846)
   placement, tree, routing          yes      redone for both revisions
   constraints                       yes      ``bx_rst_n`` timed against ``bx_clk`` at the
                                              bunch reset synchronizer (Section 8)
   scan chains                       yes      stitched again: new lengths (Section 9)
   timing models, parasitics         yes      from the new layouts (Sections 4, 6.2
                                              and 7)
   view netlist, abstract            yes      from the new layouts
   spare cells                       yes      the same plan over the same cores, none in
                                              use (Section 11)
   outline, SRAM banks               no       release 1.3's
   signal pins                       no       the pin tables of release 1.3
   supply pins, feed points          no       release 1.3's
   ports                             no       names, directions, widths and order
   ================================  =======  ==============================================

The 22 spare gates that release 1.4 patched into STATUS are no longer
needed: the STATUS logic is part of the synthesized netlist, and every spare
cell of both revisions is unused. Software sees no change except after a
stall of 2048 crossings or more, where a frame that waited is now followed
by a frame of the same number with its own header.

3 Choosing a revision
=====================

The output formatter east of the block grows by a second trigger uplink if
the collaboration approves it. Without that uplink the chip places the base
revision. With it, the formatter takes the east strip and the chip places the
reduced revision. Both have the same function, ports and constraints. When
both are placed with their origin at the same chip position, every west,
north and south pin lands on the same spot, so the chip's routes to them
serve either revision. A change of revision then
touches only the east pins, the chip's supply straps over the strip and the
views. Both sets of views describe the cell ``portofino``, so a chip library
holds one set at a time.

The scan chains are stitched once, in the base layout, and the reduced
revision is laid out from that stitched netlist, so both have the same
chains. Placement, clock tree and routing were made separately, so their
timing and supply pins differ. The figures of Sections 6 and 7 belong to the
base revision, and Section 11 compares the two.

4 Hand-off views
================

4.1 Files
---------

``make views`` writes the views of both revisions from their routed
databases into ``build/views/base/`` and ``build/views/reduced/``. Each
folder holds the files below.

.. table:: Views

   =======================  ==========================================================
   File                     Content
   =======================  ==========================================================
   ``portofino.gds``        layout with the cell and SRAM layouts merged, top cell
                            ``portofino``
   ``portofino.lef``        abstract of class BLOCK, signal pins with antenna data,
                            ``VDD`` and ``VSS`` on TopMetal1, Metal1 to TopMetal1
                            obstructed over the whole block
   ``portofino.v``          netlist without fill, decap and antenna cells and without
                            supply connections
   ``portofino.spef``       parasitics of the nominal extraction (typical corner)
   ``portofino_slow.spef``  nominal parasitics with every capacitance x 1.12
   ``portofino_fast.spef``  nominal parasitics with every capacitance x 0.88
   ``portofino_slow.lib``   timing model, slow corner
   ``portofino_typ.lib``    timing model, typical corner
   ``portofino_fast.lib``   timing model, fast corner
   ``portofino.sdc``        constraints of mode func
   ``portofino_shift.sdc``  constraints of mode shift
   =======================  ==========================================================

The netlist has no supply pins because the kit's cell and SRAM models have
none. The chip joins the block's supplies in the layout only.

``make views-check`` checks both sets, and ``make views-check-bad`` shows the
check refusing an abstract without the pin ``stub_valid``, a fast model
written at the slow corner and the nominal SPEF given as the slow one. The
individual checks are listed in the Portofino-SF layout, Section 7.5. On the
views of run release-9 the check passed for both revisions and refused all
three faulty copies of each. Since release 1.3 ``portofino.spef`` is the
final report's extraction with OpenROAD's OpenRCX and the platform's rules,
the engine and rules of the sign-off (before, the layout tool's own engine
read 2.6% more capacitance).

4.2 Corners
-----------

The corners of the views are listed below.

.. table:: Corners

   ======  =======  ===========  ================================  =========================
   Corner  Supply   Temperature  Libraries                         Parasitics
   ======  =======  ===========  ================================  =========================
   slow    1.08 V   125 C        cells and SRAM at 1.08 V, 125 C   ``portofino_slow.spef``
   typ     1.20 V   25 C         cells and SRAM at 1.20 V, 25 C    ``portofino.spef``
   fast    1.32 V   -40 C        cells at -40 C, SRAM at -55 C     ``portofino_fast.spef``
   ======  =======  ===========  ================================  =========================

The platform's extraction rules hold a nominal model only. The slow and fast
parasitics are therefore the nominal extraction with every ground and
coupling capacitance scaled by 1.12 and 0.88, as the sign-off derives its own
corners. Resistance is not scaled. The kit's only fast SRAM model is at
1.32 V and -55 C, and the fast corner pairs it with the cells at -40 C.

4.3 Timing models and constraints
---------------------------------

Each timing model is written in a session of its own, with only its corner's
libraries and parasitics loaded, from ``constraints/portofino_views.sdc``.
That file is mode func without the input driving cell, so every arc from an
input starts at the pin and the chip times its own driver. The delay arcs
carry no OCV derate, while the setup and hold checks at the inputs include
the 5% derate of the constraints. The chip's cell derate must therefore be
applied to the block's delay arcs and not to its checks. The clock tree of
``clk`` and ``bx_clk`` is carried as minimum and maximum clock tree path arcs
(Section 6.2).

``portofino.sdc`` and ``portofino_shift.sdc`` serve a flat timing run of the
chip with the block's netlist and SPEF. They are written from the routed
database with all three corners loaded, and each port delay counts from the
clock pin of one register near the mean clock arrival (``-reference_pin``).
In the base views of run release-9 (release 1.5) that register is
``u_framer.g_buffer[0].g_place[1].row_stub[5]`` for the ``clk`` ports and
``u_pix_fifo.g_word[7].word[77]`` for the ``bx_clk`` ports. The reduced
views name registers of their own layout
(``u_framer.g_buffer[0].g_place[59].row_stub[2]`` and
``u_pix_fifo.g_word[2].word[141]``). The names, and the tables of Sections
6.2 and 7, were printed by ``flow/view_tables.py`` (``make view-tables``)
from the views and the sign-off reports of run release-9. The driving cell is written without a
library, so that a session of one corner can read the files.

5 Physical interface
====================

5.1 Outline and banks
---------------------

The origin of the block is its south-west corner. The core is inset 10.08 um
from the west and east edges and 11.34 um from the south and north edges in
both revisions. The ten SRAM banks stand in four rows, placed as R0 or MX
only, at the same positions in both revisions. The eastmost banks (2 and 9)
end at x = 2680.91 um, west of the reduced core edge at 2681.28 um. Release
1.3 moved every bank with its smaller outline (Section 2.3); the rows,
orientations and order are those of releases 1.0 to 1.2.

.. table:: Bank positions, release 1.3 (lower-left corner of the placed macro)

   ========  =================  ==========================  ===========
   Banks     Row                x (um)                      y (um)
   ========  =================  ==========================  ===========
   0, 1, 2   north edge, R0     412.32, 1195.20, 1978.08    1292.76
   3, 4      centre upper, MX   602.40, 1385.28             733.32
   5, 6      centre lower, R0   602.40, 1385.28             574.56
   7, 8, 9   south edge, MX     412.32, 1195.20, 1978.08    11.34
   ========  =================  ==========================  ===========

5.2 Signal pins
---------------

The signal pins are grouped by edge as listed below.

.. table:: Pins by edge

   =====  ==========================================================  ======
   Edge   Ports                                                       Layer
   =====  ==========================================================  ======
   west   ``pix_data``, ``pix_valid``, ``str_data``, ``str_valid``    Metal3
   north  ``cfg_in_*``, ``cfg_out_*``                                 Metal4
   east   ``stub_data``, ``stub_ready``, ``stub_valid``               Metal3
   south  ``clk``, ``bx_clk``, ``rst_n``, ``bx_rst_n``, ``scan_en``,  Metal4
          ``scan_in``, ``scan_out``, ``test_mode``
   =====  ==========================================================  ======

Every west, north and south pin of the reduced revision keeps its base
position, layer and shape. The east pins keep their y and their order and
move to the new east edge. Release 1.3 placed every pin anew on its outline,
on the same edge, in the same order and by the same spacing rules as
releases 1.0 to 1.2 (``make pins-order``); the pin tables of release 1.3
(``flow/pins/release_1_3_base.csv``, ``flow/pins/release_1_3_reduced.csv``)
hold every pin's shape and place. The table below is written by
``doc/pin_table.py`` from the final DEF of release 1.3 with the command
below::

   python3 doc/pin_table.py build/flow/results/ihp-sg13g2/portofino/base/6_final.def \
     --reduced-width 2691.36 > doc/pin_table.inc

.. include:: pin_table.inc

5.3 Supply pins and feed points
-------------------------------

``VDD`` and ``VSS`` are TopMetal1 straps 2.2 um wide that run north-south
over the core height, every 75.6 um per net (``flow/pdn.tcl``). Below them
the grid has Metal1 rails and Metal5 straps, and a Metal5 grid over each bank
reaches its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. ``VDDARRAY!``
is joined to ``VDD`` inside the block. The supply pins of the base revision
are listed below. Those of the reduced revision are recomputed for its
outline and stand in its abstract.

.. table:: Supply pins of the base revision, release 1.3

   ====  ======  ===================  ===================================
   Net   Straps  Centres x (um)       y (um)
   ====  ======  ===================  ===================================
   VDD   37      61.48 to 2783.08     11.12 to 1432.84
   VSS   38      23.68 to 2820.88     11.12 to 1432.84, seven straps
                                      10.71 to 1433.25
   ====  ======  ===================  ===================================

The reduced revision has 35 VDD straps (61.48 to 2631.88 um) and 36 VSS
straps (23.68 to 2669.68 um) on the same heights.

The chip feeds the block from its own TopMetal2 straps, which run east-west.
The block assumes one VDD and one VSS strap every 200 um, the first VDD strap
at y = 50 um and the first VSS strap at y = 150 um from the block's origin.
Each crossing of such a strap with a TopMetal1 pin of the same net is a feed
point. ``flow/power_sources.py`` writes the feed points from the final DEF
into the ``[power]`` table at the end of the sign-off configuration, and
``make signoff`` fails when the table and the DEF disagree. In release 1.3
the base revision has 259 feed points on VDD and 266 on VSS, and the reduced
revision 245 and 252 by the same rule on its own pins (releases 1.0 to 1.2:
304 and 273, 288 and 252 on the larger outline). The static drop in Section
11 rests on these feed points. A chip grid of another pitch or offset was
not analysed.

5.4 Layers
----------

The block routes signals on Metal2 to Metal5. Metal1 is used inside the cells
and for the supply rails, and the supply grid adds Metal5 and TopMetal1. The
abstract obstructs Metal1 to TopMetal1 over the whole block, so the chip
reaches each signal pin at the edge on its own layer and crosses the block
on TopMetal2 only. TopMetal2 belongs to the chip, for its supply straps and
any routes over the block. The sign-offs of runs release-3, release-4,
release-6 and release-9 report no signal wire on TopMetal1 or TopMetal2 in
either revision.

6 Clocks
========

6.1 Clock entry and tree
------------------------

``clk`` enters at x = 18.24 um and ``bx_clk`` at x = 34.56 um (release
1.3), the two westmost pins of the south edge, on Metal4. ``flow/clock_tree.tcl`` builds
the core clock tree by query of the placed design. A trunk of
``sg13g2_buf_16`` at most 400 um apart, on double-width Metal4 and Metal5,
climbs the west junction to one spine in each canyon. Each spine is a
balanced split of three levels with eight taps. Every sink, the SRAM clock
pins included, hangs on its nearest tap, and leaf trees with at most eight
loads are built below the taps. The clock gates hang on twin buffers fed
three trunk stages ahead of their tap. The bunch clock drives only the west
junction and gets the flow's own tree.

Insertion delay from ``clk`` to every sink must be at most 3.0 ns, and skew
over the flops and SRAM clock pins at most 0.6 ns, at every corner. The
project's clock report measures both on the sign-off's extracted parasitics,
with the derate and input drive of the constraints, and Section 11 gives the
results. Both revisions meet both limits at every corner in runs
release-3, release-4, release-6 and release-9.

6.2 Latency in the views
------------------------

The clock latency that the views of run release-9 (release 1.5) carry is
listed below, in ns, for both revisions. The model arcs are the rise arcs at
zero input transition, and they grow with the transition as tabulated in the
models. The port register figures come from the sign-off's clock check.

.. table:: Clock latency of the base revision, run release-9

   ==========================================  ==============  ==============  ==============
   Figure                                      slow            typ             fast
   ==========================================  ==============  ==============  ==============
   ``clk``, model clock tree path              1.793 to 2.300  1.156 to 1.468  0.801 to 1.007
   ``bx_clk``, model clock tree path           0.560 to 1.377  0.370 to 0.882  0.257 to 0.601
   ``clk``, mean arrival at port registers     2.117           1.365           0.948
   ``bx_clk``, mean arrival at port registers  1.319           0.843           0.572
   ``clk``, skew over port registers           0.249           0.154           0.097
   ``bx_clk``, skew over port registers        0.647           0.412           0.282
   ==========================================  ==============  ==============  ==============

.. table:: Clock latency of the reduced revision, run release-9

   ==========================================  ==============  ==============  ==============
   Figure                                      slow            typ             fast
   ==========================================  ==============  ==============  ==============
   ``clk``, model clock tree path              1.795 to 2.274  1.149 to 1.460  0.796 to 1.006
   ``bx_clk``, model clock tree path           0.547 to 1.336  0.364 to 0.877  0.259 to 0.614
   ``clk``, mean arrival at port registers     2.086           1.344           0.933
   ``bx_clk``, mean arrival at port registers  1.281           0.829           0.569
   ``clk``, skew over port registers           0.170           0.113           0.075
   ``bx_clk``, skew over port registers        0.642           0.409           0.277
   ==========================================  ==============  ==============  ==============

The model arcs carry neither the derate nor an input driver, and the port
register figures cover the port registers only, so the two do not compare
directly.

7 Port timing
=============

The port budgets are given in the Portofino-SF constraints, Section 3. Each
counts from the mean clock arrival at the block's port registers
(Section 6.2) and assumes a ``sg13g2_buf_4`` driving every input and 10 fF on
every output. An input with a maximum delay of 11.0 ns may therefore settle
at the pin up to 11.0 ns after that arrival. The minimum delay is 0.0 ns at
every port, and in mode shift every port but the resets takes 10 ns.

The slack left at the ports in run release-9 (release 1.5) is listed below,
in ns, for both revisions, read from the sign-off's timing reports of mode
func. Setup slack is at the slow corner. Hold slack is given at each corner,
and mode shift gives the same hold figures within 1 ps (read from the same
run). For an input, hold slack is how much earlier than the clock arrival
the pin may change. For an output, it is the hold time that the chip's
receiving path may still ask for beyond its own delay.

.. table:: Port slack of the base revision, run release-9

   =====================================================  ========  ==========  =========  ========  =========
   Ports                                                  Budget    Setup slow  Hold slow  Hold typ  Hold fast
   =====================================================  ========  ==========  =========  ========  =========
   ``pix_data``, ``pix_valid``                            11.0 in   +10.533     +0.968     +0.595    +0.376
   ``str_data``, ``str_valid``                            11.0 in   +7.044      +0.953     +0.595    +0.380
   ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``   3.0 in    +1.452      +0.439     +0.231    +0.123
   ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``  3.0 out   +2.779      +0.850     +0.496    +0.300
   ``stub_ready``                                         3.4 in    +0.895      +0.613     +0.348    +0.190
   ``stub_data``, ``stub_valid``                          3.4 out   +2.629      +0.467     +0.263    +0.158
   ``scan_in``                                            func in   +3.515      +0.320     +0.171    +0.083
   ``scan_out``                                           func out  +3.710      +0.471     +0.262    +0.152
   =====================================================  ========  ==========  =========  ========  =========

.. table:: Port slack of the reduced revision, run release-9

   =====================================================  ========  ==========  =========  ========  =========
   Ports                                                  Budget    Setup slow  Hold slow  Hold typ  Hold fast
   =====================================================  ========  ==========  =========  ========  =========
   ``pix_data``, ``pix_valid``                            11.0 in   +10.605     +0.952     +0.583    +0.365
   ``str_data``, ``str_valid``                            11.0 in   +10.372     +0.938     +0.572    +0.355
   ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``   3.0 in    +1.290      +0.522     +0.286    +0.155
   ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``  3.0 out   +2.641      +0.882     +0.510    +0.311
   ``stub_ready``                                         3.4 in    +0.632      +0.573     +0.327    +0.178
   ``stub_data``, ``stub_valid``                          3.4 out   +2.441      +0.586     +0.333    +0.200
   ``scan_in``                                            func in   +3.380      +0.419     +0.228    +0.120
   ``scan_out``                                           func out  +3.702      +0.581     +0.336    +0.202
   =====================================================  ========  ==========  =========  ========  =========

The scan ports take a quarter of their chain's clock period in func (1.875 ns
on ``clk``, 6.24 ns on ``bx_clk``). The reports list the worst path at each
endpoint. Every output is an endpoint, so an output figure is exact. An
input figure is the worst of the endpoints whose worst path starts at a port
of the row. No hold path of ``pix_valid`` or ``str_valid`` is the worst at
its endpoint, so their own hold slack was not read, and the setup figures of
the two cluster rows come from them. ``scan_en`` and ``test_mode`` are
constant in both modes and are not timed at the port. The reset pins are
asynchronous, with a bound of 7.5 ns inside the block and no hold or removal
check at the port, except the release window of ``bx_rst_n`` at its
synchronizer (Section 8).

8 Resets
========

Both resets are active low, assert asynchronously and release through a
synchronizer in their own domain. Their actions are listed in the
Portofino-SF interface, Section 8.1. The rules for driving them are listed
below.

.. table:: Reset rules

   ==============================  ===============================================
   Item                            Rule
   ==============================  ===============================================
   length of ``rst_n`` low         at least 50 ns
   length of ``bx_rst_n`` low      at least 50 ns
   clocks during a reset           ``clk`` and ``bx_clk`` running
   order and overlap               free
   release of ``rst_n``            at any time
   release of ``bx_rst_n``         at least 3 ns away from a rising edge of
                                   ``bx_clk``
   power-up, and after scan shift  both resets
   ==============================  ===============================================

The 50 ns cover two edges of ``bx_clk`` and six of ``clk``, which the reset
synchronizers and the two-stage synchronizer that carries ``bx_rst_n`` into
the core need, so both clocks must run while a reset is low. The release rule
of ``bx_rst_n`` defines the first crossing (Portofino-SF interface,
Section 3.1). After scan shift every register holds an arbitrary value,
which is why both resets are needed before operation.

The constraints time the release at the bunch reset synchronizer
(``u_bunch.u_bx_rst``) against ``bx_clk`` with its latency in the block:
a release 3 ns before an edge must meet recovery at that edge, and one 3 ns
after an edge must meet removal (Portofino-SF constraints, Section 4). The
slack of both checks at the synchronizer's two flops in run release-9 is
listed below, with the window at the pin that the block therefore
guarantees. The figures count the derates and the clock uncertainty of the
constraints (0.749 ns for recovery, 0.05 ns for removal). The chip must
still hold the 3 ns rule at the pin with its own timing of ``bx_rst_n``
against ``bx_clk``.

.. table:: Release window of ``bx_rst_n``, run release-9

   ======================================================  ====================  ====================
   Figure                                                  Base                  Reduced
   ======================================================  ====================  ====================
   recovery slack, slow / typ / fast (ns)                  +2.349 / +2.335 /     +2.459 / +2.409 /
                                                           +2.319                +2.372
   removal slack, slow / typ / fast (ns)                   +2.718 / +2.780 /     +2.626 / +2.717 /
                                                           +2.826                +2.779
   release taken at an edge when it reaches the pin        0.681 ns              0.628 ns
   at least this long before the edge
   release taken at the next edge when it reaches the pin  0.282 ns              0.374 ns
   at least this long after the edge
   ======================================================  ====================  ====================

After either reset the block is closed. It clears the pixel banks
(256 core cycles, about 1.9 us), reopens through the handshake with the bunch
side, and then sets STATUS bit 0. Cluster words sampled before that are
discarded. ``cfg_in_ready`` rises at the third or fourth rising edge of ``clk``
after ``rst_n`` rises (Portofino-SF interface, Section 8.3), so configuration
need not wait for the bank clear.
With ``test_mode`` high and ``scan_en`` low, both resets act and release
without their synchronizers (Portofino-SF interface, Section 8.3).

9 Scan
======

The block has eight scan chains, stitched by ``flow/scan_stitch.tcl`` after
the first global placement. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``, holds the flops of one clock domain only and has no lockup
latch. The chains are listed below. The reduced revision is laid out from
the stitched netlist of the base revision and has the same chains. Release
1.5 has 9,928 flops (9,846 in releases 1.1 to 1.4), 2,631 of them in the
bunch domain, and stitches them in its own placement, so every chain is new.

.. table:: Scan chains, run release-9

   =====  ======  ==========  =====
   Chain  Domain  Clock       Flops
   =====  ======  ==========  =====
   0      bunch   ``bx_clk``  1315
   1      bunch   ``bx_clk``  1316
   2      core    ``clk``     1216
   3      core    ``clk``     1216
   4      core    ``clk``     1216
   5      core    ``clk``     1216
   6      core    ``clk``     1216
   7      core    ``clk``     1217
   =====  ======  ==========  =====

Shift is entered with ``test_mode`` and ``scan_en`` at 1 and both resets
held high. Both clocks run at 25 MHz (40 ns) and need no phase relation,
because no chain mixes domains. The clock gates are held open by
``test_mode``. The constraints of shift are in
``constraints/portofino_shift.sdc``, with 10 ns at every scan port.

Every layout run writes ``scan_chains.txt`` beside its results. It holds a
line ``chain N DOMAIN LENGTH`` for each chain, followed by its flops from
``scan_in[N]`` to ``scan_out[N]``. The file of the base layout serves both
revisions, and it is not part of the views. ``make scan-check`` shifts a
pattern through every chain of the routed netlist (``tests/scan``), and it
passed on the netlists of both revisions in run release-9.

10 SRAM settings
================

The ten banks are instances of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` in
``rtl/bank.sv``, with port A writing and port B reading. Their tied pins are
listed below.

.. table:: Tied SRAM pins

   ========================================  =====  ==================================
   Pins                                      Tie    Effect
   ========================================  =====  ==================================
   ``A_DLY``, ``B_DLY``                      1      delay setting high on both ports
   ``A_BIST_EN``, ``B_BIST_EN``              0      BIST off, functional ports in use
   other ``A_BIST_*``, ``B_BIST_*``          0      BIST clock and inputs inactive
   ``A_BM``                                  all 1  whole-word writes
   ``A_REN``                                 0      port A never reads
   ``B_WEN``, ``B_BM``, ``B_DIN``            0      port B never writes
   ========================================  =====  ==================================

The chip has no access to the BIST ports.

11 Measured figures
===================

The main figures of each revision in run release-9 (release 1.5) are listed
below. They were read from the sign-off report of each revision
(``report.json``) and from the logs of the project's clock and utilization
checks.

.. table:: Measured figures

   ============================  ================================  ================================
   Figure                        Base                              Reduced
   ============================  ================================  ================================
   sign-off                      SIGNOFF PASS, 28 checks           SIGNOFF PASS, 29 checks
   die                           2863.20 x 1443.96 um              2691.36 x 1443.96 um
   setup slack, func, slow       +0.661 ns                         +0.379 ns
   setup slack, shift, slow      +2.858 ns                         +2.891 ns
   hold slack, worst corner      +0.083 ns (fast)                  +0.082 ns (fast)
   hold into SRAM inputs, fast   +0.106 ns                         +0.112 ns
   ``bx_rst_n`` release window   recovery +2.319 ns, removal       recovery +2.372 ns, removal
                                 +2.718 ns (Section 8)             +2.626 ns (Section 8)
   utilization, start / final    48.81% (49.23% with the planned   51.24% (51.68%) / 55.06%
                                 spares) / 51.90%
   standard cells, final         1,134,474 um2                     1,127,867 um2
   spare cells                   1,236 in 103 clusters, 17,567     1,272 in 106 clusters, 18,079
                                 um2, none in use                  um2, none in use
   static drop, VDD / VSS        0.181% / 0.096%                   0.141% / 0.107%
   insertion delay, slow / fast  2.472 ns / 1.077 ns               2.444 ns / 1.077 ns
   clock skew, slow / fast       0.532 ns / 0.216 ns               0.503 ns / 0.221 ns
   project clock check           passed                            passed
   power, sign-off workload      65.4 mW                           66.2 mW
   ============================  ================================  ================================

Every check of run release-9 passed, the project's clock check and the
sign-off's own clock checks of the port registers included. The base counts
28 sign-off checks and the reduced 29, because the reduced configuration
also freezes the netlist (``frozen``); ``lock`` had nothing to compare in
the clean clone of that run. ``signoff run --release`` on the same build
then passed on both revisions (run release-9r).

12 Known limits
===============

The limits below are known and stay open.

1. The block has 45,989 synthesized cells against the 32,000 first planned.
   The miss stands in ``signoff/pending``. The goal of release 1.1, at most
   46,000 cells, is met with 11 cells to spare, and the base's standard
   cells (1,134,474 um2) meet the goal of 1,135,000 um2 with 526 um2.
2. The slow and fast parasitics are scaled copies of the nominal extraction
   (Section 4.2), not extractions at those corners.
3. The bunch clock tree is the flow's own. Its skew is judged only by the
   sign-off's clock checks, and the skew over its port registers at the slow
   corner (Section 6.2) uses most of the 0.7485 ns that the sign-off allows.
4. Scan capture (``test_mode`` 1, ``scan_en`` 0) has no constraints and was
   not timed. No test patterns were generated, the banks are outside the
   chains, and the chain file is not part of the views.
5. The hold slack of ``pix_valid`` and ``str_valid`` at the port was not
   read (Section 7).
6. The static drop holds for the chip strap pitch of Section 5.3 only.
7. Two mutants of the sign-off draw (releases 1.1 to 1.5) survive it.
   Mutant 26 delays the clear of a stale word by a cycle or more, which
   changes timing only; a unit testbench of the writer catches it
   (``make mutant-26-check-bad``). Mutant 109 holds ``flush`` at 0 in the
   clear of the window's ``word_valid``; it is proved equal at the ports
   of the window unit with ``test_mode`` at 0 and the interface's minimum
   bunch reset (``make mutant-109-proof``), and stays open with
   ``test_mode`` free. A third survivor, 104 (``clear_seq`` never reset),
   is proved equal by ``make mutant-proof``. The reasons are given in
   ``tests/mutants/README.rst``.
8. No spare cell is in use. 927 (base) and 954 (reduced) spare logic
   cells are left (run release-9) for later metal-only changes, which need
   the ECO stage and its whole sign-off (``flow/README.rst``, Section 12).
9. The chip's routes to the block follow the pin positions of release 1.3,
   which differ from those of releases 1.0 to 1.2 (Section 2.3); edges and
   order are unchanged.
