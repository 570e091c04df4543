Closure: sign-off from a clean checkout of the final layout
===========================================================

Run r10 is ``make signoff`` from a fresh clone of commit 1bbd1e9, with an
empty build folder. Against run r05 it holds these changes: synthesis names
the bits of unpacked arrays over the whole array, so every register pairs
with the RTL by name and the labeler's ``[[retimed]]`` listing is gone; the
placement stage builds the two synchronized resets as planned trees (run
r06); the flow reads the standard-cell timing that sign-off reads; the
bench has a sixth run, ``exhaust``; the plan draws the arrangement that is
built (run r07); and the locked limits hold the outline as a goal. The
final DEF is the same, byte for byte, as the one built in the working copy.

The first clean run, at commit a0a6238 (sign-off run ``clean3``), was
stopped when ``crossings`` failed. The synthesized register that drives the
core-ready crossing now takes the name of the port it drives
(``core_ready`` for ``clear_done``), and the crossing entry still named
``clear_done``. Commit ca40379 names it ``core_ready`` (run ``cross2``
passed), and commit 1bbd1e9 adds the spare map and pictures of the
layout. In the clone of 1bbd1e9 the first ``make signoff`` built
everything but stopped at the sign-off step, whose out folder held files
that a process of the stopped run had written. With that folder removed,
``make signoff`` ran again in the same clone, found every stage up to date
and ran the sign-off (run ``clean4``) and the own checks. The stages took
17 minutes, the sign-off 72 and the own checks 11.

Layout
------

.. code-block:: text

   Reset tree core: 8272 sinks, 1185 buffers (1459 removed), depth 5, buffers by level from the mux 1/3/17/130/1034, loads 3/5-6/7-8/7-8/8
   Reset tree pixel: 506 sinks, 73 buffers (83 removed), depth 3, buffers by level from the mux 1/8/64, loads 8/8/7-8
   Global route (first): 4826 gcell edges over the kept-back share, all with free tracks
   Global route (repaired): setup 0.295 ns, TNS 0.000 ns, hold 0.150 ns
   Routed: setup 0.024 ns, hold 0.050 ns
   Repaired: setup 0.172 ns, hold 0.143 ns on the routed wires and estimates of the new ones
   Final: 0 router violations, 0 antenna violations, 56556 cells of 1034344 um2 without fill, 51.2% of the core with the macros

The units lie where the plan now draws them. Of each unit's placed cells,
the middle 80% span x 1274 to 1920 um and y 386 to 949 um (labeler), x 376
to 792 and y 809 to 1236 (window logic) and x 1190 to 2033 and y 1077 to
1433 (output formatter), from the core's south-west corner, within 100 um
of the extents that run r07 measured on r05.

Verdicts
--------

Verdict lines of sign-off run ``clean4``, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        10 of 10 items passed, 18 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  crossings    10 of 10 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  grid         11 of 11 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  electrical   19 of 19 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  slack        39 of 39 items passed, 237 s
   PASS  corners      12 of 12 items passed, 245 s
   PASS  clocks       13 of 13 items passed, 374 s
   PASS  constrained  19 of 19 items passed, 375 s
   PASS  exceptions   3 of 3 items passed, 375 s
   PASS  sdc          23 of 23 items passed, 375 s
   PASS  gatesim      12 of 12 items passed, 579 s
   PASS  macros       19 of 19 items passed, 677 s
   PASS  routing      6 of 6 items passed, 680 s
   PASS  power        4 of 4 items passed, 688 s
   PASS  rtl          7 of 7 items passed, 794 s
   PASS  ir           2 of 2 items passed, 825 s
   OPEN  mutants      1 of 2 items passed, 911 s
   PASS  lvs          27 of 27 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 4292 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN bwp_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The one open item is the mutant bar, whose pending row starts with
'tool:':

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 911 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 794 s
           note: not a full proof: 216 of 29623 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 4292 s
           note: not counted: 943 markers inside black boxes, where a bond pad meets its I/O cell

The control draw caught 20 of 20. ``rtl`` pairs every register with the
RTL without a ``[[retimed]]`` listing. The 216 compare points that rest on
random runs are results of the calibration, log, column and window units'
multipliers and dividers (``out_data``, ``step_3``, ``stage2_mean_squared``,
``stage3_limit``), none in the labeler.

Worst path of each class
------------------------

.. code-block:: text

   setup, func, slow      +0.279  u_core.u_col.hist_captured[32] -> u_core.u_col.out_data[52]
   hold, func, fast       +0.143  u_core.u_log.base_word[9] -> u_core.u_log.u_log_ram0.u_mem (data input)
   recovery, func, slow   +4.256  u_core.u_clk_rst.u_core_rst_sync.q -> u_core.u_log.sum_4[10]/RESET_B
   removal, func, fast    +0.426  u_core.u_clk_rst.u_core_rst_sync.q -> u_core.u_col.stage2_pair[0]/RESET_B
   recovery, shift, slow  +3.421  rst_n -> u_core.u_log.entry_even[26]/RESET_B
   IR drop, VDD           0.884 %, 10.6 mV at clkbuf_4_8__f__01014_ (1336.56, 1833.81)
   IR drop, VSS           0.643 %, 7.72 mV at rebuffer3550 (1416.12, 2034.02)

Against run clean2
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - clean2 (r05, 6a0c5e7)
     - clean4 (r10, 1bbd1e9)
   * - ``func`` setup, slow (ns)
     - +0.507
     - +0.279
   * - ``func`` hold, fast (ns)
     - +0.140
     - +0.143
   * - ``shift`` worst setup-type check, slow (ns)
     - +2.197 (recovery)
     - +3.421 (recovery)
   * - Core reset tree depth
     - 39 buffers
     - 5 buffers
   * - Placed cells without fill
     - 57,034
     - 56,556
   * - Utilization
     - 51.30%
     - 51.16%
   * - Wire length (m)
     - 5.12
     - 5.47
   * - Power of the workload (mW)
     - 107.5
     - 107.8
   * - Static drop, ``VDD`` / ``VSS``
     - 0.861% / 0.638%
     - 0.884% / 0.643%
   * - Clock skew / latency (ns)
     - 0.777 / 2.506
     - 0.726 / 2.592
   * - Coverage, lines / branches
     - 99.1% / 97.9%
     - 99.3% / 98.4%
   * - Mutants, all / control
     - 24 of 30 / 19 of 20
     - 24 of 30 / 20 of 20
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - Own checks
     - 10 of 10
     - 11 of 11

Setup at slow is 0.23 ns lower because the flow no longer repairs against
the kit's later cell timing, which read about 0.25 ns more delay than
sign-off's (commit b23f94d). With the same libraries the flow's reports
and sign-off's now agree within 2 ps, so the repair stops at its own
margin. Wire length grew 7%; the reset trees' share of it was not
measured.

Own checks
----------

.. code-block:: text

   utilization: passed, 51.16% of the core (cells and macros, no filler or decap), target 52%, band 50% to 54%
   clock gating: passed, 93.7% of 8782 flip-flops behind clock gates, at least 90%
   topmetal2: 0 spaces under 5 um
   topmetal2: 30 wide-line pairs within 50 um, closest 5.000 um at (1459.7, 2587.7) um
   topmetal2: GDS: 324 wide-line pairs within 50 um, closest 5.000 um at (232.5, 1694.9) um
   spares: passed, farthest point (346, 2574) um is 186.7 um from a spare group, limit 200 um
   fill timing: func slow setup WNS +0.167 ns with fill, +0.277 ns without (-0.110)
   fill timing: func fast hold WNS +0.143 ns with fill, +0.143 ns without (+0.000)
   fill timing: shift slow setup WNS +3.007 ns with fill, +3.422 ns without (-0.415)
   idle power: passed, idle standard-cell power is 8.1% of the workload's, at most 15%
   scan: passed, 256 bits through each of 4 chains of 2195, 2196, 2195, 2196 flops
   pin list: passed, doc/pin_list.csv matches build/flow/final.def for all 78 pads
   own checks: 11 passed, 0 failed

At 1.25 times the workload's power the static drop scales to 1.105% on
``VDD`` and 0.804% on ``VSS``, against 2%.

Release bars and views
----------------------

``signoff run --release`` on the same clone (run ``release1``, 33 minutes
on 6 threads) ends with SIGNOFF FAIL on the mutant bar alone, since nothing
may stay open at a release:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 1683 s
   PASS  lvs          27 of 27 items passed, 1999 s
   SIGNOFF FAIL bwp_chip (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``make views-check`` read the views of this layout back against the report
of ``clean4``: the placer read the LEF and the netlist, and the 30 timing
figures of the netlist and the models agree with sign-off's, the models'
output slacks up to 0.20 ns lower.

What failed or went unchecked
-----------------------------

- The mutant bar, as above.
- Sign-off's timing has no fill (run r08); ``own-fill-timing`` stands in.
- The layout tool's repair estimates crosstalk that could move 23 nets of
  the core reset tree by up to 0.76 of the supply (run r06). Sign-off
  checks no crosstalk, and the estimate was not checked otherwise.
- The stricter antenna deck of the sign-off notes, in which a diode counts
  only on the gate's own net, ran by hand and outside ``make`` on the GDS
  that ``clean4`` checked (39 minutes) and found no marker.

Reproduction at the release commit
----------------------------------

``make signoff`` ran once more from a fresh clone of commit 87eb2bd, which
holds this record's figures in the README, the integration notes and the
release note (sign-off run ``rel1``, 92 minutes in all). Synthesis and
every layout stage gave the same final DEF, byte for byte (SHA-256
``ca3a1114c9bfd0c5``), and all 100 figures of its report equal those of
``clean4`` but the time of the RTL simulation. The re-streamed GDS differs
only in the dates of its header. The own checks passed 11 of 11.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 702 s
   PASS  lvs          27 of 27 items passed, 1857 s
   PASS  drc          3 of 3 items passed, 4024 s
   SIGNOFF OPEN bwp_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   own checks: 11 passed, 0 failed

Two later commits change flow scripts without changing what they build:
ee60ab8 moves the reading of the design and wires, which the timing and
reset-tree reports both held, into one script, and 5557964 renames the
reset tree's unbuffering proc, which had shadowed the layout tool's own
``remove_buffers``. Rebuilt in the working copy from placement on, the
final DEF is the same, byte for byte, and every timing, fill and reset
report equals the clean run's. ``make signoff`` was not run from a clean
checkout of them.
