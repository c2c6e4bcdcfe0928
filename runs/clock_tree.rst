.. ===========================================================================
.. clock_tree.rst  First core clock tree against the stock tree
.. ===========================================================================

=======================
Core clock tree, trial
=======================

1 Stock tree
============

The flow's stock tree on the placement of place-2 (run grt-trial) gave
1.44 ns of setup skew. Its macro tree clocked the SRAMs about 1.15 ns early
while the bank registers arrived 2.35 ns late, far beyond the 0.6 ns limit.

2 Own trunk and spines
======================

``flow/clock_tree.tcl`` builds the plan's trunk from the south-west corner
up the west junction to a spine of three balanced levels in each canyon,
with 16 taps, and hangs every sink on its nearest tap, SRAM clock pins
included. The leaf trees are built below the taps with clusters of eight.
Run cts-1 (scripts of commit ccb5040 on the placement of place-2) was taken
through repair and global route. ``flow/clock_report.tcl`` then gave the
figures below on the global-route database, with estimated wires.

.. table:: Clock figures of cts-1

   ==============================  ==========  ==========
   Figure                          slow        fast
   ==============================  ==========  ==========
   insertion, every sink (ns)      2.382       1.100
   skew, flops and SRAM pins (ns)  0.423       0.191
   flop arrivals (ns)              1.96-2.38   0.91-1.10
   SRAM clock pins (ns)            1.97-2.03   0.91-0.95
   clock-gate pins (ns)            1.73-1.84   0.80-0.87
   setup WNS (ns)                  +0.691      +2.557
   hold WNS, SRAM inputs too (ns)  +0.205      +0.100
   global-route overflow           0           0
   ==============================  ==========  ==========

The report also failed as it must: with its skew limit lowered to 0.2 ns it
exited with 1, and at an unknown corner with 2.

3 Skew at the slow corner
=========================

The first routed layout (final-1) missed the skew limit at the slow corner,
0.727 ns over flops and SRAM clock pins on the sign-off's extracted
parasitics. Arrivals by tap showed two causes::

   flop gated=0   n= 5049  min=1.749  max=2.303
   flop gated=1   n= 2688  min=2.300  max=2.476
   gate           n=  128  min=1.786  max=1.861

The gated frame-buffer flops behind the four east gate taps came last. Their
gates' twin buffers were fed one trunk stage ahead of the register taps, but
the trunk fanout split of final-1 put one buffer back in front of the gates,
so the gate delay and the gated leaf trees (about 0.55 ns) were not made up.
The earliest sinks were the two core reset synchronizer flops, the only sinks
of a tap at the west end, which the tree builder left without leaf buffers,
so they saw the clock about 0.3 ns ahead of every other flop.

Two changes to ``flow/clock_tree.tcl`` followed. The twin buffers are fed
``CTS_GATE_ADVANCE`` (3) trunk stages ahead of their tap, one more than
before, and a tap with fewer than two clusters of sinks hands them to the
nearest tap that gets a leaf tree. Run cts-2 took the placement of place-3
through the changed tree, routing and the GDS (commit 72dcf32).

.. table:: Clock figures before and after, extracted parasitics

   ==============================  ==============  ==============
   Figure                          final-1         cts-2
   ==============================  ==============  ==============
   skew, slow (ns)                 0.727           0.336
   skew, typical (ns)              -               0.219
   skew, fast (ns)                 0.315           0.148
   insertion, slow (ns)            2.476           2.348
   gated flops, slow (ns)          2.300-2.476     2.116-2.271
   other flops, slow (ns)          1.749-2.303     1.932-2.247
   setup WNS, slow func (ns)       +0.496          +0.475
   hold WNS, fast func (ns)        +0.057          +0.058
   ==============================  ==============  ==============

The final-1 skew of 0.705 ns in the README came from the same report on
global-route estimates. The report now reads the sign-off's extracted
parasitics, at all three corners and in both modes; the modes give the same
arrivals. The latest sinks are now the register inputs of bank 4, behind
the one trunk split that remains on its tap.

4 Skew figure of the sign-off
=============================

The sign-off gives ``clock_skew_ns`` 0.811 ns for the final-2 layout
(``report.json`` of the ``--record`` run on the checkout of commit 1498554,
same layout), while ``flow/clock_report.tcl`` gives 0.336 ns over the flops
and SRAM clock pins of ``clk`` at the slow corner. The figure comes from the
sign-off's ``clocks`` check. Each timing session (``timing/MODE/CORNER``,
script ``sta.tcl``) writes one ``sink`` row per register clock pin and clock
into ``sta.tsv``, with the arrival midway between early and late and without
macro clock pins and clock gates. The check takes the spread of each clock
in each session and reports the largest, without naming the clock::

   "clock_skew_ns": 0.81095,

The largest spread is that of ``bx_clk`` at the slow corner, in both modes,
between these two rows of ``timing/func/slow_1p08V_125C/sta.tsv``::

   sink  bx_clk  u_bunch.sample_str[123]$_DFF_PP0_/CLK      0.585767
   sink  bx_clk  u_str_fifo.g_word[7].word[80]$_DFF_P_/CLK  1.396717

The spreads of the ``sink`` rows by clock are listed below. They are the
same in func and shift.

.. table:: Sink spread in the sign-off's timing sessions (ns)

   ==========  ======  ======  ========  ======
   Clock       Sinks   slow    typical   fast
   ==========  ======  ======  ========  ======
   ``clk``     7,737   0.320   0.208     0.141
   ``bx_clk``  2,543   0.811   0.514     0.352
   ==========  ======  ======  ========  ======

No two sinks of ``clk`` are more than 0.320 ns apart, within the 0.6 ns of
the specification, whose skew limit covers the core clock's sinks. The
earliest ``clk`` sink is ``u_writer.wr_data[160]`` (1.917 ns) and the latest
``g_bank[4].u_bank.a_addr[7]`` (2.236 ns). The project's report finds the
same two flops but takes their late arrival, which carries the 5% derate
(2.012 and 2.348 ns), and so gives 0.336 ns. The SRAM clock pins arrive
inside that range (2.037 to 2.316 ns late).

The bunch clock has two groups of sinks. The 2,224 FIFO word registers
(``u_pix_fifo`` and ``u_str_fifo``, ``g_word``) sit behind the clock gate
of their word (``g_word[n].u_gate``, ``sg13g2_slgcp_1``) and the stock
tree's four stages below it, and see the clock at 1.264 to 1.397 ns. The
other 319 bunch flops (input samples, crossing counter, synchronizers and
write pointers) hang on the stock tree's leaves at 0.586 to 0.603 ns. The
stock tree does not feed the gates ahead of the ungated flops, as the core
clock's tree does. This was read from the clock path of a hold check into
``u_str_fifo.g_word[7].word[80]``, in a session set up like
``flow/path_report.tcl`` on the same layout and the sign-off's slow SPEF.

The spread fails no check, but it uses margin in two places. The sign-off's
port skew item for ``bx_clk`` measures the input sample registers against
the mean arrival, which the word registers set::

   port_skew/func/slow_1p08V_125C/bx_clk  0.64585 ns (at most 0.7485),
   u_bunch.sample_str[123]$_DFF_PP0_/CLK at 0.5858, mean 1.232;
   0 of 259 port registers over

Hold into the word registers is also the worst outside the SRAM inputs at
the fast corner, +0.076 ns from ``scan_in[1]`` and +0.078 ns from
``u_bunch.sample_pix[99]`` (``full_signoff.rst``, Section 6.3), held by
delay cells. Feeding the FIFO clock gates ahead of the other bunch flops
would remove most of the spread. It was not tried.

5 Open
======

Trunk nets on which the tree builder hangs more than eight loads are split
after the tree (``flow/post_cts.tcl``), which adds a stage on two register
taps in each run. The bunch clock gets the stock tree, and its skew is
judged only by the sign-off's clock checks, not by the project's report.
Its FIFO word registers come about 0.7 ns after its other flops (Section 4).
