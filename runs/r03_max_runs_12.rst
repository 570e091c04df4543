Placement at MAX_RUNS 12
========================

The labeler was set to 12 tracked runs (see the first synthesis), the reset
bypass got a kept mux cell, and every inferred clock gate's test enable was
tied to the test enable cell. Commit aaf779d, ``make place``.

.. code-block:: text

   synth: 42400 cells, 41129 logic cells without buffers and ties, 1179 buffers, 78 pads, 12 macros
   synth: 8782 flops, 8233 behind a clock gate (93.7%), 1248 clock gates
   Swapped 8782 flops for scan flops
   Tied the test enable of 1242 inferred clock gates
   chain 0: 2195 flops, 6 lockup latches
   chain 1: 2196 flops, 6 lockup latches
   chain 2: 2195 flops, 4 lockup latches
   chain 3: 2196 flops, 3 lockup latches
   worst slack max 0.36
   tns max 0.00
   Design area 2473128 um^2 50% utilization.
   [INFO GRT-9010] 3695 gcell edges exceed the adjusted capacity by 8192 tracks; all have free tracks.

The whole flow from synthesis to the checked placement took 35 s on four
threads. Setup slack at the slow corner with ideal clocks is +0.36 ns, and
the worst paths are the column update's output register, fed by the
multiply-accumulate of the column-record loop:

.. code-block:: text

   max_delay/setup group clk
   Endpoint                                                    Required  Actual  Slack
   u_core.u_col.out_data[105]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    7.87    7.51    0.36 (MET)
   u_core.u_col.out_data[104]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    7.87    7.50    0.37 (MET)
   u_core.u_col.out_data[106]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    7.87    7.50    0.37 (MET)

   max_delay/setup group out_clk
   out_data[9] (output)                                           17.57   13.80    3.77 (MET)

   max_delay/setup group pix_clk
   u_core.u_fe_capture.cap_data[23]$_DFF_PN0_/D (sg13g2_sdfrbpq_1) 9.26    5.83    3.42 (MET)

   max_delay/setup group asynchronous
   u_core.u_col.hist_captured[3][48]$_DFF_PN0_/RESET_B (recovery)  7.91    5.84    2.07 (MET)

Not run here: the clock tree, hold, routing, parasitics and the fast corner.
Slack with ideal clocks is expected to move by several tenths of a
nanosecond once the tree and its skew are in.
