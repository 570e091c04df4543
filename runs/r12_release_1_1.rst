Release 1.1: the alarm held 16 cycles, as a metal-only ECO
=========================================================

Run r12 is ``make signoff`` from a fresh clone of commit dae3fb7 with an
empty build folder (sign-off run ``clean7``). The target rebuilt the routed
layout of release 1.0.1 from its committed files, applied the ECO of
release 1.1 to it, streamed the sealed and filled GDS, and ran the sign-off
configuration of release 1.1 (``signoff/bwp_chip_eco.toml``) and the own
checks on the ECO's layout. The rebuilt 1.0.1 DEF has the SHA-256
``7bf46b3924069d7a``, that of the release 1.0.1 record (run r11). Figures
below come from that run unless a line names another.

Function and tests
------------------

Release 1.1 holds ``alarm`` high until 16 cycles after the FIFO read of the
last pair that completes a thin window, where 1.0.1 held it for eight. The
interface specification (Thin-spot alarm) states both. The frozen RTL and
tests stay as they are. ``eco/alarm_hold/tests.patch`` gives the model the
hold as a constant, writes it into every case's ``meta.hex`` and has both
benches take it from there. ``eco/alarm_hold/rtl.patch`` widens the output
formatter's stretch counter to five bits and loads it with 16. ``make
eco-sources`` applies both to a copy in ``build/eco/src/``.

The patched tests were run once on the 1.0.1 RTL, and fail there. The core
alarm bench gave ``BENCH FAIL`` with 86 errors, such as:

.. code-block:: text

   ERROR at 67322.610 ns: alarm 0, expected 1 with L = 19 (last listed read 27 cycles before)

The sign-off bench failed three of its six runs on the short pulses:

.. code-block:: text

   FAIL  bench        7 of 10 items passed, 15 s
           fail run/test=workload,cases=cases: BENCH FAIL (62 errors), ...
           fail run/test=labels,cases=cases: BENCH FAIL (584 errors), ...
           fail run/test=config,cases=cases: BENCH FAIL (11 errors), ...
   ERROR at 74785.880 ns: alarm pulse of 12 clk cycles

On the patched RTL every run passes: the sign-off bench (10 of 10), the
gate-level runs on both netlists (12 of 12), coverage (3 of 3), the model
tests and the cases against their generator (``make eco-model-tests
eco-cases-current``), and the alarm latency bench (``make eco-alarm-test``,
latency 19 cycles, within the bound of 24).

The change in gates
-------------------

In the 1.0.1 netlist the counter's four flops sit behind an inferred clock
gate whose enable is ``thin | count != 0``, and their next-state logic
already counts the low bits down through zero. With ``z`` the low four
bits at zero and ``s4`` the new bit, the ECO needs:

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Spare cell
   * - ``stretch[4]``
     - flop, reset by the core reset, clocked by the output unit's gate
     - ``spare_56_flop``
   * - Bit 3 loads 0: ``!thin & ((s3 & s[2:0] != 0) | z)``
     - NOR of the old bit-3 term and ``thin``
     - ``spare_56_nor_0``
   * - ``!z`` beside the counter
     - inverter of ``z``
     - ``spare_56_inv_1``
   * - ``idle = z & !s4``
     - NOR of ``!z`` and ``s4``
     - ``spare_56_nor_1``
   * - ``any = !z | s4``, to the alarm register and the unit's busy term
     - inverter of ``idle``
     - ``spare_56_inv_0``
   * - ``!(s4 & !z)``
     - NAND of ``s4`` and ``!z``
     - ``spare_56_nand_0``
   * - Bit 4: ``thin | (s4 & !z)``
     - NAND of ``!thin`` and the above
     - ``spare_56_nand_1``

The clock gate's enable keeps its NAND, whose input moves from ``z`` to
``idle``, so it reads ``thin | any``. The old bit-3 NAND and the old
inverter of ``z`` are left with open outputs. Because the flop is clocked
ahead of the counter's finer gate, its next state must equal its value
whenever that gate would be closed; it does, since ``s4`` is then 0 and so
is ``thin | (s4 & !z)``.

``flow/eco_netlist.tcl`` applies the same change to the synthesized
netlist with new cells of the spares' names, for sign-off's ``equiv`` and
``rtl`` checks. The equivalence checker proves both netlists equal to the
patched RTL (``make eco-equiv-netlist``, ``make eco-equiv``), with clock
gates as enables. The routed netlist of release 1.0.1 fails the same job
(run once): ``Verdict: NOT-EQUIVALENT (exit 1)``, with two of the counter's
gates as suspects.

Spare cells
-----------

The first trial took group ``spare_73``, 50 um from the counter. Its
sign-off run ``full1``, stopped during DRC, had passed every check that it
reached but the mutant bar, with ``func`` setup +0.268 ns at slow. With that group used, the groups left unused reached every core
point only within 245.2 um, over the limit of 200 um, since no other group
lies within 200 um of the point at (1475, 1466) um. Of the groups whose
loss keeps the reach, ``spare_56`` (centre (1602.6, 1881.6) um, on the top
edge of the labeler's macro row, which grid groups also cover) is the
nearest to the counter, at 388 um. The ECO takes its flop and six gates and
leaves its two buffers tied low:

.. code-block:: text

   spares: 1 groups with a used cell left out (spare_56), per build/views_eco/bwp_chip.spares.csv
   spares: passed, farthest point (346, 2574) um is 186.7 um from a spare group, limit 200 um

The flop keeps its branch of the spare clock tree
(``clknet_leaf_32_spare_clock15802``, from the output unit's clock gate).
Every leaf of the core reset tree near the counter already drives eight
loads, the fanout limit, so the flop takes its reset from the nearest net
of the tree with room, at any level:

.. code-block:: text

   ECO: spare_56_flop takes its reset from core_reset_net_2_71, 7 loads before, nearest pin 27.8 um away

The flop is a plain flop and stays off the scan chains: 8,782 flops were
on the four chains before and are after, and the 108 spare flops were
outside them before, of which one (``stretch[4]``) now holds state. Scan
can neither set nor read that one flop of 8,783, so stuck-at faults on the
ECO's seven cells are tested only through the functional paths that reach
scanned flops (``stretch[3]``, the clock gate's enable, the alarm
register and the unit's enable register).

Routing
-------

``flow/eco.tcl`` removes the wires of the 14 nets whose pins change and
routes them incrementally: 0 router and 0 antenna violations, in 4 s. It
stops if any cell was added, removed, moved, turned or given another
master. The nets, by layer (``make eco-nets``):

.. include:: eco_nets.rst

The nets to the output unit run 450 to 785 um, up from 7 to 442 um, since
the group stands 388 um from the counter. ``_10552_`` keeps its old branch
to the open inverter beside the alarm register.

Base layers and placement
-------------------------

``own-base-layers`` compares the 1.0.1 and 1.1 GDS files by an XOR of every
layer below Metal1, and the DEF components:

.. code-block:: text

   base layers: XOR of 18 layers, 4 threads, 250 um tiles
   base layers: PASS, 18 layers and 242609 components match

The check failed once, as it must, on a copy of the 1.0.1 layout with one
``sg13g2_nand2_1`` moved by one site: ``base layers: FAIL, 4 of 18 layers
differ (1/0, 5/0, 6/0, 14/0), components 0 added, 0 removed, 1 changed``.
Sign-off's ``frozen`` check (start ``build/flow/final.def``; ports, clock
tree, placement, base layers, pins, pin order and outline held, and the
wires of TopVia1 to TopMetal2) passes 11 of 11, and the goals of no cell
added, removed, resized or moved hold.

Timing
------

Sign-off's worst slack of each class, before (release 1.0.1, run r11,
sign-off run ``clean5``) and after (run r12, ``clean7``), in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0.1
     - 1.1
   * - ``func`` setup, slow / typical / fast
     - +0.273 / +1.799 / +2.579
     - +0.273 / +1.799 / +2.579
   * - ``func`` hold, fast / typical / slow
     - +0.091 / +0.235 / +0.396
     - +0.091 / +0.235 / +0.396
   * - Recovery, slow; removal, fast
     - +4.533; +0.539
     - +4.532; +0.539
   * - ``shift`` setup, slow; hold, fast
     - +4.033; +0.091
     - +4.033; +0.091
   * - ``alarm`` output, setup and hold at slow / typical / fast
     - +2.769 and +7.319 / +6.281 and +4.234 / +8.121 and +2.732
     - the same

With the GDS's metal fill extracted as grounded wires (``own-fill-timing``),
``func`` setup is +0.162 ns at slow and hold +0.065 ns at fast, as in 1.0.1.

Every path through a pin that the ECO connected, at each corner
(``make eco-paths``, the flow's extraction of the ECO's DEF; worst of all
such paths):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
   * - slow
     - +3.070 (``stretch[1]`` to the output unit's enable register)
     - +0.472 (``stretch[4]`` to itself)
     - +5.182 (recovery at ``spare_56_flop``)
   * - typical
     - +5.181
     - +0.271
     - +6.305
   * - fast
     - +6.366
     - +0.162
     - +6.962

Clock arrival at the ECO's flop against the registers it talks to, at slow
(fast in brackets), in ns: the flop 3.045 (1.347), the counter's flops
-0.145 (-0.069), the counter's clock gate -0.463 (-0.201), the alarm
register and the output unit's enable register -0.193 (-0.133), the window
unit's thin flags -0.076 (-0.068). The spare tree reaches the flop a little
after the counter, which its hold of +0.162 ns at fast covers.

Sign-off
--------

The first clean run (commit c178c4c, sign-off run ``clean6``) failed one
goal of the ECO's own: ``fail cells_removed: 1 (at most 0)``. The ECO had
left the group's first tie cell, whose eight loads it took, with its output
open, so the routed netlist held ``sg13g2_tielo spare_56_tie_0 ();`` with
no pin connected, and sign-off counted that cell as removed, while its
``frozen`` check found 0 changes in placement and base layers. Commit
dae3fb7 keeps the tie cell's output net (it drives nothing now), and
``--only frozen,goals`` on the working copy then gave ``cells_removed`` 0.
Every other check of ``clean6`` passed but the mutant bar, with the figures
of this record.

Sign-off run ``clean7`` of commit dae3fb7 (the ECO's layout, DEF SHA-256
``ced0e0689c0a1713``):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  frozen       11 of 11 items passed, 303 s
   PASS  rtl          7 of 7 items passed, 809 s
   OPEN  mutants      1 of 2 items passed, 817 s
   PASS  lvs          27 of 27 items passed, 2307 s
   PASS  drc          3 of 3 items passed, 4910 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN bwp_chip_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

DRC ran the kit's 863 rules with the density rules and found nothing, and
LVS compared 242,609 instances, 59,063 nets and 62 ports. Static IR drop is
``VDD`` 0.888% (10.7 mV) and ``VSS`` 0.654% (7.85 mV) at 108.3 mW, and
coverage 99.3% of lines and 98.4% of branches, as in release 1.0.1. The
mutant run on the patched RTL gives the same 24 of 30 and the same six
survivors, none in the output formatter, and the own proofs decide the
four undecided ones on the patched RTL (13 jobs, all as expected).

The own checks of the same run passed 14 of 16. ``own-reset-crosstalk``
failed on the same three reset nets as in release 1.0.1 (the root net at
0.77 of the supply). ``own-idle-power`` failed because its output folder
already held a report from a sign-off run that had been stopped while the
build folder was set up again, and the command refuses such a folder
(``SIGNOFF ERROR: ... holds files that signoff did not write``). Run again
in a fresh folder of the same build (``OWN_DIR=build/own_checks_eco_rerun``),
it passes: idle standard-cell power 7.3% (3.93 mW against 53.95 mW). The other fourteen, ``own-eco-equiv`` and
``own-base-layers`` included, passed in the clean run.

Tried and dropped
-----------------

The ECO's incremental route could also take the three reset nets that the
crosstalk estimate flags. With a non-default rule of triple spacing on
Metal2 to Metal5 (trial ``x1``, on group ``spare_73``), they routed clean,
but the estimate barely moved: ``core_reset_net_5_0`` 0.76 (was 0.77),
``core_reset_net_3_2`` 0.65 (0.64), ``core_reset_net_3_17`` 0.64 (0.63). The
rule is not in the ECO.

Not run or open
---------------

* ``signoff run --release`` was not run on release 1.1. It fails on the
  mutant bar alone for release 1.0.1 (run release2), and the mutant result
  of 1.1 is the same.
* ``own-reset-crosstalk`` still fails on the same three nets as in 1.0.1.
* The stricter antenna deck was not run on the 1.1 GDS.
* The commits after dae3fb7 change only documents, records and targets
  outside ``make signoff`` (``make eco-nets`` with its script's table
  format).
