Lane rebuilt with the closing fixes (route-h)
=============================================

The lane was rebuilt by ``make gds-dse_lane views`` in the build folder of route-g, filled from
committed files of the closing branch, with 8 threads. Synthesis ran again, since its rule goes
by date, and gave the same netlist, so make took the floorplan, scan swap, macros and pins from
route-f's stages, whose digests still held, and ran again from the power stage, since the power stage changed with the class maps' straps (no lane macro is one of them, so
the lane's grid is route-f's). Against route-f:

- the scan inputs get their port buffer after the chains are stitched (5 inserted);
- the post-route repair runs the closing fixes (clock wire buffers, weak drivers, port buffers)
  and up to two rounds, each on the extracted wires of the round before;
- the views write each supply strap as one rectangle per M5 strap pitch (see top-ir-a).

Stages, slack in ps::

   stage   setup (SS)   hold (SS)   hold (FF)   cells    hold buffers
   cts        +1.7        +28.1        -2.5     37,394      1,473
   grt        +3.5        +24.7        +0.3     38,437      2,097
   route     -28.7         -4.6        -7.1     38,437      2,097
   repair 1  -40.4        +28.5       -16.2
   repair 2   +0.9        +28.2        +7.8     38,626      2,271

The repair's first round sized 4 clock buffers and 19 weak drivers, inserted 15 buffers for 32 slew
misses and 106 hold buffers, and met setup (+0.5 ps) and hold (+8.0 ps) by its own estimate. On
the extracted wires of its route (264 nets) setup read -40.4 ps and FF hold -16.2 ps. The second
round repaired on those wires and routed 152 nets again, and its extraction held: +0.9 ps and
+7.8 ps, no router marker, 2 slew misses in the flow's count. Each round's detailed route took
about 53 minutes.

One stamp was written by hand. The make that built the lane had read the Makefile before the
repair's stamp listed ``flow/extract.tcl``, so a later make found the stamp stale and started the
repair again. The repaired database had come from the committed files that the new stamp names, so
the repair was stopped, and the database's date was set after the stamp's.
