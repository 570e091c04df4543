Integration notes
=================

``bwp_chip`` is a standalone IHP SG13G2 die, 2,920 um square, with a seal
ring, a ring of 78 pads and a bond pad of 70 x 70 um on each. It takes
pixel pairs from the gauge's analog front end (AFE) on the west side, sends
zone means and thin-spot records on the east side, and raises a thin-spot
alarm on the north side. Clock, reset and scan test enter on the south
side. These notes are for you if you design the package, the board or the
test program, or if you place the chip in a larger design. What the chip
does at its ports is specified in the interface specification, which these
notes follow.

Release 1.3 is a full-layer revision with the function of release 1.2 at
lower power. Its pads, pins, supplies and clocks are those of releases
1.0.1 to 1.2. Figures marked r14 come from the final layout of release 1.3
(run r14, sign-off run ``clean9``; run r15, from the release commit,
rebuilt the same final DEF, and its sign-off run ``clean10`` gives every
figure the same), those marked r13 from release 1.2 (run
r13), and those marked r11 from release 1.0.1 (run r11, sign-off runs
``record7`` and ``full2``), not measured again since. The sign-off
command's port, slack and limit checks pass on release 1.3 at every
corner.

Release 1.4 (run r17, commit 173b228) changes the function in two places
that concern you: ``scan_en`` acts only while ``test_mode`` is high (Scan
test), and a block whose last line ends after the zone packet before it
gets its zone packet (interface specification, Order and arbitration).
Its pads, pins, supplies, clocks and port timing constraints are those of
release 1.3. Its layout is new, with a buffer in the core beside each
pixel data, line valid and tag pad. It has no release note yet (the
README, Open items), and the figures below remain release 1.3's unless
marked r17.

Pads and bond pads
------------------

Every pad cell of the ring faces a bond pad of 70 x 70 um between the cell
and the seal ring. The bond pads stand on a grid of 81 um along each side,
and their centres lie 105 um inside the die edge. Coordinates
in these notes and in the pin list are in um, with the origin at the
lower-left corner of the die as seen from above (the layout view), north
at the top.

The pin list ``doc/pin_list.csv`` gives every pad: its instance, signal or
rail, direction, I/O cell and drive, side, order along the side, and the
centre and size of its bond pad. Pads are numbered from 1 on each side,
west to east on the north and south sides and south to north on the west
and east sides. The file is comma-separated, with one comment line (``#``)
that says how it was made, then a header line. A package tool can read it
as it is. ``make views`` writes it from the final database as
``build/views/bwp_chip.pins.csv``, and ``make signoff`` fails where the
committed copy differs from the database (``make own-pin-list``). The
whole list is at the end of these notes.

All 58 signal pads use the kit's 3.3 V I/O cells: inputs are
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, which drives
16 mA. Their pad side swings between ``IOVSS`` and ``IOVDD``, and the core
side runs at ``VDD``.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Rail
     - Feeds
     - Nominal
     - Range timed
     - Pads
   * - ``VDD``
     - Core logic, SRAM macros and the pad cells' core side
     - 1.2 V
     - 1.08 to 1.32 V
     - 6
   * - ``VSS``
     - Ground of ``VDD``
     - 0 V
     - 
     - 6
   * - ``IOVDD``
     - Pad drivers and receivers
     - 3.3 V
     - 3.0 to 3.6 V
     - 4
   * - ``IOVSS``
     - Ground of ``IOVDD``
     - 0 V
     - 
     - 4

The 20 supply pads by side, with the order of each along its side:

.. include:: pin_list.rst
   :end-before: Every pad, with the centre

Connect every supply pad, since the IR drop figures below assume all six
``VDD`` and six ``VSS`` pads. ``VSS`` and ``IOVSS`` are separate nets on the
die, as are ``VDD`` and ``IOVDD``.

Power-up and reset
------------------

The design sets no order between ``VDD`` and ``IOVDD``. Hold ``rst_n`` low
until both supplies are within range, and release it with ``clk`` running.
``rst_n`` is the only reset pin. It resets the whole chip asynchronously,
whether the clocks run or not, and each clock domain leaves reset on its own
clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Requirement
   * - ``rst_n`` low
     - At least 30 ns (three ``pix_clk`` periods)
   * - Release
     - Each domain leaves reset through a two-stage synchronizer on its own
       clock. A domain whose clock is stopped stays in reset until its
       clock runs.
   * - Core ready
     - The core clears its calibration, log, history and column-record
       memories in 512 ``clk`` cycles (4.4 us) after it leaves reset, and
       accepts no pixel word until then.
   * - Pixel port open
     - After the core is ready, the pixel domain drops words until it has
       seen ``pix_lval`` and ``pix_tag`` low together.

Load the calibration and log tables and the registers with configuration
packets before the first line that you want processed. While the core is in
reset, ``out_clk``, ``out_valid``, ``out_data`` and ``alarm`` are low.

Reset trees and crosstalk
~~~~~~~~~~~~~~~~~~~~~~~~~

Each synchronized reset reaches its flops through a buffer tree of its own.
The layout tool's repair estimates whether switching neighbours could flip
a net ahead of set and reset pins. In releases 1.0.1 and 1.1 it flagged
three upper nets of the core tree, the root net ``core_reset_net_5_0`` at
0.77 of the supply. Release 1.2 repeated every tree net every 300 um of
planned route, and release 1.3 every 250 um, with the routes planned round
the macros, and the estimate flags none (r13, r14). The core tree of release 1.3 is 22 buffers
deep and the pixel tree 9, and the latest release edge reaches a flop
3.434 ns after the reset mux at the slow corner (r14).

``make reset-glitch`` gives the estimate a measured answer. It simulates a
reset net in ngspice with the kit's models at the slow (1.08 V, 125 C) and
fast (1.32 V, -40 C) corners: the driving buffer and each load from the
kit's cell netlists, the net's extracted resistance and capacitance without
the metal fill, and each coupling capacitance to a neighbour driven by a
ramp at that neighbour's fastest extracted edge, all neighbours together,
against the net's resting level. A net passes when no load input moves by
more than 30% of the supply and no load output by more than 10%.

.. list-table::
   :header-rows: 1

   * - Release, net
     - Worst load input, slow
     - Worst load input, fast
     - Worst load output
     - Result
   * - 1.1, ``core_reset_net_5_0`` (4,614 um)
     - 22.3%
     - 30.7% (0.405 V for 0.47 ns at ``core_reset_4_4``)
     - 0.1%
     - Fails the input limit at fast; no load flips
   * - 1.1, ``core_reset_net_3_2``
     - 5.6%
     - 8.5%
     - 0.0%
     - Passes
   * - 1.1, ``core_reset_net_3_17``
     - 8.5%
     - 13.7%
     - 0.0%
     - Passes
   * - 1.2, ``core_reset_net_repeater_65`` (572 um, the longest upper net)
     - 3.4%
     - 9.6%
     - 0.0%
     - Passes
   * - 1.2, ``core_reset_net_5_0``
     - 0.5%
     - 0.7%
     - 0.0%
     - Passes
   * - 1.3, ``core_reset_net_repeater_38`` (344 um, the longest upper net)
     - 1.2%
     - 2.3%
     - 0.0%
     - Passes
   * - 1.3, ``core_reset_net_5_0``
     - 0.1%
     - 0.1%
     - 0.0%
     - Passes

The neighbours are ideal ramps with their full coupling and aligned edges,
and their own wires and drivers are left out, so the figures bound the
glitch from above. If you hold release 1.1's database, the root net's far
loads can see a dip of 30.7% of the supply at the fast corner, which their
outputs do not pass on.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - What the board must give
   * - ``clk``
     - South, order 17
     - 117.5 MHz (8.51 ns); 25 MHz in scan shift
     - A free-running clock. Timing allows 0.26 ns of setup and 0.05 ns of
       hold uncertainty, which must cover its jitter.
   * - ``pix_clk``
     - West, order 14
     - 100 MHz (10 ns), asynchronous to ``clk``
     - The AFE's forwarded clock, with ``pix_lval``, ``pix_tag`` and
       ``pix_data`` changing 0 to 4.5 ns after its rising edge at the pins.
       It may stop between words, without short pulses, once it has given
       two rising edges after the last word of a line or packet.
   * - ``out_clk``
     - East, order 11 (output)
     - ``clk`` / 2 (17.02 ns)
     - Nothing. It is the receiver's capture clock for the output bus.

``clk`` must not run slower than ``pix_clk``, or the pixel FIFO of 16
words can overflow, because the core takes one pair in each ``clk`` cycle.
The pixel port had these slacks at its pins (r14, sign-off timing of the
final layout, the worst path from a ``pix_*`` pin):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - slow (1.08 V, 125 C)
     - +1.860
     - +1.168
   * - typical (1.2 V, 25 C)
     - +3.121
     - +0.701
   * - fast (1.32 V, -40 C)
     - +3.825
     - +0.474

Output bus
----------

``out_valid`` and ``out_data[15:0]`` are launched on the ``clk`` edge that
raises ``out_clk``, from flops on the same clock branch as the ``out_clk``
divider, and hold each word for a whole ``out_clk`` period. Capture them on
the next rising edge of ``out_clk``. Timing assumed a receiver that needs
the data 7.7 ns before that edge (its setup time and the board's skew
between ``out_clk`` and the data) and holds for 1.0 ns after it. At
sign-off the pins met this with the following slack (r14, sign-off timing
of the final layout, the worst of ``out_valid`` and ``out_data``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ns)
     - Data settled before the capture edge (ns)
     - Hold slack (ns)
     - Data held after the edge (ns)
   * - slow
     - +2.086
     - 9.79
     - +3.460
     - 4.46
   * - typical
     - +4.710
     - 12.41
     - +1.647
     - 2.65
   * - fast
     - +6.127
     - 13.83
     - +0.662
     - 1.66

The packets, their order and their headers are given in the interface
specification (Output port). ``out_data`` is zero while ``out_valid`` is
low.

Alarm
-----

``alarm`` is a level that rises within 24 ``clk`` cycles of the FIFO read
of a pair that completes a thin window (19 cycles in the alarm latency
test), and stays high until 16 ``clk`` cycles after the read of the last
such pair, so every pulse lasts at least 16 cycles (release 1.0.1: eight).
Synchronize it in the receiver. Timing
gives the pin two ``clk`` cycles less 5.02 ns from its launching edge, and
it met that with +4.008 ns at the slow corner (r14). It is low in reset and
while no window is thin.

Configuration packets
---------------------

The chip is configured in band, on the pixel port during line blanking. A
packet is a run of words with ``pix_tag`` high and ``pix_lval`` low on
consecutive ``pix_clk`` edges. The first word is the header, whose bits
``[23:20]`` give the operation:

.. list-table::
   :header-rows: 1

   * - Op
     - Packet
     - Writes or reads
   * - 1
     - ``CAL_WRITE``
     - Dark and gain of each pixel pair, three words a pair entry
   * - 2
     - ``LOG_WRITE``
     - Base and slope of the log table, two words an entry
   * - 3
     - ``REG_WRITE``
     - Registers such as ``THRESHOLD``, ``FORM_K`` and ``ZONE_START``, one word each
   * - 4
     - ``READBACK``
     - One register, returned as a readback packet (type 3) on the output port

The fields, addresses and the moment each write takes effect are in the
interface specification (Configuration packets, Registers).

Scan test
---------

The chip has full scan in four chains. Scan test is selected with
``test_mode`` high, which clocks the pixel domain from ``clk`` and bypasses
the reset synchronizers. Keep ``test_mode`` low in functional use, where the
scan outputs are held low.

.. list-table::
   :header-rows: 1

   * - Chain
     - In
     - Out
     - Flops
     - Lockup latches
   * - 0
     - ``scan_in[0]`` (south 1)
     - ``scan_out[0]`` (south 2)
     - 2,197
     - 6
   * - 1
     - ``scan_in[1]`` (south 5)
     - ``scan_out[1]`` (south 6)
     - 2,197
     - 6
   * - 2
     - ``scan_in[2]`` (south 11)
     - ``scan_out[2]`` (south 12)
     - 2,197
     - 4
   * - 3
     - ``scan_in[3]`` (south 15)
     - ``scan_out[3]`` (south 16)
     - 2,197
     - 4

The chains were stitched by location after placement, so the order of the
flops in each chain is that of the netlist (``bwp_chip.v``), from each
``scan_in`` pin through the flops' ``SCD`` inputs to its ``scan_out`` pin
(r14). Every one of the design's 8,788 flops is on a chain, and no clock
branch ends on a synchronizer's first stage. To shift, hold ``test_mode`` and ``rst_n`` high, raise ``scan_en``,
and clock ``clk`` at up to 25 MHz (40 ns). Apply ``scan_in`` 2 to 16 ns
after each rising edge of ``clk`` at the pins. ``scan_out`` settles within
24 ns of each rising edge and holds until the next one.
``scan_en`` low with ``test_mode`` high is the capture cycle. In functional
use only ``test_mode`` must be held low. ``scan_en`` reaches the flops' scan
enables and the clock gates' test enables only through the test enable cell
(``test_mode`` and ``scan_en``), so it may be high, low or toggling while
``test_mode`` is low. A flush of
256 bits passed through every chain in simulation of the netlist (r14, own
check ``own-scan-flush``). The spare cells are outside the chains.

Board load and drive
--------------------

Timing at sign-off assumed the following at the pins. Check your board
against it.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - Inputs, clocks included
     - Driven as by the kit's ``sg13g2_buf_4`` cell
   * - Outputs
     - 5 pF each, on a 16 mA output cell. Sign-off holds a board load to
       the range of the output cell's delay tables, which reach 15 pF.
   * - Input delays
     - ``pix_*`` 0 to 4.5 ns after ``pix_clk``; ``scan_in`` 0 to 4.25 ns
       after ``clk`` in functional timing and 2 to 16 ns in shift
   * - Output delays
     - Output bus -1.0 to 7.7 ns against ``out_clk``; ``alarm`` 0 to
       5.02 ns against ``clk``, two cycles; ``scan_out`` 0 to 16 ns in shift
   * - ``rst_n``
     - Asynchronous, bounded to 8.5 ns inside the chip

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of the workload, typical corner
     - 97.5 mW: 43.1 mW standard cells, 49.7 mW SRAM macros, 4.6 mW pads
       (by unit and kind in ``runs/power_r14.rst``; 1.2: 108.7 mW)
     - r14, sign-off run ``clean9``
   * - Idle (lines stopped, clocks running)
     - 5.8 mW, of which 1.6 mW standard cells (3.7% of the workload's)
     - r14, the idle run of its own power check
   * - Static IR drop at the workload's power
     - ``VDD`` 0.827% (9.92 mV), ``VSS`` 0.602% (7.22 mV), limit 1.6%
     - r14, sign-off run ``clean9``

At 1.2 V the workload takes about 77 mA on ``VDD`` (the cells and macros),
about 13 mA a ``VDD`` pad. The drop analysis feeds each rail at its six
pads and leaves out the pads' own current. ``IOVDD`` feeds no logic cell or
macro, so it was not analysed. Glitch power is not counted, since the
activity comes from a simulation without cell delays.

Spare cells
-----------

The core holds 108 spare-cell groups for later metal-only ECOs, no core
point farther than 186.7 um from a group's centre against a limit of 200 um
(r13, r14). Each group holds two each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_inv_2`` and ``sg13g2_buf_2``, one ``sg13g2_dfrbp_1`` flop and two
``sg13g2_tielo`` cells. Every gate input, and the flop's ``D`` and
``RESET_B``, is tied low by a tie cell of its own group, and every output is
open. The flops' clock comes from a small tree of its own behind
``spare_clock_gate``, on the output unit's gated clock, and that gate's
enable is tied low, so a spare flop is clocked only once an ECO opens it
(see below). The spare flops are plain flops without a scan input and sit outside
the scan chains, so a spare flop that an ECO uses is not scanned, and the
chain lengths above do not change.

A metal-only ECO keeps every base layer: the wells, ``Activ``, ``GatPoly``,
the implants and ``Cont``, so the cells and their contacts stay where they
are. It changes only the wiring on ``Metal1`` to ``Metal5`` and ``Via1`` to
``Via4``: it cuts a spare's inputs off their tie net, connects them and its
output to the nets of the change, and leaves the cells' own ``Metal1`` as
drawn. The power grid on ``TopMetal1`` and ``TopMetal2`` and the seal ring
stay, and the metal fill is drawn again on the changed layers.

Release 1.1 used group ``spare_56`` for its ECO. Release 1.2 holds that
change in its RTL, so all 108 groups are free again, their inputs tied low
and their flops on the spare clock tree and outside the scan chains (r13,
own check ``own-spares``).

From release 1.3 the spare clock tree stands still. Its root is a clock
gate of its own, ``spare_clock_gate`` (``sg13g2_slgcp_1``, beside the
output unit's gate), whose ``GATE`` and ``SCE`` pins sit on the net
``spare_clock_enable`` of the tie cell ``spare_clock_tie``. An ECO that
uses a spare flop must also move ``GATE`` to a tie-high cell, or to the
enable that the change needs; the tree below it is already built and
balanced.

``make views`` writes the map from the final database
(``scripts/spare_map.py``): ``build/views/bwp_chip.spares.csv``
lists every
spare cell with its group, the group's centre, its place, its state (free
or used), how each input is tied and what each output drives. The committed
copy is ``doc/spare_map.csv``.

.. figure:: ../runs/spare_map.png
   :width: 90%

   Spare-cell groups (red) over the die of run r14 (release 1.3), the core
   (grey), the SRAM macros (blue), the pad cells and bond pads (brown) and a
   200 um circle round each group's centre (green).

.. include:: spare_map.rst

Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the final
database, and ``make views-check`` reads each back (run r09, on r11
against sign-off run ``record7``, and on release 1.3's views against
``clean9`` and ``clean10``). The release note lists them with their
checksums.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
     - Read by
   * - ``bwp_chip.gds``
     - The sealed, filled layout, with the pad cells and SRAMs merged
     - Mask making, the package team
   * - ``bwp_chip.lef``
     - Abstract of the die: its outline, every pin at its bond pad, and the
       obstructions
     - A placer, in a larger design or a package tool
   * - ``bwp_chip.v``
     - Netlist of the final layout, without filler cells
     - Timing analysis, simulation
   * - ``bwp_chip.slow_1p08V_125C.lib``, ``typ_1p20V_25C``,
       ``fast_1p32V_m40C``
     - Timing models of the chip at its pins in the ``func`` mode, at the
       slow corner with maximum RC, typical with nominal and fast with
       minimum RC
     - Timing analysis of the board or a larger design
   * - ``bwp_chip.spef``
     - Extraction of the final layout with the kit's one set of rules
     - Timing analysis of the netlist
   * - ``bwp_chip.func.sdc``, ``bwp_chip.shift.sdc``
     - Constraints of the functional and scan shift modes
     - Timing analysis
   * - ``bwp_chip.pins.csv``
     - Pin list
     - The package and board teams
   * - ``bwp_chip.spares.csv``
     - Spare-cell map
     - Whoever plans a metal ECO

The kit gives one set of extraction rules that sign-off reads, and it is
nominal, so there is one SPEF. Sign-off times the slow corner with every capacitance of that
extraction times 1.12 and the fast corner times 0.88, and the timing
models were built the same way, with the kit's cell, pad and SRAM
timing that sign-off reads. To time a corner as sign-off does, read a copy of the SPEF
whose ``*C_UNIT 1 PF`` line reads ``*C_UNIT 1.12 PF`` or
``*C_UNIT 0.88 PF``. With these and the SDC, timing of the netlist gave
sign-off's slack at every corner in both modes (r11, sign-off run
``record7``).

Read the timing models with the ``func`` SDC, derates included. A model
folds the paths behind each pin into arcs, so it cannot remove the clock
reconvergence pessimism of the branch that the output flops share with the
``out_clk`` divider. Its output slack is up to 0.28 ns below sign-off's
at the slow corner and never above it, and its input slack is within
0.01 ns of sign-off's (r11). For scan shift, time the netlist with the SPEF
and the ``shift`` SDC.

Kit views
---------

Synthesis, every layout stage and sign-off time the chip with the same
Liberty files of the IHP SG13G2 kit: the standard cells
(``sg13g2_stdcell``, revision 0.1.4), the pads (``sg13g2_io``) and the
four SRAMs (``sg13g2_sram``), at the slow, typical and fast corners. The
sign-off configuration names the cell and SRAM files under each corner and
memory, and the sign-off command's timing scripts read exactly those files
(``set ::so::libs`` in ``timing/MODE/CORNER/sta.tcl`` of its run folder,
seen in run r11). Synthesis reads the slow corner only.

The open flow platform carries older copies of some of these views. Its
standard-cell Liberty is revision 0.1.3, about 0.25 ns faster on the worst
paths, and is read by no step. Its SRAM Liberty for the 512 x 64 and
64 x 64 memories differs from the kit's in one line, a maximum capacitance
written in farads as a string, so the kit's is read.

The physical views come from the platform, for every step that reads
them:

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Against the kit's copy
   * - Technology LEF
     - Floorplan, grid, placement, routing, extraction, sign-off
     - The platform's file adds a wire extension on Metal2, gives TopMetal1
       a 2.28 um pitch (the kit's 3.28 um) and names its own via rules
       between TopMetal1 and TopMetal2. It leaves out the kit's wide-wire
       spacing table for TopMetal2, whose 5 um rule the DRC deck and the
       project's TopMetal2 check hold. The power grid and the tracks were
       built on this file.
   * - Cell LEF
     - Every layout stage, sign-off
     - Differs only in the bus bit characters (``<>`` against ``[]``),
       which no cell pin uses.
   * - Pad LEF
     - Floorplan, pad ring, sign-off
     - The platform's file gives the corner cell the pad rows' site, where
       the kit's has a corner site, and its pad cells and I/O fillers
       block Metal3 to TopMetal1 over 80 by 178 um, where the kit's block a
       strip 1 to 2 um wide. The larger blockage keeps core wiring out of
       the pad ring.
   * - Cell and pad GDS
     - GDS merge, DRC, LVS
     - Identical files.
   * - Cell CDL
     - LVS
     - Every one of the 84 cells has the same pins, devices and device
       sizes. Device names, their order and the number format differ.

The SRAMs' LEF, GDS and CDL come from the kit.

Pin list
--------

.. include:: pin_list.rst
   :start-after: Every pad, with the centre
