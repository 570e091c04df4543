Repair against the metal fill, and sign-off from a clean checkout
=================================================================

The metal fill is drawn into the GDS only, so the layout of run r04 had
been timed without it. Read back as grounded wires and extracted with the
routed layout, the fill took ``func`` setup at the slow corner from +0.116
to -0.296 ns in the flow's reports (an ``and4_2`` in the column update
drives a net that the fill took from 0.41 to 0.52 pF). The flow now streams
a filled GDS of the detailed route and repairs the routed wires on an
extraction that holds its fill, and it times the final layout the same way
(stage ``final_fill``, checked by ``own-fill-timing``).

``make signoff`` then ran from a fresh clone of commit eb2f97c, with an empty
build folder: synthesis, every layout stage, both GDS streams, the fill
extractions, the hand-off views, the whole sign-off run in both modes at
every corner (run ``clean1``) and the project's own checks.

Synthesis
---------

The frozen RTL synthesizes to 42,245 cells, 40,902 of them logic cells
without buffers and ties. Run r03 quotes 41,129 from an earlier synthesis.

.. code-block:: text

   synth: 42245 cells, 40902 logic cells without buffers and ties, 1251 buffers, 78 pads, 12 macros
   synth: 8782 flops, 8233 behind a clock gate (93.7%), 1248 clock gates

Layout
------

.. code-block:: text

   Global route (first): setup -1.446 ns, TNS -11.475 ns, hold 0.007 ns
   Global route (round 2): setup 0.151 ns, TNS 0.000 ns, hold 0.150 ns
   Detailed route: 0 router violations
   Routed: setup -0.341 ns, hold 0.090 ns
   Repaired: setup 0.014 ns, hold 0.136 ns on the routed wires and estimates of the new ones
   Final: 0 router violations, 0 antenna violations, 57034 cells of 1041397 um2 without fill, 51.3% of the core with the macros

``Routed`` and ``Repaired`` read the extraction with the fill of the
detailed route's GDS, at both corners in both modes in one session. The
repair changed few cells: the final layout has 57,034 cells against
57,045 in r04.

Timing after fill
-----------------

The flow's reports, one corner and one mode a session, on its own
extraction with the capacitance scaled for the corner (1.12 at slow, 0.88
at fast). These read about 0.25 ns more pessimistic in setup at slow than
sign-off's.

.. code-block:: text

   fill timing: func slow setup WNS +0.182 ns with fill, +0.252 ns without (-0.070)
   fill timing: func slow hold WNS +0.356 ns with fill, +0.370 ns without (-0.014)
   fill timing: shift slow setup WNS +2.047 ns with fill, +2.152 ns without (-0.105)
   fill timing: shift slow hold WNS +0.356 ns with fill, +0.370 ns without (-0.014)
   fill timing: func fast setup WNS +2.467 ns with fill, +2.544 ns without (-0.077)
   fill timing: func fast hold WNS +0.136 ns with fill, +0.123 ns without (+0.013)
   fill timing: shift fast setup WNS +5.719 ns with fill, +5.757 ns without (-0.038)
   fill timing: shift fast hold WNS +0.136 ns with fill, +0.123 ns without (+0.013)
   fill timing: passed, no negative setup or hold slack with the metal fill in either mode at slow and fast

Grounded fill takes more capacitance than the chip's floating fill, so
these figures bound the fill's effect from above. The sign-off command's
timing reads the DEF, which holds no fill.

Sign-off timing
---------------

Run ``clean1``, on the sign-off command's own extraction of the final DEF
(slow corner with maximum RC, fast corner with minimum RC):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``
     - slow
     - +0.507
     - +0.396
   * - ``func``
     - typical
     - +1.853
     - +0.241
   * - ``func``
     - fast
     - +2.565
     - +0.140
   * - ``shift``
     - slow
     - +2.197 (recovery)
     - +0.396
   * - ``shift``
     - typical
     - +4.523 (recovery)
     - +0.242
   * - ``shift``
     - fast
     - +5.783 (recovery)
     - +0.140

In ``shift`` the worst setup-type check at slow is the recovery of the
column update's history registers from the reset bypass; register setup
there has +8.20 ns. Worst paths:

.. code-block:: text

   setup, func, slow      +0.507  u_core.u_col.stage2_leaving_select[7] -> u_core.u_col.out_data[52]
   hold, func, fast       +0.140  u_core.u_col.out_data[82] -> u_core.u_col.u_colrec_ram2.u_mem/B_DIN[28]
   recovery, shift, slow  +2.197  u_core.u_clk_rst.u_core_rst_sync.q -> u_core.u_col.hist_captured[3][61]/RESET_B

Setup at slow gained 0.16 ns over r04 (+0.350). The repair on the
fill-aware extraction took on the column-update paths to ``out_data[92]``
to ``out_data[107]``, which had been the worst, and the worst endpoint is
now ``out_data[52]``.

Verdicts
--------

Verdict lines of run ``clean1``, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        9 of 9 items passed, 16 s
   PASS  coverage     3 of 3 items passed, 19 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 80 s
   PASS  crossings    10 of 10 items passed, 81 s
   PASS  grid         11 of 11 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 133 s
   PASS  electrical   19 of 19 items passed, 135 s
   PASS  slack        39 of 39 items passed, 139 s
   PASS  corners      12 of 12 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  constrained  19 of 19 items passed, 221 s
   PASS  clocks       13 of 13 items passed, 221 s
   PASS  sdc          23 of 23 items passed, 222 s
   PASS  exceptions   3 of 3 items passed, 222 s
   PASS  power        4 of 4 items passed, 595 s
   PASS  gatesim      10 of 10 items passed, 612 s
   PASS  macros       19 of 19 items passed, 640 s
   PASS  routing      6 of 6 items passed, 685 s
   PASS  ir           2 of 2 items passed, 745 s
   OPEN  mutants      1 of 2 items passed, 757 s
   PASS  rtl          7 of 7 items passed, 1070 s
   PASS  lvs          27 of 27 items passed, 1900 s
   PASS  drc          3 of 3 items passed, 4332 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       9 of 10 items passed, 0 s
   SIGNOFF FAIL bwp_chip (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

DRC ran the kit's main, extra and density rules on the final GDS in
4,332 s and found nothing; 943 markers where a bond pad meets its I/O cell
lie inside black boxes and are not counted. The fill of run r04's GDS had
already passed the density rules in run ``drc2``. LVS passed in 1,900 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4332 s
        note: not counted: 943 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   OPEN  mutants      1 of 2 items passed, 757 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 1070 s
        note: not a full proof: 248 of 29533 compare points rest on 20000 random cycles
   FAIL  record       9 of 10 items passed, 0 s
        fail listed: 12 figures are not in runs/signoff.csv (--record writes them): bench_cycles, bench_idle_end_ns, bench_idle_start_ns, bench_line_cycles, bench_lines_end_ns and 7 more

A stricter reading of the kit's antenna deck, in which a diode counts only
on the gate's own net and not through a higher metal, was also run on the
final GDS, by hand and outside ``make`` (41 minutes). It found no marker.

The verdict was FAIL through the record alone: ``runs/signoff.csv`` held
only the eight figures recorded from r04 in run ``record1``, and a whole run
also compares the bench and synthesis figures. The figures that it did
compare lay within their bands. They were then recorded from this layout
(runs ``record2`` to ``record4``, ``--record --only``). The mutant figure
of this run is the bench's at eb2f97c; the bench of commit 8debaaa catches
24 of 30 (run ``mut4``).

The make target ended with status 2, as the sign-off verdict was FAIL; it
ran the own checks all the same. The whole target took 100 minutes on 8
threads, of which 72 were the sign-off run.

Own checks
----------

.. code-block:: text

   Plan check passed
   utilization: passed, 51.30% of the core (cells and macros, no filler or decap), target 52%, band 50% to 54%
   clock gating: passed, 93.7% of 8782 flip-flops behind clock gates, at least 90%
   topmetal2: passed, TopMetal2 spacing of at least 5 um beside lines wider than 5 um over runs above 50 um
   spares: passed, farthest point (346, 2574) um is 186.7 um from a spare group, limit 200 um
   clock slew: passed, no SDC sets set_max_transition -clock_path, so no clock-pin slew limit applies
   fill timing: passed, no negative setup or hold slack with the metal fill in either mode at slow and fast
   reset: passed, out_valid, out_clk, alarm, scan_out known at every falling clk edge from the second on
   scan: passed, 256 bits through each of 4 chains of 2195, 2196, 2195, 2196 flops
   idle power: workload: 107.493 mW in all, macros 49.731, pads 4.597, standard cells 53.165 mW over 168790 ns
   idle power: idle: 8.582 mW in all, macros 0.004, pads 4.212, standard cells 4.366 mW over 30010 ns
   idle power: passed, idle standard-cell power is 8.2% of the workload's, at most 15%
   own checks: 10 passed, 0 failed

Whole run at the final commit
-----------------------------

``make signoff`` ran once more from a fresh clone of commit 6a0c5e7, with
the bench that catches 24 mutants and the completed record file (sign-off
run ``clean2``). Synthesis and every layout stage gave the same final DEF,
byte for byte, so the layout and timing figures above hold for it. The
verdict is open on the mutant bar alone:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        9 of 9 items passed, 16 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  crossings    10 of 10 items passed, 74 s
   PASS  grid         11 of 11 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  electrical   19 of 19 items passed, 151 s
   PASS  slack        39 of 39 items passed, 154 s
   PASS  corners      12 of 12 items passed, 157 s
   PASS  constrained  19 of 19 items passed, 239 s
   PASS  clocks       13 of 13 items passed, 239 s
   PASS  sdc          23 of 23 items passed, 239 s
   PASS  exceptions   3 of 3 items passed, 239 s
   PASS  gatesim      10 of 10 items passed, 458 s
   PASS  macros       19 of 19 items passed, 612 s
   PASS  power        4 of 4 items passed, 643 s
   PASS  routing      6 of 6 items passed, 651 s
   OPEN  mutants      1 of 2 items passed, 752 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  rtl          7 of 7 items passed, 1086 s
   PASS  lvs          27 of 27 items passed, 2035 s
   PASS  drc          3 of 3 items passed, 4665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN bwp_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 752 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The own checks gave the same results as above (``own checks: 10 passed, 0
failed``), and the make target ended with status 0 after 105 minutes.

After run clean2, the extraction with fill moved into ``flow/extract.tcl``
(commit f5bcfd5). Rebuilt in the working tree on the r05 layout, the three
extractions differed from the earlier ones only in their date line, and the
final DEF was the same.
