Lane routed with its first-level tables apart (route-d)
=======================================================

Run route-c left one M4 spacing marker between the two stacked first-level tables, at the upper
table's lowest output pin. The macro stage now keeps the tables two keep-outs apart (``u_first_low``
at y 54.288 um in place of 58.272). The lane was built again from its macro stage in a build of its
own, with the RTL of bbfa70b and eight threads (``make BUILD=... dse_lane_THREADS=8 gds-dse_lane``).

Stages
------

From the stage logs, slack in ps::

   place   52%, ss setup 6.3, ss hold 9.2, ff hold -9.1 (ideal clock)
   cts     cells 39,744 (clock tree 950, hold 3,919), ss setup 9.2, ff hold 6.2
   grt     cells 40,466 (hold 4,401), overflow 0, ss setup 3.1, ff hold -21.8
   final   drc violations 0, ss setup -13.4 (TNS -61.2), ff hold -8.3 (TNS -24.0)

The detailed router went 15,879, 2,397, 1,712, 45, 5, 5 and 0 markers in 100 minutes, with a peak
of 20.9 GB. The tables' marker is gone, and the placement and tree figures equal those of route-c up
to the placement, as expected for a change that moved one macro by 4 um.

Post-route repair
-----------------

The repair stage found the same kind of misses as in route-c and fixed them in the resizer (11
buffers on 25 slew misses, 3 Vt swaps, 13 hold buffers) and routed 73 nets again. Its detailed
route then stopped in the first pass::

   [ERROR DRT-1231] Pin u_front.u_lengths.lengths\[50\]_reg/SE does not have access point

Two changes to the stage were tried, one run each, and neither helped. Routing again the nets of
every cell that abuts a moved or new one (201 nets) stopped at the same pin, and so did legalising
the new cells with the one-site padding of the earlier stages as well (169 nets). Both were taken
out again, so ``flow/repair.tcl`` is as in route-c. The pin belongs to a flop that the repair did not
touch, on the scan enable tree, which ``repair_design`` rebuffers.

Repair after DRT-1231
---------------------

The router's trouble was the pin, not the repaired nets. The repair stage now catches the error,
reads the pin from the router's message, takes the wires off every net with a pin within 2 um of
that cell (the guides stay) and starts the detailed route again in the same session. On route-d's
routed database (``make BUILD=... dse_lane_THREADS=6 repair-dse_lane``, RTL of bbfa70b)::

   ss before repair: setup -13.4 ps, hold 18.6 ps
   ff before repair: setup 217.1 ps, hold -8.3 ps
   [INFO RSZ-0038] Inserted 11 buffers in 25 nets.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 13 hold buffers.
   post-route repair: 73 nets routed again
   [ERROR DRT-1231] Pin u_front.u_lengths.lengths\[50\]_reg/SE does not have access point
   post-route repair: no access point at u_front.u_lengths.lengths\[50\]_reg/SE, 166 nets near it routed again
   drc violations 0
   cells 40490 (clock tree 950, hold 4414, other buffers 3005), taps 4703, fill 505327
   ss  setup  worst slack       0.3 ps
   ff  hold   worst slack       2.1 ps

The second route went 1,212, 533 and on to 0 markers. The stage took 107 minutes on six threads,
with a peak of 21 GB, most of it in the second route's first pass, which covers the whole block.
The lane's GDS, views (one corner a session) and sign-off were then made from this database, and
it replaces route-c as the lane that the top uses.

Not done
--------

- Why the pin lost its access. The flop was not moved, and its neighbours' wires were the only
  change that the second route removed.
