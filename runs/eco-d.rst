Lane ECO with the level's repair margins (eco-d)
================================================

``make eco`` ran again with four threads in route-i's build folder, after the ECO repair had been
given the level's slew and capacitance margins (commit bcc82a9). Make kept the cones, placement and
first route of eco-c, whose inputs had not changed, and ran again from the first resize. The
machine was shared with the top's run top-g, so the routes took longer than in eco-c.

Stages::

   resize   ss setup -528.8 ps and hold -31.0 ps before repair; 38 cells added, 66 resized,
            1,080 nets to route (105 s)
   reroute  1,080 nets, 0 markers, 3,008 s
   resize_second   ss setup -16.7 ps, ss hold 35.2 ps, ff hold 7.6 ps before repair; 7 cells
            added, 7 resized, 627 nets (87 s)
   repair   627 nets; 0 markers after six passes (1,508, 250, 197, 1, 1, 0), 3,155 s
   final    ss setup -3.0 ps (TNS -4.8 ps), ss hold +35.2 ps, ff hold +8.0 ps on the extracted
            wires; 39,694 cells (clock tree 953, hold 2,802, other buffers 3,361)

Kept instances, by ``tests/flow/kept_instances.py`` on the final database (run by hand with the
same arguments as ``make eco-kept``, since the next ECO run was already rebuilding the folder)::

   kept instances: 43323 of 43874 frozen instances keep master and place (98.74%, bar 97%)
   kept instances: 0 moved, 25 resized, 526 removed, 1060 added

Sign-off
--------

``make signoff-dse_lane_eco`` (4 jobs, 30 minutes) passed 27 checks, DRC, routing, LVS,
equivalence, gate simulation and mutants among them::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row dse_lane_eco:electrical: remove the row
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.002957 ns (at least 0), u_front.u_tokens.second_in[2]_reg/QN to u_front.u_tokens.allowance[31]_reg/D; 2 of 12955 endpoints miss, by 0.004758 ns in all
   SIGNOFF FAIL dse_lane_eco (not signed off): 27 passed; failed: slack, electrical; open: record

The slew pins are gone: the electrical check fails only on the pending row of eco-c's miss, which
is removed. The setup miss is on the guard's own cones. The ECO repair repaired setup to 0 ps on
estimated wires, and the route of its last 627 nets cost 3.0 ps. The ECO repair now keeps 5 ps of
setup (commit bf91083); at that margin only 10 endpoints of the routed ECO lane were below it at
SS, so few frozen paths are touched. Run eco-e is the ECO with it.
