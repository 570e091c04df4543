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

The picture is the sealed, filled GDS of release 1.1 (run r12): the seal
ring, the pad ring with its bond pads, the history macros at the top, the
calibration and log row under them, the labeler's memory in the middle,
the column-record macros at the bottom left and the power mesh over the
core. `runs/eco_routes.png` shows the nets of the release 1.1 ECO.

**State: routed, filled and sealed; not signed off.** Release 1.1 holds the
thin-spot alarm for at least 16 cycles, where release 1.0.1 held it for
eight. It is the routed layout of release 1.0.1 with a metal-only ECO on
spare group `spare_56`: no cell added, removed, moved or resized, and the
layers below Metal1 the same as in release 1.0.1. `make signoff` from a
clean checkout of commit dae3fb7 rebuilds the 1.0.1 layout, applies the
ECO and signs off the result (run r12, sign-off run clean7): SIGNOFF OPEN, with the mutant bar as the one open item under its 'tool:'
row; every other check of the sign-off command passes (30 passed), the
`frozen` check and the ECO's goals of no cell added, removed, resized or
moved included. Of the project's sixteen own checks, 15 pass, the ECO's equivalence proof
and base-layer XOR included (`own-idle-power` on a second try, since a
stopped earlier run had left files in its folder), and one fails: the layout
tool's crosstalk estimate still flags three upper nets of the core reset
tree, so the make target ends with a non-zero status, as for release 1.0.1. Since the
verdict is not SIGNOFF PASS, the design is not signed off. `make
signoff-1.0.1` keeps the run of release 1.0.1 (run r11: SIGNOFF OPEN on the
same open item).

## Releases

| Release | What | Layout | Commit |
|---|---|---|---|
| 1.0.1 | The chip on the kit's current Liberty, alarm held eight cycles | `build/flow/final.def`, `make signoff-1.0.1` | dc0961b (run r11) |
| 1.1 | 1.0.1 with the alarm held 16 cycles, as a metal-only ECO | `build/flow/eco.def`, `make signoff` | dae3fb7 (run r12) |

The frozen RTL, tests and flow of release 1.0.1 stay as they are, so that
`make` rebuilds its layout byte for byte. Release 1.1 keeps its RTL and test
changes as patches in `eco/alarm_hold/` that the build applies to a copy in
`build/eco/src/`, and its layout change as a script on the routed
database (`flow/eco.tcl` with `eco/alarm_hold/patch.tcl`).

## RTL freeze

The RTL is frozen at commit aaf779d, the last commit that changed `rtl/`.
Release 1.1 changes it only through `eco/alarm_hold/rtl.patch`, whose
reason is the alarm hold. The routed chip has a 2.92 mm square die
(8,526,400 um2, the locked outline), a core of 2,227.20 by 2,226.42 um and
51.56% core utilization (cells and macros, without filler and decap). From
here on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

## Targets and results

Every figure below is of release 1.1 and comes from run r12: the sign-off
run clean7 of `make signoff` in a clean checkout of commit dae3fb7, and
the project's own checks of the same run, unless its row names another
run. Release 1.0.1 (run r11, commit dc0961b) gave the same figures but
where a row says otherwise.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | +0.273 ns setup slack in `func` (`stage2_leaving_select[3]` to `out_data[106]` of the column unit), on the kit's current cell timing; +4.033 ns in `shift` (40 ns), a reset recovery from `rst_n`; the ECO's own paths +3.070 ns at slow (`make eco-paths`) | r12, clean7, dae3fb7 |
| Hold | No negative slack at slow and fast, 50 ps uncertainty | +0.091 ns at fast (`out_data[80]` of the column unit to a column-record RAM's data input); the ECO's own paths +0.162 ns | r12, clean7, dae3fb7 |
| Throughput | 512 core cycles per 1,024-pixel line | 512 (`FIGURE line_cycles` of the workload run) | r12, clean7, dae3fb7 |
| Alarm latency | At most 24 cycles from the FIFO read | 19 cycles | `make eco-alarm-test` in `make check`, dae3fb7 |
| Alarm hold | At least 16 cycles after the last thin pair (release 1.1) | High from 19 to 34 cycles after each such read, in every cycle that the core alarm bench checks; no pulse under 16 cycles in the six bench runs (1.0.1: eight) | `make eco-alarm-test`, r12, clean7, dae3fb7 |
| Labeler merge | One cycle | One cycle, by design | |
| Size | About 31,000 cells, `MAX_RUNS` 12 to 32 | 40,902 synthesized logic cells at `MAX_RUNS` = 12, and 7 more from the ECO (42,220 cells as sign-off counts them); 58,164 placed cells without fill, none added | r12, clean7, dae3fb7 |
| Clock gating | At least 90% of flops behind gates | 93.7% of 8,783 (the ECO's flop behind the output unit's gate) | r12 own checks, dae3fb7 |
| Idle power | At most 15% of the workload's standard-cell power | 7.3% (3.93 mW against 53.95 mW), from the second try in the same build | r12 own checks, dae3fb7 |
| Die | Square, 78 pads, core utilization 52% | 2.92 mm die (8,526,400 um2, at the locked goal), 2.227 mm core, 51.56% | r12, clean7 and own checks, dae3fb7 |
| Layers | Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | 0 signal nets and 0 signal ports above Metal5; sign-off `routing` and `grid` pass | r12, clean7 and own checks, dae3fb7 |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 times) | `VDD` 0.888% (10.7 mV), `VSS` 0.654% (7.85 mV) at 108.3 mW; at 1.25 times that power 1.110% and 0.818%, against 2% | r12, clean7, dae3fb7 |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | 0 spaces under 5 um; closest pair 5.000 um, at (1459.7, 2587.7) um in the DEF and at (232.5, 1694.9) um in the GDS with the pad cells | r12 own checks, dae3fb7 |
| Spare cells | No core point farther than 200 um from a group | 186.7 um over the 107 groups left unused (the ECO uses group `spare_56`) | r12 own checks, dae3fb7 |
| Scan | Four chains, full scan | 2,195 to 2,196 flops a chain, 256-bit flush clean in each; the ECO's flop (`stretch[4]`), one of 8,783, is outside the chains | r12 own checks, dae3fb7 |
| Tapeout | Seal ring and fill in the GDS, DRC and LVS clean, timing after fill | Seal ring and fill in; DRC (the kit's main, extra and density rules) 0 violations, and LVS clean over 242,609 instances; with the fill extracted as grounded wires, `func` setup +0.162 ns at slow and hold +0.065 ns at fast in the flow's reports | r12, clean7 and own checks, dae3fb7 |
| Metal-only ECO | Masks below Metal1 as in release 1.0.1, no instance changed | XOR of every layer below Metal1 empty on 18 layers; 242,609 DEF components the same; sign-off `frozen` 11 of 11 and no cell added, removed, resized or moved | r12, clean7 and own checks, dae3fb7 |
| Equivalence | The final netlist equal to the RTL | Sign-off `equiv` and `rtl` pass; the equivalence checker proves the ECO's routed netlist equal to the patched RTL, and the 1.0.1 netlist fails that job | r12, clean7 and own checks, dae3fb7 |
| Testbench | Every run passes, 90% line and branch coverage | 6 runs pass on the patched RTL and on both netlists from four starts each; 99.3% of lines, 98.4% of branches | r12, clean7, dae3fb7 |
| Mutants | 85% of 30, 70% of 20 in control logic | 80% (24 of 30) and 100% (20 of 20), the same survivors as 1.0.1; open, with the four undecided survivors decided by the own proofs on the patched RTL | r12, clean7, dae3fb7 |
| Reset trees | Asynchronous assertion, release through a synchronizer per domain | Core tree 1,191 buffers, 5 deep, pixel tree 76, 4 deep, at most 8 loads a net; recovery +4.532 ns at slow, removal +0.539 ns at fast; 3 nets flagged by the layout tool's crosstalk estimate (root net 0.77 of the supply) | r12 own checks, dae3fb7 |

The static drop is a linear analysis, so at 1.25 times the workload's power
it is 1.25 times the figure above.

## Open items

- Mutants: 24 of 30 caught against 26, in release 1.0.1 and in 1.1 alike.
  Four survivors lie in classes that the sign-off command sets aside or
  proves, but its proofs end undecided under a 20 s CPU limit, which
  `patience = 10` does not raise (runs mut4 to mut6). The project's own
  proofs (`make mutant-proofs`, `doc/mutant_proofs.rst`) decide all four,
  on the frozen RTL and on the patched one: none changes an output with
  `test_mode` and `scan_en` at 0, and the two scan mutants differ only
  where a clock gate's test pin would rise. Two more survivors (the log
  clear's address bit 6 inverted and `cap_lval` without reset) no input
  can show. The pending rows, which start with 'tool:', give each, and
  stay until the command decides. Control logic: 20 of 20.
- Crosstalk on the reset trees: the layout tool's repair estimates that
  switching neighbours could flip three nets of the core tree, the root
  net by 0.77 of the supply and two upper branches by 0.64 and 0.63 (`make
  reset-crosstalk`, runs r11 and r12). Each crosses most of the core and
  is driven by `sg13g2_buf_16`. Cutting the tree's groups along the macros
  took the count from 19 (r10) to 3, and wider and spaced wires (also
  tried in the ECO's route), a driver for each top branch and repeaters
  did not clear the rest. The own check `own-reset-crosstalk` fails on
  them. Sign-off checks no crosstalk, and no other analysis has confirmed
  or cleared the estimate.
- Timing after fill rests on the own check `own-fill-timing`. The sign-off
  command's extraction leaves a DEF's `FILLS` out, and it reads the fill
  only as a special net, which fails its placement check on the cells
  under the fill (run r08).
- `signoff run --release` was not run on release 1.1. On release 1.0.1
  (run release2) it ends with SIGNOFF FAIL on the mutant bar alone, since
  nothing may stay open at a release, and the mutant result of 1.1 is the
  same.
- Scan cannot set or read the ECO's flop, so the ECO's seven cells are
  tested only through the scanned flops that they feed.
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
| `make check` | The landing checks, as CI runs them: model tests, the cases against their generator, sign-off lock, design, bench, coverage and mutants, the alarm latency bench, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off run, and for release 1.1 the patched sources' model tests, cases, sign-off bench and mutants, alarm bench, and the ECO on the synthesized netlist with its equivalence |
| `make synth` | Synthesis into `build/synth/` |
| `make place` | Floorplan, macros, scan flops, grid and placement into `build/flow/` |
| `make check-plan` | The placed design against the floorplan and scan plan |
| `make equiv` | Equivalence of the placed netlist with the RTL |
| `make backend gds views` | Clock tree, routing, fill, the sealed GDS and the hand-off views |
| `make timing-fill` | Timing of the final layout with the GDS's metal fill extracted as grounded wires |
| `make reset-report` | Depth, fanout, insertion delay and recovery and removal slack of the reset trees at slow and fast |
| `make reset-crosstalk` | Every set and reset net that the layout tool's crosstalk estimate flags on the final layout |
| `make mutant-proofs` | Decided proofs of the mutants that the sign-off command leaves undecided |
| `make views-check` | Reads the hand-off views back and compares their timing with a sign-off report |
| `make release-note` | Fills the release note's tables of views, checksums, verdict and open items |
| `make filled-def` | The final DEF with the GDS's fill as one grounded special net, for timing comparisons only |
| `make eco-sources` | The patched copy of the sources for release 1.1 in `build/eco/src/`, with its design description |
| `make eco eco-gds` | The metal-only ECO of release 1.1 on the routed 1.0.1 layout, and its sealed and filled GDS |
| `make eco-netlist eco-equiv` | The same ECO on the synthesized netlist, and equivalence of the ECO's routed netlist with the patched RTL |
| `make eco-paths eco-nets eco-picture` | Timing of every path through the ECO's pins at three corners, the table of rerouted nets, and the close-up of the ECO's routes |
| `make signoff` | Release 1.1 from a clean checkout: the 1.0.1 layout, the ECO, the GDS and views, then the whole sign-off run and the project's own checks on the ECO's layout |
| `make signoff-1.0.1` | The same for release 1.0.1 on its final layout |
| `python3 model/gen_cases.py` | Regenerates the testbench cases in `tests/cases/` |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, clocking and floorplan.
- `doc/interface.rst`: ports, packets, registers and reset behaviour.
- `doc/units.rst`: the signals between the pipeline units.
- `doc/design_review.rst`: the review findings and the test for each.
- `tests/cases/README.rst`: the testbench's cases.
- `doc/checks.rst`: the project's own checks.
- `doc/mutant_proofs.rst`: the proofs of the undecided mutants.
- `doc/integration.rst`: supplies, clocks, reset, port timing, scan and
  views, for the board, package and test engineers, with the pin list
  (`doc/pin_list.rst`) and the spare-cell map (`doc/spare_map.rst`).
- `doc/release.rst`: the release note, with the hand-off views and their
  checksums.
- `runs/runs.rst`: the table of layout runs, with a record of each.
- `eco/alarm_hold/`: the RTL and test patches of release 1.1, and its ECO
  (the spare cells by role and their connections).
