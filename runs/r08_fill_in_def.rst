Metal fill in the final DEF for sign-off
========================================

The metal fill is drawn into the GDS alone, so the sign-off command times
the final DEF without it, and ``own-fill-timing`` stands in with the fill
extracted as grounded wires. This run asks whether the command's extraction
and its routing trace read fill that the DEF carries. The layout is run
r05's (``build/flow_r05``), unchanged.

``flow/fill_def.py`` copies the final DEF with the 1,602,537 fill boxes that
``flow/gds.py fill-shapes`` exported from the final GDS, in one of two
forms: a ``FILLS`` section, the DEF's own statement for metal fill, or the
wires of one grounded special net ``FILL_GROUNDED``, as ``flow/extract.tcl``
builds it. Read back with ``read_def``, both copies hold the same count and
area of fill on each layer as the list:

.. list-table::
   :header-rows: 1

   * - Layer
     - Boxes
     - Area (um2)
   * - Metal1
     - 171,570
     - 1,429,627
   * - Metal2
     - 329,834
     - 2,142,898
   * - Metal3
     - 281,340
     - 1,537,401
   * - Metal4
     - 278,475
     - 1,445,118
   * - Metal5
     - 462,368
     - 1,815,942
   * - TopMetal1
     - 40,783
     - 2,039,150
   * - TopMetal2
     - 38,167
     - 1,908,350

Each sign-off run below used a copy of the chip's configuration whose
``[files] def`` names one DEF, with the r05 GDS and netlist, on 4 cores:

.. list-table::
   :header-rows: 1

   * - Run
     - DEF
     - Checks
     - Verdict
   * - ``fill_without``
     - r05 final DEF
     - parasitics, slack
     - both passed
   * - ``fill_with``
     - with ``FILLS``
     - parasitics, slack
     - both passed
   * - ``fill_special``
     - with ``FILL_GROUNDED``
     - parasitics, slack
     - both passed
   * - ``fill_with_routing``
     - with ``FILLS``
     - routing
     - passed, 247 s
   * - ``fill_planted_routing``
     - with ``FILLS`` and two planted boxes
     - routing
     - failed on the planted boxes, as it should
   * - ``fill_special_layout``
     - with ``FILL_GROUNDED``
     - grid, routing
     - both passed, routing in 779 s
   * - ``fill_special_power``
     - with ``FILL_GROUNDED``
     - power, ir
     - both passed

Extraction
----------

The command's layout export carries the ``FILLS`` section into its own
database and DEF, but its extraction leaves it out. The three SPEF files of
run ``fill_with`` equal those of ``fill_without`` but for the date line, and
the extraction logs agree:

.. code-block:: text

   fill_without  [INFO RCX-0045] Extract 56849 nets, 409867 rsegs, 409867 caps, 600290 ccs
   fill_with     [INFO RCX-0045] Extract 56849 nets, 409867 rsegs, 409867 caps, 600290 ccs
   fill_special  [INFO RCX-0045] Extract 56850 nets, 409867 rsegs, 409867 caps, 551273 ccs

The grounded special net is read. Its wire capacitance over all nets at
the slow corner rises from 910.93 to 998.77 pF (+9.6%), and on every one of
the 56,633 loaded nets it equals the flow's own extraction with fill
(``reports/final_fill_slow.spef`` of r05). The median net above 5 fF gains
6.3%, one in ten more than 17.9%. Wire capacitance at the slow corner:

.. list-table::
   :header-rows: 1

   * - Net
     - Where
     - Without fill (fF)
     - ``FILLS`` (fF)
     - ``FILL_GROUNDED`` (fF)
   * - ``net21705``
     - largest gain
     - 449.22
     - 449.22
     - 646.11 (+43.8%)
   * - ``net12756``
     - second largest gain
     - 502.14
     - 502.14
     - 670.33 (+33.5%)
   * - ``net23342``
     - ``rebuffer26778/X``, worst ``func`` setup path
     - 326.52
     - 326.52
     - 363.33 (+11.3%)
   * - ``_22730_``
     - ``_54847_/X``, same path
     - 20.15
     - 20.15
     - 22.41 (+11.2%)
   * - ``net18164``
     - ``rebuffer19786/X``, same path
     - 32.46
     - 32.46
     - 32.93 (+1.4%)

Timing
------

Worst slack of the sign-off command, setup (recovery in ``shift``) and
hold, in ns. Run ``fill_with`` gave the figures of ``fill_without`` to the
last digit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, no fill
     - Setup, grounded fill
     - Hold, no fill
     - Hold, grounded fill
   * - ``func``
     - slow
     - +0.507
     - +0.432
     - +0.396
     - +0.378
   * - ``func``
     - typical
     - +1.853
     - +1.751
     - +0.241
     - +0.255
   * - ``func``
     - fast
     - +2.565
     - +2.487
     - +0.140
     - +0.147
   * - ``shift``
     - slow
     - +2.197
     - +2.092
     - +0.396
     - +0.378
   * - ``shift``
     - typical
     - +4.523
     - +4.460
     - +0.242
     - +0.255
   * - ``shift``
     - fast
     - +5.783
     - +5.745
     - +0.140
     - +0.147

The worst ``func`` setup path stays the one to
``u_core.u_col.out_data[52]``. The changes match the project's own check
on r05, whose reports are about 0.25 ns more pessimistic in setup at slow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Own check, without to with fill
     - Sign-off, without to with fill
   * - ``func`` setup, slow
     - +0.252 to +0.182 (-0.070)
     - +0.507 to +0.432 (-0.075)
   * - ``shift`` setup, slow
     - +2.152 to +2.047 (-0.105)
     - +2.197 to +2.092 (-0.105)
   * - ``func`` hold, fast
     - +0.123 to +0.136 (+0.013)
     - +0.140 to +0.147 (+0.007)

Routing
-------

The routing trace reads ``FILLS``. The fill of the GDS shorts no wire, and
two boxes planted on Metal3 over signal wires failed the check:

.. code-block:: text

   fail shorts: 2 shorts: _19276_ to metal fill on Metal3 at 1990.500 1090.320 um, _00001_ to metal fill on Metal3 at 2030.500 1089.060 um
   pass rules: 0 violations

The router's checker found no marker at the planted boxes, so the fill's
spacing to the wires is left to the kit's DRC deck on the GDS. With the
grounded special net, ``grid`` checks the four supply nets only and passes,
and ``routing`` passes in 779 s against 247 s with ``FILLS``.

Power
-----

Power on the same extraction is 109.03 mW, of which 24.15 mW is switching,
against 107.49 mW without fill in run r05. The static drop is 0.88% on VDD
and 0.65% on VSS. No run without fill measured the drop here.

Placement with the grounded net
-------------------------------

The checks of the layout's structure and placement then ran on the DEF
with the grounded special net (run ``fill_special_rest``). ``size``,
``structure``, ``crossings`` and ``antenna`` passed, but ``placement``
failed, since every cell under a fill wire reads as placed on a blocked
layer:

.. code-block:: text

   fail legal: check_placement: blocked layers (20875): ANTENNA_1, _34409_ and 20873 more

The run was stopped there, and the checks after it, ``drc`` and ``lvs``
among them, did not run on that DEF.

Conclusion
----------

Sign-off's extraction does not read fill in the DEF's own form, so a final
DEF with a ``FILLS`` section is timed as one without it. It reads the fill
only as the wires of a special net, and in that form the placement check
fails on 20,875 cells, so no final DEF can carry the fill in a way that
sign-off both times and passes. The final DEF therefore stays without
fill, and ``own-fill-timing`` stays as the stand-in. Timed with the fill as
a grounded net, sign-off lost 0.075 ns of ``func`` setup at the slow corner
on r05 and the own check 0.070 ns, so the own check follows sign-off's
extraction closely. Grounded fill takes more capacitance than the floating
fill of the chip, so both bound the fill's effect from above.

``make filled-def`` (``flow/release.mk``) writes
``build/flow/final_filled.def`` in the special-net form from the final DEF
and the fill list of the final GDS, to repeat these runs. The stream fills
around the wires of the DEF that it reads, so the filled DEF comes after
the GDS, and nothing else in the flow reads it.

Not checked
-----------

- ``drc``, ``lvs``, ``electrical``, ``clocks``, ``sdc`` and ``constrained``
  on the DEF with the grounded net, after the placement check had failed.
- A planted short against the grounded special net. Its wires are supply
  wires to the trace, which looks for shorts on any net.
- ``make filled-def`` itself. Only its command ran, on r05's files, and gave
  the DEF of run ``fill_special`` byte for byte.
