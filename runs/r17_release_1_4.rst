Release 1.4: the reset tree planner and receivers at the pixel pads
===================================================================

Run r17 builds release 1.4 again, with the sources of run r16 and two
changes to the layout flow that mend the three own checks that failed on
run r16: the reset tree planner (commit 444e6d6) and a buffer beside each
pixel input pad (commits 64d3b83 and 45e144d). The RTL, the constraints
and the sign-off configurations are those of run r16. The release run is
``make signoff`` from a fresh clone of commit 173b228 with an empty build
folder and an empty ``HOME`` (sign-off run ``clean13``).

The change
----------

* Reset tree planner (commit 444e6d6): a chain that must pass a macro is
  planned round an end of it whose own upright leg is clear. In run r16
  the chain to ``core_reset_4_3`` went round the west end of
  ``u_log_ram0``, whose leg crossed ``u_hist_ram2``, and the router took
  ``core_reset_net_repeater_7`` round that memory (1,161 um).
* Pixel input receivers (commits 64d3b83 and 45e144d): each
  ``pix_data``, ``pix_lval`` and ``pix_tag`` pad drives one buffer
  (``pixel_receiver_*``) in the free row site nearest its pin, 37 to 38 um
  away, on a net that repair leaves alone; the buffer drives the way to
  the capture flop, and the hold buffers of the input paths go behind it.
  In run r16 the first cell behind each of these pads was mostly the first
  hold buffer of its input path, placed among the others beside the
  capture flop, and the pads drove 34 to 593 um of routed wire each; in
  trial ``rx2`` they drive 27 to 33 um. The pads' power counts the wire
  that they drive. The power split counts the receivers in the front end.
* The routing script reads a stage's extraction with fill through one
  procedure in both steps that use it (commit 4941132); the steps run as
  before.

Trials
------

Two builds of the sources in the working folder ran before the release
run, at four layout threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Sources
     - Result
   * - ``tr_fix``
     - Release 1.4's sources with the planner change, three layout threads
     - Longest upper reset net 309 um, reset report and crosstalk estimate pass; sign-off setup +0.242 ns, hold +0.091 ns, pads 4.6025 mW (still over 4.596)
   * - ``rx1``
     - Commit 64d3b83 (receivers)
     - Reset report and crosstalk estimate pass; sign-off ``power`` could not run: the receivers' nets took their cells' names, and the gate-level simulation refused a netlist that declares a wire and a cell of one name
   * - ``rx2``
     - Commit 45e144d (the nets renamed); sign-off run ``fig17`` recorded ``runs/signoff.csv``
     - Setup +0.265 ns at slow, hold +0.137 ns at fast; 99.111 mW, pads 4.587 mW; reset report and crosstalk estimate pass (longest upper net 256 um on the pixel tree, 442 um on the core tree)

The placement is the same in ``rx1`` and ``rx2`` (the same global route
figures and the same final slack), since only a net's name changed.

Release run
-----------

``make signoff`` on commit 173b228 took 134 minutes and ended with
status 0:

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 2872 s
   PASS  drc          3 of 3 items passed, 5687 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN bwp_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: 14 passed, 0 failed

Its final DEF (SHA-256 ``1383b5ede85988a2``) equals that of trial
``rx2``, which recorded ``runs/signoff.csv``. The GDS of the two builds
differs only in the time stamps of its library and cell records (the
records compared with those set aside are equal).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r16)
     - Release 1.4 (r17)
   * - Setup at slow, ``func`` (sign-off)
     - +0.140 ns
     - +0.265 ns (``scan_in[1]`` to a labeler scan pin)
   * - Setup at slow with fill (flow's reports)
     - +0.065 ns
     - +0.153 ns
   * - Hold at fast (sign-off)
     - +0.138 ns
     - +0.137 ns
   * - Workload power, standard cells, at typical
     - 98.899 mW, 44.563 mW
     - 99.111 mW, 44.790 mW
   * - Memories, pads
     - 49.734 mW, 4.602 mW (bound 4.596)
     - 49.735 mW (bound 49.735), 4.587 mW
   * - Idle standard cells
     - 1.716 mW (3.85%)
     - 1.924 mW (4.30%)
   * - Placed cells without fill, utilization
     - 62,603, 53.07%
     - 62,998, 53.25%
   * - Wire (sign-off)
     - 6.62 m
     - 6.76 m
   * - Core reset tree
     - 1,556 buffers, 20 deep, edge 3.272 ns
     - 1,542 buffers, 20 deep, edge 2.967 ns
   * - Longest upper reset net
     - 1,161 um (bound 450)
     - 442 um (core), 256 um (pixel)
   * - Static drop, ``VDD`` and ``VSS``
     - 0.790%, 0.593%
     - 0.812%, 0.610%

Against run r16 the workload takes 0.212 mW more. By the power split
(``runs/power_r17.rst`` against ``runs/power_r16.rst``) the clock tree
rose by 0.287 mW and the cells beside the column-record and history
memories by about 0.3 mW, while the column unit fell by 0.431 mW; the new
placement moved them, and the receivers are within the front end's
figure, which fell by 0.036 mW. The pixel clock pad, which the receivers
leave to the clock tree, now drives 234 um to the pixel clock mux against
113 um in run r16; the pads' figure still fell by 15 uW. The memories'
own power reads 49.7345 mW (run r16: 49.734 mW to the microwatt), half a
microwatt under its bound of 49.735 mW; the sign-off power check sets the
memories' activity from the same workload run as in run r16.

The mutant draw has the survivors of run r16 (11, 14, 17, 19, 22 and 25),
24 of 30, control 20 of 20 with the extra benches and 19 of 20 by the
locked benches alone; ``make mutant-proofs`` in the own checks decided
all 17 jobs as expected. Sign-off's ``rtl`` check passed with 216 of
31,291 compare points resting on 20,000 random cycles, which its note
states. DRC ran the kit's 863 rules and density with 0 violations (943
markers where the bond pads meet their I/O cells fall inside black boxes
and are not counted), and LVS compared 247,117 instances.

``signoff run --release`` on the same build (``release17``, 49 minutes
beside the make target's sign-off run) ends with SIGNOFF FAIL on the
mutant bar alone, 28 passed. ``signoff run --only lock`` on a clone of
173b228 beside the locked files (``lock17``) passes 3 of 3. ``make check``
in the release clone passes 12 of 12. ``make antenna-strict`` on the GDS
of trial ``rx2`` (the same shapes) found 0 markers in 57 minutes.
``make views-check`` on the release build passes: the placer reads the
LEF and the netlist, and 30 timing figures of the views agree with
sign-off run ``clean13``.

After the run
-------------

Commit 12c3f4a, after the run, lets the receiver code take a pin's centre
from the placement script's ``location`` procedure instead of a copy of
it. ``make place`` with it writes a placed DEF and netlist byte-identical
to this run's (``5_place.def`` SHA-256 ``67179ba8c5cd513c``).
