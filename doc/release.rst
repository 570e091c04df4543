Release 1.3
===========

Release 1.3 of the Tekapo-BWP processor (``bwp_chip``) is a full-layer
revision with the function, ports, pads, die, macro placement and memories
of release 1.2, at lower power. It hands the sealed, filled GDS with its
pin list and spare-cell map to the package and board teams, and the
hand-off views to chip integration. The integration notes tell you how to
use each view. The pads, pins, supplies and port timing constraints are
those of release 1.2.

The views below come from the final database of run r15, a ``make
signoff`` in a clean checkout of the release commit (see Build for the
verdict). Its final DEF is that of run r14, which built release 1.3
first; the release commit changed only how the reset report judges the
reset trees. ``make views release-note`` writes the tables below afresh from
the build folder and the sign-off report.

Changes from 1.2
----------------

* Power. The workload takes 97.5 mW at typical against 108.7 mW, 43.1 mW
  of it in standard cells against 54.4 mW, and the idle standard cells
  1.6 mW against 4.0 mW. Memory and pad power are unchanged. The
  integration notes give the release run's figures.
* RTL. Registers that loaded every cycle a value that did not change now
  load on enables that synthesis turns into clock gates: the labeler's
  label flags and record capture, and the column unit's history captures.
  The FIFO's entries and the formatter's zone tables, queue and divider
  data sit behind clock gates written in the RTL, which the scan test
  enable opens. The function at the pins is that of release 1.2: the
  locked benches and cases pass unchanged, and the equivalence checker
  proves each changed unit equal to its earlier RTL with gates counted as
  enables, except for the captures, which rest on the memories holding
  their outputs and which a bench checks by address.
* Spare cells. The spare flops' clock tree stands behind a clock gate of
  its own whose enable is tied low; an ECO that uses a spare flop ties it
  high (integration notes, Spare cells). All 108 groups are free.
* Reset trees. Repeaters are planned every 250 um of route (300 um in 1.2),
  after the level buffers are legalized, and are kept at
  ``sg13g2_buf_8``; every upper net is routed within 450 um. The core
  tree is 22 buffers deep (17 in 1.2), and its latest release edge comes
  3.434 ns after the reset mux at slow (2.986 ns), against a budget of
  5.66 ns that the project's reset report now judges.
* Layout. The layout is new from synthesis on, so every mask differs from
  release 1.2.

Views
-----

``make views`` writes every view into ``build/views/``. The kit gives one
set of extraction rules, so there is one SPEF, and sign-off times its slow
and fast corners on it with every capacitance scaled by 1.12 and 0.88.

.. begin views (written by scripts/release_note.py)

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Size
     - SHA-256
   * - ``bwp_chip.gds``
     - Sealed and filled layout
     - 151.9 MB
     - ``0846f594048f18dfa4e67363bf7253c7f3e027a2e7bbaefe3e556e2dfd85b89a``
   * - ``bwp_chip.lef``
     - Abstract for placement
     - 31.2 kB
     - ``debbaf06f2d269912684892fe715d73cbd918163f5d92bd518feb766e9d9c6fd``
   * - ``bwp_chip.v``
     - Netlist of the final layout, without filler cells
     - 7.5 MB
     - ``c3d806a54fb992b1a96db62d7c841a05a05181ae2bb427a77e8cfbc563375acd``
   * - ``bwp_chip.slow_1p08V_125C.lib``
     - Timing model, slow corner, maximum RC
     - 133.3 kB
     - ``517fbed48c58032849eddaa08814f479e3cc91b6afdd85b3e849e8129bd4b8ff``
   * - ``bwp_chip.typ_1p20V_25C.lib``
     - Timing model, typical corner, nominal RC
     - 131.6 kB
     - ``1cd94eeb44df586e6ea591062dc394881400d575e4116986e0efe32cf9b3bed0``
   * - ``bwp_chip.fast_1p32V_m40C.lib``
     - Timing model, fast corner, minimum RC
     - 131.5 kB
     - ``ebee0396e14df833487b2e201095e1d6b8db8c18e51e959e45be4857403a0bce``
   * - ``bwp_chip.spef``
     - Extraction with the kit's one set of rules (nominal)
     - 72.8 MB
     - ``9ec4d906aaa2e2637ce91298b745ee9905bd6c2550f5ae8e82847b8f47759988``
   * - ``bwp_chip.func.sdc``
     - Constraints, functional mode
     - 4.4 kB
     - ``f303ee0d0717c49042bf164736139ec7d064000396eb0478aa3f2d53ff89427a``
   * - ``bwp_chip.shift.sdc``
     - Constraints, scan shift mode
     - 2.3 kB
     - ``ad5e4ffca925c1beaeddc68c5bfa537c786492664e2712a8731f8dffed762fd5``
   * - ``bwp_chip.pins.csv``
     - Pin list
     - 7.4 kB
     - ``65aade241d76aa55032338452799eb3a4ec2f9d95b3250b1419d427530c803d6``
   * - ``bwp_chip.spares.csv``
     - Spare-cell map
     - 147.0 kB
     - ``8fca87f23f51d0346ec8e89cf7e8eb8f71682c24813abda9f408d27085282cd2``

.. end views

Build
-----

.. begin provenance (written by scripts/release_note.py)

The views were built by ``make views`` from the final database of run r15 (final DEF SHA-256 ``513d1b11fb76315c``). The whole sign-off run clean10 (sign-off 1.6d) gave the verdict SIGNOFF OPEN. It checked this final DEF. It checked this GDS.

.. end provenance

The project's fourteen own checks of the same run pass, so ``make
signoff`` ended with status 0.

``make views-check``, which reads the views back against a sign-off
report, passed on these views against sign-off run ``clean10`` (run r15;
30 timing figures agree), and on run r14's against ``clean9``. It was not
run on release 1.2's views, and passed on releases 1.0.1 and 1.1.

Open items
----------

Items that the sign-off pending list holds:

.. begin pending (written by scripts/release_note.py)

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - ``bwp_chip:mutants:all``
     - tool: 24 of 30 caught (80%) against 85% (runs mut5, mutbench1, mut6 and mut7, release 1.2 in run r13, release 1.3's RTL in run r14 and tried again in run mut8, sign-off 1.6d, where the same six survive). Four survivors fall in classes that the command sets aside or proves by its own rules, but their proofs end without an answer under a 20 s CPU limit, the same in run mut4, in run mut5 with patience = 10, which does not reach that limit, and in run mut6: u_log_ram1 read enable stuck at 1 (reads that no output uses), enable_log stuck at 1 (a power-saving enable), and scan_en stuck at 1 at its pad and test_mode stuck at 0 at the test enable cell (show only when a clock gate test pin rises, which [[inserted]] holds at 0; bench runs with test_mode high and scan_en low or high gave the same pins with and without them). Two no input can show: the log clear address bit 6 inverted (the clear still writes every address while the port accepts no word) and cap_lval never reset (resampled on every pix_clk edge before the port can open). The project's own proofs (make mutant-proofs, runs r11 and r13) decide all four: none changes an output with test_mode and scan_en at 0; scan_en stuck at 1 shows only with test_mode high and scan_en low, and test_mode stuck at 0 only with both high, where the clock gates' test pins differ from the original's.

.. end pending

Items of the hand-off itself:

* Timing after fill rests on the own check ``own-fill-timing`` (``func``
  setup +0.267 ns at slow and hold +0.072 ns at fast with the fill as
  grounded wires), since sign-off cannot time the fill from the DEF (run
  r08).
* ``signoff run --release`` fails on the mutant bar alone, since nothing
  may stay open at a release (run r15, sign-off run ``release15``).
* The checksum of the GDS is that of the file that the sign-off run
  above checked. A GDS streamed again from the same DEF differs in the
  dates of its library header, and a SPEF extracted again in its
  ``*DATE`` line (runs r14 and r15: the other nine views are equal).
* The timing models are of the ``func`` mode. For scan shift, time the
  netlist with the SPEF and the ``shift`` SDC.
