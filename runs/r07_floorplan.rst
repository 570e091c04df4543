Floorplan against the placed arrangement
========================================

The design plan drew the column update's record loop inside the
column-record channel, the window logic in the south-east corner at the
channel's east mouth and the labeler above CCL. Since run r02 the placer has
built another arrangement, and run r05's layout has it too. The labeler lies
in the south-east around the east end of CCL, the window logic west of the
centre above C2, and the update loop above C2 and C3 at the west end of CCL.
The channel holds the capture flops, the tie cells of the memories' BIST
pins and about 300 scattered cells. Positions are the middle 80% of each
unit's cells in ``5_place.def``, in um from the core's south-west corner.
Unnamed cells were given the unit of most of their neighbours.

.. list-table::
   :header-rows: 1

   * - Unit
     - Old drawing
     - Run r05
     - Run r07, all three units held
   * - Labeler
     - Above CCL
     - x 1265 to 2014, y 484 to 941
     - x 600 to 1453, y 779 to 1142
   * - Window logic
     - South-east corner
     - x 325 to 753, y 786 to 1172
     - x 1541 to 2133, y 94 to 627
   * - Update loop (``out_data``)
     - Column-record channel
     - x 786 to 1047, y 786 to 1089
     - x 113 to 1134, y 268 to 382
   * - Output formatter
     - East
     - x 1161 to 2091, y 1104 to 1444
     - x 1532 to 2119, y 888 to 1486

The column-record channel spans y 242 to 420 and the top of C2 and C3 is
at y 639. CCL spans x 757 to 1541 and y 673 to 737.

Runs
----

Three runs went through global routing (``make route-global`` on four
threads) with the netlist of commit 6513bd5, whose cell counts equal run
r05's. The first ran the flow unchanged. The other two put fences around
some units for global placement only, and dropped them before
legalization, so that repair and the later stages were free. A unit's
fence took its registers by name and every other cell that most of its
neighbours joined. The boxes were the column-record channel for the
update loop (``colrec_captured``, ``stage2_from_*``, ``out_*`` and
``written*``), the corner east of C1 up to the top of CCL for the window
logic (48 um clear of C1), and a band 460 um high above CCL, from 300 um
west of it to 100 um east, for the labeler. The fences were odb regions
with a group each. The third run came from a copy of the tree whose list
of held units left out the update loop. The fence script was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Free (``build/flow_free``)
     - All three held (``build/flow_regions``)
     - Labeler and window held (``build/flow_units``)
   * - Placement, setup WNS / TNS (ns), ideal clocks
     - +0.54 / 0.00
     - -0.05 / -0.11
     - +0.22 / 0.00
   * - Placement, trial route edges / tracks over the kept share
     - 4,520 / 10,634
     - 6,410 / 15,633
     - 3,679 / 7,946
   * - Placement, half-perimeter wire length (m)
     - 4.20
     - 5.67
     - 5.26
   * - Clock tree, setup WNS / TNS (ns)
     - +0.57 / 0.00
     - -0.29 / -4.00
     - +0.18 / 0.00
   * - Global route, first: setup WNS / TNS (ns)
     - -0.539 / -3.146
     - -3.030 / -108.195
     - -0.510 / -5.207
   * - Global route, first: edges / tracks over the kept share
     - 3,716 / 8,633
     - 5,678 / 13,244
     - 3,651 / 7,977
   * - Global route, last: setup WNS / TNS (ns)
     - +0.385 / 0.000 (round 1)
     - -1.619 / -36.791 (round 3)
     - -0.204 / -1.939 (round 3)
   * - Edges with more wires than free tracks
     - 0
     - 0
     - 7 (round 3)
   * - Result
     - Passes
     - Stops on setup
     - Stops on setup

Slack is ``func`` setup at the slow corner. The wire length includes the
scan chains, which are stitched by location and so also grow when the
units move. The flow stops at global routing on setup slack below
-0.05 ns.

.. code-block:: text

   build/flow_free/logs/7_1_grt.log
   Global route (first): 3716 gcell edges over the kept-back share, all with free tracks
   Global route (first): setup -0.539 ns, TNS -3.146 ns, hold 0.050 ns
   Global route (round 1): setup 0.385 ns, TNS 0.000 ns, hold 0.149 ns

   build/flow_regions/logs/7_1_grt.log
   Global route (first): 5678 gcell edges over the kept-back share, all with free tracks
   Global route (first): setup -3.030 ns, TNS -108.195 ns, hold 0.021 ns
   Global route (round 3): setup -1.619 ns, TNS -36.791 ns, hold 0.143 ns
   Error: route.tcl, 100 setup slack -1.619 ns on the global routes is below -0.050 ns

   build/flow_units/logs/7_1_grt.log
   Global route (round 3): setup -0.204 ns, TNS -1.939 ns, hold 0.149 ns
   Error: route.tcl, 100 setup slack -0.204 ns on the global routes is below -0.050 ns

Cause
-----

The column update is the one unit that works on both macro blocks in one
cycle. Each pair's update takes the leaving pixels selected from the
history capture flops in the north, multiplies their difference with the
entering pixels by their sum, and adds the result into the old record from
the column-record capture flops in the south. With the loop held in the
channel, that path spans the core from the history channel (y about 1950)
to the column-record channel (y about 330). The worst ends of both held
runs are ``out_data`` bits, at placement and in every round of repair on
the global routes:

.. code-block:: text

   build/flow_regions/5_place_timing.rpt
   Startpoint: u_core.u_col.hist_captured[81]$_DFF_PN0_
   Endpoint: u_core.u_col.out_data[107]$_DFFE_PN0P_
   u_core.u_col.out_data[107]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    7.89    7.94   -0.05 (VIOLATED)
   u_core.u_col.out_data[52]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)     7.89    7.92   -0.03 (VIOLATED)

The free placement puts the loop between the blocks, above C2 and C3, and
the window logic beside it, because the window logic takes the loop's 133-bit beat
(108 bits of record). The labeler takes only a 55-bit beat from the window
logic and sends 64-bit records to the output formatter, so it takes the
room around CCL's east end. Holding just the labeler above CCL, as the old
drawing shows it, took that room from the loop, which then fell into the
channel (``out_data`` at y 257 to 386 in ``build/flow_units``) and missed
setup in the same way. That run had the least overflow, but it left seven
edges with more wires than free tracks, where the free run left none.

Decision
--------

The plan now draws the arrangement that is built, and the flow keeps no
placement regions. The layout picture of run r05 (``runs/place.png``) and
the new drawing agree on the macros, and the unit positions above place
the logic as drawn. No macro gap was widened. The crowded spots of the
free run's global route are the gap between C2 and C3, where the records
pass between the channel and the loop, and the aligned gaps between H2,
H3, LOG0 and LOG1, and every edge there still has free tracks:

.. code-block:: text

   build/flow_free/reports/7_1_congestion.rpt
   comment: capacity:22 usage:34 congestion:12
   bbox = (1044.0000, 993.6000) - (1051.2000, 1000.8000) on Layer -

Not checked
-----------

Neither held run was routed in detail or signed off, since both stopped at
global routing. Each held arrangement was tried with one set of fence
boxes, and no run was repeated to measure the spread between runs. The
flow reports no routed wire length at global routing, so the table gives
the half-perimeter length. The front end was not held, and its place
along the west edge is taken from the free run and run r05. The
column-record channel is still 177 um wide, though it now holds only the
capture flops, and whether it could be narrowed was not tried.
