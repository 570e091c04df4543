Hand-off views of run r05, and their read-back
==============================================

``make views`` now writes one SPEF, the GDS, the pin list and the spare-cell
map beside the LEF, the netlist, the three timing models and the two SDC
files, and ``make views-check`` reads them back. Both ran on the final
database of run r05 (final DEF SHA-256 ``6e75cd21``), the DEF that sign-off
run ``clean2`` checked, and the check compared them with the report of
``clean2``.

Extraction rules
----------------

Sign-off extracts with the kit's ``IHP_rcx_patterns.rules``, which its
corners check calls nominal only, and times the slow and fast corners with
that extraction's capacitance times 1.12 and 0.88. The views had held three
SPEF files that were one extraction with three capacitance units. They now
hold that extraction once, and the slow and fast models are built on
scratch copies scaled as sign-off scales them.

The kit's folder for that extractor also holds three rule files derived
from Magic's technology (min, nom, max). On the r05 DEF they give nets of
far more capacitance than the nominal rules, and setup at the slow corner
would fail by 6.9 ns, so they are no corners of the same rules, and
sign-off reads none of them:

.. list-table::
   :header-rows: 1

   * - Rules
     - Net capacitance (pF)
     - ``func`` slow setup (ns)
   * - ``IHP_rcx_patterns.rules``, nominal
     - 813.3
     - 
   * - The same, capacitance times 1.12 (sign-off's slow corner)
     - 910.9
     - +0.507
   * - ``ihp-sg13g2.min.magic.rules``
     - 1,985.3
     - 
   * - ``ihp-sg13g2.max.magic.rules``
     - 2,492.3
     - -6.879

Read-back
---------

The placer read the netlist with the kit's LEF views (57,375 instances,
58 ports) and the abstract alone (2,920 x 2,920 um, class BLOCK, 58 signal
pins and ``IOVDD``, ``IOVSS``, ``VDD``, ``VSS``). Every port of the netlist
has a pin of the same direction with a shape in the abstract.

Timing analysis then read the netlist and the SPEF, scaled for each corner,
with the SDC of each mode. Its first run gave up to 0.254 ns less setup
slack than sign-off:

.. code-block:: text

   views check: flat    func   slow_1p08V_125C   setup     0.2525    0.5066   -0.2540 OFF
   views check: flat    func   slow_1p08V_125C   hold      0.3694    0.3955   -0.0261 OFF
   views check: flat    func   fast_1p32V_m40C   hold      0.1235    0.1402   -0.0167 OFF

The layout flow reads the standard-cell Liberty files of the kit's
reference folder (revision 0.1.4). Sign-off reads the flow platform's copies
(revision 0.1.3), and its own copies of two SRAM views, as its timing
script names them. With the flow's files and the SPEF read after the SDC,
the figures were the same as in the first run, so the libraries alone make
the difference. The check now reads the libraries that the sign-off run
names, and the SPEF after the SDC as sign-off does. The timing models are
still built with the flow's files.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, flow's libraries
     - Setup, sign-off's
     - Hold, flow's libraries
     - Hold, sign-off's
   * - ``func`` slow
     - +0.253
     - +0.507
     - +0.369
     - +0.396
   * - ``func`` fast
     - +2.544
     - +2.565
     - +0.123
     - +0.140

With sign-off's libraries every figure agreed with sign-off to within
0.1 ps: setup and hold in both modes at all three corners, and the output
setup and hold slack at the pins.

The timing models were timed in a board netlist that holds one instance
of the chip, with the ``func`` SDC, derates included. At the pins they are
pessimistic, never optimistic. Their output slack lies up to 0.264 ns below
sign-off's at the slow corner, about a tenth of the latency of the clock
branch that the output flops share with the ``out_clk`` divider, whose
reconvergence pessimism a model cannot remove. Without the derates the
output setup slack read +3.02 ns at slow against +2.32, too optimistic, so
the models must be read with them.

.. code-block:: text

   views check: model   func   slow_1p08V_125C   output_setup   2.0615    2.3235   -0.2620  ok
   views check: model   func   slow_1p08V_125C   output_hold    3.2339    3.4975   -0.2636  ok
   views check: model   func   slow_1p08V_125C   input_setup    0.5813    0.6106   -0.0293  ok
   views check: model   func   typ_1p20V_25C     output_setup   4.6814    4.8532   -0.1718  ok
   views check: model   func   fast_1p32V_m40C   output_hold    0.5095    0.6412   -0.1317  ok
   views check: model   func   fast_1p32V_m40C   input_hold     0.4359    0.4579   -0.0220  ok
   views check: passed, the placer read the LEF and the netlist, and 30 timing figures agree with sign-off

The bound is at most 0.01 ns above the reference and 0.4 ns below it for a
model, and 0.005 ns either way for flat timing. The model's input slack is
compared with flat timing, since sign-off reports no item for inputs.

Checks seen to fail
-------------------

With the fast model copied in place of the slow one, the check failed:

.. code-block:: text

   views check: model output_setup in func at slow_1p08V_125C is 6.0833 ns against 2.3235 ns, outside -0.400 to +0.010
   views check: model output_hold in func at slow_1p08V_125C is 0.5090 ns against 3.4975 ns, outside -0.400 to +0.010
   views check: FAIL, 4 problems

With one bond pad of the committed pin list moved by 10 um, ``make
own-pin-list`` failed:

.. code-block:: text

   pin list: u_pad_out_data_3: bond_x_um is '2805.000' in build/try/pin_list_wrong.csv, '2815.000' in the layout
   pin list: FAIL, 1 difference between the committed pin list and build/flow_r05/final.def; rerun make views and copy the pin list into doc/ if the layout is right

Not checked
-----------

The GDS was copied into the views and hashed, but no tool read it back
here. The GDS of r05 was streamed again after ``clean2`` and differs from
the one that ``clean2`` checked in 4,422 bytes, beginning with the dates in
its header. The abstract was read, not placed in a larger design. The
timing models cover the ``func`` mode only. ``make views-check`` took 46 s,
and ``make views`` 15 s for the three models.
