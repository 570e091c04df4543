# Tekapo-BWP basis-weight and formation processor

`bwp_chip` is a standalone IHP SG13G2 chip, clocked at 117.5 MHz, for the
sealed sensor head of a full-width optical transmission gauge on a
spunbond line. It takes two 12-bit pixels per cycle from the gauge's analog
front end, calibrates them and converts them to basis weight, keeps eight
lines of column statistics, flags thin spots and poor formation in an 8 x 8
sliding window, labels connected thin regions, and sends zone means and
thin-spot records to the mill's quality system, with a thin-spot alarm pin.
It has 78 pads and 12 SRAM macros.

![Chip layout](runs/final.png)

The picture is the sealed, filled GDS of release 1.2 (run r13): the seal
ring, the pad ring with its bond pads, the history macros at the top, the
calibration and log row under them, the labeler's memory in the middle,
the column-record macros at the bottom left and the power mesh over the
core.

**State: routed, filled and sealed; not signed off.** Release 1.2 is a
full-layer revision. It carries the 16-cycle alarm hold of release 1.1 in
the RTL, and rebuilds the reset trees with repeaters so that the layout
tool's crosstalk estimate flags no reset net. `make signoff` from a clean
checkout of commit 72da0dd (run r13, sign-off run clean8) gives
SIGNOFF OPEN, with the mutant bar as the one open item under its 'tool:' row; every other check of the sign-off command passes (29 passed). All fourteen of the project's own checks pass, `own-reset-crosstalk` included (no flagged reset net), and the make target ends with status 0. Since the verdict is not SIGNOFF PASS, the design is
not signed off. See [tools/README.rst](tools/README.rst) for the team
tools that run each step.

**Release 1.3, power recovery: started.** Release 1.3 is to take the same
function at lower workload power (see `doc/power.rst`). So far it has the
split of release 1.2's power by unit and kind (`scripts/power_split.py`,
output in `runs/power_r13.rst`, from sign-off run clean8 of run r13), the
power targets in the own check `own-power`, and the changes that the split
supports, each with the power it should save. The design is still release
1.2's: it misses the power targets, which `signoff/pending` lists under
`own-power` with release 1.2's figures (below), so `own-power` passes with
those items open (run own_power1: `make own-power` on the release 1.2
layout with sign-off run clean8 as the workload, at commit 2559472).

## Releases

| Release | What | Commit | Record |
|---|---|---|---|
| 1.0.1 | The chip on the kit's current Liberty, alarm held eight cycles | dc0961b | run r11 |
| 1.1 | 1.0.1 with the alarm held 16 cycles, as a metal-only ECO | dae3fb7 | run r12 |
| 1.2 | The alarm hold in the RTL, repeated reset trees, all flops on the chains, all spare groups free | 72da0dd | run r13 |

Each release is rebuilt from its own commit, in a checkout of its own:
`git clone` the repository, `git checkout` the commit, link or create an
empty `build/`, and run `make signoff` there. Release 1.0.1's commit runs
`make signoff` as its release did; at release 1.1's commit `make signoff`
rebuilds the 1.0.1 layout and applies the ECO. A rebuild is judged by the
SHA-256 checksums of its final DEF and GDS, which the release note of that
commit (`doc/release.rst`) lists. The benches and cases of those commits
are older than today's (the alarm hold), so a sign-off run of an older
commit is compared with its own record, not with today's tests.

## RTL freeze

The RTL was frozen at commit aaf779d. Release 1.2 changes it once, in
commit 997f886, to hold the alarm for 16 cycles, the change that release
1.1 made by ECO. The routed chip has a 2.92 mm square die (8,526,400 um2,
the locked outline), a core of 2,227.20 by 2,226.42 um and 51.72% core
utilization (cells and macros, without filler and decap). An RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Every figure below is of release 1.2 and comes from run r13: the sign-off
run clean8 of `make signoff` in a clean checkout of commit 72da0dd, and
the project's own checks of the same run, unless its row names another
run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | +0.294 ns setup slack in `func` (`stage2_leaving_select[3]` to `out_data[98]` of the column unit; 1.1: +0.273), +2.494 ns at typical and +2.943 ns at fast; +3.760 ns in `shift` (40 ns), a reset path from `rst_n` through the deeper reset tree (1.1: +4.033) | r13, clean8, 72da0dd |
| Hold | No negative slack at slow and fast, 50 ps uncertainty | +0.056 ns at fast, into a history memory's data input (1.1: +0.091, see Open items); +0.130 ns at typical, +0.279 ns at slow | r13, clean8, 72da0dd |
| Throughput | 512 core cycles per 1,024-pixel line | 512 (`FIGURE line_cycles` of the workload run) | r13, clean8, 72da0dd |
| Alarm latency | At most 24 cycles from the FIFO read | 19 cycles | `make alarm-test` in `make check`, 72da0dd |
| Alarm hold | At least 16 cycles after the last thin pair | High from 19 to 34 cycles after each such read in every cycle that the core alarm bench checks; no pulse under 16 cycles in the six bench runs | `make alarm-test` and sign-off `bench`, r13, 72da0dd |
| Labeler merge | One cycle | One cycle, by design | |
| Size | About 31,000 cells, `MAX_RUNS` 12 to 32 | 40,969 synthesized logic cells at `MAX_RUNS` = 12 (42,298 cells as sign-off counts them); 59,195 placed cells without fill | r13, clean8, 72da0dd |
| Clock gating | At least 90% of flops behind gates | 93.7% of 8,783 | r13 own checks, 72da0dd |
| Idle power | At most 15% of the workload's standard-cell power | 7.4% (4.00 mW against 54.39 mW) | r13 own checks, 72da0dd |
| Standard-cell power (release 1.3) | At most 45.6 mW on the workload at typical, 16% below release 1.2's | 54.388 mW (clock network 35.5 mW of it, `runs/power_r13.rst`); open, in `signoff/pending` | r13, clean8, 72da0dd |
| Total power (release 1.3) | At most 100.0 mW on the workload, memories and pads not above release 1.2's | 108.718 mW; memories 49.734 mW and pads 4.596 mW, at their bounds; total open, in `signoff/pending` | r13, clean8, 72da0dd |
| Idle standard-cell power (release 1.3) | Not above 4.00 mW, and at most 15% of the workload's | 4.004 mW; open, in `signoff/pending` | r13 own checks, 72da0dd |
| Die | Square, 78 pads, core utilization 52% | 2.92 mm die (8,526,400 um2, at the locked goal), 2.227 mm core, 51.72% | r13, clean8 and own checks, 72da0dd |
| Layers | Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | 0 signal nets and 0 signal ports above Metal5; sign-off `routing` and `grid` pass | r13, clean8, 72da0dd |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 times) | `VDD` 0.910% (10.9 mV), `VSS` 0.735% (8.82 mV) at 108.7 mW; at 1.25 times that power 1.137% and 0.919%, against 2% | r13, clean8, 72da0dd |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | 0 spaces under 5 um | r13 own checks, 72da0dd |
| Spare cells | No core point farther than 200 um from a group | 186.7 um; all 108 groups free and tied off | r13 own checks, 72da0dd |
| Scan | Four chains, full scan | 2,195 to 2,196 flops a chain, all 8,783 flops of the design, 256-bit flush clean in each; no clock branch ends on a synchronizer's first stage | r13 own checks and sign-off `crossings`, 72da0dd |
| Tapeout | Seal ring and fill in the GDS, DRC and LVS clean, timing after fill | Seal ring and fill in; DRC (the kit's 863 main, extra and density rules) 0 violations, and LVS clean over 242,424 instances; with the fill extracted as grounded wires, `func` setup +0.177 ns at slow and hold +0.058 ns at fast in the flow's reports; the stricter antenna deck (`make antenna-strict`) 0 markers, on the working copy's GDS of the same final DEF | r13, clean8 and own checks, 72da0dd |
| Equivalence | The final netlist equal to the RTL | Sign-off `equiv` and `rtl` pass; the equivalence checker proves the placed netlist equal to the RTL in CI | r13, clean8, 72da0dd |
| Testbench | Every run passes, 90% line and branch coverage | 6 runs pass on the RTL and on both netlists from four starts each; 99.3% of lines, 98.4% of branches | r13, clean8, 72da0dd |
| Mutants | 85% of 30, 70% of 20 in control logic | 80% (24 of 30) and 100% (20 of 20), the same survivors as releases 1.0.1 and 1.1; open, with the four undecided survivors decided by the own proofs | r13, clean8, 72da0dd |
| Reset trees | Asynchronous assertion, release through a synchronizer per domain | Core tree 1,329 buffers and repeaters, 17 deep, pixel tree 83, 8 deep, at most 8 loads a net; recovery +4.453 ns at slow, removal +0.422 ns at fast; no net flagged by the layout tool's crosstalk estimate (1.1: 3) | r13 own checks, 72da0dd |
| Reset crosstalk, simulated | No load input over 30% of the supply, no load output over 10% | Release 1.2's longest upper reset net 9.6% at fast, output 0.0%; release 1.1's root net 30.7% at fast, output 0.1% (fails the input limit) | `make reset-glitch`, r13 |

The static drop is a linear analysis, so at 1.25 times the workload's power
it is 1.25 times the figure above.

## Open items

- Mutants: 24 of 30 caught against 26. Four survivors lie in classes that
  the sign-off command sets aside or proves, but its proofs end undecided
  under a 20 s CPU limit, which `patience = 10` does not raise (runs mut4
  to mut6, in run r13, and again in run mut7 with the same six survivors). The project's own proofs (`make
  mutant-proofs`, `doc/mutant_proofs.rst`) decide all four: none changes
  an output with `test_mode` and `scan_en` at 0, and the two scan mutants
  differ only where a clock gate's test pin would rise. Two more survivors
  (the log clear's address bit 6 inverted and `cap_lval` without reset) no
  input can show. The pending row, which starts with 'tool:', gives each,
  and stays until the command decides. Control logic: 20 of 20.
- Timing after fill rests on the own check `own-fill-timing`. The sign-off
  command's extraction leaves a DEF's `FILLS` out, and it reads the fill
  only as a special net, which fails its placement check on the cells
  under the fill (run r08).
- `signoff run --release` fails on the mutant bar, since nothing may stay
  open at a release: on the build of the clean run (run r13, sign-off run release13) it ends SIGNOFF FAIL with 29 passed and the mutant bar failed, as for release 1.0.1.
- Crosstalk is not a sign-off check. The layout tool's estimate flags no
  reset net of release 1.2, and a transistor-level simulation (`make
  reset-glitch`, outside CI) gives the answer for the nets that it flagged
  in release 1.1 and for release 1.2's longest upper reset net (see the
  integration notes, Power-up and reset).
- Hold at the fast corner is +0.056 ns, below release 1.1's +0.091 ns, into
  the history memories' data inputs, where the repair on extracted wires
  kept 0.065 ns because more would have cost setup slack.
- Power (release 1.3): release 1.2 takes 54.388 mW in standard cells
  against release 1.3's 45.6, 108.718 mW in all against 100.0, and 4.004 mW
  idle against 4.00 (run r13). The rows stand in `signoff/pending` under
  `own-power`; `doc/power.rst` lists the changes that should meet them.
  The split's clock-pin figures are an estimate from the Liberty, checked
  against the instance table on the registers that do not toggle (4.950
  against 5.177 mW). The memory and pad bounds leave under a microwatt over
  release 1.2's figures, which layout alone can move (`doc/power.rst`,
  Weaknesses).
- The labeler needs line ends at least 64 core cycles apart, as the
  interface specification states, so dense very short lines are not
  specified.

`signoff/pending` lists every sign-off item that does not pass yet, with
its reason.

## Using the repository

The build needs the machine's EDA tools (see `tools/README.rst` for the
team tools of each step and their versions), the installed sign-off
command `signoff`, Verilator, Yosys, SymbiYosys with Yices (for the mutant
proofs), OpenROAD and KLayout, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make check` | The landing checks, as CI runs them: model and script unit tests, the cases against their generator, sign-off lock, design, bench, coverage and mutants, the alarm latency bench, the flow through placement with its checks, equivalence of the placed netlist and the early sign-off run |
| `make memory-reads-test` | The memory read bench on every case: each use of a history, column-record or labeler read checked against the last read of its macro, with the checked uses per group |
| `make synth` | Synthesis into `build/synth/` |
| `make place` | Floorplan, macros, scan flops, grid and placement into `build/flow/` |
| `make check-plan` | The placed design against the floorplan and scan plan |
| `make equiv` | Equivalence of the placed netlist with the RTL |
| `make backend gds views` | Clock tree, routing, fill, the sealed GDS and the hand-off views |
| `make timing-fill` | Timing of the final layout with the GDS's metal fill extracted as grounded wires |
| `make reset-report` | Depth, fanout, insertion delay and recovery and removal slack of the reset trees at slow and fast |
| `make reset-crosstalk` | Every set and reset net that the layout tool's crosstalk estimate flags on the final layout |
| `make reset-glitch GLITCH_NETS="..."` | Transistor-level simulation of crosstalk on the named reset nets at slow and fast (outside CI) |
| `make antenna-strict` | The kit's antenna deck, made stricter, on the final GDS (about an hour on one core) |
| `make own-power` | The power targets from a sign-off power run of the workload and of the idle gap, with the split of both by unit and kind in `build/own_checks/power_split.rst` |
| `make mutant-proofs` | Decided proofs of the mutants that the sign-off command leaves undecided |
| `make views-check` | Reads the hand-off views back and compares their timing with a sign-off report |
| `make release-note` | Fills the release note's tables of views, checksums, verdict and open items |
| `make filled-def` | The final DEF with the GDS's fill as one grounded special net, for timing comparisons only |
| `make signoff` | From a clean checkout: the routed layout, the sealed GDS and views, the timing with fill, then the whole sign-off run and the project's own checks |
| `python3 model/gen_cases.py` | Regenerates the testbench cases in `tests/cases/` |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, clocking and floorplan.
- `doc/interface.rst`: ports, packets, registers and reset behaviour.
- `doc/units.rst`: the signals between the pipeline units.
- `doc/design_review.rst`: the review findings and the test for each.
- `tests/cases/README.rst`: the testbench's cases.
- `doc/checks.rst`: the project's own checks.
- `doc/power.rst`: release 1.3's power targets, where release 1.2's power
  goes, and the changes that the split supports.
- `doc/mutant_proofs.rst`: the proofs of the undecided mutants.
- `doc/integration.rst`: supplies, clocks, reset, port timing, scan and
  views, for the board, package and test engineers, with the pin list
  (`doc/pin_list.rst`) and the spare-cell map (`doc/spare_map.rst`).
- `doc/release.rst`: the release note, with the hand-off views and their
  checksums.
- `runs/runs.rst`: the table of layout runs, with a record of each.
