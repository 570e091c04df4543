Run r18: the labeler's read order above 16 runs, layout kept
============================================================

Run r18 signs off commit e1fdc81, which changes the labeler above
``MAX_RUNS`` = 16 only. The chip is built at 12 runs, so the layout of run
r17 stands, and this run shows that the same sources rebuild it and pass
the same checks.

Cause and fix
-------------

Above 16 runs the labeler's record read waited behind the queue writes of
a line's closed records, which come one a cycle for up to ``MAX_RUNS`` + 8
cycles after a swap. The output formatter, holding a record it had taken,
passed over readbacks and zone packets that became pending meanwhile,
against the interface specification (Order and arbitration). In commit
e1fdc81 the record read goes first, and the picked record waits a cycle in
the store stage. The wide case ``arbitration`` and the port order check of
the 32-run wide top (commits 7433f3b and 96ad212) fail on the old labeler
and pass on the new one.

.. list-table::
   :header-rows: 1

   * - Figure, at 32 runs
     - a9fdd7b
     - e1fdc81
   * - Longest wait from ``rec_take`` to ``rec_valid`` on the wide cases
     - 34 cycles
     - 3 cycles
   * - Closed labels of a line back after the swap, longest
     - 34 cycles
     - 36 cycles
   * - Wide case ``arbitration``
     - 13 arbitration misses (up to 476.5 ns against 357.4 ns)
     - passes (longest 238.2 ns)
   * - ``NO_LABEL_RUNS`` on ``alternate`` and ``turnover``
     - 0
     - 0

The cycle counts come from a scratch monitor on the wide top, which is not
part of the repository.

Chip netlist and layout
-----------------------

The change lies in the generate branch that only sizes above 16 build.
Synthesis of commit e1fdc81 writes a netlist byte-identical to run r17's
(SHA-256 ``3c7803e715b96a94``), and ``make unit-equiv`` proves the labeler
at 12 runs equal to its RTL at df3a82d.

Release run
-----------

``make backend gds views timing-fill`` and then ``make signoff`` ran in a
fresh clone of commit e1fdc81 with an empty build folder and an empty
``HOME`` (sign-off run ``clean14``). The layout took 19 minutes. The second
make call reran no stage, because no input's content had changed, ran the
sign-off command and the project's own checks in 98 minutes, and ended
with status 0.

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 2226 s
   PASS  drc          3 of 3 items passed, 4863 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN bwp_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: 14 passed, 0 failed

The final DEF (SHA-256 ``1383b5ede85988a2``) equals run r17's, and every
figure that the sign-off command prints on its figures line equals run
r17's (sign-off run ``clean13``), so the README's figures hold for this
commit. The mutant draw has run r17's six survivors (11, 14, 17, 19, 22
and 25), 24 of 30, so the 'tool:' row stays. ``lock`` passes on a clone
of commit b86ec9f beside the locked files (run ``lock18``, 3 of 3).

Not run
-------

``signoff run --release``, ``make views-check`` and ``make antenna-strict``
were not run again. The hand-off views of this build equal run r17's byte
for byte (Liberty at each corner, LEF, netlist, constraints, pin list and
spare map), bar the date line of the SPEF and the time stamps of the GDS's
records. KLayout's ``strmcmp`` finds the sealed GDS equal to run r17's
(exit 0, 14 seconds; the same tool against the seal ring alone exits 1
with missing layers).
