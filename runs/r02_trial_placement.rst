Trial placement
===============

The first pass of the layout flow on the full netlist (``MAX_RUNS`` = 16),
at commit 78b5459: floorplan with the pad ring, macro rows, scan swap, grid
and placement with the four chains stitched.

The synthesized cells are 0.80 mm2 rather than the plan's 0.6 mm2, and
scan adds 0.13 mm2, so the core came out at 2.227 mm (plan 2.07 mm) and the
die at 2.92 mm (plan 2.75 mm), with 28 pad slots a side. Utilization after
placement was 50.6%, and setup slack +0.40 ns with ideal clocks, on the
labeler's merge path (``u_ccl.comp_reach_right`` to ``u_ccl.cur_present``).

Decisions taken at placement, judged on wire length, the trial global
route's overflow and the picture:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
     - Kept
   * - Memory output flops placed in the rows at their memory's pins
     - Repair no longer put buffers between a memory output and its flop
     - Yes
   * - H2 and H3 gap aligned with the LOG0 and LOG1 gap, a 96 um corridor west of CAL, CCL east of the C2 and C3 gap
     - The global router's warning that the design was unlikely to route went away
     - Yes
   * - West supply pads moved below the pixel pads
     - Wire length 3.16 to 3.09 million um
     - Yes
   * - Placement density 0.5 in place of 0.6
     - Wire length up 9%, overflow from 9,277 to 16,053 tracks
     - No
   * - Regions holding the front end in the north-west and the window logic in the south-east
     - Overflow 36,785 tracks, wire length up by a third
     - No

The placer put the labeler in the south-east and the window logic in the
centre-west, the other way round from the plan's drawing, and the
column-record update loop between the two column-record rows rather than
in their channel, which holds only the memory output flops. Forcing the
drawing's arrangement cost more congestion than it saved, so the placer's
arrangement stands for now. The crowded spots are the gaps between CAL and
LOG0, between the aligned H2, H3, LOG0 and LOG1, and between C2 and C3.

The static drop was estimated with default switching activity and no clock
tree: 81.6 mW, an average VDD drop of 9.4 mV (0.87%) and a peak of 51 mV in
one dense cluster where an unbuffered clock net drives 1,044 pins. This
figure is only a trial, and the drop is judged again after the clock tree
with the workload's activity.
