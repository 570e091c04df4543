Release 1.2
===========

Release 1.2 of the Tekapo-BWP processor (``bwp_chip``) is a full-layer
revision with the function of release 1.1: the thin-spot alarm stays high
for at least 16 core cycles after the last thin window. It hands the
sealed, filled GDS with its pin list and spare-cell map to the package and
board teams, and the hand-off views to chip integration. The integration
notes tell you how to use each view. The pads, pins, supplies and port
timing constraints are those of releases 1.0.1 and 1.1.

The views below come from the final database of run r13, a ``make
signoff`` in a clean checkout of the release commit (see Build for the
verdict). ``make views release-note`` writes the tables below afresh from
the build folder and the sign-off report.

Changes from 1.1
----------------

* RTL. The alarm hold that release 1.1 made by a metal-only ECO is now in
  the RTL: a fifth bit of the output formatter's stretch counter, loaded
  with 16. The model, benches and cases carry it as release 1.1's test
  patch did. There is no other RTL change, so the function at the pins is
  that of release 1.1.
* Scan. The fifth stretch flop is an ordinary flop of the output unit,
  behind its clock gate, reset by the core tree and on a scan chain. All
  8,783 flops of the design are on the four chains, and no clock branch of
  a chain ends on a synchronizer's first stage.
* Spare cells. All 108 groups are free and tied off again, outside the
  scan chains, and every core point lies within 186.7 um of one.
* Reset trees. Every net of both reset trees is repeated every 300 um of
  planned route, and the upper nets are routed within 450 um, so that the
  layout tool's crosstalk estimate flags no reset net (release 1.1: three
  nets of the core tree). The trees are deeper (core 17 buffers, pixel 8)
  and release no later than before. A transistor-level simulation gives
  the answer for release 1.1's flagged nets and for 1.2's longest upper net
  (integration notes, Power-up and reset).
* Layout. The layout is new from placement on, so every mask differs from
  release 1.1.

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
     - 155.1 MB
     - ``8aa713ad4377eb05f483c08817615e5833edb91adb541ae11b78e8b49ac2fe8f``
   * - ``bwp_chip.lef``
     - Abstract for placement
     - 31.2 kB
     - ``debbaf06f2d269912684892fe715d73cbd918163f5d92bd518feb766e9d9c6fd``
   * - ``bwp_chip.v``
     - Netlist of the final layout, without filler cells
     - 7.6 MB
     - ``066acc31ca3d8dad56d56be4d4e4422a0d6d5bcca3f8a563655bbc4cd653791c``
   * - ``bwp_chip.slow_1p08V_125C.lib``
     - Timing model, slow corner, maximum RC
     - 132.6 kB
     - ``da1daeb7b9e6b9c366e7b73472c9ad93f7862a740d5c1d68f88c52c905cfdaba``
   * - ``bwp_chip.typ_1p20V_25C.lib``
     - Timing model, typical corner, nominal RC
     - 131.5 kB
     - ``cf5f37a05e9330ab74fd6a4520fc0807bfc5c289497b678bdc2371da41c18ea6``
   * - ``bwp_chip.fast_1p32V_m40C.lib``
     - Timing model, fast corner, minimum RC
     - 131.5 kB
     - ``ad6351e7c863c6bb9cbb71ce4ffc564b7bbf09d5287f89471ce0217a09df627b``
   * - ``bwp_chip.spef``
     - Extraction with the kit's one set of rules (nominal)
     - 76.1 MB
     - ``ecb8288751a42cc8f7d49e9d922d1e49753ef98866751c3f8064941511dfaf99``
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
     - 147.1 kB
     - ``e66e1ebd4a0c0337a3f2c5f89273198ec7d9a9618d8d0420954d872f653bfb4a``

.. end views

Build
-----

.. begin provenance (written by scripts/release_note.py)

The views were built by ``make views`` from the final database of run r13 (final DEF SHA-256 ``1a824a887372a0e3``). The whole sign-off run clean8 (sign-off 1.6d) gave the verdict SIGNOFF OPEN. It checked this final DEF. It checked this GDS.

.. end provenance

``make views-check``, which reads the views back against a sign-off
report, was not run on release 1.2's views. It passed on releases 1.0.1
and 1.1.

Open items
----------

Items that the sign-off pending list holds:

.. begin pending (written by scripts/release_note.py)

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - ``bwp_chip:mutants:all``
     - tool: 24 of 30 caught (80%) against 85% (runs mut5, mutbench1 and mut6, and release 1.2 in run r13, sign-off 1.6d). Four survivors fall in classes that the command sets aside or proves by its own rules, but their proofs end without an answer under a 20 s CPU limit, the same in run mut4, in run mut5 with patience = 10, which does not reach that limit, and in run mut6: u_log_ram1 read enable stuck at 1 (reads that no output uses), enable_log stuck at 1 (a power-saving enable), and scan_en stuck at 1 at its pad and test_mode stuck at 0 at the test enable cell (show only when a clock gate test pin rises, which [[inserted]] holds at 0; bench runs with test_mode high and scan_en low or high gave the same pins with and without them). Two no input can show: the log clear address bit 6 inverted (the clear still writes every address while the port accepts no word) and cap_lval never reset (resampled on every pix_clk edge before the port can open). The project's own proofs (make mutant-proofs, runs r11 and r13) decide all four: none changes an output with test_mode and scan_en at 0; scan_en stuck at 1 shows only with test_mode high and scan_en low, and test_mode stuck at 0 only with both high, where the clock gates' test pins differ from the original's.

.. end pending

Items of the hand-off itself:

* Timing after fill rests on the own check ``own-fill-timing`` (``func``
  setup +0.177 ns at slow and hold +0.058 ns at fast with the fill as
  grounded wires), since sign-off cannot time the fill from the DEF (run
  r08).
* Hold at the fast corner is +0.056 ns (release 1.1: +0.091 ns), into the
  history memories' data inputs.
* ``signoff run --release`` fails on the mutant bar alone, since nothing
  may stay open at a release (run r13, sign-off run ``release13``).
* The checksum of the GDS is that of the file that the sign-off run
  above checked. A GDS streamed again from the same DEF differs in the
  dates of its library header.
* The timing models are of the ``func`` mode. For scan shift, time the
  netlist with the SPEF and the ``shift`` SDC.
