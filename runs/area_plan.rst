.. ===========================================================================
.. area_plan.rst  Area recovery: unit figures, plan and attempts
.. ===========================================================================

==============================
Area recovery, release 1.1
==============================

1 Units of release 1.0
======================

Release 1.0 (commit a972c29) holds 53,666 synthesized cells and 1,193,120 um2
of standard cells in the final base layout. The goals of release 1.1 are at
most 46,000 synthesized cells and 1,120,000 um2 of standard cells, at the same
function, clocks, ports and pins.

Each unit was synthesized alone at LANES=2 with the block's libraries, cell
list and register policy, and its clocks only (``make units``, synthesis
script ``tools/unit_synth.tcl``, on the RTL of commit a972c29 copied to a
build folder). The table gives the figures of that run. Area is the
synthesized standard-cell area, and registers are flops of the RTL.

.. table:: Units of release 1.0, synthesized alone

   ================  ======  =======  =========  ===========  ============  ==================
   Unit              Cells   Buffers  Registers  Clock gates  Area (um2)    Register area (um2)
   ================  ======  =======  =========  ===========  ============  ==================
   framer            18,088  2,532    3,164      128          288,653       155,001
   pixel_writer      11,912  925      1,431      0            166,136       70,108
   strip_window      11,309  551      1,358      0            156,481       66,527
   align_xbar        2,519   335      516        0            45,440        25,278
   cluster_fifo x2   2,128   173      1,144      8            66,328        56,050
   config_link       1,309   34       278        0            22,947        13,619
   bunch_input       618     47       287        0            17,066        14,060
   match_lane x2     377     15       100        0            7,489         4,899
   bank x10          159     9        83         0            4,687         4,066
   core_control      15      0        8          0            454           392
   ================  ======  =======  =========  ===========  ============  ==================

With two FIFOs, two lanes and ten banks, the units add up to 52,370 cells.
The flat block has 1,296 more, mostly buffers between units.

2 What the two largest units hold
=================================

``flow/cone_area.py`` follows every gate of a unit's netlist forward to the
registers and outputs that it feeds, and shares its area among them. The
framer's cells of release 1.0 fall into the groups below (``make units``,
``build/units/framer_cones.txt``).

.. table:: Framer of release 1.0 by function

   =============================================  ======  ==========
   Group                                          Cells   Area (um2)
   =============================================  ======  ==========
   place storage, 2 x 64 places of 21 bits        2,688   131,682
   place writes (lane select, data fan-out)       7,296   60,348
   read selection, port and skid registers        5,481   57,213
   place search (send mask, pick stage)           934     12,142
   place valid bits and their upkeep              667     10,384
   clock gates of the places and their enables    387     5,996
   counters, buffer states, row flags             635     10,888
   =============================================  ======  ==========

Each stored bit was written through an AND-OR gate and an inverter, and the
buffers of the framer (2,532) drive the lane results into all 128 places
(798 of them) and the read selects.

The pixel writer of release 1.0 falls into the groups below.

.. table:: Pixel writer of release 1.0 by function

   =============================================  ======  ==========
   Group                                          Cells   Area (um2)
   =============================================  ======  ==========
   word and address selection for port A          4,820   45,959
   written-word lists, 8 slots x 8 entries        640     31,353
   port A registers (10 banks)                    415     20,330
   list upkeep (write, clear)                     2,347   20,174
   write stage (ranks, steps)                     1,424   19,629
   decode stage (collisions, leaders)             1,406   19,259
   clear sequence, crossing and collision counts  860     9,433
   =============================================  ======  ==========

Of the writer's selection logic, the stale-word search takes the larger part:
two lists of 8 entries are matched against every bank, with a priority pick
of 16 per bank.

3 Plan
======

The changes below were planned from these figures, largest saving first. The
savings are estimates from the unit figures; Section 4 gives the measured
ones. Rows A7 and A8 were added after the first attempts, from the finding
that every register with a load enable was built as a flop behind an AND-OR
hold multiplexer and an inverter (2,429 such flops in the flat synthesis).

.. table:: Area plan

   ===  ==================================  ============  ==============  ===========================================
   Row  Change                              Unit          Expected        Risk
   ===  ==================================  ============  ==============  ===========================================
   A7   registers that load on an enable    writer,       -3,500 cells,   enable paths to the gates and the spread of
        become clock-gated rows of at most  window,       -30,000 um2     the clock under them; reset values of
        40 flops                            banks                         gated rows are seen only after a clock
   A1   the lane select of the frame        framer        -2,700 cells,   none to the protocols
        places drives the flops without                   -14,600 um2
        an inverter on each stored bit
   A2   tie cells shared by neighbouring    layout        -2,900 cells    tie nets within the kit's 0.3 pF
        loads in the layout                               in the layout,
                                                          -20,000 um2
   A3   placement keeps no buffers that     layout        up to           setup slack after the tree and global
        later repair would not need                       -60,000 um2     route
   A4   reads select the crossing row,      framer        -1,000 cells    none to the protocols
        then the slot (two-level read)
   A5   staged clusters kept in slot        strip_window  -1,000 cells    the refill path of the window
        order, not packed
   A8   port A registered once, in the      pixel_writer  -370 cells,     the slot protocol's margin between the last
        bank wrapper                                      -18,000 um2     read of a word and its clear
                                                          with scan
   A6   bit 0 of each written byte not      pixel_writer  -40 cells,      none; the bit is 0 in every written word
        registered                                        -2,000 um2
   ===  ==================================  ============  ==============  ===========================================

No storage that the specification sizes is cut, and no synthesis setting is
changed: every saving comes from the RTL or the layout.

4 Attempts at synthesis
=======================

Each attempt was judged first on the unit alone and then on the flat block,
with the synthesis script of the block.

.. table:: Attempts on the units

   =====  ============  ===================  ==========  ===========================================
   Row    Unit          Unit cells, before   Area        Outcome
                        and after            (um2)
   =====  ============  ===================  ==========  ===========================================
   A1a    framer        18,088 to 15,958     -12,188     place rows holding the stub inverted; the
                                                         write logic fell from 7,296 to 4,640 cells
                                                         but the read logic rose from 5,481 to 6,038
   A1     framer        18,088 to 15,479     -14,571     kept: the select takes the lane stubs
                                                         inverted, 42 inverters in place of 2,688
   A4     framer        15,958 to 17,417     +13,028     dropped: synthesis builds the row select
                                                         from wide multiplexers
   A5     strip_window  11,309 to 11,238     -2,253      alone not worth it: the refill select grows
                                                         from 36 to 64 terms a bit
   A6     pixel_writer  11,912 to 11,874     -1,635      kept
   A7     pixel_writer  11,874 to 10,209     -14,655     kept (lists, decode and schedule fields)
   A7     strip_window  11,309 to 10,538     -6,504      kept (word, filter, record and range fields)
   A5+A7  strip_window  10,538 to 9,684      -7,485      kept: with gated staging rows the unpacked
                                                         stage also drops its load multiplexer
   A7     bank          159 to 86            -576        kept (read data), ten banks
   A7     framer        15,958 to 15,951     -154        dropped: the skid word and frame records
                                                         gained nothing
   A7     config_link   1,309 to 1,162       -1,219      dropped: the parameter set must show its
                                                         reset values, which a gated row takes only
                                                         at a clock edge in the bench's two-state
                                                         simulation (every run failed)
   A8     pixel_writer  see the flat table   -           kept, 370 flops fewer
   =====  ============  ===================  ==========  ===========================================

The flat synthesis of the kept rows holds 45,646 cells (3,996 of them
buffers, 9,846 registers) and 821,615 um2, against 53,676 cells and 897,079
um2 of release 1.0 in the same script; the sign-off counts 10 macros fewer.
The table gives the flat steps.

.. table:: Flat synthesis

   ===================================  =======  =======  =========  ============
   RTL                                  Cells    Buffers  Registers  Area (um2)
   ===================================  =======  =======  =========  ============
   release 1.0 (a972c29)                53,676   4,769    10,280     897,079
   A1a and A6                           51,628   5,168    10,240     885,588
   A1a, A6, A7 (with framer, config)    47,261   4,173    10,240     849,698
   A1, A6, A7, A8 (with config)         46,132   4,159    9,870      826,247
   A1, A5, A6, A7, A8 (with config)     45,231   4,004    9,846      818,106
   A1, A5, A6, A7, A8 (kept rows)       45,646   3,996    9,846      821,615
   ===================================  =======  =======  =========  ============

The units of the kept RTL are listed below (``make units``).

.. table:: Units of release 1.1, synthesized alone

   ================  ======  =======  =========  ===========  ============
   Unit              Cells   Buffers  Registers  Clock gates  Area (um2)
   ================  ======  =======  =========  ===========  ============
   framer            15,479  2,493    3,164      128          274,082
   pixel_writer      9,786   469      1,021      24           131,232
   strip_window      9,633   438      1,334      25           142,023
   align_xbar        2,519   335      516        0            45,440
   cluster_fifo x2   2,128   173      1,144      8            66,328
   config_link       1,309   34       278        0            22,947
   bunch_input       618     47       287        0            17,066
   match_lane x2     377     15       100        0            7,489
   bank x10          86      0        83         1            4,111
   core_control      15      0        8          0            454
   ================  ======  =======  =========  ===========  ============

The locked testbench passed every run on the kept RTL (1.804 lookups a
cycle, nothing dropped, the same steady window as release 1.0), and
``make model`` passed.

5 Judged at placement and on the routed layouts
===============================================

The kept RTL was laid out in the outline of release 1.0, which the frozen
pins keep (``CORE_SIZE``), so the base now starts at 47.11% utilization
instead of 49%. The runs below are rows of the runs table; setup is at the
slow corner in ``func`` with OCV and the setup uncertainty, and placed slack
has the scan flops and clock gates in and ideal clocks.

.. table:: Layout runs of the kept RTL

   =========  ==================================  ===========  ===========  ==============
   Run        Layout                              Setup (ns)   Hold (ns)    Std area (um2)
   =========  ==================================  ===========  ===========  ==============
   place-4    base, placed                        +0.435       -            1,032,109
   final-3    base, routed                        +0.506       +0.029       1,120,978
   place-5    base, placed, bank ties shared      +0.424       -            1,018,768
   final-4    base, routed, bank ties shared      +0.534       +0.042       1,101,636
   red-3      reduced, routed, bank ties shared   -            -            1,133,844
   red-4      reduced, no second wire-load        +0.396       +0.018       1,111,346
              repair of the frozen netlist
   =========  ==================================  ===========  ===========  ==============

The routed figures of final-3, final-4 and red-4 come from
``signoff run --only slack,electrical,clocks`` on the final layout, which
passed each time. The smaller netlist alone left the base 978 um2 over the
goal of 1,120,000 um2 (final-3); the shared bank tie cells (row A2,
``runs/layout_area.rst``) took it to 1,101,636 um2. The reduced revision
first came out larger than the base (red-3), because its floorplan repaired
the frozen netlist a second time on wire-load models and sized up 2,534
cells; without that repair (red-4) it holds 1,111,346 um2.
