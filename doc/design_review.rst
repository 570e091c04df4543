Design review
=============

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. Each finding below comes with
the case that fails it, and the plan was changed before the RTL was written.
A second reading of the plan against the requirements added the cases S1 to
S3. The last column names the test or run of this repository that covers
each finding. Bench runs are runs of the top-level testbench
``bwp_chip_tb``, selected by ``+test=NAME``, and each case is a folder of
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 5 20 8 25 25 20

   * - #
     - Finding
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - Unit clock-gate enables taken only from the stage before freeze work in flight.
     - Serious
     - The last pair of a line completes a thin window at column 1,023 and lines stop: the calibration gate closes with the pair inside, and the alarm comes hours late. A packet frozen mid-way keeps ``out_valid`` high while ``out_clk`` runs.
     - Each enable is the OR of the previous unit's ``busy`` and the unit's own, and ``busy`` includes pending work (packet, queue, divider, alarm stretch, flush, unread records).
     - Bench ``labels`` (cases ``lineend`` and ``stopclose`` with a stop of lines), ``core_alarm_tb`` (alarm after a thin window at column 1,023 and a stop), bench ``workload`` (zone packets with exact word counts), and the idle power check on the routed netlist (``make own-idle-power``: 8.2% of the workload's standard-cell power in run r04).
   * - R2
     - The output bus cannot meet setup and hold together when launched between rising edges of ``out_clk``.
     - Serious
     - Timing pairs a launch on the ``clk`` edge between ``out_clk`` rises with the coincident edge for hold, needing 1.05 ns at the fast corner where setup leaves 0.55 ns at the slow corner.
     - Launch on the edge that raises ``out_clk`` from flops on the divider's ungated branch, multicycle 2 and 1, with a bench assertion and delay cells for hold.
     - The assertion in every bench run that ``out_valid`` and ``out_data`` change only after a rising edge of ``out_clk``. Sign-off timing of ``out_*`` at the slow and fast corners, which passed in run r04.
   * - R3
     - A reset released in mid-line or mid-packet lets the tail in.
     - Serious
     - Release during pair 300: pair 304 is taken as a line start. Release mid-packet: a payload word decodes as a header. A short tail followed at once by a line reads a column record before its write-back.
     - After release, drop words until ``pix_lval`` and ``pix_tag`` have both been seen low. Forward a pending column-record write-back to a read of the same pair. The interface specification states what a short line does.
     - Bench ``reset`` (releases in lines and packets, clocks stopped at release, readback of reset values), bench ``config`` (case ``short``: short lines followed by a line after one idle word), bench ``windows`` (case ``history``: short lines with an odd number of pairs).
   * - R4
     - The 64 labels run out above ``MAX_RUNS`` = 21.
     - Serious
     - At 32, the previous line's 32 labels and 32 new ones fill the store while 32 closing labels wait for their records to be sent.
     - 3 x ``MAX_RUNS`` must fit in 64 labels. Above 16 (the size at which the flush no longer fits 64 cycles, below 21) a closing record leaves for a record queue at closure and its label frees as the record enters the queue.
     - Bench ``labels`` (case ``alternate``: phase-shifted one-window runs, ``UNTRACKED_RUNS`` read back as 0, every component reported; case ``pressure``: many components closing line after line while the port keeps up). At 32 runs, ``make wide-cases-test`` (the wide cases ``alternate`` and ``turnover``, finding 1.4-3).
   * - R5
     - Several labels can merge away in one cycle, and only one was queued.
     - Serious
     - Runs at 300 to 301, 304 to 305 and 308 to 309 under one run at 299 to 310 merge two labels in one cycle, and one is lost.
     - A 64-entry merged-into table written for every merged-away label in the cycle.
     - Bench ``labels`` (case ``comb``: 102 combs of three teeth over a bar, ``FREE_LABELS`` read back as 64; cases ``merges`` and ``relabel``).
   * - R6
     - Two runs can complete in a line's last cycle, and the line end has no block of free cycles.
     - Serious
     - Flags 1, 0, 1 at columns 1,021 to 1,023 complete two runs in one cycle. The next line's first run can complete 5 cycles after the last pair.
     - The last run completes one cycle late. Flush, combinations and closure reads run in the background through the next line.
     - Bench ``labels`` (case ``lineend``).
   * - R7
     - The formation multiple had no fraction bits.
     - Serious
     - A 5% coefficient of variation gives a ratio of 0.0025, so an integer multiple flags every window or none.
     - ``FORM_K`` is unsigned with 16 fraction bits, compared with the variance against the squared mean as the interface specification gives it.
     - Bench ``windows`` (case ``formation``: 4% and 6% against ``FORM_K`` = 164), and the model's unit tests.
   * - R8
     - The squarer operand was one bit short.
     - Minor
     - Pixels of 40,000 in and 30,000 out give ``in + out`` = 70,000, which wraps in a signed 17-bit operand.
     - Signed 17 bits by unsigned 17 bits.
     - Bench ``windows`` (case ``squares``: columns stepping between 30,000 and 40,000 and between 0 and 65,535).
   * - R9
     - The die was too small for the core.
     - Serious
     - The pad ring stands 140 um inside the die edge and its pads are 180 um deep, so a 2.57 mm die leaves 1.90 mm of core, 61% utilization.
     - The die is the core plus about 2 x 340 um.
     - The floorplan stage and ``scripts/check_plan.py`` (utilization), in CI.
   * - R10
     - The CAL, LOG and CCL macro row did not fit.
     - Serious
     - 784.48 + 416.64 + 416.64 + 784.48 = 2,402 um in one row, wider than the core.
     - CAL, LOG0 and LOG1 in one row, CCL alone above the column-record block.
     - The macro placement stage, ``scripts/check_plan.py`` (orientation, keep-outs) in CI, and the sign-off ``macros`` check, which passed in run r04.
   * - R11
     - Spare cells could not reach the far side of macros at the core edge.
     - Serious
     - The south core edge under C0 lies 220 um plus halo from the channel, and the north edge over H0 191 um plus halo.
     - Cell strips of at least 20 um between macro rows and the core edge and between back-to-back rows, spare pitch at most 250 um.
     - The strips are checked by ``scripts/check_plan.py``, and ``make own-spares`` samples the whole routed core on a 10 um grid (186.7 um at worst in run r04).
   * - R12
     - Throughput of 512 cycles a line could not be seen at the ports.
     - Minor
     - A line arrives over about 602 ``clk`` cycles, so any elapsed-time count exceeds 512.
     - ``LINE_CYCLES`` counts the cycles in which a pair waited at the FIFO's read side.
     - Bench ``workload`` (``FIGURE line_cycles``, goal ``bench_line_cycles`` at most 512).
   * - S1
     - The labeler's clock could stop while closed records still wait in its memory.
     - Serious
     - Sixteen components close at the last line before a stop. Their five-word packets take 160 cycles, but the labeler's enable drops after the flush, and later reads return stale data.
     - The labeler's ``busy`` includes every closed record not yet read and every read in progress until its data is taken and its label freed.
     - Bench ``labels`` (case ``stopclose``).
   * - S2
     - Chained merges in one line could lose a component's record.
     - Serious
     - Runs labelled 7, 5 and 2 in line n are joined pairwise by two runs of line n+1. Combining 5 into 2 first frees 5 before record 7 reaches it.
     - Combinations take the highest pending label first.
     - Bench ``labels`` (case ``merges``, every age order of the three components).
   * - S3
     - The 64-bit component record had no field widths or saturation.
     - Serious
     - A full-width thin region eight lines high has 8,136 windows, and its deficit from 16-bit weights needs up to 29 bits.
     - The interface specification fixes the record layout, the deficit scaling and saturation at all ones.
     - Bench ``windows`` (case ``saturate``), and the model's unit tests.

Closure findings
----------------

A reading of the routed design of run r05 against the requirements, before
closure, found the items below. Each was fixed at its cause or is listed
with its reason, and the last column names the run or test that shows the
result.

.. list-table::
   :header-rows: 1
   :widths: 5 25 30 25

   * - #
     - Finding
     - Fix
     - Test or run
   * - C1
     - The outline at RTL freeze was not one of the locked limits.
     - The limits hold the goal ``die_area_um2`` of at most 8,526,400 um2, the 2,920 um square die, which did not grow.
     - Sign-off ``lock`` and ``goals`` in the closure run (r10).
   * - C2
     - Mutants: 24 of 30 caught against 26, with four survivors in classes that sign-off sets aside or proves.
     - ``patience = 10`` was tried, and a bench run that runs the label store dry was added. Survivors that no pin, register read or assertion can show keep their argument in the pending row, which starts with 'tool:'.
     - Runs mut5 and mutbench1. The proofs kept their 20 s CPU limit under ``patience``, so the four stay undecided. Bench ``exhaust`` catches the control mutant of ``run_no_label`` (control draw 20 of 20).
   * - C3
     - The labeler was listed under ``[[retimed]]``, since the comparison with the RTL paired none of 1,483 of its registers by name.
     - Synthesis names the bits of unpacked arrays over the whole array, as the comparison does, and the listing is gone.
     - Sign-off run rtl3: ``rtl`` and ``equiv`` pass with every register paired. The 219 compare points that rest on random runs are multiplier and divider results outside the labeler.
   * - C4
     - Sign-off timed the final DEF without the metal fill.
     - None in sign-off. Its extraction leaves a DEF's ``FILLS`` out, and the fill as a special net fails its placement check, so ``own-fill-timing`` stays as the stand-in.
     - Run r08 on the r05 layout, and ``own-fill-timing`` in the closure run.
   * - C5
     - The core reset was a chain of about 60 rebuffer cells, 39 deep.
     - The placement stage builds each synchronized reset as a tree by recursive bisection, eight loads a net, and keeps its nets from later repair.
     - Run r06 and ``make reset-report`` in the closure run: core tree 5 deep, pixel tree 3.
   * - C6
     - The plan's floorplan drawing and the placed arrangement disagreed.
     - The plan now draws the arrangement that is built, with the reason from the data flow, since holding the old one failed setup on the global routes.
     - Run r07: -1.619 ns held against +0.385 ns free, at global route.
   * - C7
     - Several targets in the README had "passed" in place of a figure.
     - The README gives the static drop per rail and at 1.25 times the power, the TopMetal2 count and closest pair, and every figure with its run and commit.
     - The README's table, from the closure run r10.
   * - C8
     - The flow repaired against the kit's later cell timing while sign-off read the platform's, so its reports read 0.25 ns more setup delay than sign-off's.
     - The flow reads the cell timing that sign-off reads.
     - Sign-off run r06b: flow and sign-off within 2 ps in ``func`` setup and hold.

Release 1.0.1 findings
----------------------

A reading of release 1.0 as the chip team that takes the hand-off found
the items below.

.. list-table::
   :header-rows: 1
   :widths: 5 25 30 25

   * - #
     - Finding
     - Fix
     - Test or run
   * - D1
     - The flow and sign-off timed the chip on the platform's older copy of the standard-cell Liberty (revision 0.1.3), and sign-off read the platform's Liberty of two SRAMs, while synthesis read the kit's current views.
     - Every step reads the kit's cell, pad and SRAM Liberty at every corner, and the repairs keep more setup margin on the global and the routed wires.
     - Sign-off run ``t_kit_r10``: the r10 layout misses ``func`` setup by 0.041 ns on the current views. Run r11: no endpoint fails, ``func`` setup +0.273 ns at slow, hold +0.091 ns at fast (sign-off run ``record7``).
   * - D2
     - The router's repair estimated that switching neighbours could flip 23 nets of the core reset tree by up to 0.76 of the supply.
     - The reset trees' groups are cut along the macros that divide their loads, which ended the detours round the macros' ends. Non-default rules, split top drivers and repeaters were tried and left out.
     - ``make reset-crosstalk`` (own check ``own-reset-crosstalk``): 19 flagged nets on r10, 3 on r11 (the root net at 0.77 and two upper branches at 0.64 and 0.63), listed with their cause in run r11. ``make reset-report``: both trees within 6 levels and 8 loads a net.
   * - D3
     - Four mutant survivors stay undecided, since the sign-off command's proofs run out of a fixed CPU limit.
     - ``make mutant-proofs`` decides each against the original RTL, on the equivalence checker or with SymbiYosys, with control mutants that must differ. The pending row stays until the command decides.
     - Run r11 (own check ``own-mutant-proofs``): none of the four changes an output with ``test_mode`` and ``scan_en`` at 0, in 68 s.
   * - D4
     - The new placement ended the free ``clk`` branch of scan chain 0 on the core reset synchronizer's first stage, so a lockup latch took its output as data, and sign-off ``crossings`` failed.
     - The routed repair takes each synchronizer's first stage off the lockup latches, by trading its chain place with the flop before it (``flow/scan_eco.tcl``).
     - Sign-off run ``full2`` failed ``crossings`` before the change; run r11 passes it, and ``own-scan-flush`` passes on all four chains.
   * - D5
     - A log excerpt of the r09 record gave a path of the build machine.
     - The excerpt gives the path from the repository.
     - ``runs/r09_handoff_views.rst``.

Release 1.1 findings
--------------------

The ECO of release 1.1 was read the same way before its layout was signed
off, against the routed database of release 1.0.1 and the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 25 30 25

   * - #
     - Finding
     - Fix
     - Test or run
   * - E1
     - Every leaf of the core reset tree around the counter already drives eight loads, the fanout limit, so the spare flop cannot join the leaf of the counter's own flops.
     - The flop takes its reset from the net of the same tree, at any level, whose nearest pin is closest to the flop among the nets below the limit: ``core_reset_net_2_71``, 27.8 um away.
     - Run r12: the reset trees report passes (at most 8 loads a net), and recovery and removal at the flop are positive at every corner (``make eco-paths``).
   * - E2
     - The inverter that gives the counter's ``count != 0`` stands beside the alarm register, 440 um from the counter. In a first trial with group ``spare_73``, new gates that read its output made that net 539 um long, with a return trip across the output unit.
     - A spare inverter of the group makes the same signal from the counter's ``count == 0``, and the old inverter is left with an open output.
     - ``make eco`` in run r12: ``eco_stretch_low_any`` is 21.0 um.
   * - E3
     - The spare flop is clocked from the output unit's clock gate by the spare tree, while the counter's four flops sit behind a finer inferred gate whose enable is ``thin | count != 0``. The flop must keep its value whenever that gate would be closed.
     - The fifth bit's next state is ``thin | (stretch[4] & low bits not zero)``, which is 0 whenever the enable is low, because ``stretch[4]`` is then 0.
     - The equivalence checker proves both ECO netlists equal to the patched RTL with clock gates as enables (``make eco-equiv``, ``make eco-equiv-netlist``), and sign-off ``rtl`` and ``equiv`` pass (run r12).
   * - E4
     - Sign-off runs the bench from the repository's root, where the bench finds the frozen cases, so the patched bench would have checked the 1.1 RTL against the 1.0.1 cases.
     - The ECO's design description gives every bench run ``+cases=`` of the patched copy, and a case without the alarm hold word fails.
     - Run r12: all six bench runs report a hold of 16 cycles. With the frozen cases every run fails on the missing hold word.
   * - E5
     - The spare flop has no scan input and stays off the chains, so scan can neither set nor read ``stretch[4]``.
     - None in metal. The integration notes state it: one of 8,783 flops is outside the chains.
     - ``own-scan-flush`` on the ECO's netlist: the four chains of 2,195 to 2,196 flops flush 256 bits clean.
   * - E6
     - The clock-gating check left out every spare flop by name, so the ECO's flop, which holds state, would not be counted.
     - The check leaves out only spare flops whose outputs drive nothing.
     - ``own-clock-gating`` on the ECO's netlist: 93.7% of 8,783 flops.
   * - E7
     - ``make equiv`` with the patched RTL files rebuilt the design's own synthesis from them, and the ECO's netlist stage then met other gate names.
     - The design's synthesis reads the frozen RTL whatever the job's RTL is, and a job on other RTL takes its hints from a synthesis of its own.
     - ``make synth`` after the fix gives the frozen netlist byte for byte (SHA-256 ``e8826fb16470502f``).
   * - E8
     - Used by the ECO, group ``spare_73``, the nearest to the counter, left the core point at (1475, 1466) um 245.2 um from the nearest unused group, since no other group lies within 200 um of it.
     - The ECO takes group ``spare_56``, on a macro edge that grid groups also cover, at the cost of nets up to 785 um long.
     - ``own-spares`` with the ECO's spare map (run r12): 186.7 um over the 107 unused groups, as before the ECO. The ECO's worst path is +3.070 ns at slow (``make eco-paths``).
   * - E9
     - The ECO took all eight loads of the group's first tie cell and left its output open, so the routed netlist held that cell with no pin connected, and sign-off counted it as a removed cell.
     - The ECO removes only nets that it leaves without any pin, so the tie cell keeps its output net.
     - Sign-off run ``clean6`` (commit c178c4c) failed the goal ``cells_removed`` at 1; run r12 (``clean7``) passes it at 0.

Release 1.2 findings
--------------------

Release 1.2 takes the ECO of release 1.1 into the RTL and rebuilds the
layout from synthesis. Each finding below is a fault of release 1.0.1 or
1.1 that the revision answers.

.. list-table::
   :header-rows: 1
   :widths: 5 25 30 25

   * - #
     - Finding
     - Fix
     - Test or run
   * - F1
     - Release 1.1 kept its RTL and test change as patches on a copy of the frozen sources, so the base layout stayed buildable but the function lived outside ``rtl/``, and a patch applied to folded files fails.
     - The alarm hold is folded into ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` (commits f45ec19 and 997f886), and the ECO flow and its configurations leave the tree. Releases 1.0.1 and 1.1 are rebuilt from their own commits.
     - ``make check`` on the folded sources (7 of 7, run r13); sign-off ``bench`` 10 of 10 and ``coverage`` 3 of 3 in clean8; ``own-mutant-proofs`` decides the four undecided survivors.
   * - F2
     - The crosstalk estimate of the routed repair flagged three upper nets of the core reset tree in releases 1.0.1 and 1.1 (the root net at 0.77 of the supply). Wider spacing, split top drivers and one repeater halfway had not cleared them.
     - Every tree net is repeated every 300 um of planned route, off the macros, with repeaters of at least ``sg13g2_buf_8``, and the router keeps the upper nets within 450 um.
     - ``own-reset-crosstalk``: no flagged net (run r13, trial ``t5`` and clean8). ``own-reset-tree`` within the new bound of 20 buffers (commit f0960ef), recovery +4.453 ns at slow.
   * - F3
     - The estimate had no measured answer, and the receiving team holds release 1.1's database.
     - ``make reset-glitch`` simulates a reset net at transistor level, with its extracted RC and couplings, the neighbours switching together and the loads from the kit's netlists, at slow and fast.
     - Release 1.1: ``core_reset_net_5_0`` fails the 30% input limit at fast (30.7% at ``core_reset_4_4``, no load flips), the other two pass. Release 1.2: its longest upper net passes (9.6% at fast). Coupling scaled by four flips a load and fails the target.
   * - F4
     - The stitcher moved a synchronizer's first stage only off a chain's end, so a clock branch could still end on one ahead of a lockup latch, and a routed repair had to trade its place.
     - Each branch's order keeps such a stage off its end, and the routed repair leaves the flow.
     - Trials ``t1`` to ``t4`` of run r13: the repair swapped no stage. Sign-off ``crossings`` passes (clean8).
   * - F5
     - Release 1.1 left one state flop outside the scan chains and one spare group used.
     - The fifth stretch flop is synthesized with the other four, behind their clock gate, reset by the core tree and stitched into a chain. All 108 spare groups are free.
     - ``own-scan-flush``: 8,783 flops on the four chains, each flushed clean; ``own-spares`` with ``--all-free``: 108 groups free and tied off, reach 186.7 um (clean8).
   * - F6
     - With the repeated trees the routed layout missed setup by 0.373 ns at slow (0.675 ns with fill), after a routed repair of 1,355 resizes and 580 buffers whose new wires lost more than it gained.
     - The global-route repair aims at 0.5 ns and repeats until 0.3 ns holds, and a repair on extracted wires follows the routed repair.
     - Run r13: ``func`` setup +0.293 ns at slow and hold +0.056 ns at fast in the flow's reports, +0.177 ns with fill (``own-fill-timing``).
   * - F7
     - In run r12 ``own-idle-power`` failed on a report that a stopped run had left in its folder.
     - The check empties its two sign-off folders before it runs.
     - Run r13 (``clean8``): ``own-idle-power`` passes at 7.4% on the first try.

Release 1.3 findings
--------------------

Release 1.3 recovers power at the same function. The plan review of its
work list found the items P1 to P5 below; the rows of the work list's own
items follow as they are done.

.. list-table::
   :header-rows: 1
   :widths: 5 25 30 25

   * - #
     - Finding
     - Fix
     - Test or run
   * - P1
     - The total and standard-cell targets disagreed (46.0 mW of cells and 1.2's 54.33 mW of memories and pads exceed 100.0 mW), and no check read either figure.
     - The standard-cell target binds at 45.6 mW, memories and pads not above 1.2's, 100.0 mW in all; ``own-power`` judges every target, and a miss stands in ``signoff/pending`` under ``own-power`` with its figure.
     - ``make own-power`` on the release 1.2 layout (run own_power1, at commit 2559472): three targets open with 1.2's figures. Run r14 (``clean9``) meets all of them: standard cells 43.127 mW, total 97.454 mW, memories 49.734 mW, pads 4.593 mW, idle 1.607 mW (3.7%); their rows left ``signoff/pending``.
   * - P2
     - The power split could not be read from the command's instance table alone: the layout tool's cells carry no unit, and a flop's clock-pin energy lies in its own row, so the command's clock figure leaves out what may be the clock network's largest part.
     - ``scripts/power_split.py`` places cells without a unit by what they drive (inferred gates by the registers they clock), gives the trees, scan cells, spares and fill rows of their own, and adds an estimate of the registers' clock-pin power from the Liberty and the activity.
     - Release 1.2: ``runs/power_r13.rst`` (clean8, run r13), parts equal to the command's figures; clock pins 18.318 mW, checked at 4.950 against 5.177 mW on the registers that do not toggle. ``scripts/tests`` sees it fail on a missing column, parts that do not add up, an unplaced instance and a missing activity file. Release 1.3: ``runs/power_r14.rst`` (``clean9``, run r14) adds up to the command's figures, with the spare tree's own gate and tie cell placed in the spare groups' row.
   * - P3
     - Moving clock gates toward their clusters fights idle power and binding limits (fanout 8, the memories' early clock pins, hold at +0.056 ns).
     - Unit gates stay at the first stage; the tree plan works within those bounds.
     - Run r14 (``clean9``): the unit gates stay at the first stage, with gates of their own only inside the FIFO and the formatter and at the spare tree's root. Clock network 24.054 mW against 35.475 (buffers 8.742 against 13.720 mW in 3,436 cells against 3,347, gates 3.200 against 3.437 mW, clock pins 12.112 against 18.318 mW), latency 2.407 ns against 2.565 ns at slow, ``clock_skew_ns`` 1.179 against 0.865 and ``port_skew_ns`` 0.494 against 0.606; hold at fast +0.079 ns against +0.056, with 2,548 hold and delay cells against 1,691.
   * - P4
     - Candidates were looser than the locked benches (``out_clk`` on every edge, the alarm bench's view of ``u_fifo``, enable registers and synchronizers that must reopen).
     - ``doc/power.rst`` lists only changes that keep those: the ``out_clk`` branch, ``u_fifo.rd_valid`` and ``rd_data``, the enable registers and the pointer synchronizers stay on their clocks.
     - The locked benches and cases pass unchanged on the release 1.3 RTL (``make check``) and on both netlists from random starts (sign-off ``bench`` 10 of 10 and ``gatesim`` 12 of 12 in ``clean9``).
   * - P5
     - Equivalence and memory assertions as first asked could not work where 1.2 loads registers every cycle from a memory holding its output.
     - Equivalence only for gates on 1.2's load conditions; assertions by address for memory captures, forwarding excepted; idle-cycle assertions or the own proofs for enable survivors.
     - ``make unit-equiv UNIT=ccl_unit``, ``make equiv-fifo`` and ``make equiv-out`` prove the changed units equal to their earlier RTL with gates as enables, and each was seen to fail on a faulty unit. ``make memory-reads-test`` checks every use of the history, column-record and labeler captures by address (261,200, 261,200 and 1,816 uses), and failed on six planted faults. The mutant run gives the same 24 of 30 and six survivors; the control draw's new survivor (``merged_away[20]`` in the labeler) is caught by the extra bench ``highlabels``, which a release run does not count.
   * - 1.3-1
     - The power split and the own power check (item 1).
     - ``scripts/power_split.py`` and ``own-power``, bounds in a commit of their own.
     - Run own_power1 (release 1.2) and ``own-power`` of ``clean9`` in run r14 (release 1.3).
   * - 1.3-2
     - RTL and synthesis changes, each with its figure and its measured saving (item 2).
     - The labeler's flag enables and record capture, the history captures, the FIFO's entry gates and the formatter's table gate; commit messages give the figures of trial t4 of run r14.
     - ``make check`` (memory read bench, unit proofs), the sign-off bench, coverage and mutant run on the release 1.3 RTL.
   * - 1.3-3
     - The clock tree planned for power (item 3).
     - The spare tree behind its own tied-off gate, leaves aimed at 0.15 ns at slow; gates driving their registers without a buffer were tried and dropped (slew at typical over 150 ps).
     - Run r14, ``clean9`` (clock network by unit before and after in the r14 record).
   * - 1.3-4
     - The nets that case analysis holds constant got no slew in the layout tool, and the test enable tree came out with 2.834 ns at slow (trial t2 of run r14).
     - The global-route and routed repairs end with a repair of those nets with the case analysis lifted.
     - Trial t3 of run r14: the sign-off's electrical check passes (19 of 19).
   * - 1.3-5
     - ``core_reset_net_repeater_65`` at 572 um: placement's timing repair had sized its load down to ``sg13g2_buf_4`` (the record's table gave the load's cell, not the driver's) and a level buffer planned inside a macro left the repeater on the far side of it. 83 of 145 repeaters ended below ``sg13g2_buf_8``.
     - Level buffers are legalized before the repeaters are planned, repeaters are kept from repair, the reset report fails on an upper net over 450 um or a weaker repeater, and the planned reach is 250 um.
     - Run r14: planned round the macros (commit 60d9817), the longest routed upper net is 344 um, no repeater below ``sg13g2_buf_8``, ``own-reset-crosstalk`` of ``clean9`` flags no net, and ``make reset-glitch`` on that net gives 2.3% at fast. Run r14 failed ``own-reset-tree`` on the core tree's depth, 22 buffers against 20 (row 1.3-6). Run r15 (``clean10``, the same final DEF): ``make reset-glitch`` on the release build gives the same 2.3%.
   * - 1.3-6
     - The reset-tree depth bound of 20 took three of the five stages that the release-edge budget allows at the slowest stage seen, and nothing in the shift and recovery budgets that it stands for gave that choice; the repeaters planned round the macros made the core tree 22 deep.
     - The depth bound is 22, the stages that the 5.66 ns budget allows at 0.498 to 0.514 ns a stage, and the reset report judges each tree's latest release edge against that budget (commit f2475f5). The bound changed after run r14 had measured 22; the layout did not change.
     - Run r15 (``clean10``): ``own-reset-tree`` passes at slow and fast (core tree 22 deep, latest edge 3.434 ns at slow); the edge check failed on the r14 layout with the budget set to 3.0 ns.

Release 1.4 findings
--------------------

Release 1.4 mends four faults found against the interface specification
after release 1.3, in one revision laid out from synthesis. Each row names
the test that fails on the release 1.3 RTL or netlist (commit 637a5d9) and
passes on release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 25 30 25

   * - #
     - Finding
     - Fix
     - Test or run
   * - 1.4-1
     - A block whose last line started while the zone packet before it waited or was being sent got no zone packet, however late the line ended, where the interface gives no packet only to a block whose last line ends in that time.
     - The formatter sums and divides the last line of every block into a bank of means that the waiting packet does not hold, and decides at the block end whether the block gets a packet.
     - Extra case ``shortblocks`` on the locked chip bench (sign-off extra bench and ``make short-blocks-test``): on 637a5d9, 9 errors and 6 of 15 zone packets missing; on release 1.4, passes.
   * - 1.4-2
     - At ``MAX_RUNS`` = 32 the labeler dropped the flushes still pending at a line swap, so records lost runs when line ends were 64 to about 110 core cycles apart.
     - Up to 16 runs the flush fits the 64 cycles, which a simulation check at every swap watches; above 16 the labeler keeps each label's partial record in flops and needs no flush.
     - Wide case ``linespacing`` at 32 runs (``make wide-cases-test``): on 637a5d9, 271 errors (record ``007d000200714050`` where ``01f4000800714050`` is expected); on release 1.4, passes. The same case at 12 runs passes on both.
   * - 1.4-3
     - At ``MAX_RUNS`` = 32 a closed record kept its label until it was sent, so runs found no label while the port kept up (finding R4's rule was not built).
     - Above 16 runs a closed record moves at closure into a queue of ``MAX_RUNS`` + 8 records in the component memory and its label returns as the record is written there.
     - Wide cases ``alternate`` and ``turnover`` at 32 runs: on 637a5d9, ``NO_LABEL_RUNS`` 19 and 51 with records missing; on release 1.4, both pass.
   * - 1.4-4
     - The scan stage tied every scan flop's ``SCE`` to the ``scan_en`` pad, so ``scan_en`` high with ``test_mode`` low shifted every flop, and every functional check held ``scan_en`` at 0 as well.
     - The flops' scan enables take the test enable cell (``test_mode`` and ``scan_en``). The functional mode, sign-off's ``[[inserted]]`` entry and the equivalence job hold only ``test_mode``.
     - ``make equiv`` (placed netlist against the RTL, ``test_mode`` held at 0 alone): on the netlist of 637a5d9, NOT-EQUIVALENT with 9,360 points differing; on release 1.4, EQUIVALENT (in ``make check``).

After release 1.4
-----------------

A fault of the labeler above ``MAX_RUNS`` = 16 was found against the
interface specification after release 1.4 (Order and arbitration). Its
mend lies in RTL that the chip's 12 runs do not build, so the synthesized
chip netlist is byte-identical to release 1.4's and the layout stands.

.. list-table::
   :header-rows: 1
   :widths: 5 25 30 25

   * - #
     - Finding
     - Fix
     - Test or run
   * - 1.4-5
     - At ``MAX_RUNS`` = 32 a record that the formatter had taken waited up to 34 core cycles for the labeler's read, which came after the queue writes of a line's closed records, and a readback or zone packet that became pending in that time was sent after the record.
     - A record read goes before the queue write, which waits a cycle. The read now follows the take by three cycles at every size above 16, and a line's closed labels return within about ``MAX_RUNS`` + 5 core cycles of the swap.
     - Wide case ``arbitration`` with the port order check of the wide top (``make wide-cases-test``): with the labeler of a9fdd7b, 13 arbitration misses (records passed a waiting readback by up to 476.5 ns against a bound of 357.4 ns); at commit e1fdc81, passes. ``alternate`` and ``turnover`` still read ``NO_LABEL_RUNS`` as 0.
