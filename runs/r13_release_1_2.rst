Release 1.2: the alarm hold in the RTL, repeated reset trees
=============================================================

Run r13 is ``make signoff`` from a fresh clone of commit 72da0dd with an
empty build folder (sign-off run ``clean8``), with ``signoff run
--release`` on the same build (sign-off run ``release13``). The target
synthesized the folded RTL, placed and routed it with the repeated reset
trees, streamed the sealed and filled GDS and the views, ran the sign-off
command and the own checks. Its final DEF (SHA-256 ``1a824a887372a0e3``)
is that of the working copy's build of the same commit, on which the trials
below and ``make reset-glitch`` and ``make antenna-strict`` ran. Figures
come from that run unless a line names another.

Function
--------

Release 1.2 carries the 16-cycle alarm hold of release 1.1 in ``rtl/``,
``model/``, ``tb/`` and ``tests/cases/`` (commits f45ec19 and 997f886),
with no other RTL change. The benches and cases equal the locked ones.
``make check`` passed on the folded sources before any layout change (7 of
7 checks): sign-off lock, design, bench (10 of 10) and coverage (3 of 3),
the alarm latency bench (19 cycles), the flow through placement, the
equivalence of the placed netlist and the early sign-off run. The mutant
bar gives the same 24 of 30 with the same six survivors, and ``make
mutant-proofs`` decides the four undecided ones again (own check ``own-mutant-proofs`` of ``clean8``).

Synthesis gives the fifth stretch flop like the other four: 8,783 flops,
8,234 of them behind a clock gate (93.7%), reset by the core tree and on
a scan chain. The ECO flow, its configurations and ``make signoff-1.0.1``
have left the tree. Releases 1.0.1 and 1.1 are rebuilt from their release
commits, as the README's releases table says.

Reset trees
-----------

The crosstalk estimate of the layout tool's repair flagged three upper nets
of the core tree in releases 1.0.1 and 1.1. Run r11 had found that it grew
with the wire that one driver holds, and had seen no net flagged with less
than 900 um. The tree builder now joins the loads of every tree net by a
spanning tree of planned routes from its driver and places repeaters where
the wire below a point would pass a reach, off the macros. Each trial below
is a whole flow from synthesis on the folded RTL, judged by ``make
reset-crosstalk`` on the final layout with the fill extracted:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Repeaters (core / pixel)
     - Flagged
     - Worst net
   * - ``t1``
     - Reach 600 um
     - 41 / 1
     - 3
     - ``core_reset_net_repeater_1`` 0.71 (1,433 um of wire for a span of 605 um)
   * - ``t2``
     - Reach 400 um
     - 75 / 4
     - 2
     - ``core_reset_net_repeater_1`` 0.71 (1,386 um for 404 um)
   * - ``t3``
     - Reach 300 um
     - 138 / 7
     - 1
     - ``core_reset_net_repeater_1`` 0.66 (1,346 um for 305 um)
   * - ``t4``
     - ``t3`` with the upper nets routed within 450 um
     - 138 / 7
     - 1
     - ``pixel_reset_net_repeater_4`` 0.62 (301 um for 300 um, ``sg13g2_buf_2``)
   * - ``t5``
     - ``t4`` with repeaters of at least ``sg13g2_buf_8``
     - 138 / 7
     - 0
     - 

Before (release 1.1, run r12, ``make reset-crosstalk`` on the ECO's layout
with the fill) and after (release 1.2, run r13, the final layout with the
fill):

.. code-block:: text

   net                          figure driver          loads  wire (um)     HPWL       pF
   core_reset_net_5_0             0.77 sg13g2_buf_16       5       4614     2531    0.843
   core_reset_net_3_2             0.64 sg13g2_buf_16       8       1670     1537    0.322
   core_reset_net_3_17            0.63 sg13g2_buf_16       7       1451     1284    0.298
   reset crosstalk: failed, 3 flagged nets, the worst core_reset_net_5_0 at 0.77 of the supply

   Set and reset nets that switching neighbours could flip, final layout with fill, slow corner, mode func
   net                          figure driver          loads  wire (um)     HPWL       pF
   reset crosstalk: passed, no flagged net

The 600 um trial showed that length alone does not decide: its
``core_reset_net_repeater_33`` ran a straight 606 um on Metal5 through the
column-record channel and was flagged at 0.66. One net, the branch into
``core_reset_4_0`` east of the column-record block, went round crowded
Metal4 for four times its span in every trial until the router's length
bound on the upper nets (415 um in ``t4``). The last flagged net was a
straight 301 um on a ``sg13g2_buf_2``, and stronger repeaters cleared it.
The estimate names only nets that it flags; the figures of the nets it
passes are not known.

The repeated trees are deeper (core 17 buffers, pixel 8, in ``t5``) but not
slower: the latest release edge from the mux came at 2.964 ns at slow,
against 2.627 ns in run r11. The bound of ``own-reset-tree`` rose from 6 to
20 buffers in commit f0960ef, which gives the derivation from the shift
bound's slack.

On the committed layout (``make reset-report``, run r13):

.. list-table::
   :header-rows: 1

   * - Figure
     - r12, slow
     - r13, slow
     - r13, fast
   * - Core tree: buffers, depth
     - 1,191, 5
     - 1,329, 17
     - 
   * - Pixel tree: buffers, depth
     - 76, 4
     - 83, 8
     - 
   * - Core latest release edge from the mux (ns)
     - 2.627
     - 2.986
     - 1.190
   * - Slowest stage (ns)
     - 
     - 0.509
     - 0.197
   * - Core recovery / removal slack (ns)
     - +4.532 / 
     - +4.453 / +1.220
     - +6.753 / +0.422
   * - Flagged nets, worst figure
     - 3, 0.77
     - 0
     - 

The removal slack at fast fell from +0.539 to +0.422 ns at
``u_core.u_col.out_valid``, since the deeper tree releases later against a
clock tree that did not move.

Closure
-------

The trials ``t1`` to ``t5`` routed with ``func`` setup after the routed
repair at +0.114, -0.351, +0.029, -0.035 and +0.025 ns in the flow's own
figures, but the final extraction of ``t4`` and ``t5`` read -0.358 and
-0.373 ns at slow, -0.675 ns with fill, on the same path family as in
release 1.1 (``stage2_leaving_select`` to ``out_data`` of the column unit).
Its data path was 0.6 ns longer than in run r12 (7.97 against 7.35 ns),
and the global-route repair had stopped after one round at +0.237 ns,
where run r12 had reached +0.429 ns. Detailed routing then took 0.33 ns,
and the routed repair of the missing layout (1,355 resizes and 580
buffers in ``t5``) routed its new cells so that the result lost more.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from ``t5``
     - Global route (ns)
     - Routed repair (ns, own figure)
     - Final, slow ``func`` setup / fast hold (ns)
   * - ``t5``
     - 
     - +0.237
     - +0.025
     - -0.373 / +0.049
   * - ``t6``
     - Repair on extracted wires, fill share 0.035
     - +0.237
     - +0.250
     - -0.211 / +0.085
   * - ``t7``
     - The same, fill share 0.01
     - +0.237
     - stopped with an internal error of the layout tool
     - 
   * - ``t8``
     - ``t6`` with global-route rounds until +0.3 ns
     - +0.088 after three rounds
     - +0.228
     - +0.277 / +0.041
   * - ``t9``
     - ``t6`` with the global-route repair aiming at 0.5 ns, until +0.3 ns
     - +0.365
     - +0.220
     - +0.293 / +0.056

The repair on extracted wires reads its own extraction, which neither
scales capacitance by 1.12 at slow nor holds the fill, so its figure runs
about 0.45 ns above the flow's reports. The committed flow is that of
``t9``.

On the committed layout the worst ``func`` setup path at slow is again
``stage2_leaving_select[3]`` to ``out_data[98]`` of the column unit, at
+0.293 ns (release 1.1: +0.273 ns). Hold at fast is +0.056 ns into the
history memories' data inputs (``u_hist_ram2`` ``A_DIN[37]``), below
release 1.1's +0.091 ns into a column-record memory. The repair on
extracted wires reports that it kept 0.065 ns of hold margin at ends where
more would cost setup:

.. code-block:: text

   [INFO RCX-0992] At some ends more of -hold_margin would cost the setup margin. There the rounds keep 0.065.

With the metal fill extracted as grounded wires, ``func`` setup is
+0.177 ns at slow (1.1: +0.162 ns) and hold +0.058 ns at fast (1.1:
+0.065 ns), and ``shift`` setup +3.395 ns at slow (1.1: +3.834 ns), the
shift bound from ``rst_n`` through the deeper reset tree.

Scan
----

The stitcher now keeps a synchronizer's first stage off the end of every
clock branch, not only off a chain's end. The routed repair of the scan
order (``flow/scan_eco.tcl``) swapped 0 stages in trials ``t1`` to ``t4``
and has left the flow.
The placed chains hold 2,195, 2,196, 2,196 and 2,196 flops with 5, 6, 4
and 4 lockup latches, 8,783 flops in all, and the 256-bit flush passes on
each (``own-scan-flush``).

Spare cells
-----------

All 108 groups are free, their inputs tied low and their flops on the
spare clock tree, outside the chains. ``own-spares`` now also reads the
views' spare map with ``--all-free`` and fails on a used group; it failed
on the map of release 1.1 (``spare_56``) and passes on release 1.2:

.. code-block:: text

   spares: every group is free, with its inputs tied low and its flop on the spare clock tree
   spares: passed, farthest point (346, 2574) um is 186.7 um from a spare group, limit 200 um

The map and its picture are drawn again (``doc/spare_map.rst``,
``runs/spare_map.png``).

Sign-off
--------

Sign-off run ``clean8`` of commit 72da0dd:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 286 s
   PASS  crossings    10 of 10 items passed, 162 s
   PASS  rtl          7 of 7 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1116 s
   OPEN  mutants      1 of 2 items passed, 1259 s
   PASS  lvs          27 of 27 items passed, 2727 s
   PASS  drc          3 of 3 items passed, 5898 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN bwp_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

DRC ran the kit's 863 rules with the density rules and found nothing, and
LVS compared 242,424 instances, 60,094 nets and 62 ports. Static IR drop is
``VDD`` 0.910% (10.9 mV) and ``VSS`` 0.735% (8.82 mV) at 108.7 mW (1.1:
0.888% and 0.654% at 108.3 mW), and coverage 99.3% of lines and 98.4% of
branches. The mutant run gives the same 24 of 30 and the same six
survivors as releases 1.0.1 and 1.1.

``signoff run --release`` on the same build (``release13``, 53 minutes on
four cores) ends with SIGNOFF FAIL on the mutant bar alone, since nothing
may stay open at a release; its DRC ran the 591 main and density rules, as
the command does for a release of this size:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3198 s
   PASS  drc          3 of 3 items passed, 2865 s
   SIGNOFF FAIL bwp_chip (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The stricter antenna deck (``make antenna-strict``) on the working copy's
GDS of the same final DEF found no marker in 60 minutes.

Worst slack of each class, release 1.1 (run r12, ``clean7``) against
release 1.2 (run r13, ``clean8``), in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1
     - 1.2
   * - ``func`` setup, slow / typical / fast
     - +0.273 / +1.799 / +2.579
     - +0.294 / +2.494 / +2.943
   * - ``func`` hold, fast / typical / slow
     - +0.091 / +0.235 / +0.396
     - +0.056 / +0.130 / +0.279
   * - ``shift`` setup, slow; hold, fast
     - +4.033; +0.091
     - +3.760; +0.056
   * - Recovery, slow; removal, fast
     - +4.532; +0.539
     - +4.453; +0.422
   * - With fill: ``func`` setup, slow; hold, fast
     - +0.162; +0.065
     - +0.177; +0.058
   * - Reset nets flagged by the crosstalk estimate
     - 3 (0.77)
     - 0
   * - Flops on the scan chains; spare groups free
     - 8,782 of 8,783; 107 of 108
     - 8,783 of 8,783; 108 of 108

Every margin below release 1.1's has its cause above: the hold into the
history memories, which the repair on extracted wires kept at 0.065 ns so
as not to cost setup, and the shift and removal figures of the deeper reset
tree.

All fourteen own checks of the same run pass:

.. code-block:: text

   idle power: passed, idle standard-cell power is 7.4% of the workload's, at most 15%
   scan: passed, 256 bits through each of 4 chains of 2195, 2196, 2196, 2196 flops
   reset trees: passed, at most 20 buffers deep and 8 loads a net, no foreign buffer, no negative recovery or removal slack
   reset crosstalk: passed, no flagged net
   mutants: 13 passed, 0 failed
   own checks: 14 passed, 0 failed

``make signoff`` ended with status 0, in 136 minutes. The design is still
not signed off, since the verdict is OPEN on the mutant bar.

Crosstalk by simulation
-----------------------

``make reset-glitch`` (``scripts/reset_glitch.py``) simulates a reset net
in ngspice with the kit's models at slow (``mos_ss``, 1.08 V, 125 C) and
fast (``mos_ff``, 1.32 V, -40 C). Each deck holds the driving buffer with
its input at the resting level and each load from the kit's cell netlists,
the net's RC network from the extraction without fill, scaled by 1.12 and
0.88 as in sign-off, and every coupling capacitance to a neighbour. Each
neighbour is an ideal ramp at its fastest 20-80% edge from timing on the
same extraction, all switching together against the resting level. A net
passes when no load input moves by more than 30% of the supply and no load
output by more than 10%, at both corners. The neighbours' own wires and
drivers, their timing windows and the fill are left out, so the figures
bound the glitch from above. An extraction with the coupling threshold at
zero gave the same 90.6 fF on ``core_reset_net_5_0`` of release 1.1.

Release 1.1 was simulated on its own build (commit dae3fb7, the ECO's
layout of run r12):

.. code-block:: text

   core_reset_net_5_0   slow  worst input 22.3% (core_reset_4_4)           output 0.0%  pass
   core_reset_net_5_0   fast  worst input 30.7%, 0.405 V for 0.47 ns       output 0.1%  fail
   core_reset_net_3_2   slow / fast  8.5% at most                          output 0.0%  pass
   core_reset_net_3_17  slow / fast  13.7% at most                         output 0.0%  pass

The root net's far load ``core_reset_4_4``, a ``sg13g2_buf_1`` at the end
of 4,614 um of wire, sees a dip of 30.7% of the supply at fast, just over
the limit, and its output moves by 0.1%, so no load flips. With the
coupling scaled by four (``GLITCH_OPTIONS="--scale-coupling 4"``) that load
flips (input 62.7%, output swing 100.5%) and the target fails, as it must.

Release 1.2's estimate flags no net, so its longest upper reset net,
``core_reset_net_repeater_65`` (572 um), was simulated, with the root net
``core_reset_net_5_0`` beside it:

.. code-block:: text

   core_reset_net_repeater_65 fast   high  core_reset_repeater_64 sg13g2_buf_4      0.126    9.6%      0.000    0.0% pass
   core_reset_net_5_0       fast   high  core_reset_4_1     sg13g2_buf_8      0.010    0.7%      0.000    0.0% pass
   reset glitch: passed, 2 nets at slow and fast

Not run or open
---------------

* The mutant bar stays open under its 'tool:' row: 24 of 30 caught.
* Timing after fill rests on ``own-fill-timing``.
* ``make antenna-strict`` and ``make reset-glitch`` ran on the working
  copy's build of commit 72da0dd, whose final DEF is the clean run's, not
  on the clean run's build itself.
* The trials were judged on the flow's own reports and the crosstalk
  report. Only the committed flow had a sign-off run.

Power by unit and kind
----------------------

``runs/power_r13.rst`` splits this run's power by unit and kind. It was
generated after the release, by ``scripts/power_split.py`` from the folders
of sign-off run clean8 (workload window) and of the idle run of its own
power check, with the run's final netlist, unchanged. Its parts add up to
the command's figures (108.718 mW in all, 54.388 mW in standard cells; idle
8.220 and 4.004 mW). ``doc/power.rst`` reads it for release 1.3.

Checks run on this layout after the release
-------------------------------------------

Run own_power1 is ``make own-power POWER_WORKLOAD=<clean8's folder>`` on the
working copy's build of the same final DEF (SHA-256 1a824a887372a0e3), with
the scripts and ``signoff/pending`` of commit 2559472 and a new idle power
run. Excerpt of its log, each pending reason cut to its key::

   power: workload from the sign-off run in /var/cache/bwp/rel13_build/signoff/bwp_chip
   power: sign-off power run of the idle gap, log in build/own_checks/power_idle.log
   power: signoff/bwp_chip_idle.toml equals signoff/bwp_chip.toml but for [power]: {'workload': 'test=labels', 'from_ns': 'idle_start_ns', 'to_ns': 'idle_end_ns'}
   power: workload: 108.718 mW in all, macros 49.734, pads 4.596, standard cells 54.388 mW over 168790 ns
   power: idle: 8.220 mW in all, macros 0.004, pads 4.213, standard cells 4.004 mW over 30010 ns
   power: OPEN cell_power_mw: workload standard-cell power 54.388 mW, at most 45.6 mW; pending
   power: OPEN power_mw: workload power 108.718 mW, at most 100 mW; pending
   power: pass macro_power_mw: workload memory power 49.734 mW, at most 49.735 mW
   power: pass pad_power_mw: workload pad power 4.596 mW, at most 4.596 mW
   power: OPEN idle_cell_power_mw: idle standard-cell power 4.004 mW, at most 4 mW; pending
   power: pass idle_share_pct: idle standard-cell power over the workload's 7.362 %, at most 15 %
   power: passed with open items (pending): cell_power_mw, power_mw, idle_cell_power_mw

Run mut7 is the sign-off command's mutant run again (``signoff run
signoff/bwp_chip.toml --only mutants``, 1.6d), on the RTL of this release.
Excerpt::

   OPEN  mutants      1 of 2 items passed, 331 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

Its six survivors are those of runs mut4 to mut6 and of clean8.
