Power recovery
==============

Release 1.3 recovers power without changing what the chip does. Its targets,
measured by the sign-off command's power check on the workload at the
typical corner and judged by ``own-power`` (see *Project checks*, section
Power):

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.2 (run r13)
   * - Standard-cell power (``power_mw`` less ``macro_power_mw`` and ``pad_power_mw``)
     - At most 45.6 mW (16% below 1.2's)
     - 54.388 mW
   * - Total ``power_mw``
     - At most 100.0 mW
     - 108.718 mW
   * - Memory power (``macro_power_mw``)
     - Not above 1.2's (49.735 mW)
     - 49.734 mW
   * - Pad power (``pad_power_mw``)
     - Not above 1.2's (4.596 mW)
     - 4.596 mW
   * - Idle standard-cell power
     - At most 4.00 mW and 15% of the workload's
     - 4.004 mW, 7.4%
   * - Flops behind clock gates (``own-clock-gating``)
     - At least 90%
     - 93.7%

Function, throughput (512 cycles a line), the alarm's latency (19 cycles in
1.2, at most 24) and its 16-cycle hold stay as the locked benches check
them. The misses of release 1.2 stand in ``signoff/pending`` under
``own-power`` with their figures until a run meets them.

Where release 1.2's power goes
------------------------------

``scripts/power_split.py`` splits the sign-off power run by unit and kind.
Its output for release 1.2, from sign-off run clean8 of run r13 (commit
72da0dd) and the idle run of that run's own power check, is
``runs/power_r13.rst``. Every figure in this section is from that report
(mW, workload window at the typical corner, unless it says idle).

- The memories take 49.734 mW and the pads 4.596 mW (3.2 mW of it
  ``out_clk`` into its 5 pF load, which must run). The standard cells take
  54.388 mW: clock gates and clock-path cells 17.157 (the command's
  ``clock_power_mw``), registers 24.833, combinational cells 12.136, hold
  and delay cells 0.263, and nothing in the reset trees, whose nets do not
  toggle in the window.
- The clock network is most of it. To the command's 17.157 mW the
  registers' clock pins add an estimated 18.318 mW (inside the registers'
  24.833), 35.475 mW in all, two thirds of the standard cells' power. The
  estimate is checked in the report on the 2,860 registers whose outputs do
  not toggle: 4.950 mW estimated against 5.177 mW in the instance table.
- 15.054 mW of the registers' clock-pin power falls in clock cycles in which
  the register's output does not change: the upper bound of finer gating,
  before the gates' own power. By row: ``ccl`` 3.234 of 3.240, ``win``
  2.977, ``col`` 2.936, ``fe`` 2.327, ``log`` 1.175, ``cal`` 0.933,
  ``out`` 0.648 and the spare groups 0.716.
- The clock tree's buffers (1,979 cells) take 11.850 mW, the 1,248 clock
  gates 3.437 mW, and the spare groups' own clock tree 1.865 mW.
- By unit, the clock network (gates, buffers and clock pins, each buffer
  with the registers it clocks) is: ``win`` 7.135, ``col`` 6.743, ``ccl``
  6.437, ``fe`` 3.830, ``out`` 3.440, ``log`` 2.642, spare groups 2.581,
  ``cal`` 2.168.
- Idle (4.004 mW in standard cells): ``fe`` 2.249 mW (the FIFO and the
  pixel side, 2.178 of it clock pins, on no gate) and the clock tree's
  ungated trunk 1.529 mW; every unit behind its gate draws nearly nothing.

Changes that the report supports
--------------------------------

Each change below names the figures of ``runs/power_r13.rst`` that give its
reason, and the power that it should save at the workload. A figure is an
estimate until a measured run of the change gives it; the RTL changes
follow the rules of the release 1.3 plan (a unit equal to its 1.2 RTL under
the equivalence checker with gates counted as enables, or an assertion by
address where the new enable rests on a memory holding its output).

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 26

   * - Change
     - Reason in the report
     - Should save, mW
     - Kind of change
   * - Stop the spare groups' clock: a clock gate whose enable a tie cell
       holds low, at the root of the spare tree, so that an ECO opens it by
       re-tying
     - Spare groups: 1.865 clock buffers and 0.716 of the 108 spare flops'
       clock pins, all of it in cycles without a change; idle 0 (their tree
       hangs behind the output unit's gate)
     - 2.5
     - Layout (spare step)
   * - Gate the label flags of the labeler on their group's enable:
       ``merge_pending``, ``cur_present``, ``prev_present``,
       ``label_written``, ``closed``, the label pool's ``free`` (64 bits
       each) and ``closed_slot`` (128 bits), whose per-bit enables synthesis
       leaves behind the unit gate alone
     - 0.306 to 0.311 each for the 64-bit groups and 0.622 for
       ``closed_slot``, every part of it without a change (2.8 in all)
     - 2.5
     - RTL, equal under the checker
   * - Gate each FIFO entry on its write: ``u_fifo.memory`` (416 bits) is on
       no gate, since the pixel clock side has none
     - 1.734 clock pins, 1.696 without a change; idle: the same registers
       are most of ``fe``'s 2.178 mW of clock pins
     - 1.6 (idle 1.7)
     - RTL or synthesis setting; the write pointer stays free-running
   * - Gate the memory output captures on a read in the cycle before:
       ``hist_captured`` (256 bits), ``u_ccl.rec_data`` (64 bits) and
       ``colrec_captured`` (108 bits)
     - ``hist_captured`` 1.235, 1.198 without a change, its macros enabled
       in 20.7% of cycles (reads and writes); ``rec_data`` 0.31, all
       without a change; ``colrec_captured`` 0.521, its macros enabled in
       82.5% of cycles
     - 1.1, 0.3 and 0.1
     - RTL; rests on the memory holding its output: an assertion by
       address in a bench file of its own
   * - Drive each inferred gate's registers from the gate itself, without
       the buffer that the tree builder puts below every gate
     - The buffers named after their gate's net (1,233 cells) take 2.742,
       1.053 of it their own internal power and 1.688 the switching of the
       nets they drive, which stays; 1,225 of them sit right below an
       inferred gate, one to a gate, each driving 4 to 6 registers (1,239
       of the 1,248 gates clock 4 to 7)
     - about 1.0
     - Clock tree (flow)
   * - Size the leaf buffers to their loads
     - The 534 leaf buffers of the core and pixel trees take 6.381, most of
       them ``sg13g2_buf_4``; of the 595 leaf buffers with the spare tree's,
       2.829 is their internal power and 4.369 the leaf nets' switching,
       which stays
     - up to 0.7
     - Clock tree (flow)
   * - Data-driven gates on the pipeline registers of ``win`` and ``col``
       (gates that open where the data differ), or none
     - ``win`` 2.977 and ``col`` 2.936 without a change, spread over groups
       of 28 to 140 bits (``prior_odd_q`` 0.325, ``stage3_limit`` 0.272,
       ``out_data`` and both written records 0.26 each)
     - 0 to 1.5, unsure
     - Synthesis setting with the workload's activity; weighed after the
       changes above

Together the first six should save about 9.8 mW against the 8.8 mW that
the target needs, so the target is within reach but with little room to
spare; the data-driven gates are the reserve.
Idle power falls by about 1.7 mW with the FIFO gates.

What release 1.3 changes
------------------------

Release 1.3 takes the changes below. Each figure is from trial t5 of run
r14, whose final DEF is that of the release build, split by
``scripts/power_split.py`` and set against ``runs/power_r13.rst`` (mW,
workload at typical unless it says idle). ``runs/power_r14.rst`` is the
split of the release run itself.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Change
     - Where
     - Release 1.2
     - Release 1.3
   * - The spare flops' clock tree hangs on a gate of its own
       (``spare_clock_gate``) whose enables a tie-low cell holds
     - Flow (tree stage)
     - Spare groups 2.542
     - 0.002
   * - The labeler's flag vectors load as a whole on one enable each,
       and ``read_q`` loads only after a read of its memory
     - ``ccl_unit``, ``ccl_label_pool``
     - Labeler 3.896 (clock pins 3.240), clock network 6.437
     - 1.314 (0.467), 2.717
   * - Each history capture loads only after a read of its macro
     - ``col_update``
     - Column unit 12.206, ``hist_captured`` clock pins 1.235
     - 10.777, 0.129
   * - Each FIFO entry has a clock gate written in the RTL on its write
     - ``async_fifo``
     - Front end 3.321, clock network 3.830, idle 3.148
     - 2.432, 1.770, idle 0.926
   * - The formatter's zone tables, queue and divider data sit behind one
       gate written in the RTL, open in 4.5% of the workload
     - ``out_fmt``
     - Formatter's gates 0.921, clock network 3.440
     - 0.330, 1.912
   * - The tree's leaves aim at 0.15 ns at slow, not the libraries'
       92.5 ps
     - Flow (tree stage)
     - Clock tree row 11.850 (1,979 cells)
     - 8.739 (1,910 cells)

Standard cells come to 43.127 mW (1.2: 54.388), of which the clock
network is 24.054 mW (35.475), and the total to 97.454 mW (108.718), with
the memories at 49.734 mW and the pads at 4.593 mW. Idle standard cells
draw 1.607 mW (4.004), 3.7% of the workload's. The hold and delay cells
take 0.281 mW (0.263). The labeler's and formatter's rows take in their
new gates, and the clock tree row falls both by the leaf slew and by the
branches that now stop behind gates, so the rows do not split the saving
change by change exactly.

Weighed and not taken
---------------------

- Inferred gates on groups so small that the gate costs more than it
  saves: 366 of the 1,248 gates keep less clock-pin power off their
  registers than they draw, by 0.168 mW in all (the buffers below them not
  counted). Removing them gains at most that, and the buffers' part comes
  with the change on the tree above.
- Hold and delay cells: 0.263 mW in all; none toggle enough to matter.
- Each small inferred gate driving its registers itself, without the
  buffer that the tree builder puts below it (tree trial c1 of run r14): the
  kit's only scan-ready gate, ``sg13g2_slgcp_1``, drove its 4 to 7
  registers at 100 to 150 ps at typical, and 325 of 1,242 gates at more
  than the sign-off's 150 ps. The buffers stay, at the leaf slew above.
- The column-record captures (``colrec_captured``) loaded only after a
  read: their macros read in 82.5% of the window, and the 18 gates that
  it takes cost about what it saves (some 0.03 mW net).
- A gate of its own for the labeler's run tables and label state, open in
  1.5% of the workload: it should save up to 1.8 mW, but it adds a
  mutant (its test enable stuck at 0) that no bench can show, and the
  target is met without it.
- Synthesis settings for the FIFO's gates: no setting gates a register
  behind the pixel clock mux, so the gates are written in the RTL.
- ``stage2_leaving_select``: eight bits; it does not reach the report's
  list of the 30 groups that clock most without a change (the last holds
  0.100 mW).
- Gating by valid in the cycle in seven that the FIFO runs empty: the
  unit gates already follow the valids, and an empty cycle saves at most a
  seventh of a register's clock power, about 0.1 mW on ``colrec_captured``
  (above); line blanking is not relied on by the plan.
- Operand isolation of the combinational logic (12.136 mW, ``col`` 6.022):
  the activity comes from a simulation without delays, so it shows a saving
  only where the operands would otherwise change; none is listed until a
  unit's report shows such operands.
- The memories: their power follows their accesses, which every enable
  already limits to valid beats.

Weaknesses of the targets and the split
---------------------------------------

- The memory and pad bounds are release 1.2's figures rounded up to the
  next microwatt (49.735 and 4.596 mW against 49.7342 and 4.5955). The
  memories' internal power follows the slews at their pins, so it moves
  between layouts of the same RTL: a trial layout of release 1.2's RTL with
  the spare flops' clock tied off (not committed) read 49.7345 mW, 0.3 uW
  above release 1.2 and 0.5 uW under the bound. A layout that slows the
  memories' input slews can miss the bound without any change in accesses.
- The clock-pin figures are an estimate: the conditional tables are
  averaged as if each condition held as often, and the slew is one stated
  value, not each pin's. On the registers that do not toggle it reads 4%
  under the instance table (4.950 against 5.177 mW).
- A buffer shared by several rows goes with most of its loads, and the
  root of the tree with the row that most of the chip's registers fall in,
  so the clock network by row is an attribution, not a measurement.
- The activity comes from a simulation without delays: glitches are not
  counted, in 1.2 or in 1.3.
