Runs
====

One row per run that reached a stage. Slack is at SS for setup and at SS and FF for hold, with
ideal clocks and wires estimated from placement. Nothing has been routed yet, so overflow and DRC
count are not measured. Area is the standard-cell area that OpenROAD reports, with taps.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Level
     - Stage
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
   * - lane-a
     - 522172c, ``ROB_DEPTH`` 8, placement without timing repair
     - lane
     - global and detailed placement
     - 61%
     - -491
     - about -300,000
     - not read
     - not routed
     - not routed
   * - place-b
     - ca61e07, ``ROB_DEPTH`` 4, placement without timing repair
     - lane
     - placement
     - 60%
     - -187.18
     - -118,087.52
     - not read
     - not routed
     - not routed
   * - place-b
     - ca61e07
     - scan partition
     - placement
     - 43%
     - +225.99
     - 0
     - not read
     - not routed
     - not routed
   * - place-c
     - flow of a574b9d; lane decoder half while its pipelining was in progress (between 0d05fc9 and 1b5bf0e); repair at SS and FF in placement
     - lane
     - placement
     - 51%
     - +2.5
     - 0
     - -9.3 (FF)
     - not routed
     - not routed
   * - place-c
     - same
     - scan partition
     - placement
     - 54%
     - +105.7
     - 0
     - -2.2 (FF)
     - not routed
     - not routed
   * - place-c
     - same, partitions as abstracts
     - top
     - placement
     - 85% (partitions counted as macros)
     - -0.4
     - -0.8
     - +8.6 (FF)
     - not routed
     - not routed
CI_ROWS

Records: ``lane-a`` and ``place-b`` in ``place-b.rst``, ``place-c`` in ``place-c.rst``. Cell
counts are in ``cells.rst``.
