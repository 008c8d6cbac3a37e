Cell counts
===========

Counts are those of the size check: synthesized logic cells, buffers and ties aside, the lane
counted four times. They come from ``flow/synth/cell_report.py`` in the CI run of commit d1a604e.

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
     - 31,922
     - 5,640
     - 89
     - 7.8%
   * - scan partition
     - 22,000
     - 4,290
     - 1,271
     - 4
     - 4.6%
   * - top, its own
     - 10,000
     - 10,965
     - 4,194
     - 70
     - 5.0%
   * - total
     - 120,000
     - 142,943
     -
     -
     -

``ROB_DEPTH`` is 4, the lowest accepted value, since the total is above 120,000 at every depth. At
the first synthesis the output half counted 10,457 logic cells at depth 4, 12,660 at 8 and 15,251 at
12, so depth 4 comes nearest.

The total is 22,943 cells (19%) over the plan. The lane's decoder half alone is about the size that
the plan gave the whole lane: the table builder, code-length decoder, wrapper stage with its CRC-32
and Adler-32 trailer checks and the 64-bit bit window come to about 21,500 cells, and the output half
adds about 10,500. The scan partition is far below its estimate, since its automata are mostly macros
and the state loop is a 16:1 select of 16-bit entries. Nothing was added or removed to move the total.

Placed counts after the clock tree and repair are not measured yet, since nothing has been through
the tree.
