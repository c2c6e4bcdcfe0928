.. ===========================================================================
.. placement.rst  Placement of the base floorplan
.. ===========================================================================

=========================
Placement, base outline
=========================

1 Runs
======

The flow was run through detailed placement on the designed floorplan, with
the scan flops swapped in after the floorplan and before the grid. Both runs
are timed at the slow corner in ``func`` with ideal clocks, 5% OCV and 0.225 ns
of setup uncertainty.

.. table:: Placement figures

   ========================  ===========================  ===========================
   Figure                    place-1 (LANES=3)            place-2 (LANES=2, ef1acfc)
   ========================  ===========================  ===========================
   cells in the netlist      58,201                       54,320
   core                      2932.80 x 1466.64 um         2888.16 x 1443.96 um
   die                       2952.96 x 1489.32 um         2908.32 x 1466.64 um
   utilization at start      48.98%                       49.0%
   utilization placed        49.88%                       49.84%
   placement overflow        0.098                        0.094
   setup WNS                 -0.347 ns                    +0.193 ns
   setup TNS                 -1.353 ns                    0.000 ns
   ========================  ===========================  ===========================

Place-1 ran on the RTL before commit abb1e38 and its netlist of 58,201 cells.

2 Paths
=======

In place-1 the two worst paths started at ports: ``stub_ready`` to the stub
output register (-0.35 ns) and ``cfg_in_data[1]`` through the register
multiplexer into the read answer (-0.31 ns). The configuration link now
registers the read address with the command (commit abb1e38), and that path
left the list. In place-2 the worst paths are listed below.

.. table:: Worst setup paths of place-2

   ==============================================  ==========  ========
   Path                                            Kind        Slack
   ==============================================  ==========  ========
   ``stub_ready`` to ``u_framer.stub_data[10]``    input       +0.193
   ``g_bank[9]`` SRAM ``B_DOUT[17]`` to rd_data    SRAM read   +0.27
   ``u_writer.clear_seq[0]`` to ``clear_seq[1]``   internal    +0.32
   ==============================================  ==========  ========

The ``stub_ready`` path takes 3.3 ns inside the block after the 3.4 ns budget,
through the pick stage's load enable and ten levels of buffering and
selection into the output register. A skid register on the stub port would
take ``stub_ready`` off that path, and is the next fix if the clock tree
takes the slack away. The crossbar paths (design review finding 9) had
+2.9 ns in place-1.

3 Floorplan check
=================

The floorplan check passed on the floorplan and on the placed DEF, with the
core at aspect 2.000, 10 macros in four rows, all 10,219 registers scan
flops, and every bank register within 60 um of its macro's pins. On a copy
with bank 2 moved 500 um from the east edge it failed, as it must::

   FAIL: macro g_bank\[2\].u_bank.u_sram reaches x = 3111.15 um, into the east strip from 2733.82 um
   FAIL: 70 of 79 registers of g_bank\[2\].u_bank.u_sram lie beyond 60 um of its pins
   Floorplan check failed: 4 of its targets missed

4 Trial tree and global route
=============================

To judge routability before the clock tree of the plan is written, place-2
was taken on through the flow's stock clock tree and global route (grt-trial,
flow SDC with the scan controls free). Global route ended with no overflow::

   Metal2          828875        100851           12.17%             0 /  0 /  0
   Metal4          825515        151896           18.40%             0 /  0 /  0
   Total          3802746        591063           15.54%             0 /  0 /  0
   Tightest area (1310.4, 849.6) (1339.2, 878.4) um: 118% of what detailed routing can fill; 0.8% of the die is above 100%.

The setup worst slack was +0.34 ns with propagated clocks. The stock tree gave
1.44 ns of setup skew, with SRAM clock pins 1.15 ns early against bank
registers 2.35 ns late, far beyond the 0.6 ns limit. The plan's own trunk and
spines are therefore needed, and SRAM clock pins must hang on the register
tree. Hold was not repaired or judged in this trial.

5 Not run
=========

The plan's clock tree, detailed routing, hold and drop were not run on these
placements. The
scan chains are not stitched yet, so the early sign-off notes 10,219 open
scan inputs.
