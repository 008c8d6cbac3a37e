The top's IR drop at the partitions' supply pins (top-ir-a)
===========================================================

Run top-c read VDD 2.526% and VSS 3.010% against the top's 2.5%, with both worst nodes on a lane.
This run finds the cause in how the drop analysis loads a partition, and measures the fix on the
same routed database. Only the ``ir`` check was run (``signoff run signoff/dse_top.toml --only ir
-j 4``), in two scratch folders, on top-c's routed database before its post-route repair, read back
through its DEF with the tech, cell and macro LEFs and the partitions' views. The baseline read the
views of route-f and route-e as they are, the trial the same views with the supply pins divided.

Cause
-----

Both worst nodes lie on a lane's middle column: x 140.061 um is the middle of u_lane2's width, and
x 408.189 um of u_lane1's. The current report shows why. Every one of u_lane2's 27 VSS
straps on M6 has a node at x 140.061 um that sends about 1.1 mA each way along the strap::

   M6,138.0800,83.5830,M6,140.0610,83.5830,1.024e-03
   M6,140.0610,83.5830,M6,143.4800,83.5830,1.120e-03

So the solver draws the whole of a partition's current, 66 mA for a lane, from the middle of each
of its supply pin rectangles, which are straps across the full width. The same holds for a macro's
M4 rails (see scan-ir-a). The top's M7 straps next to that column then carry all of it: the V6
vias between the top's M7 and the lanes' M6 pins carry up to 3.92 mA on the lane's middle column
and a median of 0.007 mA elsewhere, and the M8 to M9 vias of the bump column next to it 70.9 mA. The
lane draws its current along the whole strap, through an M5 strap every 2.7 um, so the lumped load
is not the lane's.

Fix
---

``flow/abstract.tcl`` writes each supply strap of a partition's LEF as one rectangle per M5 strap
pitch (4,982 rectangles on the lane, 3,300 on the scan partition). The metal is the same, and the
top's power stage, run with such views from the floorplan, placed the same number of vias between
M6 and M7 (7,123 on VSS, 6,936 on VDD). The solver then draws the current from the middle of each
rectangle, spread over the strap as the lane draws it.

.. list-table::
   :header-rows: 1

   * - Views
     - VDD drop
     - VSS drop
     - Busiest V6 via
     - Busiest bump column (V8)
   * - route-f and route-e as written
     - 2.526% (17.7 mV at u_lane1)
     - 3.0099% (21.1 mV at u_lane2)
     - 3.92 mA
     - 70.9 mA
   * - supply straps divided at 2.7 um
     - 0.67% (4.69 mV at an east clock buffer)
     - 0.59% (4.14 mV at a central-channel clock buffer)
     - 1.13 mA
     - 36.2 mA

The baseline repeats top-c's figures exactly, so reading the database back through DEF changed
nothing. With the divided views the worst nodes are top cells in the channels, and the summed drops
of the supply paths come to about 0.67% plus the partition's own.

Not run
-------

The top has not been built from its floorplan on views written this way: the trial changed only the
views under an existing routed database. The partitions are being rebuilt with the change, and the
top's next build and sign-off will give the figure that counts.
