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

The top with the ECO lane (top-eco-a)
-------------------------------------

``make signoff-dse_top_eco`` (8 jobs, 32 minutes) on top-g's database with the ECO lane's views and
GDS in the four lane places::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing, lvs, ir, power, gatesim, mutants, levels
   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   FAIL  electrical   7 of 13 items passed (u_egress.g_channel[2].u_channel.rst_n_reg/D, 390.0 ps at SS)
   FAIL  drc          3 of 4 items passed (M4.W.3, 564 markers, as in top-g)
   FAIL  goals        bench_bytes_per_cycle 7.905 (at least 8)
   SIGNOFF FAIL dse_top_eco (not signed off): 26 passed; failed: frozen, drc, electrical, goals, record

Timing with the ECO lane's views equals top-g's (setup +10.4 ps, hold +0.04 ps). The electrical and
DRC misses are top-g's own. The frozen check cannot run: ``signoff/dse_top_eco.toml`` names
``build/dse_top/repair.odb`` both as the frozen start and as the ECO top's own database, since the
ECO top keeps the top's database and changes only the lanes' views; the ECO top needs a database
of its own (a copy written by its GDS step) for the check to compare.
