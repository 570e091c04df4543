Release 1.1
===========

Release 1.1 of the Tekapo-BWP processor (``bwp_chip``) holds the thin-spot
alarm for at least 16 core cycles after the last thin window, where release
1.0.1 held it for eight, so that the receiver's synchronizer samples every
pulse with twice the margin. It hands the sealed, filled GDS with its pin
list and spare-cell map to the package and board teams, and the hand-off
views to chip integration. The integration notes tell you how to use each
view.

The change is a metal-only ECO on the routed layout of release 1.0.1: the
masks below Metal1 are those of release 1.0.1, and no cell is added,
removed, moved or resized. The views below come from the ECO's database of
run r12, a ``make signoff`` in a clean checkout, which rebuilds the 1.0.1
layout from its committed files, applies the ECO and signs off the result
(see Build for the verdict). ``make views release-note`` with the ECO's
settings (run r12) writes the tables below afresh from the build folder and
the sign-off report.

Changes from 1.0.1
------------------

* Function. ``alarm`` now stays high until 16 cycles after the FIFO read of
  the last pair that completes a thin window (1.0.1: eight). Its latency
  from the first such read (19 cycles) and its output timing are those of
  release 1.0.1. The RTL change, a fifth bit of the output formatter's
  stretch counter loaded with 16, is kept as ``eco/alarm_hold/rtl.patch``
  beside the frozen RTL, with the specification, model, cases and bench
  changes in ``eco/alarm_hold/tests.patch``.
* Layout. Group ``spare_56`` gives the new flop and six gates (two each of
  NAND, NOR and inverter), and the 107 groups left unused still reach
  every core point within 200 um. The flop keeps its branch of the spare
  clock tree and takes its reset from ``core_reset_net_2_71``. Fourteen
  nets lose their wires and are routed again on Metal2 to Metal5 (one of
  them, the emptied tie net, needs none now), and the metal fill is drawn
  again on the changed layers. An XOR of every layer below Metal1 between the two
  GDS files is empty, and the DEF's components are the same.
* Test. The ECO's flop has no scan input, so one of 8,783 flops is outside
  the scan chains, which are unchanged.
* The netlist of release 1.0.1 fails the equivalence job against the new
  RTL, and the ECO's netlist passes it.

Views
-----

``make views`` with the ECO's settings (``make eco-views``, as ``make
signoff`` runs it) writes every view into ``build/views_eco/``. The kit gives one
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
     - ``a2ff3b035ed92c0ea34c629d29627fd4e41c3c075f19b659d0f6d4cdc9c66d73``
   * - ``bwp_chip.lef``
     - Abstract for placement
     - 31.2 kB
     - ``debbaf06f2d269912684892fe715d73cbd918163f5d92bd518feb766e9d9c6fd``
   * - ``bwp_chip.v``
     - Netlist of the final layout, without filler cells
     - 7.5 MB
     - ``a89d7b0d9f7dfeb8305e02d4a51d019ba5ab9dd630746e7d13d2813f3e77a52a``
   * - ``bwp_chip.slow_1p08V_125C.lib``
     - Timing model, slow corner, maximum RC
     - 132.6 kB
     - ``a272df6d9409bda1589bac988fb21bd9fa09450ad0f6bea6712667eb11137468``
   * - ``bwp_chip.typ_1p20V_25C.lib``
     - Timing model, typical corner, nominal RC
     - 131.5 kB
     - ``7ded3f0e0da903a7275bb945c827fc1d0b7436f8e44e9c29c90666b7beb90910``
   * - ``bwp_chip.fast_1p32V_m40C.lib``
     - Timing model, fast corner, minimum RC
     - 131.5 kB
     - ``9bc8a5b08ef87527a713994d3c8f87b25dcafc4fa6ae748446d9b9141d930591``
   * - ``bwp_chip.spef``
     - Extraction with the kit's one set of rules (nominal)
     - 74.2 MB
     - ``2503d85213adb5c526cd1e6ea73d3db587f702d4e8ffe6b7c6f89b3cb876e294``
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
     - ``5e7baa564714d7dba3f84afb1fb1486252c6dc8a42ded5eccf68024248196279``

.. end views

Build
-----

.. begin provenance (written by scripts/release_note.py)

The views were built by ``make views`` from the final database of run r12 (final DEF SHA-256 ``ced0e0689c0a1713``). The whole sign-off run clean7 (sign-off 1.6d) gave the verdict SIGNOFF OPEN. It checked this final DEF. It checked this GDS.

.. end provenance

``make views-check`` with the ECO's settings read these views back
against the report of ``record_eco1``, whose timing equals that of
``clean7``: the placer reads the LEF and the netlist, timing analysis of
the netlist with the SPEF gives sign-off's slack at every corner in both
modes, and the timing models' output slacks are up to 0.28 ns lower than
sign-off's, their input slacks within 0.01 ns of it, as in release 1.0.1.

Open items
----------

Items that the sign-off pending list holds:

.. begin pending (written by scripts/release_note.py)

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - ``bwp_chip_eco:mutants:all``
     - tool: release 1.1 (the 1.0.1 layout with the alarm-hold ECO) gives the same 24 of 30 caught (80%) against 85% and the same six survivors at the same lines of its patched RTL (sign-off runs full1, clean6 and clean7 of run r12, sign-off 1.6d), none in the changed output formatter: the four that the command sets aside or proves by its own rules end without an answer as in release 1.0.1 (u_log_ram1 read enable stuck at 1, enable_log stuck at 1, scan_en stuck at 1 at its pad, test_mode stuck at 0 at the test enable cell), and the two that no input can show are the log clear address bit 6 inverted and cap_lval never reset. The project's own proofs (make mutant-proofs with DESIGN_JSON=build/eco/design.json, run r12) decide all four on the patched RTL, as for release 1.0.1.

.. end pending

Items of the hand-off itself:

* Three nets of the core reset tree stay flagged by the layout tool's
  crosstalk estimate: the root net at 0.77 of the supply and two upper
  branches at 0.64 and 0.63 (``make reset-crosstalk``, runs r11 and r12).
  They cross most of the core, and the cures tried (wider and spaced
  wires, also in the ECO's route, a driver for each branch, repeaters) did
  not clear them. Sign-off checks no crosstalk, and the own check
  ``own-reset-crosstalk`` fails on them.
* Timing after fill rests on the own check ``own-fill-timing`` (``func``
  setup +0.162 ns at slow and hold +0.065 ns at fast with the fill as
  grounded wires), since sign-off cannot time the fill from the DEF (run
  r08).
* The ECO's flop has no scan input, so scan can neither set nor read
  ``stretch[4]``, and the ECO's cells are tested only through the scanned
  flops that they feed.
* ``signoff run --release`` was not run on release 1.1.
* The checksum of the GDS is that of the file that the sign-off run
  above checked. A GDS streamed again from the same DEF differs in the
  dates of its library header.
* The timing models are of the ``func`` mode. For scan shift, time the
  netlist with the SPEF and the ``shift`` SDC.
