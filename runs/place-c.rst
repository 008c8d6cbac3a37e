Placement with repair and resized partitions (place-c)
=======================================================

After place-b the lane was 60% utilized and the scan partition 43%. The outlines were derived again
from the placed cell areas and the top's 2:1 shape (partition budget notes, section "Outlines"):
the lane became 256.128 x 143.376 um and the scan partition 85.2 x 298.752 um. The placement stage
now repairs slew, capacitance and fanout and then setup at SS and FF, and reports both corners.
The scan chains are stitched by location after placement.

Lane, from its placement log::

   scan stitch: scan_in[0]     clk    1118 flops to scan_out[0]
   Design area 18448 um^2 51% utilization.
   ss  setup  worst slack       2.5 ps   total negative slack         0.0 ps
   ss  hold   worst slack      10.5 ps   total negative slack         0.0 ps
   ff  hold   worst slack      -9.3 ps   total negative slack      -175.1 ps

Top, with the partitions as abstracts::

   Design area 175025 um^2 85% utilization.
   ss  setup  worst slack       3.0 ps   total negative slack         0.0 ps
   ff  hold   worst slack       7.8 ps   total negative slack         0.0 ps

A later top run of the same flow read -0.4 ps of setup slack (TNS -0.8 ps) on the register-window
answers, which the top merges from five partitions by OR before the bridge's answer register. Their
budget outside the partitions went from 750 to 900 ps (d1a604e's parent), so the partitions must
drive the answers within 310 ps of their registers.

Before and after, lane:

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - SS setup WNS (ps)
     - TNS (ps)
   * - place-b
     - 60%
     - -187.18
     - -118,087.52
   * - place-c
     - 51%
     - +2.5
     - 0

Hold is not repaired before the clock tree, so the FF hold misses at placement are expected and
were not worked on. Nothing was routed.
