Reset trees from the synchronizers
==================================

The core reset leaves ``u_core_rst_mux`` for 8,272 ``RESET_B`` pins and
the pixel reset leaves ``u_pixel_rst_mux`` for 506. No stage of the flow
planned their buffering. The repair inside timing-driven global placement
buffered both nets as chains, and the repairs after it grew them, so that
in the final layout of r05 the worst core sink sat 39 buffers behind the
mux and its release edge arrived 4.69 ns after it at the slow corner. The
depth and the delay followed from where the repair happened to start, and
they changed from run to run (33 buffers and 4.84 ns in run ``flow_base``,
the same flow on the current netlist).

The placement stage now builds both trees itself (``flow/reset_tree.tcl``,
after global placement and scan stitching, before the first repair). It
takes the placer's buffers off each reset net and groups the sinks by
recursive bisection across the longer side of their spread, eight loads at
most a group, which is the Liberty's fanout limit. Each group gets a buffer
at the centre of its loads, and the buffers are grouped the same way, level
by level, until a single root buffer stands beside the mux. Each buffer is
then sized for its estimated load (about a tenth of the cell's maximum
capacitance) and the cells are legalized. The trees' nets are kept from
later repair, which may still size the buffers. The make target
``reset-report`` times the trees of the final layout at both corners and
fails on a tree deeper than 6 buffers, a buffer that is not the tree's own,
a net over 8 loads or a negative recovery or removal slack.

Runs
----

``flow_r05`` is the r05 layout (netlist before commit 6513bd5).
``flow_base`` is the unchanged flow on the current netlist, and
``flow_reset_tree`` the flow with the reset trees, both on four threads in
the working copy's own build folder. ``flow_reset_tree`` ran ``make route
timing-final reset-report``.

Placement log of ``flow_reset_tree``:

.. code-block:: text

   Reset tree core: 8272 sinks, 1185 buffers (1530 removed), depth 5, buffers by level from the mux 1/3/17/130/1034, loads 3/5-6/7-8/7-8/8
   Reset tree pixel: 506 sinks, 73 buffers (86 removed), depth 3, buffers by level from the mux 1/8/64, loads 8/8/7-8
   Reset trees: 12 sg13g2_buf_16, 1000 sg13g2_buf_2, 210 sg13g2_buf_4, 36 sg13g2_buf_8, slowest edge 0.912 ns on placement estimates

Global route and final layout of ``flow_reset_tree``:

.. code-block:: text

   Global route (first): setup -0.298 ns, TNS -1.053 ns, hold 0.017 ns
   Global route (repaired): setup 0.262 ns, TNS 0.000 ns, hold 0.150 ns
   Routed: setup -0.029 ns, hold 0.045 ns
   Repaired: setup 0.103 ns, hold 0.140 ns on the routed wires and estimates of the new ones
   Final: 0 router violations, 0 antenna violations, 58319 cells of 1055854 um2 without fill, 51.6% of the core with the macros

The reset report of the routed layout finds every buffer of the placement
still in place, with the same counts by level, so no later stage added a
buffer to either tree:

.. code-block:: text

   core tree from u_core.u_clk_rst.u_core_rst_mux.u_cell: 8272 sinks (8272 RESET_B), 1185 buffers, 0 of them not the tree's own, depth 5
     buffers by level 1/3/17/130/1034, most loads a net by level 1/3/6/8/8/8
   pixel tree from u_core.u_clk_rst.u_pixel_rst_mux.u_cell: 506 sinks (506 RESET_B), 73 buffers, 0 of them not the tree's own, depth 3
   reset trees: passed, at most 6 buffers deep and 8 loads a net, no foreign buffer, no negative recovery or removal slack

The same report fails on ``flow_r05`` and on ``flow_base``:

.. code-block:: text

   reset trees: FAIL the core tree is 39 buffers deep, more than 6
   reset trees: FAIL the core tree holds 1658 buffers that are not its own
   reset trees: FAIL the pixel tree is 7 buffers deep, more than 6
   reset trees: FAIL the pixel tree holds 88 buffers that are not its own

Results
-------

The flow's own reports in ``func``, one corner a session, on the extraction
of the final DEF without the metal fill. Insertion delay is that of the
release (rising) edge from the mux output to the ``RESET_B`` pins, and
depth counts the buffers between the mux and a sink.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow_r05``
     - ``flow_base``
     - ``flow_reset_tree``
   * - Core tree: buffers, depth
     - 1,658, 39
     - 1,613, 33
     - 1,185, 5
   * - Core insertion delay, slow (ns)
     - 0.641 to 4.688
     - 0.669 to 4.841
     - 1.112 to 2.943
   * - Core insertion delay, fast (ns)
     - 0.268 to 2.032
     - 0.281 to 2.007
     - 0.483 to 1.541
   * - Pixel tree: buffers, depth
     - 88, 7
     - 91, 10
     - 73, 3
   * - Pixel insertion delay, slow (ns)
     - 0.280 to 1.573
     - 0.393 to 2.824
     - 0.680 to 1.043
   * - Pixel insertion delay, fast (ns)
     - 0.118 to 0.642
     - 0.158 to 1.122
     - 0.307 to 0.416
   * - Recovery slack, slow / fast (ns)
     - +2.935 / +5.966
     - +2.590 / +5.966
     - +4.235 / +6.325
   * - Removal slack, slow / fast (ns)
     - +0.829 / +0.240
     - +0.969 / +0.346
     - +1.376 / +0.463
   * - Setup WNS, slow (ns)
     - +0.252
     - +0.200
     - -0.099 (TNS -0.309)
   * - Hold WNS, fast (ns)
     - +0.123
     - +0.129
     - +0.137
   * - Setup WNS in ``shift``, slow (ns)
     - +2.152
     - +1.412
     - +3.652
   * - Cells without fill
     - 57,034
     - 57,872
     - 58,319

Recovery and removal are the worst of the asynchronous group in ``func``.
The worst recovery end is now ``u_core.u_col.entering_even[4]`` (+4.235 ns
at slow), and the worst removal at fast ``u_core.u_col.restore_pending_address[1]``
(+0.463 ns). The shortest insertion delays grew, since every sink now sits
behind five buffers, and that added to removal slack.

Sign-off timing
---------------

Run ``reset_tree`` (``--only slack,electrical``) read the final DEF of
``flow_reset_tree`` and passed both groups, 39 of 39 slack items and 19 of
19 electrical items, so the kept nets meet the slew, capacitance and fanout
limits. Against run ``record2`` of the r05 layout:

.. list-table::
   :header-rows: 1

   * - Check in ``func``
     - r05 (``record2``)
     - ``flow_reset_tree`` (``reset_tree``)
   * - Recovery, slow / fast (ns)
     - +3.005 / +6.010
     - +6.191 / +7.430
   * - Removal, slow / fast (ns)
     - +0.851 / +0.272
     - +0.752 / +0.224
   * - Setup, slow (ns)
     - +0.507
     - +0.208
   * - Hold, fast (ns)
     - +0.140
     - +0.150

.. code-block:: text

   PASS  slack        39 of 39 items passed, 161 s
   PASS  electrical   19 of 19 items passed, 161 s
   figures: period_ns=8.51 setup_slack_ns=0.20821 hold_slack_ns=0.14952

Recovery in ``shift`` at slow, from ``rst_n`` through the bypass, rose
from +2.197 ns (``record2``) to +5.564 ns. The worst removal end at
both corners is ``u_core.u_col.stage2_data[31]``, and removal at fast lost
0.05 ns.

What failed or went unchecked
-----------------------------

Setup in ``func`` at the slow corner reads -0.099 ns in the flow's own
report of ``flow_reset_tree``, against +0.200 ns in ``flow_base``. The
failing ends are the column update's ``out_data[44]`` to ``out_data[52]``,
the same paths that lead r05, and not reset paths. The placement and the
clock tree changed with the reset buffers (2,106 clock buffers against
1,926), and the final repair on the extraction with fill still reported
+0.103 ns. Sign-off reads +0.208 ns on the same paths (above).

The repairs resize the tree's buffers for area. The tree script sizes 1,000
of its buffers ``sg13g2_buf_2`` and the rest larger, but after the
placement stage's repair 1,023 of the 1,034 core leaf buffers are
``sg13g2_buf_1``, and 762 still are in the final layout. On the worst core
path a 0.61 pF net of the third level and the ``sg13g2_buf_2`` behind it
take 1.34 ns, so the insertion delay at slow is 2.94 ns. A run that kept
the buffers as well as the nets (dont_touch on both), so that their sizes
would hold, stopped in the tree stage: the clock trees came out with
inverters, and the test clock hookup found no buffer-only net within
400 um of the pixel clock mux.

Repair normally adds buffers to reset nets that crosstalk could upset,
and it cannot do so on the kept nets. At the final stage the routed repair
estimates that switching neighbours could flip 20 nets of the core tree,
the worst of them ``core_reset_3_7`` at 0.78 of the supply. Some of these nets
run far beyond the bounding box of their pins (4.3 mm of wire for 0.79 mm
on ``core_reset_3_7``), probably where a group has loads on both sides of
a macro, which was not checked. A trial with twice the width and spacing on
the nets from the third level up still left 9 to 11 such nets at global
routing, as many as without it, since global routing dropped the rule on 9
of the 22 nets to ease congestion, so it was left out. The sign-off command checks no crosstalk.

Not run: the rest of the sign-off (equivalence, gate-level simulation,
DRC and LVS among it) and the flow's metal-fill timing of
``flow_reset_tree``. Setup at slow on sign-off is +0.208 ns against +0.507
ns for r05, whose netlist predates commit 6513bd5. ``flow_base`` had no
sign-off run, so the share of the reset trees in that loss is not known.
The flow's own reports put ``flow_base`` 0.30 ns ahead.

In the repository's flow
------------------------

The trees then went into the repository's flow, which by then also read the
cell timing that sign-off reads (commit b23f94d). Three more runs shaped
them:

- Sign-off run ``r06a`` failed its ``parasitics`` check on 1,258 nets, every
  net of both trees, because each net had the name of the buffer that drives
  it, and the extraction read them as open. The nets are now named
  ``core_reset_net_LEVEL_INDEX`` apart from their buffers, and run ``r06b``
  passes ``parasitics``.
- A trial that freed the trees' nets after the placement's repair, so that
  later repairs could buffer a long branch against crosstalk, came back
  with the core tree 35 buffers deep (484 repair buffers, run ``flow_c``).
  The nets stay kept through every stage.
- With the cell timing of sign-off, the flow's reports and sign-off's agree,
  and the final layout has no setup miss in the flow's reports.

Figures of the final layout of commit ccc09b8 (``build/flow``, ``make route
timing-final reset-report``), in ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Core tree: buffers, depth
     - 1,185, 5
     - 
   * - Core insertion delay (ns)
     - 1.155 to 2.794
     - 0.484 to 1.219
   * - Pixel tree: buffers, depth
     - 73, 3
     - 
   * - Pixel insertion delay (ns)
     - 0.699 to 1.012
     - 0.292 to 0.433
   * - Core recovery / removal slack (ns)
     - +4.256 / +1.192
     - +6.681 / +0.426
   * - Pixel recovery / removal slack (ns)
     - +7.813 / +1.363
     - +8.941 / +0.521
   * - Sign-off setup / hold (ns), run ``r06b``
     - +0.279 / +0.377
     - +2.753 / +0.143

The reset report found no buffer in either tree that is not its own, and
no net over eight loads. The layout has 56,556 cells without fill. The
final repair still warns about crosstalk on the kept nets: it estimates
that switching neighbours could move 23 nets of the core tree by up to 0.76
of the supply (``core_reset_net_3_7``). The layout tool's message is quoted
in ``tools/README.rst`` (Layout). The layout of r05, whose repair could
buffer its reset chains, ended with 1 such net (``net21814``, 0.72 of the
supply). The worst nets are on the
third to fifth levels, which are ``sg13g2_buf_8`` and ``sg13g2_buf_16``
already, so a stronger driver alone does not cure them. This stays open:
the sign-off command checks no crosstalk, and the estimate was not
confirmed by an analysis of its own.
