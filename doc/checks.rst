Project checks
==============

The sign-off command judges the chip's function, logic, timing, layout and
decks. Some targets of the specification lie outside what it measures, and
the project holds the final layout to those with short scripts of its own in
``scripts/``. Each prints its progress, ends with a line that says passed or
FAIL, and exits with a non-zero status on a miss.

All of them run on the final layout with ``make own-checks``, which runs each
in turn and ends with a count of those that passed and failed. Each also has
a target of its own. ``FINAL_DEF`` and ``FINAL_NETLIST`` default to
``build/flow/final.def`` and ``build/flow/final.v``, and point the checks at
another layout, such as the placed design::

    make own-checks FINAL_DEF=build/flow/5_place.def FINAL_NETLIST=build/flow/5_place.v

``make signoff`` runs all fourteen on the final layout after the sign-off
run. Each check that runs the sign-off command empties its own folder
first.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 50 14 20

   * - Target
     - Measure
     - Bound
     - Script
   * - ``own-plan``
     - Pad sides and order, macro rows, orientations, channels and strips,
       scan chains, and signal wiring and ports on Metal1 to Metal5, against
       the floorplan of the design plan
     - As planned
     - ``check_plan.py``
   * - ``own-utilization``
     - Area of cells and macros inside the core over the core area. Filler
       and decap cells (LEF class CORE SPACER) are left out. Tree, repair,
       tie, antenna and spare cells count.
     - 52%, within 50% to 54%
     - ``check_utilization.py``
   * - ``own-clock-gating``
     - Share of flip-flops whose clock pin leads back, through buffers and
       inverters, to a clock gate whose enable is not tied high. Spare
       flip-flops whose outputs drive nothing are left out.
     - At least 90%
     - ``check_clock_gating.py``
   * - ``own-power``
     - Power on the ``workload`` run and in the idle gap of the ``labels``
       run, both from the sign-off command's power check: standard cells
       (total less macro and pad power), the total, the memories, the pads,
       idle standard cells and their share of the workload's; and the split
       of both windows by unit and kind (``power_split.py``), which must add
       up
     - Standard cells at most 45.6 mW, total at most 100.0 mW, memories and
       pads not above release 1.2's, idle at most 4.00 mW and 15%
     - ``check_power.py``
   * - ``own-spares``
     - Distance from each point of a 10 um grid over the whole core, macros
       included, to the centre of the nearest spare-cell group, and the
       state of every spare cell in the views' spare map (``SPARE_MAP``,
       ``--all-free``): a used group, or an input that is neither tied low
       nor on the spare clock tree, fails it
     - At most 200 um, every group free
     - ``check_spares.py``
   * - ``own-topmetal2``
     - Space between TopMetal2 shapes where one is wider than 5 um and they
       run side by side for over 50 um. The DEF gives the special wiring,
       its vias and the pins, and the GDS adds the pad cells once it exists.
     - At least 5 um
     - ``check_topmetal2.py``
   * - ``own-clock-slew``
     - Slew at every register clock pin at the slow corner, where an SDC sets
       ``set_max_transition -clock_path``
     - The SDC's limit
     - ``check_clock_slew.py``
   * - ``own-fill-timing``
     - Worst setup and hold slack in ``func`` and ``shift`` at the slow and
       fast corners, on an extraction that holds the GDS's metal fill as
       grounded wires (``make timing-fill``), beside the same reports
       without fill
     - No negative slack
     - ``check_fill_timing.py``
   * - ``own-reset-outputs``
     - Four-state simulation of the netlist on the team simulator. ``rst_n`` is
       low for its minimum of 30 ns from the start, then the clocks run for
       1,200 ``clk`` cycles with ``test_mode`` low. ``out_valid``,
       ``out_clk``, ``alarm`` and ``scan_out`` are sampled at every falling
       ``clk`` edge from the second on.
     - Never unknown, and ``out_clk`` runs
     - ``check_reset_outputs.py``
   * - ``own-scan-flush``
     - Simulation of the netlist in Verilator with ``test_mode`` and
       ``scan_en`` high and ``clk`` at 40 ns. Each chain is traced from its
       ``scan_in`` pad through the SCD pins to its output gate, and 256 bits
       (a 0011 flush, then random bits) are compared at ``scan_out`` with
       those sent one chain length before.
     - No wrong bit in any of the four chains
     - ``scan_flush.py``
   * - ``own-pin-list``
     - The committed pin list (``doc/pin_list.csv`` and its table
       ``doc/pin_list.rst``) against the pads and bond pads of the final
       DEF: instance, signal, direction, I/O cell, side, order, bond-pad
       centre and size
     - No difference
     - ``pin_list.py --check``
   * - ``own-reset-tree``
     - Depth and loads of each reset tree, walked from its mux on the final
       database, buffers that are not the tree's own, and recovery and
       removal slack at the slow and fast corners (``make reset-report``)
     - At most 22 buffers deep (levels and repeaters), latest release
       edge from the mux within 5.66 ns, 8 loads a net, no other buffer,
       no negative slack
     - ``flow/reset_report.tcl``
   * - ``own-reset-crosstalk``
     - Nets ahead of set and reset pins that the router's repair estimates
       switching neighbours could flip, on the final database with the
       metal fill extracted as grounded wires, at the slow corner (``make
       reset-crosstalk``). The repair names only its worst net, so each
       named net's wires are taken out of the session and the estimate runs
       again, which lists every flagged net with its figure, driver, loads
       and wire.
     - No flagged net
     - ``tools/reset_crosstalk.tcl``
   * - ``own-mutant-proofs``
     - Proofs of the four mutants that the sign-off command leaves
       undecided, each against the original RTL, with controls that must
       differ (``make mutant-proofs``, described in
       ``doc/mutant_proofs.rst``)
     - Every job decided, as expected
     - ``formal/``, ``tools/mutants.mk``

The release-edge budget of ``own-reset-tree`` comes from the shift mode's
8.5 ns bound from ``rst_n``. With 4.033 ns of slack at slow in run r12 and
a latest release edge of 2.627 ns, the edge may reach 6.66 ns, or 5.66 ns
with a margin of 1 ns kept back. Recovery in ``func`` leaves more room, so
the shift bound binds. The report reads the latest edge of each tree
against that budget. The depth bound holds a tree to as many stages as the
budget allows at the slowest stage seen: the repeated core tree of run r13
(trial ``t5``) released its latest sink at 2.964 ns after 17 buffers, with
a slowest stage of 0.498 ns, so five more such stages reach 5.454 ns and a
sixth would pass the budget, which gives 22. The slowest stages of the
release layouts give the same count: 0.509 ns on release 1.2's (17
buffers, latest edge 2.986 ns) and 0.514 ns on release 1.3's. Until run
r14 the bound was 20, three of those five stages, with no reason in the
budget for the other two; the change came after run r14 measured 22
buffers and a latest edge of 3.434 ns. The edge check was seen to fail on
the r14 layout with the budget set to 3.0 ns.

The ``--all-free`` state check failed, as it must, on the spare map of
release 1.1, where the ECO used group ``spare_56`` and drove 12 of its
inputs.

Utilization
-----------

Two points either side of 52% put the core side within 2% (about 43 um) of
the side that gives exactly 52%. Further off, the core no longer fits the
netlist it was sized for, and the floorplan is redone. At placement the
figure is about 2 to 4 points lower, since the clock tree, hold repair and
spare cells come later.

Power
-----

The sign-off command computes power over the window that the ``[power]``
table of a configuration names. The chip's configuration names the lines
window of the ``workload`` run. ``signoff/bwp_chip_idle.toml`` repeats it
with the ``labels`` run and its idle gap, between the figures
``idle_start_ns`` and ``idle_end_ns`` that the run prints once the units
have drained. ``own-power`` runs the idle configuration with
``--only power`` into a folder of its own under ``build/own_checks``. For
the workload it reads the whole sign-off run that ``POWER_WORKLOAD`` names,
which ``make signoff`` sets to its own run, so that the check judges that
run's figures; left empty, it runs the chip's configuration with
``--only power`` too. It fails when the two configurations differ in
anything but ``[power]``, so a change to the chip's configuration is copied
to the idle one. Both name ``build/flow/final.def``, which ``FINAL_DEF``
does not move.

Before it judges the figures, the check splits both windows by unit and
kind with ``scripts/power_split.py`` into
``build/own_checks/power_split.rst``; a split that fails (a missing file or
column, an instance that no rule places, parts that do not add up to the
command's figures) fails the check. A target that a row of
``signoff/pending`` names under the key ``own-power:ITEM`` is reported as
open and does not fail the check; a row for a target that is met fails it,
as the sign-off command treats its own rows. ``scripts/tests`` runs both
scripts on a small made-up run in ``make check``, and sees each fail on a
missing column, a missing figure, parts that do not add up, an instance
that no rule places, a missing activity file, a high idle share and a stale
pending row.

Timing after fill
-----------------

The metal fill is drawn into the GDS after the last database, so neither
the flow's extraction nor the sign-off command's sees it. ``make
timing-fill`` writes the GDS's fill boxes on Metal1 to TopMetal2 to a list,
reads them into the routed layout as the wires of one grounded special net,
and extracts again with the same rules. The flow's timing reports then run
on that extraction as stage ``final_fill``, and ``own-fill-timing`` compares
them with stage ``final``. Grounded fill takes more capacitance than the
floating fill of the chip, so the reports bound the effect from above.

The last repair of the layout flow sees the fill the same way: the detailed
route is streamed to a filled GDS of its own, and the repair on the routed
wires reads that GDS's fill in its extraction. The few cells that the repair
changes move the final fill only slightly, and the final check reads the
fill of the final GDS.

The check was first run on the layout of run r04, whose repair did not see
the fill. It failed there: ``func`` setup at the slow corner fell from
+0.116 to -0.296 ns, on a column-update path whose ``and4_2`` drives a net
that the fill took from 0.41 to 0.52 pF.

The sign-off command cannot stand in for this check. Its extraction leaves
a DEF's ``FILLS`` section out, and it reads the fill only as the wires of a
special net, in which form its placement check fails on every cell under a
fill wire (run r08). Timed that way on r05, sign-off lost 0.075 ns of
``func`` setup at the slow corner, and this check 0.070 ns.

Simulation models
-----------------

The four-state run uses the kit's own cell, pad and SRAM models as
libraries, with the timing checks off, and an empty model for the bond
pads. The scan flush runs in Verilator on a copy of the kit's models made at
run time in the build folder: the kit's cells read their inputs through
delayed copies that only their timing checks drive, so the copy joins those
to the pins and drops the specify blocks, and pad pins get their direction.

Status
------

On the final layout of run r17 (release 1.4, ``make signoff`` in a clean
checkout of commit 173b228) all 14 checks passed, and again in run r18
(commit e1fdc81, the same final DEF). Run r16 (commit 53d67cf)
had failed three: ``own-power`` on the pad power, and ``own-reset-tree``
and ``own-reset-crosstalk`` on one upper net of the core reset tree.
Release 1.3 (run r15) passed all 14, run r14 had failed
``own-reset-tree`` on depth (22 buffers against the bound of 20 of that
time), release 1.2 (run r13) passed all 14, and releases 1.0.1 and 1.1
(runs r11 and r12) had failed ``own-reset-crosstalk`` on three reset nets.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - Plan
     - Passed
   * - Utilization
     - 53.25%
   * - Clock gating
     - 98.6% of 9,338 flip-flops
   * - Power
     - Passed: standard cells 44.790 mW (at most 45.6), in all 99.111 mW
       (at most 100), memories 49.735 mW (at most 49.735), pads 4.587 mW
       (at most 4.596), idle standard cells 1.924 mW, 4.30% of the
       workload's
   * - Spares
     - 186.7 um from the farthest core point, all 108 groups free and tied off
   * - TopMetal2
     - No space under 5 um beside a wide line
   * - Clock slew
     - No SDC sets a clock-path limit, so the check does not apply
   * - Timing after fill
     - ``func`` setup +0.153 ns at slow (+0.265 ns without fill), hold
       +0.140 ns at fast (+0.137 ns without), in the flow's reports
   * - Reset outputs
     - Passed
   * - Scan flush
     - Passed, four chains of 2,334 and 2,335 flip-flops
   * - Pin list
     - Passed, the committed list matches all 78 pads
   * - Reset trees
     - Passed: core 1,542 buffers, 20 deep, latest release edge 2.967 ns
       at slow, pixel 92, 8 deep, at most 8 loads a net, no other buffer,
       longest upper nets 442 um (core) and 256 um (pixel) against 450 um,
       recovery +4.342 ns at slow and removal +0.452 ns at fast
   * - Reset crosstalk
     - Passed, no net flagged by the estimate
   * - Mutant proofs
     - Passed, 17 jobs decided as expected, the jobs of survivor 17 among them
