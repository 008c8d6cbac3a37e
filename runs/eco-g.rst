Lane ECO with flavour swaps on the extracted wires (eco-g)
=========================================================

eco-f ended 18.0 ps short of setup at SS. Its second repair round had read the lane at -24.3 ps from
the reroute's SPEF, made 8 resizes and 11 pin swaps, and ended at +6.7 ps by its own count::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |       0 |       8 |        0 |      0 |    11 |    +0.0% |    6.659 |   -35759.7 |        0.0 |      0 | out_bytes\[30\]_reg/D

The repair reads every net from the SPEF, and a net that it changes loses its entry and is then timed
by wire load models, which give it almost no wire. Routed and extracted, the same database read
-18.0 ps. The worst path ran from ``u_front.u_tokens.produced[1]_reg`` through the frozen byte
comparator (an AOI22, two OA222, an OA22 and an OA21 of the RVT flavour) into the guard's new
cone and on to ``out_bytes[30]_reg``. The round had left those RVT cells as they were, since it
read the path as met.

Fix: the ECO's final stage (``flow/eco_extract.tcl``) now extracts in a session of its own, reads
the SPEF and runs the flavour swaps of ``flow/vt_swap.tcl`` on the worst setup paths, as the top's
closing steps do. A swap changes no placement or wire, so the SPEF stays valid, and a swap that
would take FF hold below the level's post-route margin is undone. Only the final stage and the
stages after it ran again, on eco-f's databases (``make eco``, four threads, 96 s for the stage)::

   threshold voltage pass 1: ss setup -4.6 ps, ff hold 8.1 ps, 11 cells faster in all
   threshold voltage pass 2: ss setup 7.6 ps, ff hold 8.1 ps, 14 cells faster in all
   threshold voltage pass 3: ss setup 10.3 ps, ff hold 8.1 ps, 16 cells faster in all
   threshold voltage: 16 cells one flavour faster, 0 swaps undone for hold

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - eco-f
     - eco-g
   * - SS setup
     - -18.0 ps (TNS -63.9 ps)
     - +10.3 ps
   * - SS hold
     - +33.9 ps
     - +33.9 ps
   * - FF hold
     - +8.1 ps
     - +8.1 ps
   * - frozen instances kept
     - 41,908 of 42,406 (98.83%)
     - 41,903 of 42,406 (98.81%)

The worst endpoint is now the body's limit register (``second_in[3]`` to ``body_limit[1]``,
+10.3 ps). The repair rounds themselves still time the nets that they change by wire load models.
Giving them placement estimates for those nets, as the top's closing rounds do, would change the
rounds' results and was not run here.

Sign-off
--------

``signoff run signoff/dse_lane_eco.toml -j 4 --record`` on eco-g's database (40 minutes, beside the
top's closing route) passes every check, and its figures replace eco-f's in ``runs/signoff.csv``::

   PASS  frozen       2 of 2 items passed, 184 s
   PASS  slack        36 of 36 items passed, 507 s
   PASS  drc          3 of 3 items passed, 2201 s
   PASS  mutants      2 of 2 items passed, 2356 s
   figures: ... power_mw=46.418 period_ns=1.25 setup_slack_ns=0.01034 hold_slack_ns=0.006966 timed_endpoints=26052 ...
   SIGNOFF PASS dse_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant check names survivor 24 of the table builder, one of the two lane survivors that the
verification notes already list. The pending row of eco-f's setup miss was removed.
