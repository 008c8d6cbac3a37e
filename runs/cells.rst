Cell counts
===========

Counts are those of the size check: synthesized logic cells, buffers and ties aside, the lane
counted four times. They come from ``flow/synth/cell_report.py`` in the CI run of commit dd92f20. The first synthesis figures, of commit d1a604e, are given beside them.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized logic cells
     - Flops
     - Clock gates
     - SLVT share
   * - lane (each of four)
     - 22,000
     - 32,103 (31,922 at d1a604e)
     - 5,736
     - 89
     - 7.9%
   * - scan partition
     - 22,000
     - 4,290 (unchanged)
     - 1,271
     - 4
     - 4.6%
   * - top, its own
     - 10,000
     - 13,516 (10,965 at d1a604e)
     - 5,502
     - 78
     - 4.9%
   * - total
     - 120,000
     - 146,218 (142,943 at d1a604e)
     -
     -
     -

``ROB_DEPTH`` is 4, the lowest accepted value, since the total is above 120,000 at every depth. At
the first synthesis the output half counted 10,457 logic cells at depth 4, 12,660 at 8 and 15,251 at
12, so depth 4 comes nearest.

The total is 26,218 cells (22%) over the plan. Since the first synthesis the lane gained about 180
cells for gzip members and the byte counts per decoder step, and the top about 2,550 for the pacing
outputs, mostly the two further beats of buffer per lane at the dispatcher (1,300 flops). The lane's decoder half alone is about the size that
the plan gave the whole lane: the table builder, code-length decoder, wrapper stage with its CRC-32
and Adler-32 trailer checks and the 64-bit bit window come to about 21,500 cells, and the output half
adds about 10,500. The scan partition is far below its estimate, since its automata are mostly macros
and the state loop is a 16:1 select of 16-bit entries. Nothing was added or removed to move the total.

After the clock tree, global route and post-route repair, the stage reports count every instance
but taps and fill, buffers included. These are the netlists of the table above (RTL of bbfa70b):

.. list-table::
   :header-rows: 1

   * - Level
     - Run and stage
     - Synthesized logic cells
     - Placed cells
     - Clock buffers
     - Hold buffers
     - Other buffers
   * - lane (each of four)
     - route-d, post-route repair
     - 32,103
     - 40,490
     - 950
     - 4,414
     - 3,005
   * - scan partition
     - route-b, post-route repair
     - 4,290
     - 6,514
     - 204
     - 935
     - 1,065
   * - top, its own
     - top-a, detailed route
     - 13,516
     - 21,530
     - 1,690
     - 3,892
     - 2,427
   * - total
     -
     - 146,218
     - 190,004
     -
     -
     -

The placed total is 30% over the synthesized one. Hold buffers are the largest part of the growth at
every level. The earlier counts, from older netlists than the table above (run route-a), were:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Stage
     - Cells
     - Clock buffers
     - Hold buffers
   * - scan partition
     - 8b9a4b0
     - global route
     - 6,116
     - 205
     - 511
   * - lane
     - 7c182bd (31,431 logic cells)
     - global route
     - 39,957
     - 964
     - 4,477

The lane's hold buffers are about 11% of its cells, mostly on the history banks' inputs and on scan
paths into the reorder buffer's gated flops. Buffers added by ``repair_clock_nets`` are not named as
clock buffers, so the clock-buffer figures leave them out.
