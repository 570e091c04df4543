Interface
=========

The basis-weight and formation processor takes transmission pixels from the
gauge's analog front end (AFE) on the pixel port, and sends zone means,
closed thin-spot records and register readback to the mill's quality system
on the output port. A thin-spot alarm pin marks every thin window as it is
found. This page gives all that can be seen at the pins, so that the chip
can be verified from it.

Ports
-----

All signal pads are 3.3 V CMOS, powered from ``IOVDD``, while the core
runs at 1.2 V. Inputs are sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 117.5 MHz (8.51 ns). In scan shift it is the shift clock, 25 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset, active low. Asserted asynchronously, released per clock domain.
   * - ``pix_clk``
     - in
     - 1
     - 
     - Pixel clock forwarded by the AFE, 100 MHz, asynchronous to ``clk``.
   * - ``pix_lval``
     - in
     - 1
     - ``pix_clk``
     - Line valid. High for every pixel pair of a line.
   * - ``pix_tag``
     - in
     - 1
     - ``pix_clk``
     - Packet tag. High for every word of a configuration packet. Ignored while ``pix_lval`` is high.
   * - ``pix_data``
     - in
     - 24
     - ``pix_clk``
     - A pixel pair (``[11:0]`` even pixel, ``[23:12]`` odd pixel) or a packet word.
   * - ``out_clk``
     - out
     - 1
     - 
     - Output clock, ``clk`` divided by 2 (17.02 ns). Low while the core is in reset.
   * - ``out_valid``
     - out
     - 1
     - ``out_clk``
     - High for every word of an output packet.
   * - ``out_data``
     - out
     - 16
     - ``out_clk``
     - Output packet word.
   * - ``alarm``
     - out
     - 1
     - ``clk``
     - Thin-spot alarm, a level held at least 16 ``clk`` cycles (eight in release 1.0.1).
   * - ``test_mode``
     - in
     - 1
     - static
     - Low in functional use. High selects scan test.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable. Used only while ``test_mode`` is high, and of no effect while it is low.
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - Scan chain outputs. Held low while ``test_mode`` is low.

The receiver captures ``out_valid`` and ``out_data`` on the rising edge of
``out_clk``. They change only just after that edge, so each word is stable
for a whole ``out_clk`` period. ``alarm`` is a level to be synchronized by
the receiver.

Pixel port
----------

Each rising edge of ``pix_clk`` carries one word, classified as follows.

.. list-table::
   :header-rows: 1

   * - ``pix_lval``
     - ``pix_tag``
     - Word
   * - 1
     - any
     - Pixel pair
   * - 0
     - 1
     - Packet word
   * - 0
     - 0
     - Idle

``pix_clk`` may stop after any word and start again later, as long as it
gives no short pulse. A word reaches the core only after the two rising
edges of ``pix_clk`` that follow the one that samples it, so before a stop
the clock must give two more rising edges after a line's last pair or a
packet's last word (two idle words, for example), or that line or packet
waits at the port until the clock runs again.

Lines
~~~~~

A line is a sequence of pixel pairs with ``pix_lval`` high on consecutive
edges. Pair ``p`` holds columns ``2p`` (``pix_data[11:0]``) and ``2p+1``
(``pix_data[23:12]``). A full line has 512 pairs (1,024 pixels). A longer
line ends with its 512th pair, and its further pairs are dropped until
``pix_lval`` falls. A line that ends after fewer
than 512 pairs is a short line. Its pairs are processed as usual, and the
columns that it did not reach are left as they were: their history and
column sums are not updated by that line, and they have no windows in it.
The next line then starts at pair 0. A line ends at the first word with
``pix_lval`` low, which may be a packet word, so line blanking is at least
one word. The next line can start on the edge after that word, or after a
packet's last word.

Lines are numbered from 0, counting every line (full or short) that the core
receives after it leaves reset. The line number wraps at 65,536.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a run of packet words on consecutive edges. Its first word is
the header, and the rest are payload. The packet ends at the first edge that
does not carry a packet word. A word after the end is taken as the header of
a new packet, so a payload word can never be taken as a header.

Header: ``[23:20]`` operation, the other bits as below.

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Header fields
     - Payload
   * - 1
     - ``CAL_WRITE``
     - ``[8:0]`` first pair address
     - Three words for each pair entry, then the next pair address
   * - 2
     - ``LOG_WRITE``
     - ``[7:0]`` first table entry
     - Two words for each entry, then the next entry
   * - 3
     - ``REG_WRITE``
     - ``[5:0]`` first register address
     - One word for each register, then the next address
   * - 4
     - ``READBACK``
     - ``[5:0]`` register address
     - None. Payload words are ignored.
   * - others
     - 
     - 
     - The packet is ignored.

The address of a write packet increments after each complete entry and wraps
(511 to 0, 255 to 0, 63 to 0). An entry cut short by the end of its packet is
discarded. Header and payload bits that the tables do not name are ignored.

Calibration entry, one for each pixel pair (``CAL_WRITE``):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[11:0]``
     - ``dark`` of the even pixel, unsigned
   * - 0
     - ``[23:12]``
     - ``dark`` of the odd pixel
   * - 1
     - ``[15:0]``
     - ``gain`` of the even pixel, unsigned, 8 fraction bits
   * - 2
     - ``[15:0]``
     - ``gain`` of the odd pixel

Log table entry (``LOG_WRITE``), written into the tables of both lanes:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[15:0]``
     - ``base``, unsigned basis weight
   * - 1
     - ``[15:0]``
     - ``slope``, signed two's complement

Registers
---------

Registers are written by ``REG_WRITE`` and read by ``READBACK``. A write to a
read-only or unused address is ignored, and a read of an unused address
returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ``THRESHOLD``
     - 16
     - RW
     - 0
     - Thin limit on the window mean, in basis-weight units
   * - 0x01
     - ``FORM_K``
     - 24
     - RW
     - 0xFFFFFF
     - Formation multiple, unsigned with 16 fraction bits
   * - 0x08
     - ``LINE_CYCLES``
     - 16
     - RO
     - 0
     - Line status of the last line received
   * - 0x09
     - ``LINE_CYCLES_MAX``
     - 16
     - RO
     - 0
     - Largest ``LINE_CYCLES`` since reset
   * - 0x0A
     - ``STATUS``
     - 2
     - RO
     - 0
     - Sticky flags: ``[0]`` FIFO overflow, ``[1]`` readback overflow
   * - 0x0B
     - ``UNTRACKED_RUNS``
     - 16
     - RO
     - 0
     - Runs not tracked because the line already had ``MAX_RUNS`` runs (12 in ``bwp_chip``), saturating
   * - 0x0C
     - ``NO_LABEL_RUNS``
     - 16
     - RO
     - 0
     - Runs not tracked because no label was free, saturating
   * - 0x0D
     - ``FREE_LABELS``
     - 7
     - RO
     - 64
     - Labels free at the moment of the read (0 to 64)
   * - 0x0E
     - ``LINE_COUNT``
     - 16
     - RO
     - 0
     - Lines received since reset, wrapping
   * - 0x20 + z
     - ``ZONE_START[z]``
     - 9
     - RW
     - 16 z
     - First pair of zone ``z`` (z = 0 to 31)

Sticky flags are cleared only by reset.

``LINE_CYCLES`` counts the core cycles in which a pair of the line was
waiting at the read side of the pixel FIFO, whether it was taken in that
cycle or not. The core takes one pair in every cycle and never stalls, so a
full line reads 512 and a short line its number of pairs.

``FREE_LABELS`` is 64 less the labels held by open components, by closed
records not yet sent, and by labels merged away in a line whose records the
labeler has not yet combined into the survivor's. It combines them in the
background after the line's flushes, at about four core cycles a label, so
a merged-away label is free within about 3 x ``MAX_RUNS`` + 4 x ``M`` core
cycles of the line's end, ``M`` being the labels merged away in that line.
Above ``MAX_RUNS`` = 16 the labels merged away in a line are given back one
a cycle from the merge, after any closed record's label, so all are free
within about 2 x ``MAX_RUNS`` + 2 core cycles of the line's end, and a
closed record gives up its label when it enters the labeler's record queue,
within about ``MAX_RUNS`` + 5 core cycles of the line's end. Once lines have
stopped and every record has been sent, ``FREE_LABELS`` is 64 less the number of
components with a run in the last line.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

Packets travel the pixel FIFO and the pipeline in order with the pixels, so
a write never overtakes a pixel. Table writes apply to every pair received
after the packet. ``THRESHOLD`` and ``FORM_K`` take effect from the first line
that starts after the write, and ``ZONE_START`` from the first eight-line
block that starts after it. A readback returns the last value written, or
the reset value, whether it is in effect yet or not. Status registers are
read when the readback reaches the output formatter, after every pair
received before the readback packet has passed the labeler, so a readback
sent in blanking sees every earlier line complete. ``FREE_LABELS`` is the
exception: it can still count labels of the last line for the times given
under Registers.

Processing
----------

Calibration and conversion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a pixel value ``x`` with entries ``dark`` and ``gain`` of its pair and
lane:

.. code-block:: text

   d = max(0, x - dark)                     12 bits
   T = min(65535, floor(d * gain / 256))    transmission, 16 bits
   i = T[15:8], f = T[7:0]
   W = min(65535, max(0, base[i] + floor(slope[i] * f / 256)))

``W`` is the 16-bit basis weight. ``floor`` rounds toward minus infinity.

Column statistics
~~~~~~~~~~~~~~~~~

The core keeps eight line slots of history, and line ``n`` writes slot
``n mod 8`` of every column that it reaches. For each column ``c``, ``S_c`` is
the sum of its eight slots (19 bits) and ``Q_c`` the sum of their squares (35
bits). After reset every slot holds zero. A short line leaves the slots of
the columns that it did not reach as they were, so such a column's slot
keeps the value of an older line until a later line with the same slot
number reaches it.

Windows and flags
~~~~~~~~~~~~~~~~~

A window is the eight columns ``c-7`` to ``c`` over the last eight lines, for
``c`` from 7 to 1,023, and exists from the eighth line after reset on, for
each column ``c`` that the line reached. It is completed by the pair that holds
column ``c``. With ``S`` and ``Q`` the sums of ``S_c`` and ``Q_c`` over its
columns:

.. code-block:: text

   thin     S < 64 * THRESHOLD
   deficit  floor((64 * THRESHOLD - S) / 256)            for a thin window
   m  = floor(S / 64)                                    window mean, 16 bits
   ms = floor(Q / 64)                                    mean square, 32 bits
   v  = max(0, ms - m * m)                               variance
   a  = floor(m * m / 65536)
   poor     v > FORM_K * a

``poor`` is the variance against ``FORM_K`` times the squared mean, with the
squared mean truncated to its upper 16 bits. At a mean of 20,000 that
truncation is below 1 part in 6,000 of the limit.

Thin-spot alarm
~~~~~~~~~~~~~~~

``alarm`` is high from ``L`` cycles after the FIFO read of a pair that completes
a thin window until ``L + 16`` cycles after the FIFO read of the last such pair,
so every pulse lasts at least 16 cycles. ``L`` is fixed by the design and
is at most 24 core cycles. ``alarm`` is low in reset and while no window is
thin.

Release 1.0.1 holds the alarm until ``L + 8`` cycles after the last such read,
so its pulses last at least eight cycles. Release 1.1 is that layout with the
hold changed by a metal-only ECO, and ``L`` is the same in both.

Components and records
~~~~~~~~~~~~~~~~~~~~~~

Consecutive thin windows in a line form a run. A run of line ``n+1``
connects to a run of line ``n`` when they overlap or touch at a corner
(columns ``a..b`` and ``c..d`` connect when ``a <= d + 1`` and ``c <= b + 1``).
A component is a set of runs joined by such connections.

The labeler tracks the first ``MAX_RUNS`` runs of each line, in column order.
Further runs, and runs that find no free label, are counted in
``UNTRACKED_RUNS`` and ``NO_LABEL_RUNS``, and belong to no component: they add
nothing to a record and connect nothing. A run that connects to a tracked
run of the line before joins that run's component and keeps its label, so
only a run that connects to none needs a free label. ``NO_LABEL_RUNS`` stays
zero as long as the output port keeps up with one record packet a line for
every component that closes; the generated cases are held to that.

The labeler combines a line's runs into their records in the background
while the next line arrives, and needs about 3 x ``MAX_RUNS`` core cycles for
it, or about ``MAX_RUNS`` + 2 above ``MAX_RUNS`` = 16. Line ends must therefore be at least 64 core cycles apart (about 55
``pix_clk`` cycles, pairs and blanking together). Where a short line ends
sooner after the line before, the records of the components with runs in
that earlier line are not specified. Column statistics, windows, the alarm
and zones are not affected.

A component closes at line ``n+1`` when it has a run in line ``n`` and none
in line ``n+1``. Its record is then sent once. A component with a run in the
last line before lines stop stays open until the next line arrives.

Record fields, as stored in the 64-bit record and sent on the port:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[9:0]``
     - ``left``
     - Smallest window column ``c``
   * - ``[19:10]``
     - ``right``
     - Largest window column ``c``
   * - ``[31:20]``
     - ``first_line``
     - Number of the component's first line, modulo 4,096
   * - ``[45:32]``
     - ``area``
     - Thin windows, saturating at 16,383
   * - ``[63:46]``
     - ``deficit``
     - Sum of the windows' deficits, saturating at 262,143

Area and deficit saturate at all ones and stay there, whatever order the
runs and merges are added in. The height of a component is
``(last_line - first_line) mod 4096 + 1``, with ``last_line`` from the packet
header. For a component of more than 4,095 lines ``first_line`` is not
specified.

Zones
~~~~~

Lines are grouped into eight-line blocks, block ``b`` holding lines ``8b`` to
``8b+7``. Pair ``p`` belongs to zone ``z``, the highest zone with
``ZONE_START[z] <= p``. It belongs to no zone if every ``ZONE_START`` is
greater than ``p``. Each zone is so a contiguous range of pairs, and a zone
can be empty.

For each block the core reports, for every zone:

* ``mean``: ``floor(sum / (16 n))``, where ``n`` is the number of the zone's
  pairs that the block's last line reached and ``sum`` is the total of
  ``S_c`` over their columns after that line. It is 0 when ``n`` is 0.
* ``poor``: the number of the zone's windows flagged poor in the block's eight
  lines, where a window belongs to the zone of the pair that completes it.

Output port
-----------

Every packet is a run of words with ``out_valid`` high on consecutive
``out_clk`` edges, followed by at least one word time with ``out_valid`` low.
``out_data`` is zero while ``out_valid`` is low. The header's ``[15:12]`` gives
the packet type.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Header ``[11:0]``
     - Words after the header
   * - 1
     - Zone
     - Block number modulo 4,096
     - 32 means (zone 0 first), then 32 poor counts
   * - 2
     - Record
     - Component's last line, modulo 4,096
     - Record ``[15:0]``, ``[31:16]``, ``[47:32]``, ``[63:48]``
   * - 3
     - Readback
     - ``[5:0]`` register address, ``[11:6]`` zero
     - Value ``[15:0]``, then value ``[23:16]`` zero-extended

Order and arbitration
~~~~~~~~~~~~~~~~~~~~~

A packet is never interrupted. When the port is free, a pending readback is
sent first, then a pending zone packet, then a pending record. Readbacks are
sent in request order, and zone packets in block order. Records of
components that close at different lines are sent in that order. The order
of records of components that close at the same line is free.

A block's last line ends, for its zone packet, 19 core cycles after the
line's last pair is read from the pixel FIFO, when that pair has reached the
zone sums. The zone packet is pending from then until its words are sent.
It can be sent once its means are ready, 8 cycles later, so records of
components that close at that line may go first. A block of full lines
lasts far longer than a zone packet, so at most one zone packet waits. A
block whose last line ends, at that point, while the zone packet before it
is still pending, which only very short lines can cause, gets no zone
packet, and the gap shows in the block numbers of the headers. Up to eight readbacks wait while the port is busy. A request
that finds eight waiting is dropped and sets ``STATUS[1]``. A closed record
waits in the labeler's store and keeps its label until it is sent. Above
``MAX_RUNS`` = 16 it moves at closure into a queue of ``MAX_RUNS`` + 8 records
in the store and gives its label back, and only while that queue is full do
closed records keep their labels. The
records of at most four closing lines can wait with their own line numbers.
If the port falls further behind, records of later closing lines wait with
the fourth line's number and are sent among its records in any order, and
their headers are not specified. When the
store has no free label for a new run, the run is counted in
``NO_LABEL_RUNS``, as above.

Reset
-----

``rst_n`` low resets the whole chip at once, whether the clocks run or not.
Its minimum length is 30 ns (three ``pix_clk`` periods). Each clock domain
leaves reset on its own clock through a two-stage synchronizer, so the
domains leave reset at different times, and a domain whose clock is stopped
when ``rst_n`` rises stays in reset until its clock runs.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Leaving reset
   * - Pixel
     - ``pix_clk``
     - Drops every word until the core reports ready, then until ``pix_lval``
       and ``pix_tag`` have been seen low together.
   * - Core
     - ``clk``
     - Clears the calibration, log, history and column-record memories in
       512 cycles, then reports ready to the pixel domain.

While either domain is in reset, or the core is clearing its memories, the
pixel port accepts no word. Every register, count and table returns to its
reset value, and the first line received after reset is line 0. While the
core domain is in reset, ``out_clk`` is low, ``out_valid`` and ``out_data`` are
low, and ``alarm`` is low. The output port sends no word until the core has
left reset.

If ``pix_clk`` is stopped while ``rst_n`` rises and starts only after the
core has reported ready, as when the AFE starts it after the chip has left
reset, the pixel port drops the words sampled on the first four rising edges
of ``pix_clk``. It opens at the first idle word sampled on the fourth edge or
later and takes words from the next edge on, so the earliest word taken is
the one sampled on the fifth edge.

The pixel FIFO holds 16 words. A word that finds it full is dropped and sets
``STATUS[0]``. That happens only when ``clk`` is slower than ``pix_clk``.

Scan test
---------

With ``test_mode`` high, ``clk`` takes the place of ``pix_clk`` in the pixel
domain and the reset synchronizers are bypassed. ``scan_en`` high then opens
every clock gate, so that ``clk`` clocks every flip-flop, and shifts the four
chains from ``scan_in`` to ``scan_out`` at up to 25 MHz. The flip-flops' scan
enables and the clock gates' test enables take ``test_mode`` and ``scan_en``
together, so ``scan_en`` does nothing while ``test_mode`` is low. Functional
behaviour is specified only with ``test_mode`` low.
