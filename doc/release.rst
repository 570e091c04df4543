Release 1.0.1
=============

Release 1.0.1 of the Tekapo-BWP processor (``bwp_chip``) hands the sealed,
filled GDS with its pin list and spare-cell map to the package and board
teams, and the hand-off views to chip integration. The integration notes
tell you how to use each view. The RTL is that of release 1.0.

The views below come from the final database of run r11, a ``make
signoff`` in a clean checkout of the release commit dc0961b. Its sign-off
run ``clean5`` ended with SIGNOFF OPEN, with the mutant bar as its one open
item, so the design is not signed off. ``signoff run --release`` on the
working copy's build of the same commit, with the same final DEF (run
``release2``), ended with SIGNOFF FAIL on the mutant bar alone. ``make views release-note`` writes the tables below afresh from
the build folder and the sign-off report.

Changes from 1.0
----------------

* Timing. Release 1.0 was closed on the open flow platform's older copy of
  the standard-cell Liberty (revision 0.1.3), which reads about 0.25 ns
  faster on the worst paths than the kit's current revision (0.1.4), and
  sign-off read the platform's Liberty of two SRAMs. On the kit's current
  views the 1.0 layout misses ``func`` setup at slow by 0.041 ns on four
  endpoints. Synthesis, the layout flow and sign-off now all read the
  kit's cell, pad and SRAM Liberty at every corner, and the repairs keep
  more setup margin. Every slack passes: ``func`` setup +0.273 ns at slow,
  hold +0.091 ns at fast (1.0: +0.279 and +0.143 ns on the older views).
  The timing models are written from the current views.
* Reset trees. The layout tool's repair estimated that switching
  neighbours could flip 23 nets of the core reset tree. Most of them
  detoured round the end of a macro that lay between their loads, and the
  tree's groups are now cut along such macros. Three nets stay flagged,
  the root net and two upper branches of the core tree, each driven by the
  largest buffer (see Open items).
* Mutants. The four survivors that the sign-off command leaves undecided
  are decided by the project's own proofs (``make mutant-proofs``): none
  changes an output in functional mode. The sign-off pending row stays
  until the command itself decides.
* Scan. The new placement ended one clock branch of chain 0 on the core
  reset synchronizer's first stage, which then fed a lockup latch. The
  routed repair now trades such a stage's chain place with the flop before
  it.
* The layout has 58,164 cells without fill (1.0: 56,556), 51.6% core
  utilization, the same die, pads, macros, pin list and spare groups. The
  spare-cell positions follow the new placement.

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
     - 153.0 MB
     - ``0e80ec75cc9a53fab53d3837ab6672d6663166f6e3c8b24afa1787fa5db71958``
   * - ``bwp_chip.lef``
     - Abstract for placement
     - 31.2 kB
     - ``debbaf06f2d269912684892fe715d73cbd918163f5d92bd518feb766e9d9c6fd``
   * - ``bwp_chip.v``
     - Netlist of the final layout, without filler cells
     - 7.5 MB
     - ``7a144752b4afce517cbd18afaa983bb87e8aa30893793047cfef1d612b6a114e``
   * - ``bwp_chip.slow_1p08V_125C.lib``
     - Timing model, slow corner, maximum RC
     - 132.6 kB
     - ``ee7aeb2c892113ba07addbdb9e9df32b05cdc58095347c350900a58bbe200d24``
   * - ``bwp_chip.typ_1p20V_25C.lib``
     - Timing model, typical corner, nominal RC
     - 131.5 kB
     - ``21241fabaed02b94cb6f35bab0cbecc73978701a5775b2cdca6eab3a0945e986``
   * - ``bwp_chip.fast_1p32V_m40C.lib``
     - Timing model, fast corner, minimum RC
     - 131.5 kB
     - ``488df1dd18dabd3934fe7a361120a25fcb617c5ef41cce0182d901a8bb874b1e``
   * - ``bwp_chip.spef``
     - Extraction with the kit's one set of rules (nominal)
     - 74.2 MB
     - ``c3bc6c85dc78962cc82b2135893ab1285576e3d22ccf92bc1af5799a919844d2``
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
     - ``0e9090ea50b41fe8169bcdd896a62dda60cea56770d2a15a78ed5bc216b0c9c9``

.. end views

Build
-----

.. begin provenance (written by scripts/release_note.py)

The views were built by ``make views`` from the final database of run r11 (final DEF SHA-256 ``7bf46b3924069d7a``). The whole sign-off run clean5 (sign-off 1.6d) gave the verdict SIGNOFF OPEN. It checked this final DEF. It checked this GDS.

.. end provenance

``make views-check`` read these views back against the report of
``record7``, whose timing equals that of ``clean5``: the placer reads the LEF and the netlist, timing analysis of
the netlist with the SPEF gives sign-off's slack at every corner in both
modes, and the timing models' output slacks are up to 0.28 ns lower than
sign-off's, their input slacks within 0.01 ns of it.

Open items
----------

Items that the sign-off pending list holds:

.. begin pending (written by scripts/release_note.py)

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - ``bwp_chip:mutants:all``
     - tool: 24 of 30 caught (80%) against 85% (runs mut5, mutbench1 and mut6, sign-off 1.6d). Four survivors fall in classes that the command sets aside or proves by its own rules, but their proofs end without an answer under a 20 s CPU limit, the same in run mut4, in run mut5 with patience = 10, which does not reach that limit, and in run mut6: u_log_ram1 read enable stuck at 1 (reads that no output uses), enable_log stuck at 1 (a power-saving enable), and scan_en stuck at 1 at its pad and test_mode stuck at 0 at the test enable cell (show only when a clock gate test pin rises, which [[inserted]] holds at 0; bench runs with test_mode high and scan_en low or high gave the same pins with and without them). Two no input can show: the log clear address bit 6 inverted (the clear still writes every address while the port accepts no word) and cap_lval never reset (resampled on every pix_clk edge before the port can open). The project's own proofs (make mutant-proofs, run r11) decide all four: none changes an output with test_mode and scan_en at 0; scan_en stuck at 1 shows only with test_mode high and scan_en low, and test_mode stuck at 0 only with both high, where the clock gates' test pins differ from the original's.

.. end pending

Items of the hand-off itself:

* Three nets of the core reset tree stay flagged by the layout tool's
  crosstalk estimate: the root net at 0.77 of the supply and two upper
  branches at 0.64 and 0.63 (``make reset-crosstalk``, run r11). They
  cross most of the core, and the cures tried (wider and spaced wires, a
  driver for each branch, repeaters) did not clear them. Sign-off checks
  no crosstalk, and the own check ``own-reset-crosstalk`` fails on them.
* Timing after fill rests on the own check ``own-fill-timing`` (``func``
  setup +0.162 ns at slow and hold +0.065 ns at fast with the fill as
  grounded wires), since sign-off cannot time the fill from the DEF (run
  r08).
* The checksum of the GDS is that of the file that the sign-off run
  above checked. A GDS streamed again from the same DEF differs in the
  dates of its library header.
* The timing models are of the ``func`` mode. For scan shift, time the
  netlist with the SPEF and the ``shift`` SDC.
