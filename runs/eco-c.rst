Lane ECO on route-i (eco-c)
===========================

The bomb-guard ECO was run by ``make eco-source eco`` with four threads in the build folder of
route-i, on the lane's repaired database from there, with the stages of commit 490bfcc. Against
eco-b the ECO repair's gate-driver step now comes from the shared closing fixes, and the frozen
lane has no slew pin left for it.

Stages::

   cones    968 gates copied, 526 swept, 1,015 cells added, 1,530 nets to route
   place    1,016 new cells, 44 new flops stitched, largest legalisation move 5.56 um
   route    1,539 nets; 0 markers after five passes (2,155, 583, 533, 44, 0), 2,913 s
   resize   ss setup -528.8 ps and hold -31.0 ps before repair (the new cones, routed but not
            repaired), 24 slew pins; 34 cells added, 66 resized, 1,031 nets to route (87 s)
   reroute  0 markers after five passes (2,048, 417, 367, 5, 0), 2,784 s
   resize_second   on the reroute's extraction: ss setup -16.7 ps, ss hold 35.2 ps, ff hold
            7.6 ps, 18 slew pins; 2 cells added, 8 resized, 214 nets (77 s)
   repair   214 nets; 0 markers after four passes (1,000, 225, 200, 0), 2,528 s
   final    ss setup +1.2 ps, ss hold +35.2 ps, ff hold +8.0 ps on the extracted wires;
            39,685 cells

Every route ended with no marker and none met ``DRT-1231``, so the ECO's routes ran once each. The
whole ECO took 2 h 20 min, against more than 5 h for eco-b on another machine.

``make eco-kept``::

   kept instances: 43323 of 43874 frozen instances keep master and place (98.74%, bar 97%)
   kept instances: 0 moved, 25 resized, 526 removed, 1051 added

Sign-off
--------

``make signoff-dse_lane_eco`` (4 jobs) passed 26 checks, among them frozen, LVS, equivalence,
routing, DRC, IR drop, gate simulation and mutants. Slack and clocks failed only on the pending
rows of eco-a's misses, which had nothing left under them, and those rows are now removed.
Electrical stays open::

   fail slew/func/SS: 5 pins over; worst eco_45377_/B 0.3201 ns (at most 0.32), eco_45375_/B 0.3201 ns (at most 0.32)
   fail slew/func/FF: 56 pins over; worst eco_45377_/B 0.3547 ns (at most 0.32)
   SIGNOFF FAIL dse_lane_eco (not signed off): 26 passed; failed: slack, clocks; open: electrical, record

The pins are on the guard's own cones. The ECO repair ran ``repair_design`` without the level's
20% slew margin, which the lane's own repair keeps, so it stopped at the limit by its own estimate.
The ECO repair now keeps the margins (commit bcc82a9); the ECO has not been run with it.
