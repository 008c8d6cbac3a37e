Scan partition with the partitions' new tree and grid (route-e)
===============================================================

The scan partition was rebuilt from its synthesis to GDS and views in the project's build folder by
``make`` from committed files (stages of commit ffdbcfd, views of fd750ec, and the scan partition's RTL
of bbfa70b, unchanged since), with four threads, and signed off in full with the same folder
(``make signoff-dse_scan``). Against route-b it has the partitions' changes of this round: M5
straps at 2.7 um, SRAM clock buffers beside the nearest register leaf, chains that keep each clock
gate's flops together, 20% slew and 10% capacitance margins, and 8 ps of hold after routing.

.. image:: dse_scan-route.png
   :width: 200

Stages, slack in ps::

   place   54%, ss setup 139.7, ss hold 8.0, ff hold 1.0 (ideal clock)
   cts     cells 6,362 (clock tree 204, hold 771), ss setup 134.0 before repair
   grt     cells 6,736 (hold 1,142), overflow 0, ff hold -5.7 before repair
   final   0 markers, ss setup 43.8, ss hold 19.0, ff hold 3.0
   repair  12 hold buffers, 24 nets routed again, 0 markers, ss setup 44.0, ff hold 8.1

Sign-off: ``SIGNOFF OPEN dse_scan (not signed off): 27 passed; open: ir, record``. drc, lvs,
routing, slack, clocks, electrical, bench, gatesim, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-b
     - route-e
   * - IR drop VDD, VSS
     - 0.78%, 0.80%
     - 0.513%, 0.510%
   * - worst setup (SS), hold (FF)
     - +130.1, +1.4 ps
     - +44.0, +5.7 ps
   * - hold buffers (flow's count)
     - 935
     - 1,154
   * - placed cells
     - 6,514
     - 6,748
   * - clock skew, mean arrival (SS)
     - 42.4, 261.3 ps
     - 40.6, 263.0 ps
   * - port skew (SS)
     - not read
     - 17.4 ps of 62.5
   * - power (test=workload, TT)
     - 62.0 mW
     - 62.0 mW

- The drop is still worst at a class map (``g_channel[2].u_automaton.u_byte0_map``, 3.59 mV at
  x 8.4 um, by the west edge). Twice the M5 straps took it from 0.80% to 0.51%; the remaining 2%
  over the limit stays open in the pending list.
- Setup fell from +130 to +44 ps on the path from the register block's commit target to the
  transition table's address pins: channel 0's transition tables have no register leaf within
  60 um, and their clock comes from a tap on the trunk 176 um away by the estimate, which reads
  307 ps where the tree stage measured 169 ps. The path still passes.
- Sign-off read FF hold 2.4 ps below the flow's figure (5.7 against 8.1 ps). Flat timing was not run
  on this partition yet.
