Release 1.3 rebuilt: the reset trees judged by their release-edge budget
=======================================================================

Run r14 left release 1.3 with one own check failed: ``own-reset-tree``
found the core reset tree 22 buffers deep against its bound of 20. Commit
f2475f5 derives that bound again from the budget that it stood for and
has the reset report judge the release edge against the budget itself.
Run r15 is ``make signoff`` from a fresh clone of f2475f5 with an empty
build folder (sign-off run ``clean10``), ``signoff run --release`` on the
same build (``release15``), and ``make views-check``, ``make
reset-glitch`` and ``make antenna-strict`` on that build, one after
another once the make target had ended.

The change
----------

The depth bound stands for the release edge's budget. The ``shift`` mode
times ``rst_n`` to every flop in 8.5 ns; in run r12 that left 4.033 ns of
slack at slow with a latest release edge of 2.627 ns after the reset mux,
so the edge may reach 6.66 ns, or 5.66 ns with 1 ns kept back. Recovery
in ``func`` leaves more room (+4.016 ns at an edge of 3.434 ns in run
r14), so the shift bound binds.

Until run r14 the bound was 20: the repeated core tree of trial ``t5`` of
run r13 had 17 buffers, a latest edge of 2.964 ns and a slowest stage of
0.498 ns, and three more such stages reach 4.46 ns. Five more reach
5.454 ns and a sixth 5.952 ns, so the budget allows 22; nothing in the
budget gave the choice of three. Commit f2475f5 sets the bound to 22 and
adds ``reset_release_budget_ns`` (5.66 ns), which the reset report holds
each tree's latest release edge to at each corner it runs at. The change
came after run r14 measured 22 buffers, and it is a change of the
project's own bound, not of a target of the specification. Nothing that
builds the layout reads either figure, and the rebuilt final DEF is run
r14's (SHA-256 ``513d1b11fb76315c``).

The report passed on run r14's layout with the new figures and failed,
as it must, with the budget set to 3.0 ns in a scratch copy of the
configuration:

.. code-block:: text

   reset trees: passed, at most 22 buffers deep, release edges within 5.66 ns, 8 loads a net, no foreign buffer, upper nets within 450 um, repeaters of at least sg13g2_buf_8, no negative recovery or removal slack
   reset trees: FAIL the core tree's latest release edge 3.434 ns is over the budget of 3.00 ns

Release run
-----------

``make signoff`` took 112 minutes and ended with status 0:

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 2453 s
   PASS  drc          3 of 3 items passed, 4885 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN bwp_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: 14 passed, 0 failed

Every figure of ``clean10``'s report equals ``clean9``'s but the
simulator's run time, so the power, timing, IR, DRC, LVS and coverage
figures of the run r14 record stand for this build. The reset report,
now run at both corners since the slow one passes:

.. code-block:: text

   slow: core tree ... 8278 sinks, 1428 buffers, depth 22; release edge max 3.434 ns; recovery 4.016 ns; removal 1.534 ns
   slow: pixel tree ... 506 sinks, 88 buffers, depth 9; release edge max 1.521 ns; recovery 7.194 ns; removal 1.559 ns
   fast: core tree ... release edge max 1.422 ns; recovery 6.513 ns; removal 0.573 ns
   fast: pixel tree ... release edge max 0.624 ns; recovery 8.710 ns; removal 0.563 ns
   reset trees: passed, at most 22 buffers deep, release edges within 5.66 ns, ...

(Lines shortened from the report.) Removal at fast is +0.573 ns against
release 1.2's +0.422 ns. The run r14 record gave +1.534 ns in that row,
which is the slow corner's figure: its make target stopped on the slow
report before the fast one ran.

``signoff run --release`` on the same build (``release15``, 37 minutes
beside the make target's sign-off run) ends with SIGNOFF FAIL on the
mutant bar alone, 28 passed, every figure equal to ``release14``'s but a
run time. ``signoff run --only lock`` on a clone of f2475f5 beside the
locked files (``lock15``) passes 3 of 3.

Mutants, tried again
--------------------

The sign-off command's mutant check ran again on release 1.3's RTL
(``mut8``, 150 s): 24 of 30, with the same six survivors, 1 set aside,
and control 20 of 20 with the extra bench. The four survivors that the
command would set aside or prove are the same, and their proof logs are
empty: each proof runs under ``prlimit --cpu=20`` and ends there. The
'tool:' row stays.

Other checks on the release build
---------------------------------

``make views-check`` read the views of this build back: the placer read
the LEF and the netlist, and 30 timing figures agree with ``clean10``,
the same lines as on run r14's build (``clean9``), where it also passed.

``make reset-glitch`` on the longest upper reset net and on the root net:

.. code-block:: text

   core_reset_net_repeater_38 fast   high  core_reset_repeater_37 sg13g2_buf_8      0.031    2.3%      0.000    0.0% pass
   core_reset_net_5_0       fast   high  core_reset_repeater_14 sg13g2_buf_8      0.002    0.1%      0.000    0.0% pass
   reset glitch: passed, 2 nets at slow and fast

The stricter antenna deck (``make antenna-strict``) on this build's final
GDS, the file that ``clean10`` checked, found no marker in 35 minutes
(``total 0``); in run r14 it had run on trial ``t5``'s GDS.

Not run or not met
------------------

- The mutant bar stays open under its 'tool:' row: 24 of 30 caught.
- Timing after fill rests on ``own-fill-timing``.
- No trial ran: the layout is run r14's.
