Unit boundaries
===============

The core is a single pipeline that never stalls. Every unit passes a stream
of beats to the next, one beat a cycle at most, with a fixed latency. A beat
carries either one pixel pair or one configuration word, so a configuration
word takes the slot of a pair and a memory written by it always has a free
port in that cycle. This page fixes the signals between units. Each unit is
one module in ``rtl/``, clocked by its own gated clock.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Memories
   * - ``u_core``
     - ``bwp_core``
     - 
     - 
   * - ``u_core.u_clk_rst``
     - ``clk_rst``
     - all
     - 
   * - ``u_core.u_fe_capture``
     - ``fe_capture``
     - pixel
     - 
   * - ``u_core.u_fe_packet``
     - ``fe_packet``
     - pixel
     - 
   * - ``u_core.u_fifo``
     - ``async_fifo``
     - pixel, ``clk``
     - 
   * - ``u_core.u_fe_decode``
     - ``fe_decode``
     - ``cal`` gate
     - 
   * - ``u_core.u_cal``
     - ``cal_unit``
     - ``cal`` gate
     - ``u_cal_ram`` (``sram_sp_512x64``)
   * - ``u_core.u_log``
     - ``log_unit``
     - ``log`` gate
     - ``u_log_ram0``, ``u_log_ram1`` (``sram_sp_256x32``)
   * - ``u_core.u_col``
     - ``col_update``
     - ``col`` gate
     - ``u_hist_ram0`` to ``3`` (``sram_sp_512x64``), ``u_colrec_ram0`` to ``3`` (``sram_tp_512x32``)
   * - ``u_core.u_win``
     - ``win_stat``
     - ``win`` gate
     - 
   * - ``u_core.u_ccl``
     - ``ccl_unit``
     - ``ccl`` gate
     - ``u_ccl_ram`` (``sram_sp_64x64``)
   * - ``u_core.u_out``
     - ``out_fmt``
     - ``out`` gate and free ``clk``
     - 

Each wrapper holds its kit macro as ``u_mem``, so a macro's full name is, for
example, ``u_core.u_col.u_hist_ram2.u_mem``.

Beats
-----

Every stream has the same control fields, with a prefix for its source. The
stream from ``fe_decode`` is ``dec_``, then ``cal_``, ``log_``, ``col_``, and from
``win_stat`` two streams, ``wt_`` to the labeler and ``wz_`` to the formatter.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - The beat carries a pair or a configuration word
   * - ``cfg``
     - 1
     - 1 for a configuration word, 0 for a pair
   * - ``last``
     - 1
     - Pair: the last pair of its line
   * - ``pair``
     - 9
     - Pair: its index in the line (0 is a line start)
   * - ``op``
     - 2
     - Configuration: 0 calibration, 1 log table, 2 register, 3 readback
   * - ``addr``
     - 9
     - Configuration: pair address, table entry or register address of the entry
   * - ``word``
     - 2
     - Configuration: word index in the entry (calibration 0 to 2, log 0 to 1, else 0)
   * - ``data``
     - per stream
     - Pair payload, or the configuration word in ``[23:0]``

A write unit assembles its entry from words 0 up, and writes it on the last
word. A new word 0 discards a partial entry. A readback beat has ``op`` 3 and
the register address in ``addr[5:0]``.

Payload of a pair, by stream:

.. list-table::
   :header-rows: 1

   * - Stream
     - Width
     - Pair payload
   * - ``dec_data``
     - 24
     - ``[11:0]`` even pixel, ``[23:12]`` odd pixel
   * - ``cal_data``
     - 32
     - ``[15:0]`` transmission of the even pixel, ``[31:16]`` odd
   * - ``log_data``
     - 32
     - ``[15:0]`` basis weight of the even pixel, ``[31:16]`` odd
   * - ``col_data``
     - 108
     - ``[18:0]`` ``S`` and ``[53:19]`` ``Q`` of the even column, ``[72:54]`` ``S`` and ``[107:73]`` ``Q`` of the odd column
   * - ``wt_data``
     - 28
     - ``[13:0]`` deficit of window ``2p``, ``[27:14]`` of window ``2p+1``
   * - ``wz_data``
     - 38
     - ``[18:0]`` ``S`` of the even column, ``[37:19]`` of the odd column

Besides ``data``, the ``wt_`` stream has ``wt_thin[1:0]`` and the ``wz_`` stream
``wz_thin[1:0]`` and ``wz_poor[1:0]``, with bit 0 for window ``2p`` and bit 1 for
window ``2p+1``. A flag is 0 where the window does not exist.

Ports of each unit
------------------

Every core unit has ``clk`` (its gated clock), ``rst_n`` (the core reset,
asserted asynchronously and released on ``clk``), ``in_*`` beat fields from the
unit before, ``out_*`` beat fields to the next, and ``busy``. The pixel units
have ``pix_clk`` and ``pix_rst_n`` instead.

``busy`` is high while the unit has a valid beat at its input, in any of its
stages or at its output, or pending work of its own: a memory clear, an
entry being assembled does not count, a queue that is not empty, a packet
being sent, a divider at work, a flush, a closed record not yet read, or the
alarm stretch count. ``bwp_core`` enables each gate one cycle ahead:

.. code-block:: text

   enable_cal = fifo_nonempty | dec_busy | cal_busy | clearing
   enable_log = cal_busy | log_busy | clearing
   enable_col = log_busy | col_busy | clearing
   enable_win = col_busy | win_busy
   enable_ccl = win_busy | ccl_busy
   enable_out = win_busy | ccl_busy | out_busy

``clk_rst`` registers each enable on the free ``clk`` beside its gate, so a
beat in the unit before always opens the gate before it arrives.

The FIFO and the formatter have clock gates of their own, written in the
RTL as instances of ``clock_gate``, and the layout adds one for the spare
flops. Each enable is the OR of the load conditions of the registers
behind it, and it is computed on the clock in front of the gate, never on
the gated one. ``clk_rst`` hands its test enable
(``test_enable``) to these units, so that scan shift opens them as it
opens the unit gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Registers behind it
     - Enable
   * - ``async_fifo``
     - ``g_entry[i].u_gate`` (16)
     - One FIFO entry each (26 bits)
     - A write to that entry
   * - ``out_fmt``
     - ``u_store_gate``
     - ``zone_mean`` (both banks), ``zone_poor``, ``zone_start``, ``zone_start_active``,
       the queue and the divider's data stages
     - Any load of those registers
   * - Spare groups
     - ``spare_clock_gate`` (in the layout)
     - The 108 spare flops
     - Tied low; an ECO ties it high

Unit specific ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Port
     - Dir
     - Width
     - Function
   * - ``fe_capture``
     - ``pad_lval``, ``pad_tag``, ``pad_data``
     - in
     - 1, 1, 24
     - From the pads
   * - 
     - ``cap_lval``, ``cap_tag``, ``cap_data``
     - out
     - 1, 1, 24
     - Registered on ``pix_clk`` next to the pads
   * - ``fe_packet``
     - ``cap_*``
     - in
     - 
     - From ``fe_capture``
   * - 
     - ``core_ready``
     - in
     - 1
     - Synchronized ready of the core
   * - 
     - ``wr_valid``, ``wr_data``
     - out
     - 1, 26
     - FIFO word: ``[23:0]`` data, ``[25:24]`` kind (0 pair, 1 last pair, 2 header, 3 payload)
   * - ``async_fifo``
     - ``wr_clk``, ``wr_rst_n``, ``wr_valid``, ``wr_data``
     - in
     - 
     - Write side, 16 words of 26 bits
   * - 
     - ``overflow``
     - out
     - 1
     - Sticky in the write domain
   * - 
     - ``rd_clk``, ``rd_rst_n``
     - in
     - 
     - Read side, on the free ``clk``
   * - 
     - ``rd_valid``, ``rd_data``
     - out
     - 1, 26
     - Registered head word, taken every cycle that the FIFO holds one
   * - 
     - ``rd_nonempty``, ``rd_head_pair``
     - out
     - 1, 1
     - The FIFO holds a word, and the head word is a pair
   * - ``fe_decode``
     - ``rd_valid``, ``rd_data``, ``rd_head_pair``
     - in
     - 
     - From the FIFO
   * - 
     - ``clearing``, ``clear_addr``
     - out
     - 1, 9
     - Memory clear after reset, addresses 0 to 511, one a cycle
   * - 
     - ``core_ready``
     - out
     - 1
     - Clear done
   * - 
     - ``line_cycles``, ``line_cycles_max``, ``line_count``
     - out
     - 16 each
     - Status registers
   * - ``cal_unit``, ``log_unit``, ``col_update``
     - ``clearing``, ``clear_addr``
     - in
     - 1, 9
     - Write zero to each address (the log tables take the lower 8 bits)
   * - ``win_stat``
     - ``threshold``, ``form_k``
     - out
     - 16, 24
     - Last values written, for readback
   * - ``ccl_unit``
     - ``rb_valid``, ``rb_addr``
     - out
     - 1, 6
     - Readback request, after every earlier pair has passed the labeler
   * - 
     - ``rec_pending``, ``rec_line``
     - out
     - 1, 12
     - A closed record waits, and its component's last line
   * - 
     - ``rec_take``
     - in
     - 1
     - One-cycle request for the waiting record
   * - 
     - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - The record, some cycles after ``rec_take``; its label is then freed, or was freed when the record was queued above ``MAX_RUNS`` = 16
   * - 
     - ``untracked_runs``, ``no_label_runs``, ``free_labels``
     - out
     - 16, 16, 7
     - Status registers
   * - ``out_fmt``
     - ``free_clk``
     - in
     - 1
     - Ungated ``clk`` for the divider and the port flops
   * - 
     - ``test_enable``
     - in
     - 1
     - Opens ``u_store_gate`` in scan shift (also an input of ``async_fifo``)
   * - 
     - ``out_clk``, ``out_valid``, ``out_data``, ``alarm``
     - out
     - 
     - To the pads
   * - 
     - status inputs
     - in
     - 
     - Every register value for readback

Latency
-------

The alarm budget is 24 cycles from the FIFO read of the completing pair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - FIFO read register
     - 1
   * - ``fe_decode``
     - 1
   * - ``cal_unit``
     - 4
   * - ``log_unit``
     - 5
   * - ``col_update``
     - 3
   * - ``win_stat``
     - 2
   * - ``out_fmt`` alarm stretch and port flop
     - 2
   * - Total
     - 18
