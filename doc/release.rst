Release 1.0
===========

Release 1.0 of the Tekapo-BWP processor (``bwp_chip``) hands the sealed,
filled GDS with its pin list and spare-cell map to the package and board
teams, and the hand-off views to chip integration. The integration notes
tell you how to use each view.

The views below come from the final database of run r10, a ``make
signoff`` in a clean checkout of commit 1bbd1e9. That run ended with
SIGNOFF OPEN, with the mutant bar as its one open item, so the design is
not signed off. ``signoff run --release`` on the same database (run
``release1``) ended with SIGNOFF FAIL on the mutant bar alone.
``make views release-note`` writes the tables below afresh from the build
folder and the sign-off report.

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
     - 152.4 MB
     - ``081cd9165aa300ddb3861d67bf741b3a87e284e8ae8a91e667eb71fc05212ce7``
   * - ``bwp_chip.lef``
     - Abstract for placement
     - 31.2 kB
     - ``debbaf06f2d269912684892fe715d73cbd918163f5d92bd518feb766e9d9c6fd``
   * - ``bwp_chip.v``
     - Netlist of the final layout, without filler cells
     - 7.4 MB
     - ``68b67ec44185c7529745bb0d3e6a26e033c02a1eb810ed652ea26b803b5fb6ce``
   * - ``bwp_chip.slow_1p08V_125C.lib``
     - Timing model, slow corner, maximum RC
     - 132.5 kB
     - ``ccbea4b65b9d1ac825f3203c0a8a2f41acbc36c3a7c01921f5c639baa1c99882``
   * - ``bwp_chip.typ_1p20V_25C.lib``
     - Timing model, typical corner, nominal RC
     - 131.5 kB
     - ``eeea454a2c4876800920be8697bfc4823b60989fb5c510acfd200602b8bfb649``
   * - ``bwp_chip.fast_1p32V_m40C.lib``
     - Timing model, fast corner, minimum RC
     - 131.4 kB
     - ``4fc4981e58bcf9448b40c6564c1b7a2479c70735a50d1d792a0886fd1b23b803``
   * - ``bwp_chip.spef``
     - Extraction with the kit's one set of rules (nominal)
     - 73.5 MB
     - ``6e15742185fa06d43724232a9a91563f5aa208eebbbd41afb8ae254a06b1e67e``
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
     - ``4f0a44e25e0d7a71ebca456f11d92a1a91953aebf19ac324d450b2f2432f4b81``

.. end views

Build
-----

.. begin provenance (written by scripts/release_note.py)

The views were built by ``make views`` from the final database of run r10 (final DEF SHA-256 ``ca3a1114c9bfd0c5``). The whole sign-off run clean4 (sign-off 1.6d) gave the verdict SIGNOFF OPEN. It checked this final DEF. It checked this GDS.

.. end provenance

``make views-check`` read these views back against the report of
``clean4``: the placer reads the LEF and the netlist, timing analysis of
the netlist with the SPEF gives sign-off's slack at every corner in both
modes, and the timing models' output slacks are up to 0.20 ns lower than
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
     - tool: 24 of 30 caught (80%) against 85% (runs mut5 and mutbench1, sign-off 1.6d). Four survivors fall in classes that the command sets aside or proves by its own rules, but their proofs end without an answer under a 20 s CPU limit, the same in run mut4 and in run mut5 with patience = 10, which does not reach that limit: u_log_ram1 read enable stuck at 1 (reads that no output uses), enable_log stuck at 1 (a power-saving enable), and scan_en stuck at 1 at its pad and test_mode stuck at 0 at the test enable cell (show only when a clock gate test pin rises, which [[inserted]] holds at 0; bench runs with test_mode high and scan_en low or high gave the same pins with and without them). Two no input can show: the log clear address bit 6 inverted (the clear still writes every address while the port accepts no word) and cap_lval never reset (resampled on every pix_clk edge before the port can open).

.. end pending

Items of the hand-off itself:

* The layout flow, the timing models and sign-off read the flow
  platform's standard-cell timing (revision 0.1.3). The kit ships a later
  revision (0.1.4), which read about 0.25 ns more setup delay on the worst
  paths (run r09) and which synthesis still reads.
* Timing after fill rests on the own check ``own-fill-timing`` (``func``
  setup +0.167 ns at slow with the fill as grounded wires), since sign-off
  cannot time the fill from the DEF (run r08).
* The layout tool's repair estimates crosstalk that could move 23 nets of
  the core reset tree by up to 0.76 of the supply (run r06). It was not
  analysed further, and sign-off checks no crosstalk.
* The checksum of the GDS is that of the file that run ``clean4`` checked.
  A GDS streamed again from the same DEF differs in the dates of its
  library header.
* The timing models are of the ``func`` mode. For scan shift, time the
  netlist with the SPEF and the ``shift`` SDC.
* ``make signoff`` from a clean checkout of the release commit 87eb2bd
  (sign-off run ``rel1``) rebuilt the same final DEF and gave the same
  figures and verdict as run r10. The GDS it streamed differs only in the
  dates of its header, and the checksum above is that of the GDS that
  ``clean4`` checked.
