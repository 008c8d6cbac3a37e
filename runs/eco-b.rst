Lane ECO on route-h (eco-b)
===========================

The bomb-guard ECO was started by ``make eco-source eco`` in the project's build folder, with four
threads, on the frozen lane's repaired database of run route-h, with the stages of commit e820e74.
Its resize stage ran first with the ECO repair of 4d689c5 and then with that of e4ebfd0. The run was
stopped in its third route (the repair stage), so it has no sign-off yet.

Stages::

   cones, scan, place   as in eco-a; 44 new flops stitched, largest legalisation move 5.00 um,
                        1,540 nets to route
   route                9,558 s; DRT-1231 at u_back.u_regs.header_cycles[15]_reg/D in the third
                        pass, 96 nets near it routed again; the restarted route stayed at 477 markers
                        from its fourth pass to its last (310 metal spacing, 92 end-of-line
                        keep-out, 50 shorts, spread over the lane)
   resize               first attempt stopped at its placement check (DPL-0033, below)
   resize, again        9 gate-driven nets buffered, ss setup -516.5 ps and hold -33.1 ps before
                        repair, 33 cells added, 73 resized, 907 nets to route again (194 s)
   reroute              907 nets; 0 markers after six passes (2,216, 378, 307, 9, 1, 0), 4,541 s
   resize_second        on the second route's extraction: ss setup -21.5 ps, ss hold 32.5 ps,
                        ff hold 7.3 ps, 58 slew pins; 3 cells added, 8 resized, 556 nets (123 s)
   repair               the third route; stopped in its second pass

The route stage passes on with markers, since the two later routes take the whole lane again, and
the second route ended with none. In eco-a the route stage ended with none.

The resize stage's first attempt stopped at ``check_placement``::

   [WARNING DPL-0005] Overlap check failed (1).
    _36777_ (INVx8_ASAP7_75t_L) overlaps _35101_ (OR3x1_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The closing fixes had sized ``_36777_`` up before the stage recorded the cells, so the inverter
counted as unchanged and stayed locked. The record is now taken before the closing fixes.

The new gate-driver step (a buffer beside a logic gate that drives a data pin past the slew limit)
found the frozen lane's two slew pins of route-h and an OA21x2 at 309.4 ps, and also six nets of
the ECO's own cones, unrouted until the route stage, whose gates drive 19 to 72 loads at up to
1,010.7 ps. The resizer repairs those after it in any case.
