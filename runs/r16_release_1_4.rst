Release 1.4: the zone packet rule, the labeler above 16 runs and scan_en
========================================================================

Run r16 builds release 1.4, which mends four faults found against the
interface specification (design review, Release 1.4 findings) and is laid
out again from synthesis. Two of the faults change the chip: the
formatter now sums and divides every block's last line into a bank of
means of its own, and the scan flops take their scan enable from the test
enable cell. The labeler's changes act only above ``MAX_RUNS`` = 16, and
the chip's netlist at 12 runs is byte-identical with and without them. The
release run is ``make signoff`` from a fresh clone of commit 53d67cf with
an empty build folder (sign-off run ``clean12``).

The change
----------

* Formatter (commit 26c573a): a block's last line is summed and divided
  whatever the zone packet state, the means and the visited zones have two
  banks, and the block end decides whether the block gets a packet. Unit
  synthesis goes from 8,577 to 9,850 cells and from 2,773 to 3,323
  registers, nearly all of it the second bank of means. From the FIFO read
  of a block's last pair to the block end is 19 cycles and from there to
  the means 8, as before.
* Labeler (commits 8739e4c, 1ef36c0, 48988a9 and 6cffd1e): the flush back
  end stands for ``MAX_RUNS`` up to 16 in a generate block; above 16 each
  label's partial record is kept in flops and closed records go to a queue
  in the component memory. ``make unit-equiv UNIT=ccl_unit
  UNIT_REF=637a5d9`` proves the unit at 12 runs equal to release 1.3's,
  and the chip netlist synthesized with and without these commits is the
  same file (SHA-256 ``3c7803e715b96a94``).
* Scan (commits aa56717 and 25703bc): ``SCE`` of every swapped flop joins
  the test enable cell's output, the scan enable tree is built and checked
  from that net, and the functional checks hold only ``test_mode``. The
  functional mode gives ``scan_en`` the input delay of the other scan
  inputs (commit edcbe95), which sign-off's ``constrained`` check asked
  for once its case analysis was gone.

Trials
------

The formatter's second bank of means added 550 flops, and the first global
route of the new netlist overflowed at the placement density of 0.6. The
trials below ran the flow to global route, and the last to the end, on
the netlist of the release sources before the ``scan_en`` input delay.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Placement estimate
     - Global route
     - Result
   * - ``d60``
     - Density 0.6, as release 1.3
     - 4,511 edges over the kept-back share by 10,476 tracks (release 1.3: 2,903 by 6,942)
     - Overflow (GRT-0115) round the column unit (1,000 to 1,100 um, 990 to 1,015 um) and between the history macros
     - Stopped before detailed routing
   * - ``d55``
     - Density 0.55
     - 5,329 edges by 12,262 tracks
     - Routed; setup +0.209 ns after the second repair round, -1.184 ns after the third, -0.648 ns repaired
     - Stopped below the -0.05 ns limit
   * - ``pad1``
     - Density 0.6, one site of padding each side
     - 5,444 edges by 13,570 tracks
     - Routed; 1,316 router violations forecast ("crowded: one in ten such dies stayed open"), setup +0.410 ns repaired
     - Not taken on, for the forecast
   * - ``d50``
     - Density 0.5
     - 5,535 edges by 12,091 tracks
     - Routed; 308 router violations forecast, setup +0.215 ns repaired
     - Routed clean; +0.056 ns setup at slow by sign-off, -0.143 ns with fill

On ``d50`` the routed repair read +0.299 ns at slow on its own
extraction, the flow's reports +0.056 ns and the same extraction with the
GDS's fill as grounded wires -0.143 ns, on the column unit's path from
``stage2_leaving_select`` to ``out_data``. Its launch flop sits at the end
of a seven-stage branch and receives the clock 0.6 ns after the capture
flops, and the path reads about 0.3 ns worse than in release 1.3. Commit 57b0383
therefore stops the finish step after the routed repair (stage
``7_2_repair``), streams and extracts that layout with its fill, and adds
a last step that repairs on that extraction. On ``d50``:

.. list-table::
   :header-rows: 1

   * - ECO repair on the extraction with fill
     - Its own figure at slow
     - Reports at slow, without and with fill
   * - Sizing and pin swaps
     - -0.009 ns (18 cells upsized)
     - not run
   * - Sizing, pin swaps and buffers
     - -0.009 ns (no buffer taken)
     - not run
   * - Every move but rebuilt or copied logic (the release setting)
     - +0.033 ns (40 cells resized)
     - +0.127 ns and +0.055 ns

The release sources add the ``scan_en`` input delay, which the repairs
with the case analysis lifted see, so the release layout parts from
``d50`` at the clock tree stage: global route repaired to +0.133 ns, the
routed repair ended at -0.108 ns on its own extraction, and the ECO took
the extraction with fill from -0.080 ns to +0.079 ns.

Release run
-----------

``make signoff`` on commit 53d67cf took 130 minutes and ended with
status 2, on three of the project's own checks:

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 2549 s
   PASS  drc          3 of 3 items passed, 5332 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN bwp_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: 11 passed, 3 failed: own-power own-reset-tree own-reset-crosstalk

Its final DEF (SHA-256 ``bd3e681769a71ae4``) equals that of a clean
checkout of commit edcbe95, whose build gave the figures of
``runs/signoff.csv`` (sign-off runs ``fig16`` and ``fig16b``, commit
53d67cf) and ran the own checks, ``make reset-glitch`` and the pictures
before the release run ended.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r15)
     - Release 1.4 (r16)
   * - Setup at slow, ``func`` (sign-off)
     - +0.373 ns
     - +0.140 ns
   * - Setup at slow with fill (flow's reports)
     - +0.267 ns
     - +0.065 ns
   * - Hold at fast (sign-off)
     - +0.079 ns
     - +0.138 ns
   * - Workload power, standard cells, at typical
     - 97.454 mW, 43.127 mW
     - 98.899 mW, 44.563 mW
   * - Memories, pads
     - 49.734 mW, 4.593 mW
     - 49.734 mW, 4.602 mW (bound 4.596)
   * - Idle standard cells
     - 1.607 mW (3.7%)
     - 1.716 mW (3.85%)
   * - Placed cells without fill, utilization
     - 58,163, 51.64%
     - 62,603, 53.07%
   * - Wire (sign-off)
     - 5.24 m
     - 6.62 m
   * - Flops, behind clock gates
     - 8,788, 98.5%
     - 9,338, 98.6%
   * - Core reset tree
     - 1,428 buffers, 22 deep, edge 3.434 ns
     - 1,556 buffers, 20 deep, edge 3.272 ns
   * - Longest upper reset net
     - 344 um
     - 1,161 um (bound 450)

The three failed own checks:

.. code-block:: text

   power: FAIL pad_power_mw: workload pad power 4.602 mW, at most 4.596 mW
   reset trees: FAIL the core tree has 1 upper nets over 450 um: core_reset_net_repeater_7 (1161 um)
   reset crosstalk: failed, 1 flagged nets, the worst core_reset_net_repeater_7 at 0.68 of the supply

``make reset-glitch GLITCH_NETS=core_reset_net_repeater_7`` on the same
final DEF simulates the flagged net at 1.4% and 1.0% of the supply at
slow and 2.1% and 1.7% at fast, with 0.0% at the load's output, against
30% and 10%. The pad power rose by 8.6 uW against release 1.3's layout,
rebuilt from commit 637a5d9 for the comparison (97.454 mW, the same as
run r15): the nets behind the ``pix_data`` pads carry 311, 333 and 215 um
of wire at pads 3, 5 and 7 against 40, 56 and 27 um, and their switching
power rose by 8.1 uW on pads 0 to 7 (less 1.6 uW on pads 10 to 14); the
``out_clk`` pad's internal power rose by 1.0 uW.

Release 1.4's mutant draw has the survivors 11, 14, 17, 19, 22 and 25,
24 of 30 as before. Survivor 17 (``scan_en`` stuck at 1 at the test
enable cell) is new, and mutant 20 of release 1.3's draw (``test_mode``
stuck at 0 at the same cell) is not among them; ``[[inserted]]`` now holds
``test_mode`` itself at 0, under which that mutant changes nothing. The own proofs
gained jobs for it (run mutproof16, 17 jobs, all decided as expected).
Sign-off's ``rtl`` check passed with 219 of 31,291 compare points resting
on 20,000 random cycles (``u_core.u_cal.out_data`` and others), which its
note states.

``signoff run --release`` on the same build (``release16``, 48 minutes
beside the make target's sign-off run) ends with SIGNOFF FAIL on the
mutant bar alone, 28 passed. ``signoff run --only lock`` on a clone of
53d67cf beside the locked files (``lock16``) passes 3 of 3. DRC ran the
kit's 863 rules and density with 0 violations (943 markers where the bond
pads meet their I/O cells fall inside black boxes and are not counted),
LVS compared 246,412 instances, and the static drop is 0.790% on ``VDD``
and 0.593% on ``VSS`` at 98.9 mW.

After the run
-------------

The reset net's cause lay in the tree planner: the chain to
``core_reset_4_3`` in the history channel was planned round the west end
of ``u_log_ram0``, the nearest end of a macro on its upright leg, and that
end's own upright leg crossed ``u_hist_ram2``. Commit 444e6d6 takes only
an end whose leg is clear. A trial of the release 1.4 sources with it
(``tr_fix``, with three layout threads instead of four) gives the longest
upper reset net 309 um, passes the reset report and the crosstalk
estimate, and reads +0.240 ns of setup at slow and +0.091 ns of hold at
fast in the flow's reports; sign-off's slack and power checks on it read
+0.242 ns, +0.091 ns and 98.531 mW, with the pads at 4.6025 mW, still over
their bound, since the planner change does not move the capture
registers. No release run has built it yet,
and ``runs/signoff.csv`` holds run r16's figures until one does.
