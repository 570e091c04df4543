Release 1.0
===========

Release 1.0 of the Tekapo-BWP processor (``bwp_chip``) hands the sealed,
filled GDS with its pin list and spare-cell map to the package and board
teams, and the hand-off views to chip integration. The integration notes
tell you how to use each view.

This note is a draft built from the final database of run r05, which is
not signed off. The closure run replaces the views, and
``make views release-note`` then writes the tables below afresh from the
build folder and the sign-off report.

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
     - 149.3 MB
     - ``55382a6d2f905e4b2c929a00e280c0d44c2c855fafd6242fc8647409e0ea0424``
   * - ``bwp_chip.lef``
     - Abstract for placement
     - 31.2 kB
     - ``debbaf06f2d269912684892fe715d73cbd918163f5d92bd518feb766e9d9c6fd``
   * - ``bwp_chip.v``
     - Netlist of the final layout, without filler cells
     - 7.4 MB
     - ``b904b50bb4f43b172ed0acbee03ce1103777d68c1f6624b2dde17e7047922ee7``
   * - ``bwp_chip.slow_1p08V_125C.lib``
     - Timing model, slow corner, maximum RC
     - 132.6 kB
     - ``c9c74089dcf2689b9a58f39b6983063f8d47f175fb5b9477398eaedb6ca5a3db``
   * - ``bwp_chip.typ_1p20V_25C.lib``
     - Timing model, typical corner, nominal RC
     - 131.4 kB
     - ``540f93f9362948575d999001a779f5d35e5576b0290745384e67195268f00280``
   * - ``bwp_chip.fast_1p32V_m40C.lib``
     - Timing model, fast corner, minimum RC
     - 131.4 kB
     - ``09d362ebfdf0e01fcb95eb692df0c93baa7e2746cc53b43677ba53b7d80b5685``
   * - ``bwp_chip.spef``
     - Extraction with the kit's one set of rules (nominal)
     - 70.9 MB
     - ``768d6a34eff926030f78b4fb1ed018504f4409b57a32dea1116a20f0e2a1f8c2``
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
     - ``7dd2b228ab7daf3a6527cdbad6d7ef7077b0ffb461e143d54f55443be09d6621``

.. end views

Build
-----

.. begin provenance (written by scripts/release_note.py)

The views were built by ``make views`` from the final database of run r05 (final DEF SHA-256 ``6e75cd210c05eeb8``). The whole sign-off run clean2 (sign-off 1.6d) gave the verdict SIGNOFF OPEN. It checked this final DEF. Its GDS has another checksum than the GDS in the views, so the GDS must be streamed once more from the same DEF and checked before it is released.

.. end provenance

``make views-check`` reads the views back (run r09): the placer reads the
LEF and the netlist, timing analysis of the netlist with the SPEF gives
sign-off's slack at every corner in both modes, and the timing models are
pessimistic at the pins by 0.02 to 0.27 ns, never optimistic.

Open items
----------

Items that the sign-off pending list holds:

.. begin pending (written by scripts/release_note.py)

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - ``bwp_chip:mutants:all``
     - tool: 24 of 30 caught (80%) against 85% (run mut4, sign-off 1.6d). Four survivors fall in classes that the command sets aside or proves by its own rules but, as its help allows on a large design, did not decide: u_log_ram1 read enable stuck at 1 (reads that no output uses), enable_log stuck at 1 (a power-saving enable), and scan_en stuck at 1 and test_mode stuck at 0 at the test enable cell (show only when a clock gate test pin rises, which [[inserted]] holds at 0). Two the pins cannot show: the log clear address bit 6 inverted (the clear still writes every address) and cap_lval never reset (overwritten before use). The pixel reset bypass survivor is caught since the interface specification fixes the port's opening after a late pix_clk start.

.. end pending

Items of the hand-off itself:

* The layout flow and the timing models use the standard-cell Liberty files
  of the kit's reference folder (revision 0.1.4), while sign-off reads the
  flow platform's copies (revision 0.1.3). On the same netlist, SPEF and
  SDC, setup slack at the slow corner in ``func`` is +0.253 ns with the
  kit's files and +0.507 ns with sign-off's (run r09). The models are
  therefore more pessimistic than sign-off, and the flow and sign-off
  should read one set.
* The GDS of run r05 was streamed again after sign-off run ``clean2``, and
  its checksum differs from the GDS that ``clean2`` checked in 4,422 bytes
  of its 149 MB, beginning with the dates of the library header. The release
  run must check the GDS that is handed on.
* The interface specification calls the signal pads 1.2 V CMOS. The pads
  are the kit's 3.3 V I/O cells, whose pad side swings to ``IOVDD``, as the
  integration notes state.
* The timing models are of the ``func`` mode. For scan shift, time the
  netlist with the SPEF and the ``shift`` SDC.
