Lane ECO on route-l (eco-h)
===========================

eco-h is the bomb-guard ECO made by ``make eco`` (four threads) on route-l's repaired lane, the lane
with the mended distance-set check. The ECO's scripts and patches are those of eco-g. The patch
applies to the mended RTL unchanged, and the ECO netlist has 32,373 synthesized logic cells and
5,780 flops. Stages::

   eco cones: 4247 sinks kept by proof, 8655 by structure
   eco cones: 198 sinks changed, 88 sinks of 44 new cells, 0 cells removed
   ss before repair: setup -537.7 ps, hold -52.0 ps          (resize, on the first route)
   eco repair: 98 cells added, 0 removed, 83 resized, 1128 nets to route again
   ss before repair: setup -15.2 ps, hold 33.9 ps            (resize_second, on the reroute)
   eco repair: 1 cells added, 0 removed, 4 resized, 281 nets to route again
   threshold voltage pass 1: ss setup 11.7 ps, ff hold 8.1 ps, 50 cells faster in all
   cells 39763 (clock tree 960, hold 2463, other buffers 3651), taps 4703

Each of the three routes ended with no marker and took 54 to 56 minutes, since the router reads the
whole lane for each, so the ECO took 2 hours 50 minutes, beside the top's layout. The final stage's
flavour swaps took 50 cells one flavour faster, where eco-g needed 16.

Sign-off
--------

``signoff run signoff/dse_lane_eco.toml -j 6 --record`` (beside the top's sign-off) passes slack,
the frozen check, LVS, routing and the RTL bench, and fails on equivalence::

   PASS  frozen       2 of 2 items passed, 185 s
   PASS  slack        36 of 36 items passed, 227 s
   FAIL  equiv        5 of 6 items passed, 302 s
           fail registers: 28 of 5780 registers' next states differ from the synthesised netlist: sts_ack_reg, sts_err_reg, sts_rdata[10]_reg, sts_rdata[11]_reg, sts_rdata[12]_reg and 23 more
   PASS  bench        14 of 14 items passed, 458 s

The registers are ``sts_ack``, ``sts_err`` and 26 bits of ``sts_rdata``, the lane's status read path,
which the guard widens with its own registers. The gate-level runs of the ECO's final netlist
agree: each run of ``automata``, ``backpressure``, ``blocks``, ``corrupt`` and ``workload`` that
had ended when this record was written stops at the bench's watchdog (``the run did not end
within 400000 cycles``). The ECO's layout therefore does not hold the ECO's logic, although
``make eco-kept`` finds 43,312 of route-l's 43,810 frozen instances kept (98.86%). eco-g, with the
same ECO scripts and patches on route-k, passed both checks. The cause lies in the ECO's netlist
step (``flow/eco_netlist.py``), which found 198 sinks changed, kept 4,247 by proof and 8,655 by
structure, and paired 11 unnamed registers by function; which of these went wrong was not found
here.

The run ended with ``SIGNOFF FAIL``::

   FAIL  gatesim      11 of 22 items passed, 2599 s
   FAIL  rtl          4 of 6 items passed, 2611 s
           fail registers: 598 of 5912 registers' next states differ from the RTL: sts_ack, sts_err, ...
           note: 17 registers of the RTL have no partner: u_front.u_lengths.tally_value[2], ...
           note: 19 registers of the final netlist have no partner: _62142_, _62143_, ...
   ERROR power        0 of 1 items passed, 1485 s (the workload run on the final netlist stops at the watchdog)
   PASS  drc          3 of 3 items passed, 2431 s
   SIGNOFF FAIL dse_lane_eco (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir

The unpartnered registers ``_62142_`` to ``_62152_`` are the frozen lane's, which synthesis of the
mended RTL left unnamed, and the ECO's own synthesis left 11 unnamed registers of its own
(``_62448_`` to ``_62458_``). The RTL registers without a partner (``tally_value`` and ``run_value``
of the code-length reader among them) are likely the same registers, which was not checked.
The netlist step pairs such registers by function; a wrong pair there is the first suspect, and was
not checked here. The run wrote its figures over eco-g's in ``runs/signoff.csv`` (setup +11.7 ps,
hold +8.1 ps, no power figure). The misses stand in ``signoff/pending``.
