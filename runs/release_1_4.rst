.. ===========================================================================
.. release_1_4.rst  Release 1.4: STATUS bit 1 by metal-only ECO
.. ===========================================================================

==========================
Portofino-SF release 1.4
==========================

Release 1.4 adds STATUS bit 1 (``TRUNC``, the Portofino-SF interface,
Section 7) to both revisions of release 1.3 as a metal-only ECO. The RTL
changes in ``config_link`` (commit 946fd9c, frozen there); the layouts of
release 1.3 are rebuilt from its netlist and patched on their spare cells,
and each patched layout is signed off whole against the netlist of the new
RTL. No cell is added, removed, moved or resized, and no layer below
Metal1 changes.

1 Form of the change
====================

``TRUNC`` equals ``TRUNCATED != 0`` in every cycle: the counter is cleared
only by ``rst_n`` and by a ``CLEAR`` write, exactly as the flag, and it
stops at 0xFFFF instead of wrapping. The RTL therefore derives the bit from
the counter (``read_value = {6'd0, count[TRUNCATED] != 0, core_open}``) and
holds no register for it. The two forms were weighed on the released
layout before the RTL was written.

.. table:: Forms of TRUNC as a patch of the base layout

   =============================  ==============================  ==============================
   Item                           Derived from the counter        Register of its own
   =============================  ==============================  ==============================
   logic gates                    22 (15 for the OR of 16 bits,   at least 15 (6 for the OR of
                                  7 for the read of 0x0F)         the 7 ``trunc_inc`` bits, 2 to
                                                                  set and clear, the same 7 for
                                                                  the read), more where no net
                                                                  of the ``CLEAR`` decode exists
                                                                  (none is named in the layout)
   spare flops                    0                               1
   inputs                         22 register outputs in          7 ``trunc_inc`` registers of the
                                  ``config_link``, within 220 um  framer, 600 to 830 um away,
                                  of the spares used              whose nets would be rerouted
                                                                  whole
   clock, reset, scan nets        none                            a clock leaf, the core reset,
                                                                  and a chain rewired or one flop
                                                                  left untested
   registers against the netlist  the same 9,846, by name         one more, named ``spare_*`` in
                                                                  the layout
   =============================  ==============================  ==============================

The register form would use about 7 fewer gates, but it changes a clock
net, a reset net and the scan chains, reroutes seven long nets and adds a
register that the equivalence check must match by function. The derived
form touches only short data nets inside the configuration link, so it is
the smaller metal-only patch, and it was chosen. The register-form figures
are an estimate from the layout; that form was not built.

2 Start layouts
===============

The patches start from the final layouts of release 1.3, which ``make``
rebuilds from the netlist of release 1.3 and committed files only: ``make
synth-1.3`` synthesizes the sources of ``design.json`` with
``flow/eco/release_1_3/config_link.sv`` (``rtl/config_link.sv`` of commit
c4d39a0, byte for byte) into ``build/syn_1_3``, and the layout flow reads
that netlist (``flow/config.mk``). In run start-1 (commit 30e9a5d, 4 min
28 s for both revisions on 8 threads) the netlist and both final DEFs came
out byte for byte those of run release-6.

.. table:: Start files, run start-1 against run release-6

   ========================  ======================  ===========
   File                      SHA-256                 Equal
   ========================  ======================  ===========
   netlist of release 1.3    ``4524500d...d726``     yes
   base final DEF            ``e20b6da9...5169``     yes
   reduced final DEF         ``07673cdd...6210``     yes
   ========================  ======================  ===========

3 Patch
=======

The edit scripts ``flow/eco/trunc_base.tcl`` and
``flow/eco/trunc_reduced.tcl`` (through ``flow/eco/trunc_flag.tcl``) move
input B of the NOR ``_041741_``, the inverted read value of bit 1, onto
``!(read_value[1] | (read_addr == 0x0F) & (TRUNCATED != 0))``. Each gate
takes the nearest unused spare that can form it, measured from the drivers
of its inputs. The stage log (``FLW 963``) gives the gates below.

.. table:: Spare cells used (distance from the gate's inputs)

   =====  ===================  =======================  ======  =======================  ======
   Gate   Net                  Base                     um      Reduced                  um
   =====  ===================  =======================  ======  =======================  ======
   nor2   eco_trunc_or2_n0     spare_040_nor2_1_2       105     spare_040_a21oi_1_3      68
   nor2   eco_trunc_or2_n1     spare_040_a21oi_1_3      122     spare_040_nor2_1_2       51
   nor2   eco_trunc_or2_n2     spare_047_a21oi_1_3      145     spare_039_nor2_1_2       128
   nor2   eco_trunc_or2_n3     spare_039_a21oi_1_3      155     spare_038_a21oi_1_3      134
   nor2   eco_trunc_or2_n4     spare_039_nor2_1_2       160     spare_039_a21oi_1_3      142
   nor2   eco_trunc_or2_n5     spare_047_nor2_1_2       170     spare_033_nor2_1_2       181
   nor2   eco_trunc_or2_n6     spare_038_nor2_1_2       180     spare_033_a21oi_1_3      184
   nor2   eco_trunc_or2_n7     spare_041_nor2_1_2       209     spare_031_a21oi_1_3      195
   nand2  eco_trunc_or4_0      spare_040_nand2_1_1      2       spare_040_nand2_1_1      0
   nand2  eco_trunc_or4_1      spare_040_o21ai_1_4      134     spare_039_nand2_1_1      0
   nand2  eco_trunc_or4_2      spare_039_o21ai_1_4      141     spare_033_nand2_1_1      123
   nand2  eco_trunc_or4_3      spare_039_nand2_1_1      148     spare_033_o21ai_1_4      93
   nor2   eco_trunc_or8_n0     spare_041_a21oi_1_3      146     spare_032_nor2_1_2       217
   nor2   eco_trunc_or8_n1     spare_032_a21oi_1_3      207     spare_034_nor2_1_2       101
   nand2  eco_trunc            spare_033_a21oi_1_3      77      spare_034_nand2_1_1      140
   nand2  eco_status_a32_n     spare_041_nand2_1_1      82      spare_034_o21ai_1_4      111
   nand2  eco_status_a10_n     spare_041_o21ai_1_4      103     spare_040_o21ai_1_4      88
   nor2   eco_status_a3210     spare_034_nor2_1_2       189     spare_034_a21oi_1_3      115
   nor2   eco_status_a54_n     spare_034_a21oi_1_3      218     spare_041_a21oi_1_3      125
   and2   eco_status_read      spare_034_mux2_1_5       6       spare_034_mux2_1_5       102
   inv    eco_read_value1      spare_041_inv_1_0        77      spare_033_inv_1_0        96
   a21oi  eco_read_value1_n    spare_104_a21oi_1_3      131     spare_027_a21oi_1_3      210
   =====  ===================  =======================  ======  =======================  ======

The patch of each revision is summed up below.

.. table:: Patch by revision

   ==========================  =============================  =============================
   Figure                      Base                           Reduced
   ==========================  =============================  =============================
   spare cells used            22, in 9 clusters              22, in 9 clusters
   spare logic cells left      932 of 954                     923 of 945
   nets rewired                58: 22 new, the outputs of     57: 22 new, the same 22
                               16 ``TRUNCATED`` and 6         register outputs and
                               ``read_addr`` registers,       ``_006161_``, 12 tie-low
                               ``_006161_``, 13 tie-low nets  nets; the sign-off counts
                                                              58 rerouted
   cells added, removed,       0, 0, 0, 0 (sign-off           0, 0, 0, 0
   moved, resized              ``frozen``)
   wire added (sign-off's      +7,788 um (4,471,715           +6,690 um (4,544,083
   total)                      against 4,463,927 in           against 4,537,393)
                               release-6)
   vias added                  +210 (502,659 against          +180 (507,612 against
                               502,449)                       507,432)
   detailed routing            0 violations, 1.5 s            0 violations
   stage, with report and GDS  50 s on 4 threads              67 s on 4 threads
   ==========================  =============================  =============================

One tie-low net in each revision (``spare_041_low_123`` base,
``spare_033_low_99`` reduced) lost all of its loads to the patch and is left
on its tie cell without wire; the sign-off's structure check passed with it.
The scan chains are not touched: the scan-shift check expects and passes
the chains of release 1.3, 1,271 and 1,272 flops (bunch) and five of 1,217
and one of 1,218 (core).

4 Runs
======

.. table:: Runs of release 1.4

   ===========  =========  ====================================================================
   Run          Commit     What
   ===========  =========  ====================================================================
   start-1      30e9a5d    ``make final reduced-final`` from the 1.3 netlist: byte for byte
                           the final DEFs of release-6 (Section 2)
   eco-4        30e9a5d    ``make eco-base`` and ``eco-reduced`` (Section 3); ``signoff
                           run signoff/portofino_eco.toml --only frozen,equiv,rtl``: 3
                           passed
   eco-4b       30e9a5d+   ``make eco-signoff-base``, the whole base sign-off with the
                           project's checks, with a testbench of that hour whose polls
                           after a reset also read ``TRUNCATED``: ``SIGNOFF FAIL
                           portofino_eco: 30 passed; failed: record``, against the
                           record of release 1.2's ECO trial (die and core area of the
                           old outline, steady start 6,379 against 6,229 ns from those
                           polls, 15,732 against 15,734 excepted endpoints); every
                           project check passed; 3,125 s
   eco-4r       30e9a5d+   ``signoff run signoff/portofino_reduced_eco.toml --only
                           frozen,equiv,routing,antenna,slack,electrical,structure``: 7
                           passed, setup +0.731 ns, hold +0.0849 ns
   release-7    e3ac5b7    ``make signoff ECO_SIGNOFF_ARGS=--record
                           ECO_REDUCED_SIGNOFF_ARGS=--record`` in a clean clone with an
                           empty build folder, 8 cores, the only whole sign-off on the
                           machine, 5,960 s: ``SIGNOFF PASS portofino_eco: 29 passed`` and
                           ``SIGNOFF PASS portofino_reduced_eco: 29 passed``; views built
                           and checked, bad views refused; make exited 2 on two faults of
                           the project's check scripts (Section 5). Record committed in
                           6e864a5
   release-7c   6e864a5    the two faulted targets mended (commits 497eeeb, de4f77e) and run
                           again on release-7's build with ``make eco-checks-reduced eco-bad
                           eco-flow-timing-bad``: every check passed and every bad input
                           was refused
   release-7r   6e864a5    ``signoff run --release`` on release-7's build, each with its
                           own ``--out``, one after the other: base ``SIGNOFF PASS
                           portofino_eco: 31 passed`` (1,422 s), reduced ``SIGNOFF PASS
                           portofino_reduced_eco: 31 passed`` (1,634 s)
   ===========  =========  ====================================================================

This record missed a third failure of release-7's make, found in release
1.4.1 (run release-8a, ``runs/release_1_4_1.rst``): the feed-point check
``flow/power_sources.py --check`` failed on both ECO configurations
(``the sources in signoff/portofino_eco.toml differ from ...``), because it
compared all text after ``[power]`` with the feed points, and the ECO
configurations have their ``[frozen]`` table after it. Their sources equal
the patched DEFs' (525 base, 497 reduced), so the sign-off's IR check read
the right feed points; the check was mended in commit 8238f19.

Run release-7 built both netlists, both layouts of release 1.3 and both
patches from the committed files only. The starts were byte for byte
release-6's (``e20b6da9...`` base, ``07673cdd...`` reduced) and the patched
base DEF byte for byte eco-4's (``cf29b9b8...``). Every file that differs
between commit e3ac5b7 and the release commit 6e864a5 is a record, a
document, a test of the mutants, a tool command of those tests
(``tools/mutant_proof.mk``) or a check script (``flow/eco/eco.mk``,
``flow/eco/masks.mk``, ``flow/eco/patch_map.py``,
``flow/check_floorplan.tcl``, the ``ci`` target of the ``Makefile``); none
is a layout input or read by the sign-off.

5 Sign-off
==========

Both patched revisions passed the whole sign-off in run release-7, each as
the only sign-off on the machine::

   SIGNOFF PASS portofino_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS portofino_reduced_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` does not apply in a clone outside the project's working folder,
and ``record`` wrote the figures of both configurations (17 each) to
``runs/signoff.csv``, replacing those of release 1.2's ECO trial. Among the
checks, ``frozen`` found 0 changes to base layers, ports, pins and outline
and 0 cells added, removed, moved or resized, ``equiv`` and ``rtl`` proved
each patched layout equal to the netlist and the RTL of commit 946fd9c,
``drc`` ran 862 rules with 0 violations, and ``mutants`` left 26, 104 and
109, as on the RTL of release 1.3 (no mutant of the draw lies in the new
logic). The figures are set beside release 1.3's below.

.. table:: Release 1.4 (run release-7) against release 1.3 (run release-6)

   ================================  ====================  ====================  ====================  ====================
   Figure                            Base 1.3              Base 1.4              Reduced 1.3           Reduced 1.4
   ================================  ====================  ====================  ====================  ====================
   setup, func, slow (ns)            +0.794                +0.794                +0.730                +0.731
   setup, shift, slow (ns)           +2.603                +2.603                +1.687                +1.687
   hold, fast (ns)                   +0.082                +0.082                +0.085                +0.085
   hold into SRAM inputs, fast (ns)  +0.088                +0.088                +0.105                +0.105
   insertion, slow / fast (ns)       2.341 / 1.043         2.341 / 1.043         2.356 / 1.031         2.356 / 1.031
   core-clock skew, slow / typ /     0.385 / 0.247 /       0.385 / 0.247 /       0.389 / 0.232 /       0.389 / 0.232 /
   fast (ns)                         0.174                 0.174                 0.158                 0.158
   flow against sign-off, setup /    2 / 0 ps              2 / 0 ps              0 / 2 ps              2 / 2 ps
   hold (largest)
   utilization, final                51.69%                51.69%                55.16%                55.16%
   static drop, VDD / VSS            0.106 / 0.103%        0.106 / 0.103%        0.120 / 0.117%        0.120 / 0.117%
   power, sign-off workload (mW)     65.68                 65.68                 66.64                 66.65
   ================================  ====================  ====================  ====================  ====================

The paths through the patch (``make eco-paths``, on the sign-off's
parasitics) keep more than 2 ns of setup slack at the slow corner. The worst setup path through the patch starts at
``read_addr[5]``, passes the existing decode and the nor3 of the read value,
then the patch's inverter and AND-OR-invert, and ends at ``cfg_out_data[1]``.

.. table:: Worst slack through the patch and into cfg_out_data[1] (ns)

   ========================  ================  ================  ================  ================
   Corner, mode func         Base, patch       Base, D of bit 1  Reduced, patch    Reduced, D of 1
   ========================  ================  ================  ================  ================
   setup, slow               +2.337            +1.407            +2.150            +1.644
   setup, typ                +4.383            +2.497            +4.256            +2.657
   setup, fast               +5.504            +3.148            +5.433            +3.244
   hold, slow                +1.709            +0.933            +1.911            +0.884
   hold, fast                +0.610            +0.324            +0.666            +0.315
   ========================  ================  ================  ================  ================

The worst path into ``cfg_out_data[1]`` is the existing path from the input
pins; the patch's paths have more slack. Mode shift gives more slack on
each.

6 Project checks
================

Every project check of both patched revisions passed in run release-7, the
reduced floorplan check in run release-7c. The scan-shift check expects and
passed the chains of release 1.3 (1,271, 1,272, five of 1,217 and 1,218
flops). The three reset sequences passed on both patched netlists. The
gate-level STATUS check (``tests/status``) passed on both patched netlists
and failed, as it must, on the netlist of release 1.3 and on the base patch
with read address bit 0 left off the decode of 0x0F::

   status check: first_truncation: TRUNC is 0, expected 1 (STATUS 01) at 2591.2 ns
   status_check: FAILED, the simulation exited with 1

The masks of each patched GDS were compared with release 1.3's layer by
layer (``flow/eco/compare_masks.py``): no base layer and no placed instance
differs in either revision. The layers that differ are listed below, with
the shapes (router vias counted on their layers) found only in the release
or only in the patched GDS.

.. table:: Masks that differ from release 1.3

   ===========  ======================  ======================
   Layer        Base (1.3 / 1.4 only)   Reduced (1.3 / 1.4)
   ===========  ======================  ======================
   Metal1       11 / 32                 12 / 33
   Via1         11 / 32                 12 / 33
   Metal2       202 / 338               252 / 345
   Via2         57 / 119                81 / 130
   Metal3       116 / 361               181 / 395
   Via3         2 / 79                  14 / 78
   Metal4       3 / 216                 38 / 220
   Via4         0 / 50                  8 / 54
   Metal5       0 / 96                  14 / 105
   ===========  ======================  ======================

TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, as are Activ,
GatPoly, Cont, the wells, implants and every other layer below Metal1.
``make masks-check-bad`` saw the comparison fail on an Activ shape moved in
a standard cell, a GatPoly box added and an instance moved by one site.

The pin tables of release 1.3, the base pin order of release 1.0 and the
reduced pins against the patched base passed; utilization is unchanged. The
flow's final timing lies within 2 ps of the sign-off's on both revisions
(``flow/eco/flow_timing.py``; ``eco-flow-timing-bad`` refused a report
60 ps off). The views of both patched revisions were built and checked,
and the check refused the three bad copies of each.

7 Release bars
==============

Run release-7r ran ``signoff run --release`` on the release commit 6e864a5
in the project's working folder, on the build of run release-7, each
configuration with its own ``--out``::

   SIGNOFF PASS portofino_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS portofino_reduced_eco: 31 passed; not applicable: rebuilt, levels, faults

``lock`` passed (1 of 1) and ``record`` passed 19 of 19 on each, against
the rows that release-7 wrote. For a release of over 10,000 cells the
sign-off leaves out the kit's extra DRC rules; run release-7 ran all 862
and found none broken.

8 Open
======

- Run release-7's make exited 2 on the two check-script faults of
  Section 4; the mended checks passed on its build in run release-7c. A
  third fault, found in release 1.4.1 (``runs/release_1_4_1.rst``), was
  missed in this record: the feed-point check failed on both ECO
  configurations in release-7 too.
- The new read path runs through spare gates of the smallest drive; its
  slack is in Section 5.
- The register form of Section 1 is an estimate; it was not built.
- Mutants 26 and 109 still survive the sign-off's draw
  (``tests/mutants/README.rst``); 109 is proved only with ``test_mode`` at 0.
