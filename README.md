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

The picture is the final GDS of run r04 (commit c6d15d8): the seal ring,
the pad ring with its bond pads, the history macros at the top, the
calibration and log row under them, the labeler's memory in the middle, the
column-record macros at the bottom left and the power mesh over the core.

**State: routed, filled and sealed; not signed off.** The whole sign-off run
passes every check except the mutant bar (open with a tool row), the
kit's local fill-density rule in 26 windows over the macro rows.

## RTL freeze

The RTL is frozen at commit aaf779d, the last commit that changed `rtl/`.
The routed chip of run r04 has a 2.92 mm square die, a core of 2,227.20 by
2,226.42 um and 51.3% core utilization (cells and macros, without filler
and decap). From here on, an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | +0.350 ns setup slack (`func`), +2.197 ns (`shift`, 40 ns) | r04 sign-off, c6d15d8 |
| Hold | No negative slack at slow and fast, 50 ps uncertainty | +0.149 ns at fast | r04 sign-off, c6d15d8 |
| Throughput | 512 core cycles per 1,024-pixel line | 512 (`FIGURE line_cycles` of the workload run) | r04 sign-off bench, c6d15d8 |
| Alarm latency | At most 24 cycles from the FIFO read | 19 cycles | `make alarm-test`, c6d15d8 |
| Labeler merge | One cycle | One cycle, by design | |
| Size | About 31,000 cells, `MAX_RUNS` 12 to 32 | 41,129 synthesized logic cells at `MAX_RUNS` = 12; 57,045 placed cells without fill | r03, r04 |
| Clock gating | At least 90% of flops behind gates | 93.7% of 8,782 | r04 own checks, c6d15d8 |
| Idle power | At most 15% of the workload's standard-cell power | 8.2% (4.37 mW against 53.16 mW) | r04 own checks, c6d15d8 |
| Die | Square, 78 pads, core utilization 52% | 2.92 mm die, 2.227 mm core, 51.3% | r04, c6d15d8 |
| Layers | Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | Held by sign-off routing and `check_plan.py` | r04, c6d15d8 |
| Static IR drop | 1.6% at the workload's power | Passed in sign-off | r04 sign-off, c6d15d8 |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | Passed | r04 own checks |
| Spare cells | No core point farther than 200 um from a group | 186.7 um, 108 groups | r04 own checks |
| Scan | Four chains, full scan | 2,195 to 2,196 flops a chain, 256-bit flush clean in each | r04 own checks |
| Tapeout | Seal ring and fill in the GDS, DRC and LVS clean, timing after fill | Seal ring and fill in, LVS clean; DRC clean in full1 but for 26 local fill-density windows (M2Fil.h to M5Fil.h) over the macro rows, on a GDS made before the denser fill; timing is read on the routed database, not yet with the metal fill's capacitance | r04 sign-off, c6d15d8 |
| Testbench | Every run passes, 90% line and branch coverage | 5 runs pass on RTL and both netlists; coverage passes | r04 sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | 77% (23 of 30) and 95% (19 of 20) | r04 sign-off |

## Open items

- Mutants: 23 of 30 caught against 26. Four survivors fall in classes that
  the sign-off command sets aside or proves by its own rules but did not
  decide at this size, and three cannot be seen at the pins. The pending row
  gives each.
- DRC: in run full1, 26 windows of 800 um over the macro rows had less than
  25% Metal2 to Metal5 coverage (rules M2Fil.h to M5Fil.h). That GDS was
  streamed before the tiled fill was made denser; the committed fill passes
  those rules in the kit's deck (main and density rules), but sign-off's DRC
  has not run on it yet.
- Timing after fill: sign-off reads the routed database, whose extraction
  does not see the metal fill that the GDS adds.
- `make signoff` has not yet run end to end from a clean checkout; run r04
  ran the same committed scripts stage by stage in the working tree. Its
  main figures are recorded in `runs/signoff.csv` (run record1, with
  `--record --only` the layout and timing checks).
- The placer's arrangement of the logic differs from the plan's drawing
  (labeler and window logic swapped, the column update between the
  column-record rows rather than in their channel). See run r02. Widening the
  macro gaps is the next floorplan change.
- The labeler needs line ends at least 64 core cycles apart, as the
  interface specification states, so dense very short lines are not
  specified.
- The sign-off `rtl` comparison cannot pair the labeler's registers by
  name, so the labeler is listed under `[[retimed]]`; the equivalence
  checker proves the routed netlist equal to the RTL, and `rtl` then passes
  (run rtl2 on the r04 layout, commit 340d051).

`signoff/pending` lists every sign-off item that does not pass yet, with
its reason.

## Using the repository

The build needs the machine's EDA tools (see `tools/README.rst` for the
team tools of each step and their versions), the installed sign-off
command `signoff`, Verilator, Yosys, OpenROAD and KLayout, and Python 3
with pytest.

| Command | What it does |
|---|---|
| `make check` | The landing checks, as CI runs them: model tests, the cases against their generator, sign-off lock, design, bench, coverage and mutants, the alarm latency bench, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off run |
| `make synth` | Synthesis into `build/synth/` |
| `make place` | Floorplan, macros, scan flops, grid and placement into `build/flow/` |
| `make check-plan` | The placed design against the floorplan and scan plan |
| `make equiv` | Equivalence of the placed netlist with the RTL |
| `make backend gds views` | Clock tree, routing, fill, the sealed GDS and the hand-off views |
| `make signoff` | Everything from a clean checkout, then the whole sign-off run and the project's own checks (`make own-checks`) |
| `python3 model/gen_cases.py` | Regenerates the testbench cases in `tests/cases/` |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, clocking and floorplan.
- `doc/interface.rst`: ports, packets, registers and reset behaviour.
- `doc/units.rst`: the signals between the pipeline units.
- `doc/design_review.rst`: the review findings and the test for each.
- `tests/cases/README.rst`: the testbench's cases.
- `doc/checks.rst`: the project's own checks.
- `runs/runs.rst`: the table of layout runs, with a record of each.
