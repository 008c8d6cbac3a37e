Lane ECO on route-k (eco-f)
===========================

``make eco-source`` and ``make eco`` ran with four threads on route-k's repaired lane, with the ECO
stages of eco-e unchanged, beside the top's run top-j and, for part of the time, two CI runs.

Stages::

   cones    977 cells added, 1,479 nets to route again (39 s)
   scan     44 flops swapped and stitched into the chains
   place    978 new cells, largest legalisation move 5.02 um, 78 more nets (6 s)
   route    0 markers after six passes (2,472, 681, 602, 47, 4, 0), 2,789 s
   resize   ss setup -473.5 ps, ff hold -7.1 ps before repair; 26 cells added, 101 resized,
            1,035 nets to route (87 s)
   reroute  1,035 nets; 0 markers, 3,321 s
   resize_second   ss setup -24.3 ps, ss hold 32.8 ps, ff hold 8.1 ps before repair; 2 cells
            added, 10 resized, 534 nets (97 s)
   repair   534 nets; 0 markers after five passes (1,386, 261, 238, 12, 0), 3,381 s
   final    ss setup -18.0 ps (total -63.9 ps), ss hold +33.9 ps, ff hold +8.1 ps on the
            extracted wires

Kept instances (``make eco-kept``)::

   kept instances: 41908 of 42406 frozen instances keep master and place (98.83%, bar 97%)
   kept instances: 0 moved, 34 resized, 464 removed, 1005 added

Setup misses by 18.0 ps at SS on seven endpoints, all in the guard's logic. The worst run from the
token stage's count of produced bytes through the guard's new cone to the output byte counter
(``u_front.u_tokens.produced[1]_reg/QN`` to ``out_bytes[30]_reg/D``, -18.0 ps, and bits 29 and 28)
and from ``second_kind[0]`` to the body's limit (``u_front.u_tokens.body_limit[1]_reg/D``,
-8.6 ps). The path crosses a chain of eleven OR and OA gates that the cone copy built, most of
them SLVT already. In eco-e, on route-i, the second round ended at +1.5 ps. The second resize here
started 24.3 ps short and ended 18.0 ps short on the extracted wires. We have not found why the
repair stopped there.

Sign-off
--------

``signoff run signoff/dse_lane_eco.toml -j 6 --record`` (24 minutes) fails on setup alone, with the
frozen check, electrical, clocks, DRC, LVS, equivalence, bench, gate simulation, coverage and
mutants passing::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.018017 ns (at least 0), u_front.u_tokens.produced[1]_reg/QN to out_bytes[30]_reg/D; 7 of 12957 endpoints miss, by 0.06386 ns in all
   PASS  frozen       2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dse_lane_eco (not signed off): 28 passed; failed: slack

The recorded figures are those of this database. The miss is listed in ``signoff/pending``. The
ECO lane is therefore not signed off on route-k, and the next fix (a third repair round, or a
restructured cone for the produced-byte count) is the next work.
