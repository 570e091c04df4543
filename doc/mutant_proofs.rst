Proofs of the undecided mutants
===============================

Four mutants survive the testbench and are left undecided by the sign-off
command, whose own proofs run out of their time limit. The numbers are the
sign-off command's mutant numbers of release 1.3's draw (10, 14, 20 and
21). Release 1.4's draw (runs r16, r17 and r18) numbers the same changes to the pad and
the memory 11 and 22, keeps 14, and has a survivor that release 1.3's draw
did not: ``scan_en`` stuck at 1 at pin B of the test enable cell (17 here,
with the number of release 1.4's draw), where mutant 20 is caught or set
aside. Each is proved here
against the original RTL, at the outputs of the smallest unit that bounds the
change, and every proof ends decided. You run them all with::

    make -j2 mutant-proofs

The target prints each job's progress, writes the table
``build/mutant_proofs/results.txt`` and exits with a non-zero status unless
every job is decided and gives its expected result. An undecided or
timed-out proof fails the target (``MUTANT_TIMEOUT``, 1,200 s a job by
default). With ``-j2`` the 17 jobs took 81 s on the project's machine, 142 s
of proofs added up (run mutproof16, on the RTL of release 1.4), so they are
not part of ``make check``. The times below are those of the release 1.3
run for its 13 jobs and of run mutproof16 for the four jobs added since.

The proofs read the RTL that ``design.json`` lists. To prove the mutants on
the patched copy of release 1.1, you name its design description and a
folder of its own::

    make eco-sources
    make -j2 mutant-proofs DESIGN_JSON=build/eco/design.json MUTANT_DIR=build/mutant_proofs_eco

Each edit names a file such as ``rtl/bwp_chip.sv``, and it is applied to
the one file of the description whose path ends in that name. Keep one
folder for each description, because a mutated netlist is only rebuilt
when one of its inputs is newer than it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Unit
   * - 10
     - ``pad_scan_en`` stuck at 1 at the pad pin of ``u_pad_scan_en``
     - ``bwp_chip``
   * - 14
     - ``u_core.u_clk_rst.enable_log`` stuck at 1, so the log clock never stops
     - ``u_core``, cut to ``u_clk_rst``, ``u_fe_decode``, ``u_cal`` and ``u_log``
   * - 20
     - ``test_mode`` stuck at 0 at pin A of ``u_test_enable_gate``
     - ``u_core.u_clk_rst``
   * - 17
     - ``scan_en`` stuck at 1 at pin B of ``u_test_enable_gate``
     - ``u_core.u_clk_rst``
   * - 21
     - ``A_REN`` of ``u_log_ram1`` tied to 1, so the RAM also reads while it writes
     - ``u_core.u_log``

Method
------

Mutants 10, 17 and 20 change logic before the clock gates, and the equivalence
checker proves them. Each mutated unit is synthesized, and the checker
compares the netlist with a reference of the original RTL in mode replace,
with the test pins held at the constants of the job. Mutants 14 and 21
change only a memory's clock or read-enable pin, which the checker compares
as a box pin, so they are proved with SymbiYosys instead. ``tools/README.rst``
gives the checker's messages for both.

``formal/mutate.py`` writes each mutated RTL from a text edit that must
match exactly once. The open-tool proofs are written by
``formal/mutant_proof.py``, from the cell and memory models in
``formal/models`` and the wrappers in ``formal/env``. Yosys reads
the original and the mutated RTL, and a generated top drives both designs
with the same inputs and asserts that every output is equal. The solver
proves this by k-induction with Yices, or finds a counterexample. The
models and the abstractions are these:

* The clock gate ``sg13g2_slgcp_1`` is modelled from its Liberty statetable,
  with a latch that is open while ``CLK`` is low and takes ``GATE`` or
  ``SCE``. For the core (mutant 14) every clock is a free input and latches
  and flip-flops act on its edges (``clk2fflogic``), so every order of
  ``clk`` and ``pix_clk`` edges is covered. The log unit (mutant 21) has one
  clock, and one step of the proof is one of its edges.
* A kit SRAM has no array. A read (``A_MEN`` and ``A_REN`` without
  ``A_WEN``) returns a free value that both designs share. A write with
  ``A_REN`` returns the written data and any other cycle holds the output,
  as in the kit's behavioural model. Every access is recorded (kind,
  address, data and mask, with a toggle bit) and the records are compared
  as outputs, so the shared read value is sound: both designs make the same
  accesses in the same order, and read data of a cycle that makes no read
  is free to differ.
* Multipliers are boxes. Their products are free, but equal in both designs
  whenever the operands are equal. This keeps the solver off multiplier
  equivalence and loses nothing, since a multiplier is a function of its
  operands.
* To make the induction close, every register of the two designs is also
  compared, but for those that may differ. These are compared only in the
  cycle that uses them: ``entry_odd`` and the read data of ``u_log_ram1``
  (mutant 21), and the log unit's entries (mutant 14). The log clock gate's
  enable and latch are not compared, and an assertion of each design holds
  instead: the registered enable is high whenever the log unit has a beat in
  flight or a clear to make.
* Both designs start from zeros. The core proof holds ``rst_n`` low in the
  first step.

For mutant 14 the pixel side and every unit after the log unit are cut off
at their ports. The nets that they read are compared, and the nets that they
drive are inputs that both designs share, so the proof covers whatever they
do. ``log_clk`` reaches only ``u_log``, so equal outputs of the cut stage
mean an equal core.

Constraints
-----------

The functional mode holds ``test_mode`` at 0, as the case analysis of
``constraints/func.sdc`` states and the board does, and leaves ``scan_en``
free. The shift mode holds both at 1, as ``constraints/shift.sdc`` states.
The sign-off configuration's ``[[inserted]]`` entry holds ``test_mode`` at
0 alone. The jobs ``e10_func`` and ``e20_func`` also hold ``scan_en`` at 0,
as the functional mode did before release 1.4; ``e10_board`` and
``e17_func`` hold ``test_mode`` alone.

The proof of mutant 21 assumes that no log beat arrives in a clear cycle,
because the clear writes both tables and a read beat in that cycle would
read nothing. This is proved of the core by a separate job (``m21_env``),
from the pixel pins on, with every clock free: the decoder holds
``core_ready`` low until the clear ends, so no pixel word enters the FIFO
before then.

Results
-------

.. list-table::
   :header-rows: 1

   * - Job
     - Mutant
     - Constraints
     - Result
     - Proof
     - Time (s)
   * - ``e10_func``
     - 10
     - ``test_mode`` = 0, ``scan_en`` = 0
     - equal
     - certificate of mode replace
     - 26
   * - ``e10_shift``
     - 10
     - ``test_mode`` = 1, ``scan_en`` = 1
     - equal
     - certificate of mode replace
     - 22
   * - ``e10_hold``
     - 10
     - ``scan_en`` = 0
     - differ
     - difference at the memories' clock pins
     - 10
   * - ``e10_board``
     - 10
     - ``test_mode`` = 0
     - equal
     - certificate of mode replace
     - 26
   * - ``e17_func``
     - 17
     - ``test_mode`` = 0
     - equal
     - certificate of mode replace
     - 0
   * - ``e17_shift``
     - 17
     - ``test_mode`` = 1, ``scan_en`` = 1
     - equal
     - certificate of mode replace
     - 0
   * - ``e17_capture``
     - 17
     - ``test_mode`` = 1, ``scan_en`` = 0
     - differ
     - difference at the test enable output
     - 0
   * - ``m14``
     - 14
     - none
     - equal
     - k-induction, k = 2
     - 64
   * - ``e20_func``
     - 20
     - ``test_mode`` = 0, ``scan_en`` = 0
     - equal
     - certificate of mode replace
     - 0
   * - ``e20_hold``
     - 20
     - ``scan_en`` = 0
     - equal
     - certificate of mode replace
     - 0
   * - ``e20_shift``
     - 20
     - ``test_mode`` = 1, ``scan_en`` = 1
     - differ
     - difference at the unit clocks
     - 0
   * - ``m21``
     - 21
     - no log beat in a clear cycle
     - equal
     - k-induction, k = 2
     - 4
   * - ``m21_free``
     - 21
     - none
     - differ
     - counterexample at step 6
     - 2
   * - ``m21_env``
     - none
     - none
     - holds
     - PDR, unbounded
     - 4

No mutant changes an output in the functional mode. The differences that
the table shows lie outside it:

* Mutant 10 with only ``scan_en`` held at 0: with ``test_mode`` at 1, as in
  a scan capture cycle, the mutant opens every unit gate. The checker finds
  the difference at the memories' clock pins, which it compares as boxes,
  so whether a chip output changes is not decided.
* Mutant 17 in a capture cycle (``test_mode`` 1, ``scan_en`` 0): the test
  enable stays high, so every clock gate stays open and every flop keeps
  taking its scan input.
* Mutant 20 in the shift mode: the unit gates stay closed while
  ``scan_en`` is high, so the unit clocks do not run in shift. At the unit
  outputs, ``ccl_clk``, ``win_clk`` and ``fmt_clk`` stay low on the first
  ``clk`` edge, where the original passes it.
* Mutant 21 without the constraint: a read beat in step 1 meets a clear
  cycle, so ``u_log_ram1`` writes. The original holds the RAM output and
  the mutant takes the written zeros, and ``out_data`` differs five steps
  later (``20ef1325`` against ``00ff1325``).

Controls
--------

Five jobs must come out with a difference, so the target shows that each
kind of proof can find one.

.. list-table::
   :header-rows: 1

   * - Job
     - Change
     - Found
   * - ``m14_control``
     - ``enable_log`` stuck at 0, in the core proof without the register comparison
     - the log RAMs miss the second clear write, at step 4
   * - ``m21_control``
     - bit 0 of ``u_log_ram1``'s read data inverted where ``entry_odd`` takes it, in the ``m21`` proof
     - the observed entry differs at step 2
   * - ``m21_env_control``
     - ``core_ready`` tied to 1, in the ``m21_env`` proof
     - a log beat in a clear cycle at step 26
   * - ``e10_hold``, ``e17_capture``, ``e20_shift``
     - the mutants above, outside the functional mode
     - as listed under Results

A job folder under ``build/mutant_proofs`` holds the mutated RTL, the proof
files, the log and, for a difference, ``trace.txt`` with the inputs and the
outputs that part, one column a step.

What is not covered
-------------------

* The proofs start from zeros, or from reset for the core, not from any
  state at power-up.
* The checker's runs rest on synthesis's own proof that the netlist matches
  the mutated RTL, and they run with ``control_rule: off``, so glitches on
  clocks and resets are not looked at there.
* Mutant 10's difference in a capture cycle and mutant 20's in shift are
  not traced to a chip output. The RTL has no scan chains, so no RTL bench
  can show them at the pins. A bench that checks the unit clocks in test
  mode (each runs with ``clk`` while ``scan_en`` is high, and none runs
  while the unit is idle and ``scan_en`` is low) would catch both.
* Mutants 14 and 21 change no output, so only a check of the memory pins
  or of idle power could tell them apart.
* Timing, the layout and the scan chains that the layout stitches are not
  part of any of these proofs.
