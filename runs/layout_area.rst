.. ===========================================================================
.. layout_area.rst  Standard-cell area that the layout adds to the netlist
.. ===========================================================================

==============================
Layout area, release-1 netlist
==============================

1 Scope
=======

The goal ``cell_area_um2`` of ``signoff/portofino.limits.toml`` asks for at
most 1,120,000 um2 of standard cells in the final layout, 6% under the
1,193,120 um2 of release-1, at the same function, timing targets and pins.
This record covers what the layout adds on top of the synthesized netlist,
measured on the current netlist (``make synth`` of commit ffbade6: 53,666
cells, 897,596 um2, the netlist of release-1). RTL changes are made
elsewhere and are not part of it.

Area is the standard-cell area without fill, decap and macros
(``tools/area_groups.tcl``), split by the cells that each step adds: tie
cells by master, repair cells by their name prefix (``rebuffer``,
``fanout``, ``load_slew``, ``hold``, ``clkbuf``; ``clock`` is the project's
trunk), other buffers and inverters, and the rest. Setup is at the slow
corner in ``func``, hold at the fast corner, with the SDC's 5% cell derates:
placed slack from ``placed_timing.log`` (ideal clocks), CTS and global-route
slack from ``tools/stage_timing.sh`` (propagated clocks; placement estimate
after CTS, global routes after GRT).

2 Runs
======

.. table:: Runs of this record

   ===============  ===========  ==================================================
   Run              Folder       Settings on top of ``flow/config.mk`` of ffbade6
   ===============  ===========  ==================================================
   base             trials/base  none; through placement (identical to place-3)
   release-1        trials/      none; CTS to GDS, databases of release-1 copied
                    release      and timed again with ``tools/stage_timing.sh``
   td0              trials       ``GPL_TIMING_DRIVEN=0``
   gk0              trials       ``GPL_KEEP_OVERFLOW=0``
   app05            trials       ``PNR_AREA_PER_PERIOD=0.5``
   ties             trials       bank ties shared (``flow/macro_ties.tcl``)
   ties_ss          trials       ties, ``set_opt_config -spend_slack 1``
   app03            trials       ties, ``set_opt_config -area_per_period 0.3``
   fo4              trials       ties, ``MACRO_TIE_FANOUT=4``
   rab              trials       ties, ``REMOVE_ABC_BUFFERS=1``
   gk02             trials       ties, ``GPL_KEEP_OVERFLOW=0.2``
   slew15           trials       ties, leaf slew aim 0.15 ns in CTS (``-max_slew``)
   area-1           build/flow   ties (flow of 5b57449), ``make place final``
   ===============  ===========  ==================================================

Trials ran by ``tools/trial.sh`` in ``build/trials/NAME`` with
``NUM_CORES=4``; each folder holds its databases, ``settings.txt``,
``placed_timing.log`` and ``area.txt``. Runs ties and area-1 are the same
layout (same areas and slacks at every step). ``-spend_slack`` and
``-area_per_period`` were set by a ``PRE_GLOBAL_PLACE_TCL`` hook
(``tools/area_price.tcl``).

3 Where the area goes
=====================

3.1 Tie cells
-------------

``repair_tie_fanout`` in the floorplan step gives each constant load its
own tie cell: 2,248 low and 3,067 high. Placement's ``repair_design``
merges register ties up to eight loads ("Removed 2314 tie cells whose
loads a neighbour serves"), but none on bank pins: the placed database of
base holds 2,200 low and 340 high tie cells with one bank pin each
(254 per bank), 18,400 um2, and the rest, 453 cells, on register
``RESET_B`` and ``D`` pins.

``flow/macro_ties.tcl`` (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``) shares the bank
pins out before the first placement: by polarity, in their order along the
pin edge, eight pins (Liberty ``default_max_fanout``, which the sign-off's
electrical check applies) within 40 um per tie cell, placed in the first
row outside the halo, FIRM and ``dont_touch`` with its net. Its log line:
``Bank tie cells: 420 kept for the bank pins, 2120 removed``. The placement
repair notes 380 of these nets as holding too many pins or too much wire by
its own rule (four loads by default) and leaves them; the
sign-off's electrical check passes on them (Section 5). Four pins a tie
(fo4) cost 2,600 um2 more.

3.2 Timing-driven placement
---------------------------

With ``GPL_TIMING_DRIVEN = 1`` the placer first removes every buffer
(3,810: synthesis's and the floorplan's), and its repair at overflow 0.3
adds 68,755 um2. That is mostly fanout trees: of the 12,147 repair buffers
of area-1 (88,400 um2), 10,489 sit in trees of nets with more than eight
loads, whose fanout-8 minimum is 7,509 buffers (54,500 um2 at
``sg13g2_buf_1``). Three nets carry 30,700 um2: ``scan_en`` (10,280 loads,
1,907 buffers), the core reset into 7,255 ``RESET_B`` pins (1,336) and
``u_framer.pick_buf`` (2,670 loads, 497). Nets of eight loads or fewer
carry 1,658 buffers (12,400 um2).

Turning the repair off does not save it: the next ``repair_design`` on the
spread placement buffers the same nets at more cost.

.. table:: Timing-driven placement, placed figures

   =======  ===================  ============  ==============================
   Run      Placed area (um2)    Placed WNS    Note
   =======  ===================  ============  ==============================
   base     1,113,076            +0.660        reference
   td0      1,154,000            -3.700        WLM buffers kept, 5,652 fanout
   gk0      1,141,365            +0.109        3_4 adds 11,087 buffers
   gk02     1,101,833            +0.432        ties; +3,600 against ties
   =======  ===================  ============  ==============================

3.3 Floorplan repair on wire-load models
----------------------------------------

The floorplan's ``repair_timing`` sees WNS -186 ns on wire-load models and
swaps 2,992 buffers for 3,283, all of which the timing-driven placement
removes again (Section 3.2). ``REMOVE_ABC_BUFFERS=1`` (rab) skips it: the
placed slack fell to -1.098 ns and the final area rose 1,560 um2 against
ties, so the setting stays.

3.4 Price of area
-----------------

``PNR_AREA_PER_PERIOD`` given to the make flow is not taken up by its
steps: ``report_opt_config`` on the placed database shows
``-area_per_period unset``, and app05 is identical to base. Set in the
design, ``-area_per_period 0.3`` (app03) gave 2,200 um2 more at placement
and ``-spend_slack 1`` (ties_ss) 1,050 um2 less in the final layout, at
the price of setup slack: +0.291 ns after CTS and +0.400 ns in the finish
report (ties: +0.983 and +1.014). Neither is kept.

3.5 Clock tree and hold
-----------------------

The leaf trees aim at 83.6 ps at the registers (the tree builder's log) and take 2,187
cells, 52,700 um2, beside the trunk's 51 buffers (2,200 um2). An aim of 0.15 ns (slew15) saved 2,400
um2 of clock cells and is not kept. Hold repair adds 1,460 cells
(19,600 um2); 11,400 um2 of these lie before SRAM inputs, whose hold
started at -0.873 ns after the tree.

4 Before and after
==================

.. table:: Base against area-1 (areas in um2)

   ==================================  ==================  ==================
   Figure                              base / release-1    area-1
   ==================================  ==================  ==================
   placed standard-cell area           1,113,076           1,098,215
   placed tie cells, low / high        2,234 / 759         313 / 552
   placed tie area                     21,722              6,278
   placed rebuffer cells (area)        11,406 (81,584)     11,426 (81,258)
   placed fanout cells (area)          1,143 (8,745)       1,115 (8,689)
   placed setup WNS (ns)               +0.660              +0.390
   CTS area                            1,178,017           1,159,340
   CTS setup / hold (ns)               +0.810 / +0.100     +0.983 / +0.100
   global-route area                   1,193,077           1,166,908
   global-route setup / hold (ns)      +0.841 / +0.100     +0.997 / +0.058
   final area                          1,193,120           1,166,935
   final tie cells (area)              2,993 (21,722)      865 (6,278)
   final rebuffer (area)               10,740 (75,548)     10,585 (76,092)
   final fanout (area)                 2,719 (20,445)      1,443 (10,986)
   final hold (area)                   1,512 (20,499)      1,460 (19,635)
   final clkbuf + trunk (area)         2,238 (54,962)      2,261 (52,554)
   final other cells (area)            47,781 (999,944)    47,821 (1,001,389)
   finish report setup / hold (ns)     +0.812 / +0.079     +1.014 / +0.071
   sign-off setup / hold (ns)          +0.475 / +0.058     +0.851 / +0.053
   clock skew / insertion, slow (ns)   0.336 / 2.348       0.510 / 2.488
   utilization, final                  51.70%              51.07%
   routing DRC                         0                   0
   ==================================  ==================  ==================

Base figures after placement are release-1's, whose databases equal those
of base through placement. The sign-off figures of area-1 come from
``signoff run --only slack,electrical`` on its final layout; those of
release-1 from its whole sign-off. Global-route hold of area-1 is at
``stub_data`` outputs. "Other cells" are the netlist's logic, scan flops
and inverters, the port buffers and the few ``load_slew`` repair buffers
(90 and 120).

Of the 26,185 um2 saved, 15,444 um2 are tie cells. The rest comes from the
global-route repair, which in release-1 inserted 1,306 buffers on paths that
already met (WNS +0.841 ns before it) and in area-1 none; on the same
placement with another tree (slew15) it inserted 1,291. That share is the
draw of the run, not the change.

5 Checks of area-1
==================

``make check-floorplan``, ``check-floorplan-bad``, ``check-final``,
``scan-check``, ``scan-check-bad``, ``reset-check``, ``equiv-placed``
(equivalent), ``early`` (partial, 4 passed), ``utilization-check``,
``reduced-ci``, ``reduced-place`` with ``reduced-check-floorplan`` (the
hook keeps 420 bank ties there too) and ``clock-check`` on the sign-off's
parasitics passed; ``signoff run --only slack,electrical`` passed (39 and
19 items). ``make signoff-base`` on area-1 ended ``SIGNOFF FAIL`` with 28 checks
passed, DRC and LVS among them, and two failed: ``goals``
(``synth_cells`` 53,666 over 46,000 and ``cell_area_um2`` 1,166,900 over
1,120,000, neither reachable on this netlist) and ``record`` (cell area
and setup slack +0.851 ns differ from the figures recorded for release-1).
The slow-corner skew grew from 0.336 to 0.510 ns:
the latest sinks are gated frame-buffer flops (clock-gate pins at 1.67 to
1.86 ns against 1.61 to 1.68 in release-1). Other placements with the same
ties gave 0.333 (ties_ss) and 0.488 ns (rab) on global routes, so this is
the draw of the placement, within the 0.6 ns limit but with less margin.

6 Result and what is left
=========================

The final standard-cell area is 1,166,935 um2, 46,935 um2 over the goal,
with setup and hold met. What the layout still adds on this netlist:
repair buffers 88,400 um2 (of which the fanout-8 limit alone needs about
54,500), the clock tree 52,600, hold cells 19,600 (11,400 before SRAM
inputs), tie cells 6,300 and port buffers 2,600. None of the settings
tried lowers these by more than a run's draw; the goal needs the smaller
netlist (``synth_cells`` at most 46,000). Not tried: a hand-built tree for
``scan_en`` and the core reset, a hold margin below 0.1 ns outside SRAM
inputs, other leaf skew or cluster sizes of the clock tree, other
placement densities.

With the smaller netlist of release 1.1 and the shared tie cells, the base
layout holds 1,101,636 um2 (run final-4), and the reduced one 1,111,346 um2
once its floorplan no longer repairs the frozen netlist a second time (run
red-4); ``area_plan.rst``, Section 5, gives the steps.
