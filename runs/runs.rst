Runs
====

One row for each run of the layout flow that decided something. Slack is
setup slack at the slow corner (1.08 V, 125 C) with 5% derate and 0.26 ns
of setup uncertainty, and hold slack at the fast corner. Before the clock
tree is built the clocks are ideal, so hold is not meaningful and is not
given. From r04 on, slack is the sign-off command's, on its own extraction. Overflow is the trial global
route's count of edges over the capacity kept for detailed routing. Cells
are synthesized logic cells without buffers and ties. Area is the standard
cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Cells
   * - :doc:`r01_first_synthesis`
     - 1739e3c
     - Synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 42,652
   * - :doc:`r02_trial_placement`
     - 78b5459
     - Placement
     - +0.40
     - 0.00
     - 
     - 4,128 edges, none over full capacity
     - not run
     - 50.6%
     - 42,652
   * - :doc:`r03_max_runs_12`
     - aaf779d
     - Placement
     - +0.36
     - 0.00
     - 
     - 3,695 edges, none over full capacity
     - not run
     - 50%
     - 41,129
   * - :doc:`r04_first_signoff`
     - c6d15d8
     - Routed, filled GDS, whole sign-off
     - +0.350
     - 0.00
     - +0.149
     - 3,874 edges at global route, none over full capacity
     - 0 router; deck see record
     - 51.3%
     - 57,045 placed
   * - :doc:`r05_clean_signoff`
     - eb2f97c, 6a0c5e7
     - ``make signoff`` from a clean checkout (runs clean1 and clean2), repair against the metal fill
     - +0.507
     - 0.00
     - +0.140
     - 3,874 edges at global route, none over full capacity
     - 0 router; sign-off DRC clean
     - 51.3%
     - 57,034 placed
   * - :doc:`r06_reset_tree`
     - ccc09b8
     - Routed, planned reset trees, the flow on sign-off's cell timing (sign-off runs r06b and record5)
     - +0.279
     - 0.00
     - +0.143
     - 4,826 edges at global route, none over full capacity
     - 0 router
     - 51.2%
     - 56,556 placed
   * - :doc:`r07_floorplan`
     - 6513bd5
     - Global route, the plan's arrangement held by fences against the free placement
     - -1.619 held, +0.385 free (flow's reports)
     - 
     - 
     - 6,410 edges held, 4,520 free, at placement
     - not run
     - 
     - 42,245 synthesized
   * - :doc:`r08_fill_in_def`
     - eb2f97c layout
     - Sign-off timing of the r05 DEF with the fill in the DEF
     - +0.432 with grounded fill, +0.507 without
     - 0.00
     - +0.147
     - 
     - 
     - 
     - 
   * - :doc:`r09_handoff_views`
     - eb2f97c layout
     - Hand-off views of r05 read back and timed against sign-off run clean2
     - +0.507
     - 
     - +0.140
     - 
     - 
     - 
     - 
   * - :doc:`r10_closure`
     - 1bbd1e9
     - ``make signoff`` from a clean checkout (sign-off run clean4)
     - +0.279
     - 0.00
     - +0.143
     - 4,826 edges at global route, none over full capacity
     - 0 router; sign-off DRC clean
     - 51.16%
     - 56,556 placed
   * - :doc:`r11_release_1_0_1`
     - dc0961b
     - ``make signoff`` from a clean checkout (sign-off run clean5), the kit's current cell timing
     - +0.273
     - 0.00
     - +0.091
     - 4,746 edges at global route, none over full capacity
     - 0 router; sign-off DRC clean
     - 51.56%
     - 58,164 placed
   * - :doc:`r12_release_1_1`
     - dae3fb7
     - ``make signoff`` from a clean checkout (sign-off run clean7): the 1.0.1 layout rebuilt, the alarm-hold ECO on spare group ``spare_56``
     - +0.273
     - 0.00
     - +0.091
     - ECO: 14 nets routed incrementally, no overflow
     - 0 router; sign-off DRC clean
     - 51.56%
     - 58,164 placed, none added
   * - :doc:`r13_release_1_2`
     - 72da0dd
     - ``make signoff`` from a clean checkout (sign-off run clean8): the folded alarm hold, repeated reset trees, trials t1 to t9
     - +0.294
     - 0.00
     - +0.056
     - 4,282 edges at global route, none over full capacity
     - 0 router; sign-off DRC clean
     - 51.72%
     - 59,195 placed
   * - :doc:`r14_release_1_3`
     - 60d9817
     - ``make signoff`` from a clean checkout (sign-off run clean9): release 1.3, power recovery, trials t1 to t5
     - +0.373
     - 0.00
     - +0.079
     - 3,179 edges at global route, none over full capacity
     - 0 router; sign-off DRC clean
     - 51.64%
     - 58,163 placed
   * - :doc:`r15_release_1_3_reset_budget`
     - f2475f5
     - ``make signoff`` from a clean checkout (sign-off run clean10): release 1.3 with the reset trees judged by their release-edge budget; the final DEF of r14
     - +0.373
     - 0.00
     - +0.079
     - 3,179 edges at global route, none over full capacity
     - 0 router; sign-off DRC clean
     - 51.64%
     - 58,163 placed
   * - :doc:`r16_release_1_4`
     - 53d67cf
     - ``make signoff`` from a clean checkout (sign-off run clean12): release 1.4, the zone packet rule, the labeler above 16 runs and the scan enables; placement density 0.5 and the ECO on the extraction with fill
     - +0.140
     - 0.00
     - +0.138
     - 5,826 edges at global route, none over full capacity
     - 0 router; sign-off DRC clean
     - 53.07%
     - 62,603 placed
   * - :doc:`r17_release_1_4`
     - 173b228
     - ``make signoff`` from a clean checkout (sign-off run clean13): release 1.4 with the reset tree planner's clear detours and a buffer beside each pixel input pad
     - +0.265
     - 0.00
     - +0.137
     - 5,834 edges at global route, none over full capacity
     - 0 router; sign-off DRC clean
     - 53.25%
     - 62,998 placed
   * - :doc:`r18_labeler_read_order`
     - e1fdc81
     - ``make signoff`` from a clean checkout (sign-off run clean14): the labeler's read order above 16 runs, with the chip's netlist and final DEF equal to run r17's
     - +0.265
     - 0.00
     - +0.137
     - 5,834 edges at global route, none over full capacity
     - 0 router; sign-off DRC clean
     - 53.25%
     - 62,998 placed
