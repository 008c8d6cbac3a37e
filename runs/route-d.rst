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

Not done
--------

- The repaired database, GDS, views and a sign-off run of route-d. The lane's sign-off figures stay
  those of route-c, and so does the top's view of the lane.
- A next attempt would route again every net with a pin within a few microns of that flop, or keep
  the scan enable tree out of the repair.
