Lane ECO with 5 ps of setup in hand (eco-e)
===========================================

``make eco`` ran again with four threads in route-i's build folder after the ECO repair was given
5 ps of setup margin (commit bf91083). Make kept the cones, placement and first route of eco-c and
ran again from the first resize. A second make started by mistake against the same folder during
the first reroute was stopped at once, and ``make eco`` was started again; it ran again from the
first resize. The top's run top-g shared the machine.

Stages::

   resize   ss setup -528.8 ps and hold -31.0 ps before repair; 38 cells added, 70 resized,
            1,088 nets to route (101 s)
   reroute  1,088 nets; 0 markers after five passes (2,095, 441, 382, 16, 0), 2,770 s
   resize_second   ss setup -19.8 ps, ss hold 35.2 ps, ff hold 7.8 ps before repair; 9 cells
            added, 22 resized, 663 nets (75 s)
   repair   663 nets; 0 markers after seven passes (1,564, 243, 215, 3, 1, 1, 0), 2,782 s
   final    ss setup +1.5 ps, ss hold +35.2 ps, ff hold +7.6 ps on the extracted wires

Kept instances (the same script as ``make eco-kept``, run before sign-off)::

   kept instances: 43312 of 43874 frozen instances keep master and place (98.72%, bar 97%)
   kept instances: 0 moved, 36 resized, 526 removed, 1062 added

Against eco-d the margin resized 11 more frozen cells (36 against 25).

Sign-off
--------

The pending rows of the ECO lane were removed first, and ``signoff run signoff/dse_lane_eco.toml
-j 4 -D build=build --out build/dse_lane_eco/signoff --record`` run (about half an hour). Every
check passes, and the figures are recorded in ``runs/signoff.csv``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  frozen       2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.001523 hold_slack_ns=0.007622 ...
   SIGNOFF PASS dse_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +1.5 ps at SS and hold +7.6 ps at FF, the frozen lane's own figures (route-i: +1.4 ps and
+7.6 ps) within 0.1 ps. The top with the ECO lane's views (``make signoff-dse_top_eco``) and flat
timing with the ECO lane were not run.
