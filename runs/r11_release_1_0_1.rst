Release 1.0.1: the kit's current cell timing, reset trees round the macros
==========================================================================

Run r11 is ``make signoff`` from a fresh clone of the release commit
dc0961b, with an empty build folder (sign-off run ``clean5``), and
``signoff run --release`` on the same layout (run ``release2``). Against r10 the flow reads
the kit's current Liberty, its repairs keep more setup margin, the reset
trees are cut along the macros between their loads, and three own checks
are new: the reset trees, the router's crosstalk estimate on them, and
decided proofs of the four mutants that the sign-off command leaves
undecided. The RTL is unchanged (frozen at aaf779d).

Figures below come from the final layout of commit ed4f491 in the working
copy, whose stages the clean run repeats, unless a row names another run.

Kit views
---------

Synthesis read the kit's standard-cell Liberty (revision 0.1.4), while the
flow and sign-off read the open flow platform's copy (revision 0.1.3).
Sign-off's timing scripts also read the platform's Liberty of the 512 x 64
and 64 x 64 SRAMs, which differs from the kit's only in how one maximum
capacitance is written. Commit 86ab076 has every step read the kit's files:
the flow's corner lists, and ``lib`` under each ``[[corner]]`` and each
``[[macro]]`` of the sign-off configuration. In the timing runs since,
``set ::so::libs`` of each ``timing/MODE/CORNER/sta.tcl`` lists the kit's
cell, pad and SRAM files of that corner and nothing else. The integration
notes (Kit views) give the physical views that the steps read and how the
platform's LEF and CDL differ from the kit's.

The r10 layout timed on the current views (sign-off run ``t_kit_r10``,
``--only timing``) misses setup:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 106 s
           fail setup/func/slow_1p08V_125C: -0.040711 ns (at least 0), u_core.u_col.hist_captured[32]$_DFF_PN0_/Q to u_core.u_col.out_data[53]$_DFFE_PN0P_/D; 4 of 19534 endpoints miss, by 0.1109 ns in all

Closing on the current views
----------------------------

With the flow on the kit's Liberty alone (trial ``k1``), the repair on the
routed wires ended at +0.103 ns in the flow's reports. Over the next trials
the routed wires read 0.1 to 0.4 ns worse than the global routes, and the
repair on the routed wires, which keeps the logic and leaves cells in
place, ended between -0.126 and +0.101 ns. Commit 0055b2a raises the
global-route repair's setup margin from 0.2 to 0.35 ns and the routed
repair's from 0.1 to 0.15 ns. The committed flow then gives, at the slow
corner with the metal fill:

.. code-block:: text

   Global route (first): setup -0.083 ns, TNS -0.083 ns, hold 0.038 ns
   Global route (repaired): setup 0.429 ns, TNS 0.000 ns, hold 0.118 ns
   Routed: setup 0.123 ns, hold 0.052 ns
   Repaired: setup 0.169 ns, hold 0.141 ns on the routed wires and estimates of the new ones
   Final: 0 router violations, 0 antenna violations, 58164 cells of 1053960 um2 without fill, 51.6% of the core with the macros

The repair's changes against r10, counted by the instance names of the
final netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Cells without fill
     - 56,556
     - 58,164
   * - Cell area without fill (um2)
     - 1,034,344
     - 1,053,960 (+1.9%)
   * - Setup repair buffers (``rebuffer``)
     - 6,643
     - 7,350
   * - Hold buffers (``hold``)
     - 1,137
     - 2,136
   * - Rebuilt cones (``remap``)
     - 2,543
     - 1,978
   * - Core utilization, cells and macros
     - 51.16%
     - 51.6%

Hold repair added about twice as many buffers. On the r10 layout the
current views read hold at fast 0.018 ns lower than revision 0.1.3.

Worst slack of each class
~~~~~~~~~~~~~~~~~~~~~~~~~

From the reports of each sign-off run's timing, worst of each path group
and check, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - r10 on revision 0.1.3 (``clean4``)
     - r10 on the current views (``t_kit_r10``)
     - r11 (``record7``)
   * - ``func`` setup, slow
     - +0.279
     - -0.041 (4 endpoints, TNS -0.111)
     - +0.273
   * - ``func`` setup, typical
     - +2.094
     - +2.063
     - +1.799
   * - ``func`` setup, fast
     - +2.753
     - +2.728
     - +2.579
   * - ``func`` hold, fast
     - +0.143
     - +0.125
     - +0.091
   * - ``func`` hold, typical
     - +0.233
     - +0.213
     - +0.235
   * - ``func`` hold, slow
     - +0.377
     - +0.348
     - +0.396
   * - Recovery, ``func``, slow
     - +4.256
     - +4.214
     - +4.533
   * - Removal, ``func``, fast
     - +0.426
     - +0.391
     - +0.539
   * - ``shift`` setup, slow (a recovery from ``rst_n``)
     - +3.421
     - +3.402
     - +4.033
   * - ``shift`` hold, fast
     - +0.143
     - +0.125
     - +0.091

No endpoint fails in r11, so its TNS is 0. The worst ``func`` setup path
runs from ``u_core.u_col.stage2_leaving_select[3]`` to
``u_core.u_col.out_data[106]``, and the worst hold path from
``u_core.u_col.out_data[80]`` to the data input of ``u_colrec_ram2``. With
the metal fill as grounded wires, the flow's reports read ``func`` setup
+0.162 ns at slow and hold +0.065 ns at fast (``own-fill-timing``).

Reset trees and crosstalk
-------------------------

The router's repair estimates that switching neighbours could flip nets
ahead of set and reset pins, and names the worst. The new report (``make
reset-crosstalk``, ``tools/reset_crosstalk.tcl``) lists every flagged net
of the final layout with the fill extracted, at the slow corner. On the
r10 layout it flagged 19 nets, the worst ``core_reset_net_3_7`` at 0.75 of
the supply, and failed.

The flagged nets ran two to six times the span of their pins. Leaf net
``core_reset_net_1_489`` had 1,448 um of wire for a span of 248 um: seven
of its flops sat above ``u_log_ram0`` and one below it, and a signal wire
crosses a macro only along Metal5, so the route went round the macro's
end. Commit 63f5984 cuts any group that a macro divides along that macro
before the usual split across the longer side. Trials that followed, each
a whole flow from placement with the flagged count from the routed repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flagged
     - Worst
     - Setup after routed repair (ns)
   * - ``k1``
     - Kit Liberty only
     - 20
     - 0.78
     - +0.103
   * - ``k2``
     - Groups cut along macros
     - 3
     - 0.76
     - -0.025
   * - ``k3``
     - ``k2``, double width and spacing on levels 3 to 5
     - 4
     - 0.78
     - -0.126
   * - ``k4``
     - ``k2``, double width, triple spacing
     - 3
     - 0.77
     - +0.101
   * - ``k5``
     - ``k4``'s rule given after global routing
     - 2
     - 0.78
     - -0.102
   * - ``k6``
     - Groups of levels 1 to 3 held within 800 um
     - Stopped in the clock tree stage: the test clock hookup found no
       tree net within 400 um of the pixel clock mux
     - 
     - 
   * - ``k7``
     - One top buffer for each branch
     - 5
     - 0.80
     - +0.030
   * - ``k8``
     - ``k7`` with the larger repair margins
     - 5
     - 0.80
     - +0.125
   * - ``k9``
     - 800 um groups, a repeater halfway on top branches over 700 um,
       larger margins
     - 4
     - 0.76
     - -0.115
   * - ``k10``
     - ``k9``, test clock reach 600 um
     - 4
     - 0.77
     - +0.037
   * - ``k11``
     - ``k2`` with the larger margins (committed)
     - 3
     - 0.77
     - +0.169
   * - ``k12``
     - ``k11``, clock tree stage margin 0.45 ns
     - 2
     - 0.78
     - -0.249

Global routing dropped the non-default rule on 7 (``k3``) and 11 (``k4``)
of the 27 upper nets to ease congestion, the flagged nets among them, and
given after global routing the rule lengthened the root net from 3,450 to
4,995 um. A net of its own for each top branch, or a repeater halfway,
left two-pin nets of 900 to 2,000 um, which the estimate flagged at up to
0.80. The estimate changed little with the driver and grew with the wire
that one driver holds. Setup after the routed repair varied by 0.4 ns
between trials of like settings, so those figures rank nothing.

The committed flow keeps three flagged nets, all upper branches of the
core tree (``make reset-crosstalk`` on the final layout):

.. code-block:: text

   net                          figure driver          loads  wire (um)     HPWL       pF
   core_reset_net_5_0             0.77 sg13g2_buf_16       5       4614     2531    0.843
   core_reset_net_3_2             0.64 sg13g2_buf_16       8       1670     1537    0.322
   core_reset_net_3_17            0.63 sg13g2_buf_16       7       1451     1284    0.298
   reset crosstalk: failed, 3 flagged nets, the worst core_reset_net_5_0 at 0.77 of the supply

``core_reset_net_5_0`` is the root net. It runs from the buffer beside the
reset mux at (1031, 1183) um to the five level-4 buffers at (1905, 820),
(1284, 1470), (2092, 1538), (1540, 2026) and (1634, 2294) um, so it spans
most of the core. ``core_reset_net_3_2`` drives eight level-2 buffers from
x 899 to 2,313 um near the top edge of the column-record rows (y 903 to
1,024 um), and ``core_reset_net_3_17`` seven from x 1,092 to 2,365 um in
the channel between the history RAM rows (y 2,287 to 2,302 um). Every flagged net is already driven
by ``sg13g2_buf_16``. The own check ``own-reset-crosstalk`` fails on them
and stays in the own checks as a listed miss.

The trees, from ``make reset-report`` on the final layout of commit ed4f491
in ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10, slow
     - r10, fast
     - r11, slow
     - r11, fast
   * - Core tree: buffers, depth
     - 1,185, 5
     - 
     - 1,191, 5
     - 
   * - Core insertion delay from the mux (ns)
     - 1.155 to 2.794
     - 0.484 to 1.219
     - 1.488 to 2.627
     - 0.743 to 1.358
   * - Core slowest edge at a sink (ns)
     - 1.534
     - 
     - 0.514
     - 0.203
   * - Core recovery / removal slack (ns)
     - +4.256 / +1.192
     - +6.681 / +0.426
     - +4.531 / +1.794
     - +6.493 / +0.751
   * - Pixel tree: buffers, depth
     - 73, 3
     - 
     - 76, 4
     - 
   * - Pixel insertion delay (ns)
     - 0.699 to 1.012
     - 0.292 to 0.433
     - 0.815 to 1.199
     - 0.337 to 0.487
   * - Pixel recovery / removal slack (ns)
     - +7.813 / +1.363
     - +8.941 / +0.521
     - +7.578 / +1.466
     - +8.872 / +0.540

The pixel tree is one level deeper, since a macro divides its sinks and
its top level splits in two. Both trees stay within 6 levels and 8 loads a net, with
no buffer that is not their own.

Scan order
----------

The first whole sign-off run on the committed layout of trial ``k11``
(commit 1fcbc0e, sign-off run ``full2``) failed ``crossings`` alone, besides
the open mutant bar:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 78 s
           fail reset/rst_n: rst_n to u_core.u_clk_rst.u_core_rst_sync.stage1: stage 1 of 2 (u_core.u_clk_rst.u_core_rst_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_core.u_clk_rst.u_core_rst_sync.q, u_scan_lockup_0_3

The stitcher orders each chain by clock branch, and in the new placement
the branch of the free ``clk`` ended on the core reset synchronizer's first
stage, so the lockup latch to the next branch took that stage's output as
data. Taking the stage off the branch's end in the stitcher moved the whole
placement, and the routed repair of that trial ended at -0.002 ns with the
fill, which the own check ``own-fill-timing`` would fail. The routed repair
of the final stage now runs ``flow/scan_eco.tcl`` instead: each first stage
that feeds a lockup latch trades places in its chain with the flop before
it, and the three scan nets that change are routed again with the repair's
cells. Everything up to that repair is the layout of ``k11``.

Mutant proofs
-------------

``make mutant-proofs`` (commits 15f486a and 014acd6, described in
``doc/mutant_proofs.rst``) ran its 13 jobs in 68 s with ``-j2``:

.. code-block:: text

   m14              m14               u_core: u_clk_rst, u_fe_decode, u_cal, u_log    none                          equal   equal   k-induction, k = 2                 46
   m14_control      m14_control       u_core: u_clk_rst, u_fe_decode, u_cal, u_log    none                          differ  differ  counterexample at step 4           5
   m21              m21               u_core.u_log                                    no log beat in a clear cycle  equal   equal   k-induction, k = 2                 3
   m21_free         m21               u_core.u_log                                    none                          differ  differ  counterexample at step 6           1
   m21_control      m21_control       u_core.u_log                                    no log beat in a clear cycle  differ  differ  counterexample at step 2           1
   m21_env          original          u_core: pixel side, u_fifo, u_fe_decode, u_cal  none                          holds   holds   unbounded (PDR)                    3
   m21_env_control  core_ready_early  u_core: pixel side, u_fifo, u_fe_decode, u_cal  none                          fails   fails   counterexample at step 26          4
   e10_func         m10               bwp_chip                                        test_mode = 0, scan_en = 0    equal   equal   certificate checked, mode replace  25
   e10_shift        m10               bwp_chip                                        test_mode = 1, scan_en = 1    equal   equal   certificate checked, mode replace  22
   e10_hold         m10               bwp_chip                                        scan_en = 0                   differ  differ  difference with trace              9
   e20_func         m20               u_core.u_clk_rst                                test_mode = 0, scan_en = 0    equal   equal   certificate checked, mode replace  0
   e20_hold         m20               u_core.u_clk_rst                                scan_en = 0                   equal   equal   certificate checked, mode replace  0
   e20_shift        m20               u_core.u_clk_rst                                test_mode = 1, scan_en = 1    differ  differ  difference with trace              0
   mutants: 13 passed, 0 failed

The columns are job, mutant, unit, constraints, result, expected result,
proof and seconds (the tool column is left out here). With a time limit of
5 s a job, the target failed with three jobs undecided. The sign-off
command's own mutant run at 1.6d (run ``mut6``) left the same six
survivors, so the pending row stays, and names this stand-in.

Verdicts
--------

Sign-off run ``full2``, the whole run on the layout of commit 1fcbc0e in the
working copy, 72 minutes on 8 threads:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        10 of 10 items passed, 17 s
   PASS  structure    7 of 7 items passed, 35 s
   FAIL  crossings    9 of 10 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  placement    3 of 3 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  grid         11 of 11 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 170 s
   PASS  electrical   19 of 19 items passed, 171 s
   PASS  corners      12 of 12 items passed, 174 s
   PASS  slack        39 of 39 items passed, 174 s
   PASS  clocks       13 of 13 items passed, 326 s
   PASS  constrained  19 of 19 items passed, 326 s
   PASS  sdc          23 of 23 items passed, 326 s
   PASS  exceptions   3 of 3 items passed, 326 s
   PASS  macros       19 of 19 items passed, 610 s
   PASS  gatesim      12 of 12 items passed, 611 s
   PASS  power        4 of 4 items passed, 640 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  rtl          7 of 7 items passed, 736 s
   PASS  ir           2 of 2 items passed, 844 s
   OPEN  mutants      1 of 2 items passed, 881 s
   PASS  lvs          27 of 27 items passed, 1981 s
   PASS  drc          3 of 3 items passed, 4255 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL bwp_chip (not signed off): 28 passed; failed: crossings; open: mutants; not applicable: frozen, rebuilt, levels, faults

``crossings`` failed as described under Scan order. On the layout of
commit ed4f491, with the scan order fix, sign-off run ``record7`` (with
``--record``) passed ``crossings`` and every timing and power check:

.. code-block:: text

   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        10 of 10 items passed, 15 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  crossings    10 of 10 items passed, 44 s
   PASS  slack        39 of 39 items passed, 178 s
   PASS  routing      6 of 6 items passed, 325 s
   PASS  constrained  19 of 19 items passed, 340 s
   PASS  exceptions   3 of 3 items passed, 340 s
   PASS  sdc          23 of 23 items passed, 340 s
   PASS  power        4 of 4 items passed, 364 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL bwp_chip (not signed off): 11 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, rebuilt, levels, faults

Clean run
---------

``make signoff`` in a fresh clone of the release commit dc0961b, with an
empty build folder, rebuilt the same final DEF as the working copy, byte
for byte (SHA-256 ``7bf46b3924069d7a``; ``7_route.def`` ``b2dd2372ddf4ed98``),
and its routed repair moved the same one stage off its lockup latch. The
stages took 18 minutes and the sign-off run (``clean5``) 69:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        10 of 10 items passed, 21 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  crossings    10 of 10 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        39 of 39 items passed, 120 s
   PASS  corners      12 of 12 items passed, 127 s
   PASS  grid         11 of 11 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  clocks       13 of 13 items passed, 345 s
   PASS  constrained  19 of 19 items passed, 347 s
   PASS  sdc          23 of 23 items passed, 349 s
   PASS  exceptions   3 of 3 items passed, 350 s
   PASS  gatesim      12 of 12 items passed, 561 s
   PASS  macros       19 of 19 items passed, 586 s
   PASS  power        4 of 4 items passed, 586 s
   PASS  routing      6 of 6 items passed, 622 s
   PASS  ir           2 of 2 items passed, 712 s
   PASS  rtl          7 of 7 items passed, 722 s
   OPEN  mutants      1 of 2 items passed, 809 s
   PASS  lvs          27 of 27 items passed, 1890 s
   PASS  drc          3 of 3 items passed, 4173 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN bwp_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Its timing reports give the same worst slack of every class as
``record7``, and its IR drop and LVS figures equal ``full2``'s. Of its 100
figures, 15 differ from those of ``full2`` by under 0.6% (clock arrivals,
skews, clock slew and wire capacitance, after the three scan nets were
routed again), and one is the RTL simulation's time.

The own checks of the same run passed 13 of 14 and failed
``own-reset-crosstalk``, so the make target ended with status 2. The whole
target took 102 minutes on 8 threads.

.. code-block:: text

   utilization: passed, 51.56% of the core (cells and macros, no filler or decap), target 52%, band 50% to 54%
   clock gating: passed, 93.7% of 8782 flip-flops behind clock gates, at least 90%
   topmetal2: 0 spaces under 5 um
   topmetal2: 30 wide-line pairs within 50 um, closest 5.000 um at (1459.7, 2587.7) um
   topmetal2: GDS: 324 wide-line pairs within 50 um, closest 5.000 um at (232.5, 1694.9) um
   spares: passed, farthest point (346, 2574) um is 186.7 um from a spare group, limit 200 um
   fill timing: reading the final and final_fill reports in build/flow/reports
   fill timing: func slow setup WNS +0.162 ns with fill, +0.273 ns without (-0.111)
   fill timing: func slow hold WNS +0.416 ns with fill, +0.396 ns without (+0.020)
   fill timing: shift slow setup WNS +3.834 ns with fill, +4.033 ns without (-0.199)
   fill timing: shift slow hold WNS +0.416 ns with fill, +0.396 ns without (+0.020)
   fill timing: func fast setup WNS +2.581 ns with fill, +2.579 ns without (+0.002)
   fill timing: func fast hold WNS +0.065 ns with fill, +0.091 ns without (-0.026)
   fill timing: shift fast setup WNS +6.255 ns with fill, +6.371 ns without (-0.116)
   fill timing: shift fast hold WNS +0.065 ns with fill, +0.091 ns without (-0.026)
   fill timing: passed, no negative setup or hold slack with the metal fill in either mode at slow and fast
   scan: passed, 256 bits through each of 4 chains of 2195, 2196, 2195, 2196 flops
   idle power: passed, idle standard-cell power is 7.3% of the workload's, at most 15%
   pin list: passed, doc/pin_list.csv matches build/flow/final.def for all 78 pads
   reset trees: passed, at most 6 buffers deep and 8 loads a net, no foreign buffer, no negative recovery or removal slack
   reset crosstalk: failed, 3 flagged nets, the worst core_reset_net_5_0 at 0.77 of the supply
   mutants: 13 passed, 0 failed
   own checks: 13 passed, 1 failed: own-reset-crosstalk

At 1.25 times the workload's power the static drop scales to 1.110% on
``VDD`` and 0.818% on ``VSS``, against 2%.

Commit af312bd, after the records of this run, moves the name test for a
synchronizer's first stage into ``flow/config.tcl``, which the stitcher and
the scan order fix now share. Rebuilt in the working copy from the
floorplan on, the placed, routed and final DEFs are the same, byte for
byte, and CI passes; ``make signoff`` was not rerun from a clean checkout
of it.

Release bars
------------

``signoff run --release`` on the working copy's build of dc0961b, whose
final DEF is the clean run's (run ``release2``, 34 minutes on 6 threads),
ends with SIGNOFF FAIL on the mutant bar alone, since nothing may stay open
at a release:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1463 s
   PASS  drc          3 of 3 items passed, 1669 s
   PASS  lvs          27 of 27 items passed, 2002 s
   SIGNOFF FAIL bwp_chip (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- The mutant bar, as in r10. The own proofs decide the four undecided
  survivors and stand beside the pending row, which stays.
- ``own-reset-crosstalk`` fails on three upper nets of the core reset tree.
- ``crossings`` failed on the layout of 1fcbc0e (``full2``); the layout of
  ed4f491 passes it (``record7`` and ``clean5``).
- Sign-off's timing has no fill (run r08); ``own-fill-timing`` stands in.
- The trials ``k1`` to ``k12`` were judged on the flow's own reports and
  the routed repair's estimate. Only ``k11``, the committed flow, had a
  sign-off timing run (``t_k11``).
- The stricter antenna deck of the sign-off notes was not run on this GDS.
