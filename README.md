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

The picture is the final GDS of run r10 (commit 1bbd1e9): the seal ring,
the pad ring with its bond pads, the history macros at the top, the
calibration and log row under them, the labeler's memory in the middle, the
column-record macros at the bottom left and the power mesh over the core.

**State: routed, filled and sealed; not signed off.** `make signoff` from a clean checkout of commit
1bbd1e9 (run r10, sign-off run clean4) ends with SIGNOFF OPEN: every check
of the sign-off command passes but the mutant bar, which is open with a
'tool:' row, and every one of the project's eleven own checks passes,
timing after fill included. Since the verdict is not SIGNOFF PASS, the
design is not signed off: 24 of 30 mutants are caught against a bar of 26,
and four of the six survivors lie in classes that the sign-off command
sets aside or proves but leaves undecided on this design. A second `make
signoff` from a clean checkout of the release commit 87eb2bd, which
differs from 1bbd1e9 in records and documents only (sign-off run rel1),
rebuilt the same final DEF and gave the same figures and verdict.

## RTL freeze

The RTL is frozen at commit aaf779d, the last commit that changed `rtl/`.
The routed chip of run r10 has a 2.92 mm square die (8,526,400 um2, the
locked outline), a core of 2,227.20 by 2,226.42 um and 51.16% core
utilization (cells and macros, without filler and decap). From here on, an
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

## Targets and results

Every figure below comes from run r10: the sign-off run clean4 of `make
signoff` in a clean checkout of commit 1bbd1e9, and the project's own
checks of the same run, unless its row names another run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | +0.279 ns setup slack in `func` (`hist_captured[32]` to `out_data[52]`); +3.421 ns in `shift` (40 ns), a reset recovery from `rst_n` | r10, clean4, 1bbd1e9 |
| Hold | No negative slack at slow and fast, 50 ps uncertainty | +0.143 ns at fast (`base_word[9]` to the log RAM's data input) | r10, clean4, 1bbd1e9 |
| Throughput | 512 core cycles per 1,024-pixel line | 512 (`FIGURE line_cycles` of the workload run) | r10, clean4, 1bbd1e9 |
| Alarm latency | At most 24 cycles from the FIFO read | 19 cycles | `make alarm-test` in `make check`, 1bbd1e9 |
| Labeler merge | One cycle | One cycle, by design | |
| Size | About 31,000 cells, `MAX_RUNS` 12 to 32 | 40,902 synthesized logic cells at `MAX_RUNS` = 12 (42,213 cells as sign-off counts them); 56,556 placed cells without fill | r10, clean4, 1bbd1e9 |
| Clock gating | At least 90% of flops behind gates | 93.7% of 8,782 | r10 own checks, 1bbd1e9 |
| Idle power | At most 15% of the workload's standard-cell power | 8.1% (4.36 mW against 53.50 mW) | r10 own checks, 1bbd1e9 |
| Die | Square, 78 pads, core utilization 52% | 2.92 mm die (8,526,400 um2, at the locked goal), 2.227 mm core, 51.16% | r10, clean4 and own checks, 1bbd1e9 |
| Layers | Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | 0 signal nets and 0 signal ports above Metal5; sign-off `routing` and `grid` pass | r10, clean4 and own checks, 1bbd1e9 |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 times) | `VDD` 0.884% (10.6 mV), `VSS` 0.643% (7.72 mV) at 107.8 mW; at 1.25 times that power 1.105% and 0.804%, against 2% | r10, clean4, 1bbd1e9 |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | 0 spaces under 5 um; closest pair 5.000 um, at (1459.7, 2587.7) um in the DEF and at (232.5, 1694.9) um in the GDS with the pad cells | r10 own checks, 1bbd1e9 |
| Spare cells | No core point farther than 200 um from a group | 186.7 um, 108 groups | r10 own checks, 1bbd1e9 |
| Scan | Four chains, full scan | 2,195 to 2,196 flops a chain, 256-bit flush clean in each | r10 own checks, 1bbd1e9 |
| Tapeout | Seal ring and fill in the GDS, DRC and LVS clean, timing after fill | Seal ring and fill in; DRC (the kit's main, extra and density rules) 0 violations, and LVS clean over 241,631 instances; with the fill extracted as grounded wires, `func` setup +0.167 ns at slow and hold +0.143 ns at fast in the flow's reports | r10, clean4 and own checks, 1bbd1e9 |
| Testbench | Every run passes, 90% line and branch coverage | 6 runs pass on the RTL and on both netlists from four starts each; 99.3% of lines, 98.4% of branches | r10, clean4, 1bbd1e9 |
| Mutants | 85% of 30, 70% of 20 in control logic | 80% (24 of 30) and 100% (20 of 20); open | r10, clean4, 1bbd1e9 |

The static drop is a linear analysis, so at 1.25 times the workload's power
it is 1.25 times the figure above.

## Open items

- Mutants: 24 of 30 caught against 26. Four survivors lie in classes that
  the sign-off command sets aside or proves, but their proofs end
  undecided under a 20 s CPU limit, which `patience = 10` does not raise
  (runs mut4 and mut5). Two (the log clear's address bit 6 inverted and
  `cap_lval` without reset) no input can show. The pending row, which
  starts with 'tool:', gives each. Control logic: 20 of 20.
- Timing after fill rests on the own check `own-fill-timing`. The sign-off
  command's extraction leaves a DEF's `FILLS` out, and it reads the fill
  only as a special net, which fails its placement check on the cells
  under the fill (run r08). Timed that way on r05, sign-off lost 0.075 ns
  of `func` setup at slow and the own check 0.070 ns.
- Crosstalk on the reset trees: the layout tool's repair estimates that
  switching neighbours could move 23 of the core tree's nets by up to 0.76
  of the supply (run r06, `tools/README.rst`). The trees' nets are kept
  from repair, which would otherwise chain them again, and no drive
  strength alone cures the long upper branches. Sign-off checks no
  crosstalk, and no other analysis has confirmed or cleared the
  estimate.
- `signoff run --release` on the release database (run release1) ends
  with SIGNOFF FAIL on the mutant bar alone, since nothing may stay open at
  a release. Every other check passes there.
- The labeler needs line ends at least 64 core cycles apart, as the
  interface specification states, so dense very short lines are not
  specified.
- The flow and sign-off read the open flow platform's standard-cell timing
  (revision 0.1.3). The kit ships a later revision (0.1.4), which read
  about 0.25 ns more setup delay on the worst paths and which synthesis
  still reads.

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
| `make reset-report` | Depth, fanout, insertion delay and recovery and removal slack of the reset trees at slow and fast |
| `make views-check` | Reads the hand-off views back and compares their timing with a sign-off report |
| `make release-note` | Fills the release note's tables of views, checksums, verdict and open items |
| `make filled-def` | The final DEF with the GDS's fill as one grounded special net, for timing comparisons only |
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
- `doc/integration.rst`: supplies, clocks, reset, port timing, scan and
  views, for the board, package and test engineers, with the pin list
  (`doc/pin_list.rst`) and the spare-cell map (`doc/spare_map.rst`).
- `doc/release.rst`: the release note, with the hand-off views and their
  checksums.
- `runs/runs.rst`: the table of layout runs, with a record of each.
