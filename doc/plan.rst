Design plan
===========

``bwp_chip`` is the basis-weight and formation processor of a full-width
optical transmission gauge on a spunbond line. It takes two 12-bit
transmission pixels per cycle of the pixel clock forwarded by the analog
front end (AFE), calibrates them, converts them to 16-bit basis weight and
keeps eight lines of column statistics. From those it flags thin spots and
poor formation in an 8 x 8 sliding window, labels connected thin regions,
and sends zone means and closed thin-spot records to the mill's quality
system. The process is IHP SG13G2 with the kit's own SRAM macros and I/O
pads. What is seen at the pins is specified in the interface specification,
and the signals between the units in the unit boundaries page.

Levels and modes
----------------

The chip is one level, implemented flat: ``bwp_chip`` holds the pad ring and
``bwp_core`` the logic.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Core clock
     - ``clk``
     - 117.5 MHz from the south pad, SDC period 8.51 ns
   * - Pixel clock
     - ``pix_clk``
     - 100 MHz, forwarded by the AFE, asynchronous to ``clk``
   * - Output clock
     - ``out_clk``
     - ``clk`` / 2, generated on its own pad, 17.02 ns
   * - Functional mode
     - ``func``
     - 
   * - Scan shift mode
     - ``shift``
     - ``clk`` at 40 ns, 25 MHz
   * - Reset
     - ``rst_n``
     - Active low, asserted asynchronously, released per domain
   * - Labeler size
     - ``MAX_RUNS``
     - Runs tracked per line, 12 to 32

Pipeline
--------

The core takes one pixel pair per ``clk`` cycle and never stalls, so a
1,024-pixel line takes 512 cycles. ``clk`` is 17.5% faster than ``pix_clk``,
so the FIFO runs empty about one cycle in seven even without line blanking.
These bubbles are spread through the line. No line-end work may assume a
block of free cycles, and the line blanking, whose length the AFE sets, is
never relied on. Configuration words travel the FIFO and the pipeline in
order with the pixels and act at the stage that owns their table or
register.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
     - Memories
     - Work
   * - Front end
     - ``fe_capture``, ``fe_packet``, ``async_fifo``, ``fe_decode``
     - ``pix_clk``, ``clk``
     - FIFO of 16 words in flops
     - Capture at the pads, word classification, Gray-pointer FIFO, packet decode
   * - Calibration
     - ``cal_unit``
     - ``clk``
     - 512x64
     - ``(p - dark) * gain`` for each pixel of the pair
   * - Log table
     - ``log_unit``
     - ``clk``
     - Two 256x32, one a lane
     - Base plus slope times fraction, 16-bit basis weight
   * - Column update
     - ``col_update``
     - ``clk``
     - Four 512x64 history, four two-port 512x32 column records
     - Line history and each column's sum and sum of squares
   * - Window
     - ``win_stat``
     - ``clk``
     - 
     - Eight-column window sums, thin and poor-formation flags
   * - Labeler
     - ``ccl_unit``
     - ``clk``
     - 64x64
     - Runs, one-cycle merge, component records
   * - Output
     - ``out_fmt``
     - ``clk``
     - 
     - Zone means and counts, records, readback, ``out_clk`` divider, alarm stretch
   * - Clocks and reset
     - ``clk_rst``
     - all
     - 
     - Test clock mux, reset synchronizers, unit clock gates

Memory use per cycle: the calibration memory reads one word per pair and
each log memory one word per pixel of its lane. The history memories do one
read (four leaving pixels) and one write (four entering pixels) per two
pairs, both in the macro that holds the oldest line's slot, so three of the
four are idle at any time. The two-port column-record memories read a pair's
108-bit record on port A and write the updated record on port B a fixed
number of cycles later. A write-back still pending when the same pair is
read again, which happens only when a short line is followed at once by
another, is forwarded to the read. The component memory serves the labeler's
background flush and the output formatter's record reads.

The sum of squares is updated as ``in^2 - out^2 = (in - out)(in + out)``,
one multiplier a column, signed 17 bits by unsigned 17 bits because the sum
of two 16-bit pixels reaches 131,070.

The labeler compares a completing run with every previous-line run in one
cycle and relabels every other overlapping label in both run tables in that
cycle. Every label merged away in that cycle is written into a 64-entry
merged-into table. The flush of runs into the 64x64, the combinations of
merged records and the closure reads run in the background through the next
line, from the previous-line table, in at most about 5 x ``MAX_RUNS`` memory
cycles: 2 a run, 3 a merged-away label and 1 a record read. Combinations take
the highest pending label first, so that in a chain of merges each record
reaches its survivor before the survivor is itself combined and freed. Live
labels are at most the previous line's, the current line's and the closed
ones not yet sent, so 3 x ``MAX_RUNS`` must fit in 64 labels.

The flush needs 3 core cycles a run, record reads go first (at most one
every 12 cycles, 2 cycles each) and a combination still running at the swap
takes 4, so the 64 cycles between line ends hold the flush of 16 runs. Above
``MAX_RUNS`` = 16 the labeler therefore keeps each label's partial record in
flops and joins a new run with the records of every label it merges in the
cycle after the merge. The labels merged away in a line are given back one
a cycle from the merge, after any closed record's label, so all are free
within about 2 x ``MAX_RUNS`` + 2 core cycles of the line's end. At the swap
each closing label's record is written, one a cycle, into the 64x64 used as a
queue of ``MAX_RUNS`` + 8 closed records in line order, and its label is
returned in the same cycle. A record read goes before a write, so a record
that the output formatter takes reaches it three cycles later, and each
read holds the writes back by a cycle. The writes of a line so end within
about ``MAX_RUNS`` + 5 core cycles of the swap, and the background work takes
up to 2 x ``MAX_RUNS`` memory cycles a line (a write for each closed record
and a read for each record sent). Live
labels are then the previous line's, the current line's and the closed ones
not yet queued, at most 64 at 32 runs. While the queue is full, closed
records keep their labels in the flops and new runs that find no label are
counted in ``NO_LABEL_RUNS``.

Clocks, reset and test
----------------------

``clk`` enters on the south pad near the core's south-east corner. Its root
feeds one clock gate a unit (``cal``, ``log``, ``col``, ``win``, ``ccl``, ``out``)
at the first stage of the tree, with finer gates inferred by synthesis below
them. Each unit enable is a register beside its gate, clocked by the free
``clk``, because the gate's clock is early and the enable sees the whole
unit's fanout. The enable is the OR, one cycle ahead, of the previous unit's
``busy`` and the unit's own ``busy``. A unit is busy while it holds a valid
beat anywhere or has pending work (a packet being sent, a queue that is not
empty, a busy divider, the alarm stretch count, the labeler's flush, a closed
record not yet read). Every unit so finishes what it holds, and the clocks
stop about 20 cycles after the last pixel. SRAM clock pins sit behind their
unit's gate.

The flops left ungated are the reset synchronizers, the FIFO pointer
synchronizers and read register, the ``pix_lval`` and ``pix_tag`` capture, the
enable registers, the ``out_clk`` divider and the 17 output port flops on its
branch. Idle is lines stopped with ``clk`` and ``pix_clk`` running, and its
standard-cell power must be at most 15% of the workload's.

The SRAM read paths bind. Clock-to-output at the slow corner is 6.42 ns
(512x64), 6.56 ns (two-port 512x32) and 5.13 to 5.15 ns (256x32, 64x64) of
the 8.51 ns period, so every ``DOUT`` goes to a flop placed at its pins with
no logic between, and the SRAM clock pins are clocked early where the
address and data paths, which have about 5 ns to spare, allow.

``rst_n`` asserts every domain's reset asynchronously. The pixel and core
domains each release through their own two-flop synchronizer. The FIFO's
write side accepts nothing until the core has cleared its memories and
reports ready through a synchronizer, and then drops words until it has
seen ``pix_lval`` and ``pix_tag`` low together, so that a reset released in
mid-line or mid-packet never lets a tail in as a line start or a payload
word in as a header.

Each synchronized reset reaches its flops through a buffer tree of its own,
built before timing repair and kept from it, with at most eight loads a net
(the cells' fanout limit). Every net of a tree is repeated every 300 um of
planned route, off the macros, so that no driver holds a long wire beside
switching neighbours. The core tree then takes 17 buffers from its mux to
the farthest flop, and the bound on that depth is 20. It comes from the
shift mode's 8.5 ns bound from ``rst_n``: with 4.033 ns of slack at slow
after five levels, whose latest release edge was 2.627 ns, the release edge
may reach 5.66 ns less a margin of 1 ns, and the repeated tree releases at
2.964 ns with stages of at most 0.5 ns, so three more stages still fit.

Scan is full scan in four balanced chains from ``scan_in[i]`` to ``scan_out[i]``,
shifted at 25 MHz on the ``clk`` pad. ``test_mode`` selects ``clk`` for the pixel
domain, bypasses the reset synchronizers and, with ``scan_en``, holds the
clock gates' test enable high. Chains are ordered by clock branch, with a
lockup latch where a chain crosses from one branch to another, and never end
on a synchronizer's first stage.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Pixel bus
     - Input delay 0.0 to 4.5 ns of 10 ns against ``pix_clk`` at its pin. Capture flops next to the west pads on a short ``pix_clk`` tree.
   * - Output bus
     - Output delay -1.0 to 7.7 ns of 17.02 ns against ``out_clk`` at its pin, 5 pF load. Launched on the ``clk`` edge that raises ``out_clk``, multicycle 2 (setup) and 1 (hold).
   * - Alarm
     - 12 ns clock-to-out against ``clk`` at its pin: multicycle 2 with output delay 5.02 ns.
   * - Crossings and ``rst_n``
     - ``set_max_delay`` 8.5 ns with ``-ignore_clock_latency``, and ``set_false_path -hold``.
   * - Margins
     - Setup uncertainty 0.26 ns, hold uncertainty 0.05 ns, 5% early and late derate on cells and nets.

The output bus launch follows from the hold side. Data launched on the
``clk`` edge between two rising edges of ``out_clk`` would be timed against the
coincident edge for hold, needing the data 1.05 ns behind the clock at the
fast corner, while setup leaves 0.55 ns at the slow corner. Launching on
the edge that raises ``out_clk`` gives a whole period for setup, and delay
cells on the data keep the receiver's 1.0 ns of hold at the fast corner.

The alarm budget is 24 cycles from the completing pair leaving the FIFO:
FIFO read 1, decode 1, calibration 4, log 5, column update 3, window 2 and
alarm 2 make 18.

Floorplan
---------

Core utilization is 52% (cells and macros over the core area). The 12
macros take 1.503 mm2. The first synthesis gave 0.799 mm2 of cells, scan
flops add 0.132 mm2 and the clock tree and repair about 15% more, so cells
and macros come to 2.573 mm2 and the core to 4.95 mm2, 2.227 mm by 2.226 mm
in whole sites and rows. The estimate before synthesis was 0.6 mm2 of cells
and a 2.07 mm core. The kit's pad ring stands 140 um inside the die edge (70
um bond pads and 70 um to the seal ring), its pads are 180 um deep, and a
core ring of 26 um follows, so the die is the core plus about 2 x 346 um,
2.92 mm square. A side of that die has room for 28 pad slots of 80 um, and
the busiest side needs 22. With ``MAX_RUNS`` set to 12 after that synthesis
the cells shrank to 0.768 mm2, and the same core is 50% full after
placement.

::

                   north: pixel bus (west end) ........ alarm
   +--------------------------------------------------------------------+
   |                 [ H0 512x64, pins down ] [ H1 512x64, pins down ]  |
   |                  history channel: capture flops, address, data in  |
   |                 [ H2 512x64, pins up   ] [ H3 512x64, pins up   ]  |
   |                                                                    |
 W |   [ CAL 512x64, pins down] [ LOG0, down] [ LOG1, down]             |
 p | front     calibration logic   log logic                            |  E
 i | end                                                                | out
 x |                                      output formatter              |
   |            window                                                  |
   |            logic    column                                         |
   |                     update               labeler                   |
   |                     loop                                           |
   |                       [ CCL 64x64, pins up   ]                     |
   | [ C2 2P 512x32, down] [ C3 2P 512x32, down]      labeler           |
   |  column-record channel: capture flops                              |
   | [ C0 2P 512x32, up  ] [ C1 2P 512x32, up  ]                        |
   +--------------------------------------------------------------------+
   (cell strip)   south: clk (east part), rst_n, test, scan

The history and column-record macros stand in pairs of rows facing a
shared channel, which holds their capture flops. Channels are at least 100
um (history) and 150 um (column records) wide, with halos and placement
blockages at their mouths. CAL, LOG0 and LOG1 form one row of about 1.66 mm
under the history block, pins facing the calibration and log logic, because
a row with CCL as well would be 2.40 mm, wider than the core. CCL stands
alone above the column-record block with its pins facing up. Macros are
placed R0 or MX only, so their Metal4 supply pins stay vertical under
horizontal Metal5 straps. A strip of standard-cell rows at least 20 um wide
runs between every macro row and the core edge, and between macro rows
placed back to back, so that spare cells can reach the far side of every
macro.

No placement region holds the logic, and each unit lies where its data
flow takes it. The column update is the one unit that works on both macro
blocks in the same cycle. Each pair's update takes the leaving pixels from
the history capture flops and the old 108-bit record from the column-record
capture flops, and its path through the multiplier into the output register
(``out_data``) was the worst setup path at sign-off in run r05. The update
loop therefore stands between the two blocks, above C2 and C3 at the west
end of CCL, and the records reach it and return to port B through the gap
between C2 and C3. The window logic takes a 133-bit beat from the column
update, 108 bits of it the record, so it stands beside the loop, above C2.
The labeler takes a 55-bit beat from the window logic and sends 64-bit
records to the output formatter, so it lies around the east end of CCL in
the south-east, under the output formatter, which faces the east pads. The
front end lies along the west edge by the pixel pads, beside and below CAL.

Run r07 compared the arrangements on one netlist. With the update loop
held in the column-record channel, the window logic in the south-east
corner and the labeler above CCL, setup on the global routes missed by
1.619 ns after three rounds of repair, against +0.385 ns after one round
for the free placement. Holding only the labeler and the window logic
still missed by 0.204 ns, because the labeler then took the room above CCL
that the update loop needs. The free placement leaves free tracks on every
global-route edge, so the gaps between the macros keep their widths.

Power is a core ring and a mesh on TopMetal1 (vertical) and TopMetal2
(horizontal) over the whole core, Metal5 straps over every SRAM down to its
Metal4 pins, and Metal1 rails. Six VDD and six VSS core pads feed the ring
(west 1, north 2, east 1, south 2 of each). The static drop limit is 1.6%
of 1.2 V at the workload's power, which is 2% at 1.25 times that power.
TopMetal2 lines wider than 5 um keep 5 um to a neighbour that runs beside
them for over 50 um. Signals use Metal1 to Metal5 only.

Spare-cell groups, tied off and outside the scan chains, stand on a grid of
at most 250 um in the logic areas, in the strips and on both sides of each
macro channel, so that no core point, macro area included, lies farther than
200 um from one. Every empty row site gets a filler or decap cell, decap
only where it keeps the Metal1 rules. The final GDS has the kit's seal ring
and fill, and timing is run again after fill.
