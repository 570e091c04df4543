Release 1.3: power recovery at the same function
================================================

Run r14 builds release 1.3, which takes the function, ports, pads, die,
macro placement and memories of release 1.2 at lower workload power. The
trials below are whole flows from synthesis, each judged by the sign-off
command's power, slack, clocks, constrained, crossings and electrical
checks and split by ``scripts/power_split.py``. The release run is
``make signoff`` from a fresh clone of commit 60d9817 with an empty build
folder (sign-off run ``clean9``), with ``signoff run --release`` on the
same build (sign-off run ``release14``). Its final DEF (SHA-256
``513d1b11fb76315c``) is that of trial ``t5``, on which ``make
reset-glitch`` and ``make antenna-strict`` ran.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Sources
     - Standard cells, mW
     - Total, mW
     - Result
   * - ``t1``
     - Release 1.2's RTL, the spare tree behind its own tied-off gate
     - 51.800
     - 106.132
     - All six checks pass; pads at 4.597 mW, 1.7 uW over 1.2's
   * - ``t2``
     - The release 1.3 RTL without the formatter's gate, leaves aimed at 0.15 ns
     - 45.599
     - 99.925
     - Electrical fails: 7 pins of the test enable tree at 2.834 ns against 2.507 ns at slow
   * - ``t3``
     - ``t2`` with the nets under case analysis repaired with it lifted
     - 45.565
     - 99.892
     - All six checks pass; hold +0.029 ns at fast into a history memory
   * - ``t4``
     - ``t3`` with the formatter's gate and the reset repeaters planned at 250 um
     - 43.348
     - 97.675
     - All six checks pass; ``core_reset_net_repeater_30`` routed to 646 um
   * - ``t5``
     - ``t4`` with reset routes planned round the macros (the release sources)
     - 43.127
     - 97.454
     - All six checks pass; its final DEF is the release build's

Two tree trials ran the tree stage alone on release 1.2's placement. In
``c1`` each inferred gate of at most eight registers drove them itself:
the tree lost 1,237 buffers, but the kit's gate drove its registers at
100 to 150 ps at typical and 325 of 1,242 gates at more than the
sign-off's 150 ps (1.1 ns for gates whose registers lie 500 um apart), so
that change was dropped. In ``c2`` the leaves aimed at 0.15 ns at slow:
the buffers below the inferred gates went from 273 ``sg13g2_buf_4`` and 9
``sg13g2_buf_1`` to 66 and 172, with the largest slew at a register
unchanged.

Power by unit
-------------

The release layout (trial ``t5``, the same final DEF as the release run)
against release 1.2 (sign-off run ``clean8`` of run r13), workload at
typical, mW:

.. list-table::
   :header-rows: 1

   * - Row
     - 1.2
     - 1.3
     - Clock network, 1.2
     - Clock network, 1.3
   * - ``fe``
     - 3.321
     - 2.432
     - 3.830
     - 1.770
   * - ``cal``
     - 2.690
     - 2.714
     - 2.168
     - 2.141
   * - ``log``
     - 3.167
     - 3.225
     - 2.642
     - 2.662
   * - ``col``
     - 12.206
     - 10.777
     - 6.743
     - 5.248
   * - ``win``
     - 10.482
     - 10.203
     - 7.135
     - 7.227
   * - ``ccl``
     - 3.896
     - 1.314
     - 6.437
     - 2.717
   * - ``out``
     - 2.705
     - 2.111
     - 3.440
     - 1.912
   * - Clock tree
     - 11.850
     - 8.739
     - 
     - 
   * - Spare groups
     - 2.542
     - 0.002
     - 2.581
     - 0.002
   * - Standard cells
     - 54.388
     - 43.127
     - 35.475
     - 24.054
   * - Memories
     - 49.734
     - 49.734
     - 
     - 
   * - Pads
     - 4.596
     - 4.593
     - 
     - 

The clock network columns give each row's gates, the tree buffers that
clock it and its registers' clock pins (an estimate), so the clock tree
row is spread over them. By kind, the standard cells take 11.942 mW in
clock buffers and gates (17.157), 19.394 mW in registers (24.833),
11.509 mW in combinational cells (12.136) and 0.281 mW in hold and delay
cells (0.263). The clock network's buffers take 8.742 mW in 3,436 cells
(13.720 mW in 3,347) and its gates 3.200 mW (3.437). In the idle window
the standard cells draw 1.607 mW against 4.004, 0.494 mW of it in the
front end (2.260) and 0.885 mW in the clock tree's ungated trunk (1.518).

Timing
------

Worst slack of each class, release 1.2 (run r13, ``clean8``) against
release 1.3 (run r14, ``clean9``), in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2
     - 1.3
   * - ``func`` setup, slow
     - +0.294
     - +0.373
   * - ``func`` setup, typical
     - +2.494
     - +2.642
   * - ``func`` setup, fast
     - +2.943
     - +3.115
   * - ``func`` hold, fast
     - +0.056
     - +0.079
   * - ``func`` hold, typical
     - +0.130
     - +0.134
   * - ``func`` hold, slow
     - +0.279
     - +0.223
   * - ``shift`` setup, slow
     - +3.760
     - +3.508
   * - ``shift`` hold, fast
     - +0.056
     - +0.079
   * - ``func`` setup with fill, slow
     - +0.177
     - +0.267
   * - ``func`` hold with fill, fast
     - +0.058
     - +0.072
   * - Recovery (reset report, slow)
     - +4.453
     - +4.016
   * - Removal (reset report, fast)
     - +0.422
     - +0.573 core tree, +0.563 pixel tree (run r15, the same layout)
The ``func`` setup path is the one of 1.2, from ``stage2_leaving_select``
to ``out_data`` of the column unit. The ``shift`` setup path runs from
``rst_n`` through the core reset tree to the labeler: with a reach of
250 um the core tree holds 235 repeaters against 145, and the path
through it is longer. The clock tree's latency at slow reads 2.407 ns
against 2.565 ns, ``clock_skew_ns`` 1.179 ns against 0.865 ns and
``port_skew_ns`` 0.494 ns against 0.606 ns (the pixel domain in
``shift``, limit 1.2 ns). The layout holds 2,548 hold and delay cells
against 1,691, which take 0.281 mW against 0.263 mW.

This record first gave +1.534 ns for removal at fast. That is the slow
corner's figure: the make target stopped on the slow corner's reset
report, so the fast one did not run here. Run r15, with the same final
DEF, ran it: +0.573 ns.

Causes and fixes
----------------

- Trial ``t2`` failed the electrical check on the clock gates' test
  enable tree: the layout tool gives no slew to nets that case analysis
  holds constant, and the global-route repair had rebuilt part of that
  tree from ``sg13g2_inv_1`` cells on 2.5 mm of wire. The global-route
  and routed repairs now end with a repair of those nets with the case
  analysis on ``test_mode`` and ``scan_en`` lifted (commit 6ed0085).
- Release 1.2's ``core_reset_net_repeater_65`` ran 572 um against the
  450 um bound. A level buffer had been planned at the centre of its
  loads, inside ``u_colrec_ram3``, so the repeater planned from it stood
  on the macro's far side from its load with the whole edge below it; and
  the ``sg13g2_buf_4`` in the record was that net's load,
  ``core_reset_repeater_64``, which placement's timing repair had sized
  down. In the built layout 83 of the 145 repeaters were below
  ``sg13g2_buf_8``. Level buffers are now legalized before repeaters are
  planned, the repeaters are kept from repair, and ``own-reset-tree``
  fails on an upper net over 450 um or a weaker repeater (commits
  982297d and 632cc52). In trial ``t3`` the router then took
  ``core_reset_net_repeater_6``, planned at about 300 um, round the
  history memories to 463 um, so the planned reach came down to 250 um
  with the bound kept at 450 um (commit 9f11000). In trial ``t4`` the
  router took ``core_reset_net_repeater_30`` round the east end of
  ``u_colrec_ram3`` to 646 um: its repeater stood 250 um below its load as
  the crow flies, on the macro's other side, where no signal wire runs
  upright. Edges that cross a macro upright are now planned through the
  corner of the detour round its nearer end (commit 60d9817), and in
  trial ``t5`` the longest routed upper net is 344 um.
- The mutant proofs' jobs ``m14`` and ``m14_control`` find their lines by
  text and failed on a realigned port list in ``bwp_core``; the list keeps
  its release 1.2 form, with the new line added.
- The power check failed on the idle configuration, which lacked the new
  extra bench (commit 9b86abb).

Function
--------

``make check`` passes on the release 1.3 sources. The sign-off bench runs
10 of 10, coverage reaches 99.3% of lines and 98.5% of branches, and the
mutant run gives the same 24 of 30 with the same six survivors. The
control draw moved where the labeler's flag enables changed the text of a
statement, and drew ``merged_away[20]`` stuck at 0 in the ``merge_into``
logic, which no locked case reaches (they merge away labels 2 to 17 and a
few above). The extra bench ``highlabels`` (``tests/extra_cases``) merges
away every label from 2 to 63 and catches it, for 20 of 20; a release run
does not count extra benches, so there the draw reads 19 of 20 against
the command's bar of 14.

Release run
-----------

``make signoff`` from the fresh clone built the layout of trial ``t5``
(the same final DEF), streamed the sealed and filled GDS and the views,
ran the sign-off command (``clean9``) and the own checks:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 974 s
   OPEN  mutants      1 of 2 items passed, 1318 s
   PASS  lvs          27 of 27 items passed, 2450 s
   PASS  drc          3 of 3 items passed, 5935 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN bwp_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: 13 passed, 1 failed: own-reset-tree

The make target took 135 minutes and ended with status 2, on the own
check ``own-reset-tree``:

.. code-block:: text

   core tree from u_core.u_clk_rst.u_core_rst_mux.u_cell: 8278 sinks (8278 RESET_B), 1428 buffers, 0 of them not the tree's own, depth 22
     release edge from the mux output: min 1.245 ns at u_core.u_out.stage1_pair[0]$_DFFE_PN0P_/RESET_B, max 3.434 ns at u_core.u_col.colrec_captured[56]$_DFF_PN0_/RESET_B
     longest upper net 344 um at core_reset_net_repeater_38, bound 450 um; repeaters below sg13g2_buf_8: 0
   reset trees: FAIL the core tree is 22 buffers deep, more than 20

The nodes at the corners of the detours add repeaters on the way to the
far flops, and the tree is 22 buffers deep against the bound of 20. The
bound stands for the shift bound's slack: it allows a release edge up to
5.66 ns after the mux at slow, and the measured one is 3.434 ns (1.2:
2.986 ns), with ``shift`` setup +3.508 ns and recovery +4.016 ns. The
miss stays open: the bound is derived again, or the tree made shallower,
in a run of its own. Every other own check passes: ``own-power`` (every
target met), ``own-reset-crosstalk`` (no flagged net), ``own-fill-timing``
(``func`` setup +0.267 ns at slow and hold +0.072 ns at fast with the
fill), ``own-spares`` (186.7 um), ``own-scan-flush`` (four chains of
2,197 flops), ``own-clock-gating`` (98.5%), ``own-utilization`` (51.64%),
``own-mutant-proofs`` (13 jobs) and the rest.

DRC ran the kit's 863 rules with the density rules and found nothing, and
LVS compared 241,885 instances, 59,060 nets and 62 ports. Static IR drop
is ``VDD`` 0.827% (9.92 mV) and ``VSS`` 0.602% (7.22 mV) at 97.5 mW
(1.2: 0.910% and 0.735% at 108.7 mW). Coverage is 99.3% of lines and
98.5% of branches, and the chip bench passes on both netlists from four
starts (``gatesim`` 12 of 12).

``signoff run --release`` on the same build (``release14``, 56 minutes on
four cores) ends with SIGNOFF FAIL on the mutant bar alone, since nothing
may stay open at a release; its DRC ran the main and density rules, as
the command does for a release of this size:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2872 s
   PASS  drc          3 of 3 items passed, 3348 s
   SIGNOFF FAIL bwp_chip (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Both runs read ``lock`` as not applicable, since the clone stood where
the locked files cannot be found. ``signoff run --only lock`` on a clone
of the same commit beside them (``lock14``) passes 3 of 3.

``make reset-glitch`` on the longest upper reset net of the release
layout and on the root net (on trial ``t5``'s build):

.. code-block:: text

   core_reset_net_repeater_38 fast   high  core_reset_repeater_37 sg13g2_buf_8      0.031    2.3%      0.000    0.0% pass
   core_reset_net_5_0       fast   high  core_reset_repeater_14 sg13g2_buf_8      0.002    0.1%      0.000    0.0% pass
   reset glitch: passed, 2 nets at slow and fast

The stricter antenna deck (``make antenna-strict``) on the GDS of trial
``t5``'s build, streamed from the same final DEF, found no marker in 55
minutes (``total 0``).

Not run or not met
------------------

- The mutant bar stays open under its 'tool:' row: 24 of 30 caught.
- Timing after fill rests on ``own-fill-timing``.
- ``make antenna-strict`` and ``make reset-glitch`` ran on the build of
  trial ``t5``, whose final DEF is the release build's, not on the release
  build itself. ``make views-check`` was not run on release 1.3's views here (run r15 ran it on
  this build and on its own).
- The trials ran the sign-off command's power, slack, clocks,
  constrained, crossings and electrical checks only.
