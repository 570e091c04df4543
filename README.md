# Tekapo-BWP basis-weight and formation processor

`bwp_chip` is a standalone IHP SG13G2 chip, clocked at 117.5 MHz, for the
sealed sensor head of a full-width optical transmission gauge on a
spunbond line. It takes two 12-bit pixels per cycle from the gauge's analog
front end, calibrates them and converts them to basis weight, keeps eight
lines of column statistics, flags thin spots and poor formation in an 8 x 8
sliding window, labels connected thin regions, and sends zone means and
thin-spot records to the mill's quality system, with a thin-spot alarm pin.
It has 78 pads and 12 SRAM macros.

![Placed chip](runs/place.png)

The picture is the placed chip of run r03 (commit aaf779d): the pad ring,
the history macros at the top, the calibration and log row under them, the
labeler's memory in the middle and the column-record macros at the bottom
left.

**State: placed, not routed, not signed off.** The design is placed at
full size on its floorplan. Clock tree, routing, GDS and the whole sign-off
run are the next work.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | +0.36 ns setup slack after placement, ideal clocks | r03, aaf779d |
| Hold | No negative slack at slow and fast | Not run (no clock tree yet) | |
| Throughput | 512 core cycles per 1,024-pixel line | 512 (`FIGURE line_cycles` of the workload run) | bench `workload`, aaf779d |
| Alarm latency | At most 24 cycles from the FIFO read | 19 cycles | `make alarm-test`, aaf779d |
| Labeler merge | One cycle | One cycle, by design | |
| Size | About 31,000 cells, `MAX_RUNS` 12 to 32 | 41,129 logic cells at `MAX_RUNS` = 12 | r01, r03 |
| Clock gating | At least 90% of flops behind gates | 93.7% in the synthesized netlist | r03, aaf779d |
| Idle power | At most 15% of the workload's standard-cell power | Not measured yet | |
| Die | Square, 78 pads, core utilization 52% | 2.92 mm die, 2.227 mm core, 50% after placement | r03, aaf779d |
| Layers | Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | Held by `scripts/check_plan.py` at placement | r03, aaf779d |
| Static IR drop | 1.6% at the workload's power | Not measured yet | |
| Tapeout | Seal ring, fill, DRC and LVS clean, timing after fill | Not built yet | |
| Testbench | Every run passes | 5 runs of `bwp_chip_tb` pass, and `core_alarm_tb` | aaf779d |
| Mutants | 85% of 30, 70% of 20 in control logic | 70% and 60% | sign-off `mutants`, 766247a |

## Open items

- Mutants: the bench catches too few; survivors need better tests.
- Clock tree, routing, fill, GDS with seal ring, hand-off views, and the
  whole sign-off run in both modes.
- The project's own checks for idle power, spare-cell distance, TopMetal2
  spacing, scan shift and the four-state reset simulation.
- The placer's arrangement of the logic differs from the plan's drawing
  (labeler and window logic swapped, the column update between the
  column-record rows rather than in their channel). See run r02.
- The labeler needs line ends at least 64 core cycles apart, as the
  interface specification states, so dense very short lines are not
  specified.

`signoff/pending` lists every sign-off item that does not pass yet, with
its reason.

## Using the repository

The build needs the machine's EDA tools (see `tools/README.rst` for the
team tools of each step and their versions), the installed sign-off
command `signoff`, Verilator, Yosys, OpenROAD and KLayout, and Python 3
with pytest.

| Command | What it does |
|---|---|
| `make check` | The landing checks, as CI runs them: model tests, the cases against their generator, sign-off lock, design, bench and mutants, the alarm latency bench, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off run |
| `make synth` | Synthesis into `build/synth/` |
| `make place` | Floorplan, macros, scan flops, grid and placement into `build/flow/` |
| `make check-plan` | The placed design against the floorplan and scan plan |
| `make equiv` | Equivalence of the placed netlist with the RTL |
| `python3 model/gen_cases.py` | Regenerates the testbench cases in `tests/cases/` |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, clocking and floorplan.
- `doc/interface.rst`: ports, packets, registers and reset behaviour.
- `doc/units.rst`: the signals between the pipeline units.
- `doc/design_review.rst`: the review findings and the test for each.
- `tests/cases/README.rst`: the testbench's cases.
- `runs/runs.rst`: the table of layout runs, with a record of each.
