First synthesis
===============

The whole chip was synthesized at the slow corner with ``MAX_RUNS`` at the
planned 16, on the RTL committed as 1739e3c while the output formatter's
divider was still being finished. Clock-gate inference was on.

.. code-block:: text

   synth: 44179 cells, 42652 logic cells without buffers and ties, 1435 buffers, 78 pads, 12 macros
   synth: 9085 flops, 8536 behind a clock gate (94.0%), 1300 clock gates

The plan estimated 31,000 cells. The labeler takes about 500 cells for each
tracked run (12,505, 14,547, 17,168 and 21,372 cells at 12, 16, 21 and 32
runs, from trial synthesis of the core alone). The column update and the
window take about 17,000 cells between them, mostly the squarers, the
window sums and the poor-formation products, and the formatter about
11,000, mostly the zone registers, the poor counters and their copies and
the pipelined divider. No setting of ``MAX_RUNS`` reaches 31,000, so the
lowest the plan allows, 12, comes nearest. The cell count stays well inside
the sign-off size bar of 1.5 times the specification's 62,000.

The worst path before buffering was -2.54 ns in the formatter's divider,
through nets with 37 and 32 loads. The formatter was pipelined further
before the next run.
