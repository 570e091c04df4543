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

The picture is the final GDS of run r05 (commit eb2f97c): the seal ring,
the pad ring with its bond pads, the history macros at the top, the
calibration and log row under them, the labeler's memory in the middle, the
column-record macros at the bottom left and the power mesh over the core.

**State: routed, filled and sealed; not signed off.** `make signoff` from a
clean checkout of commit 6a0c5e7 (run r05, sign-off run clean2) ends with
SIGNOFF OPEN: every check of the sign-off command passes but the mutant
bar, which is open with a 'tool:' row, and every one of the project's own
checks passes, timing after fill included.

## RTL freeze

The RTL is frozen at commit aaf779d, the last commit that changed `rtl/`.
The routed chip of run r05 has a 2.92 mm square die, a core of 2,227.20 by
2,226.42 um and 51.3% core utilization (cells and macros, without filler
and decap). From here on, an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | +0.507 ns setup slack (`func`); +2.197 ns in `shift` (40 ns), a reset recovery | r05, sign-off run clean1, eb2f97c |
| Hold | No negative slack at slow and fast, 50 ps uncertainty | +0.140 ns at fast | r05, clean1, eb2f97c |
| Throughput | 512 core cycles per 1,024-pixel line | 512 (`FIGURE line_cycles` of the workload run) | r05, clean1, eb2f97c |
| Alarm latency | At most 24 cycles from the FIFO read | 19 cycles | `make alarm-test` in `make check`, d590107 |
| Labeler merge | One cycle | One cycle, by design | |
| Size | About 31,000 cells, `MAX_RUNS` 12 to 32 | 40,902 synthesized logic cells at `MAX_RUNS` = 12 (42,213 cells as sign-off counts them); 57,034 placed cells without fill | r05, eb2f97c |
| Clock gating | At least 90% of flops behind gates | 93.7% of 8,782 | r05 own checks, eb2f97c |
| Idle power | At most 15% of the workload's standard-cell power | 8.2% (4.37 mW against 53.17 mW) | r05 own checks, eb2f97c |
| Die | Square, 78 pads, core utilization 52% | 2.92 mm die, 2.227 mm core, 51.3% | r05, eb2f97c |
| Layers | Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | Held by sign-off routing and `check_plan.py` | r05, eb2f97c |
| Static IR drop | 1.6% at the workload's power | Passed in sign-off | r05, clean1, eb2f97c |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | Passed | r05 own checks, eb2f97c |
| Spare cells | No core point farther than 200 um from a group | 186.7 um, 108 groups | r05 own checks, eb2f97c |
| Scan | Four chains, full scan | 2,195 to 2,196 flops a chain, 256-bit flush clean in each | r05 own checks, eb2f97c |
| Tapeout | Seal ring and fill in the GDS, DRC and LVS clean, timing after fill | Seal ring and fill in; DRC (main, extra and density rules) and LVS clean; with the fill extracted as grounded wires, `func` setup +0.182 ns at slow and hold +0.136 ns at fast in the flow's reports | r05, clean1 and own checks, eb2f97c |
| Testbench | Every run passes, 90% line and branch coverage | 5 runs pass on RTL and both netlists; 99.1% of lines, 97.9% of branches | r05, clean1, eb2f97c |
| Mutants | 85% of 30, 70% of 20 in control logic | 80% (24 of 30) and 95% (19 of 20); open | r05, clean2, 6a0c5e7 |

## Open items

- Mutants: 24 of 30 caught against 26 (run mut4). Four survivors fall in
  classes that the sign-off command sets aside or proves by its own rules
  but did not decide at this size, and two cannot be seen at the pins. The
  pending row gives each, and it starts with 'tool:'.
- Timing after fill: the sign-off command times the DEF, which holds no
  fill. The project's own check `own-fill-timing` stands in for it. It
  extracts the GDS's fill as grounded wires, which bounds the fill's load
  from above, and times the result in the flow's reports (see
  `doc/checks.rst`).
- The first clean-checkout run (clean1, commit eb2f97c) failed its record
  check, as `runs/signoff.csv` lacked the bench, synthesis and constraint
  figures that a whole run compares. They were recorded from the r05
  layout (runs record2 to record4), and the record passes in clean2.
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
  (runs rtl2 on the r04 layout and clean1 on r05).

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
| `make timing-fill` | Timing of the final layout with the GDS's metal fill extracted as grounded wires |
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
