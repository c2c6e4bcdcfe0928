.. ===========================================================================
.. signoff_excerpts.rst  Lines from the sign-off reports
.. ===========================================================================

===========================
Sign-off report excerpts
===========================

1 Function
==========

``signoff run signoff/portofino.toml --only lock,design,bench,mutants`` on the
sources of commit ef1acfc, in 6 minutes on six cores::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 361 s
   all: 90 % (at least 85), 27 of 30 caught (6 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   figures: bench_lookups_per_cycle=1.804 bench_dropped=0

The survivors are listed below with what answers them.

.. table:: Surviving mutants

   ===  ======================================================  ==============================================
   No   Mutant                                                  Answer
   ===  ======================================================  ==============================================
   10   ``u_control.seen_closed`` stuck at 1                    caught: ``reset_core`` stops ``bx_clk``
   28   ``!stale_hit[b][f]`` stuck at 0 in the clear priority   survives, see below
   29   ``!stale_hit[b][f]`` stuck at 1 in the clear priority   caught: ``collision`` crowds one bank
   106  reset bypass select stuck at 0                          caught: ``reset_bunch`` in ``test_mode``
   107  ``u_writer.clear_seq`` never reset                      equivalent at the ports, see below
   ===  ======================================================  ==============================================

The catches were shown on a copy of the RTL with each mutation applied by
hand at the instance that the sign-off draw names, with seeds 1 to 6. Mutant
28 only delays the clear of one listed word by a cycle, until its list moves
to the first place; the ring guard keeps every result the same, so no port
changes except in timing, and it is listed here as a survivor that no test
catches. Mutant 107 cannot change a port: every core reset is followed by two cycles
of flush, because the bunch reset request synchronizer leaves reset with the
request asserted, and the flush clears ``clear_seq`` too.

The numbers above belong to the draw on the RTL of commit ef1acfc. The
stub-port skid register of commit 8a44950 shifted the numbering by one. On
the frozen RTL the same two mutants survive as 27 of the whole draw
(``!stale_hit[b][f]`` stuck at 0) and 106 of the control draw
(``u_writer.clear_seq`` never reset), in CI and in run final-2 alike::

   PASS  mutants      2 of 2 items passed, 1791 s
           note: survivor 27 (all): rtl/pixel_writer.sv:383: '!stale_hit[b][f]'
           stuck at 0, in the logic of u_writer.stale_pick
           note: survivor 106 (control): rtl/pixel_writer.sv:401:
           u_writer.clear_seq is never reset
   all: 96.667 % (at least 85), 29 of 30 caught (7 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

2 Coverage
==========

``signoff run signoff/portofino.toml --only coverage`` on commit ccb5040, in
154 s::

   PASS  coverage     3 of 3 items passed, 154 s
   lines 99.849 % (at least 90), 1323 of 1325 covered; not rtl/config_link.sv:180, rtl/config_link.sv:181
   branches 99.433 % (at least 90), 351 of 353 covered; not rtl/config_link.sv:180 (if), rtl/reset_sync.sv:26 (cond_then)

The two lines are the saturation of a counter at 0xFFFF, which no run
reaches, and the branch is the reset bypass under ``test_mode``.

3 Early sign-off
================

``signoff run signoff/portofino.toml --early`` on the placed DEF of place-2, in
43 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 42 s
   PASS  constrained  19 of 19 items passed, 42 s
   PASS  sdc          23 of 23 items passed, 43 s
   note: 10219 scan pins have no driver yet, which only an early run allows
   note: timed by set_max_delay alone, with no port budget: bx_rst_n, rst_n
   figures: timed_endpoints=36790 exceptions=8 excepted_endpoints=17062 max_delays_ns=7.5

The whole sign-off has not been run: the layout is not routed.
