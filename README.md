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

The picture is the sealed, filled GDS of release 1.4 (run r17): the seal
ring, the pad ring with its bond pads, the history macros at the top, the
calibration and log row under them, the labeler's memory in the middle,
the column-record macros at the bottom left and the power mesh over the
core.

**State: routed, filled and sealed; not signed off.** Release 1.4 mends
four faults found against the interface specification
(`doc/design_review.rst`, Release 1.4 findings): a block whose last line
ends after the zone packet before it now gets its zone packet, the
labeler meets the 64-cycle rule and keeps labels free above 16 runs, and
`scan_en` acts only while `test_mode` is high. It is laid out again from
synthesis, at a placement density of 0.5, with a buffer beside each pixel
input pad and an ECO on the repaired layout's extraction with fill.
`make signoff` from a clean checkout of commit 173b228 (run r17, sign-off
run clean13) gives SIGNOFF OPEN, with the mutant bar as the one open item
under its 'tool:' row; every other check of the sign-off command passes
(28 passed, `record` among them; `lock` passes on a clone of the same
commit beside the locked files, run lock17), and all fourteen of the
project's own checks pass. Since the verdict is not SIGNOFF PASS, the
design is not signed off. Release 1.4 has no release note yet (Open
items). After release 1.4, commit e1fdc81 mends the labeler above
`MAX_RUNS` = 16, where a record that the formatter had taken waited for
the labeler's queue writes while a readback or zone packet waited behind
it (design review, After release 1.4); the chip is built at 12 runs, so
its synthesized netlist is byte-identical to run r17's and the layout
stands. `make backend gds views timing-fill` and then `make signoff` in a
fresh clone of e1fdc81 (run r18, sign-off run clean14) rebuild the same final DEF and give the same verdict and
figures as run r17, with 28 passed and all fourteen own checks passing;
`lock` passes on a clone of commit b86ec9f (run lock18). See [tools/README.rst](tools/README.rst) for the team tools that run each step.

## Releases

| Release | What | Commit | Record |
|---|---|---|---|
| 1.0.1 | The chip on the kit's current Liberty, alarm held eight cycles | dc0961b | run r11 |
| 1.1 | 1.0.1 with the alarm held 16 cycles, as a metal-only ECO | dae3fb7 | run r12 |
| 1.2 | The alarm hold in the RTL, repeated reset trees, all flops on the chains, all spare groups free | 72da0dd | run r13 |
| 1.3 | 1.2 at lower power: clock gates on the labeler's flags and captures, the history captures, the FIFO entries and the formatter's tables; the spare tree stopped; reset repeaters planned round the macros | f2475f5 | run r15 (the layout of run r14, commit 60d9817) |
| 1.4 | 1.3 with the zone packet rule of the interface, the labeler's back end above 16 runs and the scan enables behind the test enable cell; receivers at the pixel pads | 173b228 | run r17 (run r16 at 53d67cf failed three own checks) |

Each release is rebuilt from its own commit, in a checkout of its own:
`git clone` the repository, `git checkout` the commit, link or create an
empty `build/`, and run `make signoff` there. Release 1.0.1's commit runs
`make signoff` as its release did; at release 1.1's commit `make signoff`
rebuilds the 1.0.1 layout and applies the ECO. A rebuild is judged by the
SHA-256 checksum of its final DEF, which the release note of that commit
(`doc/release.rst`) lists with the GDS's (the GDS's library and cell
records carry the time they were written, so a rebuild's GDS checksum
differs while its shapes do not); release 1.4, which has no release note
yet (Open items), has its final DEF checksum in the run r17 record
(`1383b5ede85988a2`). The benches and cases of those commits
are older than today's (the alarm hold), so a sign-off run of an older
commit is compared with its own record, not with today's tests.

## RTL freeze

The RTL was frozen at commit aaf779d. Release 1.2 changes it once, in
commit 997f886, to hold the alarm for 16 cycles, the change that release
1.1 made by ECO. Release 1.3 changes it for power, with the same function
at the pins, in commits df3a82d and c0d6144 (the labeler), 43a89f3 (the
history captures), 6af48d1 (the FIFO) and 70d1606 (the formatter); each
commit names the figure of the power split that gives its reason and the
saving measured on a trial of run r14. Release 1.4 changes the formatter
in commit 26c573a (the zone packet rule) and the labeler above
`MAX_RUNS` = 16 in commits 8739e4c, 1ef36c0, 48988a9 and 6cffd1e, each for
a fault that the design review's Release 1.4 findings name with its
test; the labeler at 12 runs, the chip's size, is unchanged. Commit
e1fdc81 changes the labeler above 16 runs once more, for finding 1.4-5
(a record read now goes before the record queue's writes), and leaves the
chip's netlist byte-identical. The routed
chip has a 2.92 mm square die (8,526,400 um2, the locked outline), a core
of 2,227.20 by 2,226.42 um and 53.25% core utilization (cells and macros,
without filler and decap). An RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Every figure below is of release 1.4 and comes from run r17: the sign-off
run clean13 of `make signoff` in a clean checkout of commit 173b228, and
the project's own checks of the same run, unless its row names another
run. Release 1.3's figure (run r15) stands in brackets where it moved.
Run r18 (sign-off run clean14 of commit e1fdc81) prints the same sign-off
figures from the same final DEF, and its own checks pass.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.51 ns at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | +0.265 ns setup slack in `func` (`scan_in[1]` to a scan pin of the labeler; 1.3: +0.373), +1.748 ns at typical and +2.545 ns at fast (the same path); +3.555 ns in `shift` (40 ns; 1.3: +3.508) | r17, clean13, 173b228 |
| Hold | No negative slack at slow and fast, 50 ps uncertainty | +0.137 ns at fast (1.3: +0.079), +0.235 ns at typical, +0.389 ns at slow | r17, clean13, 173b228 |
| Throughput | 512 core cycles per 1,024-pixel line | 512 (`FIGURE line_cycles` of the workload run) | r17, clean13, 173b228 |
| Alarm latency | At most 24 cycles from the FIFO read | 19 cycles | `make alarm-test` in `make check`, 173b228 |
| Alarm hold | At least 16 cycles after the last thin pair | High from 19 to 34 cycles after each such read in every cycle that the core alarm bench checks; no pulse under 16 cycles in the bench runs | `make alarm-test` and sign-off `bench`, r17, 173b228 |
| Zone packets | A block whose last line ends after the packet before it gets its packet | Extra case `shortblocks` passes on the chip bench (it failed on release 1.3 with 6 of 15 zone packets missing) | sign-off `bench` extra bench and `make short-blocks-test`, 173b228 |
| Labeler merge | One cycle | One cycle, by design | |
| Labeler size | `MAX_RUNS` 12 to 32, line ends 64 core cycles apart | The wide cases at 32 runs pass (`linespacing`, `alternate`, `turnover` failed on release 1.3), `arbitration` among them with the wide top's port order check (13 arbitration misses with the labeler of a9fdd7b); at 12 runs the unit is proven equal to release 1.3's | `make wide-cases-test` and `make unit-equiv` in `make check`, b86ec9f |
| Size | About 31,000 cells | 41,510 synthesized logic cells at `MAX_RUNS` = 12 (42,594 cells as sign-off counts them; 1.3: 40,193 and 41,339); 62,998 placed cells without fill | r17, clean13, 173b228 |
| Clock gating | At least 90% of flops behind gates | 98.6% of 9,338 (1.3: 98.5% of 8,788) | r17 own checks, 173b228 |
| Standard-cell power | At most 45.6 mW on the workload at typical (release 1.3), 16% below release 1.2's | 44.790 mW (1.3: 43.127); by unit and kind in `runs/power_r17.rst` | r17, clean13, 173b228 |
| Total power | At most 100.0 mW on the workload, memories and pads not above release 1.2's | 99.111 mW (97.454); memories 49.735 mW (bound 49.735); pads 4.587 mW (bound 4.596), with a buffer beside each pixel input pad | r17, clean13, 173b228 |
| Idle power | Idle standard cells at most 4.00 mW and 15% of the workload's | 1.924 mW (1.3: 1.607 mW), 4.30% of the workload's 44.790 mW | r17 own checks, 173b228 |
| Die | Square, 78 pads, core utilization 52% | 2.92 mm die (8,526,400 um2, at the locked goal), 2.227 mm core, 53.25% (band 50% to 54%) | r17, clean13 and own checks, 173b228 |
| Layers | Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | 0 signal nets above Metal5 and no supply above TopMetal2; sign-off `routing` (0 opens, shorts and rule violations over the routed signal nets, 6.76 m of wire) and `grid` pass | r17, clean13, 173b228 |
| Static IR drop | 1.6% at the workload's power (2% at 1.25 times) | `VDD` 0.812% (9.75 mV), `VSS` 0.610% (7.32 mV) at 99.1 mW (1.3: 0.827% and 0.602% at 97.5 mW); at 1.25 times that power 1.015% and 0.762%, against 2% | r17, clean13, 173b228 |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | 0 spaces under 5 um | r17 own checks, 173b228 |
| Spare cells | No core point farther than 200 um from a group | 186.7 um; all 108 groups free and tied off, their clock tree stopped behind a tied-off gate | r17 own checks, 173b228 |
| Scan | Four chains, full scan; `scan_en` of no effect with `test_mode` low | 2,334 or 2,335 flops a chain, all 9,338 flops of the design, 256-bit flush clean in each; no clock branch ends on a synchronizer's first stage; the placed netlist equals the RTL with only `test_mode` held low | r17 own checks, sign-off `crossings` and `make equiv`, 173b228 |
| Tapeout | Seal ring and fill in the GDS, DRC and LVS clean, timing after fill | Seal ring and fill in; DRC (the kit's 863 main, extra and density rules) 0 violations, and LVS clean over 247,117 instances; the stricter antenna deck (`make antenna-strict`) 0 markers in 57 minutes on a build of the same commit whose GDS differs from the release run's only in the time stamps of its records; with the fill extracted as grounded wires, `func` setup +0.153 ns at slow and hold +0.140 ns at fast in the flow's reports | r17, clean13 and own checks, 173b228 |
| Equivalence | The final netlist equal to the RTL | Sign-off `equiv` and `rtl` pass (`rtl` with 216 of 31,291 compare points on 20,000 random cycles, as its note states); the equivalence checker proves the placed netlist equal to the RTL with only `test_mode` held low, in CI. Of the RTL changes since release 1.2, the landing checks prove the labeler at 12 runs equal to its RTL at commit df3a82d, which already holds its record-capture change, and the FIFO equal to release 1.2's, gates counted as enables. Release 1.3's formatter was proven equal to release 1.2's (`make equiv-out` at commit 637a5d9); release 1.4 changes its zone logic, which the bench checks. The history captures of the column update and the labeler's record capture rest on the memory read bench's assertions by address, as the release 1.3 rules allowed | r17, clean13, 173b228 |
| Testbench | Every run passes, 90% line and branch coverage | 6 runs pass on the RTL and on both netlists from four starts each (`gatesim` 12 of 12), and the extra benches `highlabels`, `shortblocks` and `linespacing` on the RTL; 99.3% of lines, 98.5% of branches by the locked bench alone (99.6% and 98.8% with the extra benches) | r17, clean13, 173b228 |
| Mutants | 85% of 30, 70% of 20 in control logic | 80% (24 of 30); survivors 11, 14, 17, 19, 22 and 25 of release 1.4's draw, 17 (`scan_en` stuck at 1 at the test enable cell) new in place of release 1.3's 20; control 100% (20 of 20) with the extra benches, 95% (19 of 20) by the locked benches alone, which is what a release counts; open, with the four undecided survivors decided by the own proofs (run mutproof16, and `make mutant-proofs` in run r17: 17 of 17) | r17, clean13, 173b228 |
| Reset trees | Asynchronous assertion, release through a synchronizer per domain | Core tree 1,542 buffers and repeaters, 20 deep (own bound 22), pixel tree 92, 8 deep, at most 8 loads a net; latest release edge 2.967 ns after the reset mux at slow against the own budget of 5.66 ns; recovery +4.342 ns at slow, removal at fast +0.452 ns on the core tree and +0.472 ns on the pixel tree; longest upper net 442 um on the core tree and 256 um on the pixel tree, against the own bound of 450 um | r17 own checks, 173b228 |
| Reset crosstalk | No load input over 30% of the supply, no load output over 10% | The layout tool's estimate flags no set or reset net of release 1.4 (`own-reset-crosstalk`), so no net needed a simulation; run r16's flagged net `core_reset_net_repeater_7` (1,161 um, not in this layout) simulated at 2.1% at fast in `make reset-glitch` | r17 own checks, 173b228; r16 |

The static drop is a linear analysis, so at 1.25 times the workload's power
it is 1.25 times the figure above.

## Open items

- Release 1.4 has no release note, and the integration notes keep
  release 1.3's figures with a paragraph on what 1.4 changes: the
  revision mends four faults and signs off again, and release 1.3 remains
  the last hand-off. The hand-off views are written by `make signoff`
  (run r17), and `make views-check` on its build passes (the placer reads
  the LEF and the netlist, and 30 timing figures of the views agree with
  sign-off run clean13), but no release note lists them.
- Mutants: 24 of 30 caught against 26. Four survivors lie in classes that
  the sign-off command sets aside or proves, but its proofs end undecided
  under a 20 s CPU limit, which `patience = 10` does not raise (runs mut4
  to mut8, r13 to r18, with the same six survivors). The project's own
  proofs (`make mutant-proofs`, `doc/mutant_proofs.rst`) decide all four:
  none changes an output with `test_mode` at 0, and the two scan mutants
  (`scan_en` stuck at 1 at the pad and at the test enable cell) differ
  only where a clock gate's test pin would rise. Two
  more survivors (the log clear's address bit 6 inverted and `cap_lval`
  without reset) no input can show. The pending row, which starts with
  'tool:', gives each, and stays until the command decides. Control logic:
  20 of 20 with the extra benches, which a release run does not count, so
  there it reads 19 of 20 (95%, against the bar of 70%).
- `signoff run --release` fails on the mutant bar, since nothing may stay
  open at a release: on the build of the clean run (run r17, sign-off run
  release17) it ends SIGNOFF FAIL with 28 passed and the mutant bar failed,
  as for releases 1.0.1, 1.2 and 1.3.
- Timing after fill rests on the own check `own-fill-timing`. The sign-off
  command's extraction leaves a DEF's `FILLS` out, and it reads the fill
  only as a special net, which fails its placement check on the cells
  under the fill (run r08). On release 1.4 the margin is +0.153 ns at slow.
- Crosstalk is not a sign-off check. The layout tool's estimate flags no
  set or reset net of release 1.4 (run r17); a transistor-level
  simulation (`make reset-glitch`, outside CI) gave the answer for the
  nets that the estimate flagged in release 1.1 and run r16 and for the
  longest upper reset nets of releases 1.2 and 1.3 (see the integration
  notes, Power-up and reset), and was not run on release 1.4's layout.
- The configurations above `MAX_RUNS` = 16 are checked in simulation
  only: the chip is built at 12, and at 32 the labeler synthesizes to
  about 56,400 cells alone, with no layout.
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
| `make check` | The landing checks, as CI runs them: model and script unit tests, the cases against their generator, sign-off lock, design, bench, coverage and mutants, the alarm latency bench, the memory read bench, the chip bench on the wide cases, the equivalence of the labeler and the FIFO with their earlier RTL, the flow through placement with its checks, equivalence of the placed netlist with only `test_mode` held and the early sign-off run |
| `make memory-reads-test` | The memory read bench on every case: each use of a history, column-record or labeler read checked against the last read of its macro, with the checked uses per group |
| `make wide-cases-test` | The chip bench on every case of `tests/wide_cases/` with the labeler at 32 runs and the port order check at the wide top's pins, and on the extra case `linespacing` at 12 |
| `make short-blocks-test` | The chip bench on the extra case `shortblocks` alone: zone packets of blocks whose last line starts while the packet ahead is on its way |
| `make unit-equiv UNIT=ccl_unit UNIT_REF=COMMIT` | Equivalence of one unit's RTL with its RTL at an earlier commit, the inferred clock gates counted as enables |
| `make equiv-fifo` | Equivalence of the FIFO with its release 1.2 RTL, with the gates written in its RTL counted as enables |
| `make equiv-out` | Equivalence of a formatter source (`OUT_RTL`) with the release 1.2 formatter, gates counted as enables; it passes on release 1.3's formatter at commit 637a5d9, and release 1.4's formatter differs by the zone packet rule, so it is not a landing check |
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
| `python3 model/gen_cases.py` | Regenerates the testbench cases in `tests/cases/` (`--extra` the extra cases in `tests/extra_cases/`, `--wide` the cases for 32 labeler runs in `tests/wide_cases/`) |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the plan, with the pipeline, clocking and floorplan.
- `doc/interface.rst`: ports, packets, registers and reset behaviour.
- `doc/units.rst`: the signals between the pipeline units.
- `doc/design_review.rst`: the review findings and the test for each.
- `tests/cases/README.rst`: the testbench's cases, and `tests/extra_cases/README.rst`: the extra bench's case.
- `doc/checks.rst`: the project's own checks.
- `doc/power.rst`: release 1.3's power targets, where release 1.2's power
  goes, the changes that the split supports and what they saved.
- `doc/mutant_proofs.rst`: the proofs of the undecided mutants.
- `doc/integration.rst`: supplies, clocks, reset, port timing, scan and
  views, for the board, package and test engineers, with the pin list
  (`doc/pin_list.rst`) and the spare-cell map (`doc/spare_map.rst`).
- `doc/release.rst`: the release note, with the hand-off views and their
  checksums.
- `runs/runs.rst`: the table of layout runs, with a record of each.
