Scan partition routed again with the class maps apart (route-b)
================================================================

The scan partition was taken to GDS again in its own build, from the netlist of route-a (the RTL
has changed since only in simulation checks, and synthesis gave the same netlist). The macro stage
now places the three class maps of each automaton 4 um apart. Every stage from the macros on was
run again with three threads (``make dse_scan_THREADS=3 gds-dse_scan``), then the post-route
repair stage, the GDS and the three timing views from the repaired database, one corner per session.
The repair stage ran with the default thread count on three cores, because it was first reached
through ``make picture-dse_scan-route``.

.. image:: dse_scan-route.png
   :width: 120

Stages
------

From the stage logs, all slack in ps::

   place   54%, ss setup 125.9, ss hold 12.6, ff hold 1.5 (ideal clock)
   cts     cells 6420 (clock tree 204, hold 841, other buffers 1065), taps 3944
           ss setup 89.7   ss hold 23.7   ff hold 6.4
   grt     overflow 0 (M3 19% of resources), cells 6513 (hold 934)
           ss setup 102.3  ss hold 36.7   ff hold 8.1
   final   drc violations 0, 120,473 um of wire
           ss setup 134.6  ss hold 18.6   ff hold 1.8
   repair  ff before repair: setup 228.6 ps, hold 1.8 ps
           Inserted 1 hold buffers, 2 nets routed again, 0 markers after 4 router passes
           ss setup 134.6  ss hold 18.9   ff hold 3.2

Up to detailed routing the figures equal those of route-a2, the scratch build that first had the
maps apart. Detailed routing took 39 minutes. The repair stage took 24 minutes for its one buffer,
most of it in the detailed router, whose first passes held 52 and 51 markers before it ended clean.

Sign-off
--------

``signoff run signoff/dse_scan.toml -j 3`` (about 60 minutes) on the repaired database and its GDS
gave SIGNOFF FAIL with 25 checks passed::

   setup_slack_ns=0.13012 hold_slack_ns=0.001385 wire_length_um=1.2047e+05 power_mw=62.02
   OPEN  ir       fail drop/VDD: 0.78271 % (at most 0.5), 5.48 mV at g_channel[2].u_automaton.u_byte0_map.u_mem
                  fail drop/VSS: 0.80029 % (at most 0.5), 5.6 mV at g_channel[2].u_automaton.u_byte0_map.u_mem
   FAIL  routing  fail pending/*: nothing fails under the pending row dse_scan:routing: remove the row
   OPEN  record   runs/signoff.csv has no row for dse_scan

The router's check found no marker, so the only failure is the open row for the old markers. The
worst hold is +1.4 ps at FF, from ``scan_in[0]`` to the scan input of
``g_channel[2].u_automaton.s4_next_select[4]_reg``, against +3.2 ps in the repair stage's own
report. Sign-off times the ports with its own driver and load, which the stage does not. The
partition therefore still keeps none of the 4 to 6 ps that flat timing may cost.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-a
     - route-b
   * - Router markers
     - 8 (M4 spacing at the class maps)
     - 0
   * - Setup, SS (ps)
     - +94.6
     - +130.1
   * - Hold, FF (ps)
     - +0.5
     - +1.4
   * - Clock skew, mean latency at SS (ps)
     - 30.1, 261.2
     - 42.4, 261.3
   * - Port skew, SS (ps)
     - 12.3
     - 17.9
   * - Wire length (um)
     - 141,077
     - 120,473
   * - Power, TT (mW)
     - 62.08
     - 62.02
   * - IR drop, VDD / VSS
     - 0.86% / 0.88%
     - 0.78% / 0.80%
   * - Gate simulation
     - 0 of 18
     - 18 of 18

IR drop
-------

Every failing node is a class map. Sign-off's solver puts the whole current of a macro on one node
at its middle, and each ``fakeram7_64x28`` draws its Liberty figure of about 2.3 mW on 14.6 x 6 um.
Its supply pins are eight M4 rails, 96 nm wide, which the SRAM grid joins only where the core's M5
straps cross them, every 5.4 um. In the current report of the worst map the largest currents run
down the two nearest M5 straps and along 1.4 um of each M4 rail to the middle, through one V4 cut
per crossing, so the rails and the cuts hold most of the 5.5 mV. No setting that the power stage
reads from the level's settings changes that grid.

We therefore tried a macro grid of its own for the class maps in a copy of the power stage: M5
straps at 1.08 um pitch across each map (14 a rail), joined to the maps' M4 rails and to the core's
M6 straps. pdngen then cuts the core's M5 straps over each map stack and its keep-outs. The rest of
the flow was unchanged, in a scratch build from the same pins database:

.. list-table::
   :header-rows: 1

   * - Build
     - VDD
     - VSS
     - Worst node
   * - route-b (core straps only)
     - 0.78%
     - 0.80%
     - class map, 5.5 and 5.6 mV
   * - straps over the class maps
     - 0.49%
     - 0.51%
     - SRAM clock buffers at a row end, 3.44 and 3.54 mV; the maps 2.7 mV

With the maps' straps, the worst nodes are two pairs of ``BUFx12`` SRAM clock buffers
(``clkbuf_sram_3`` and ``4``, ``10`` and ``11``). The clock tree stage puts them beside their leaf
buffer, which sits at the end of a row next to a macro keep-out. The core strap of one rail nearest
that end lies inside the keep-out, where there is no row to join, so that rail is fed from its far
side only, through the 18 nm M2 rail. The same nodes read 3.59 mV on VDD and 3.55 mV on VSS in
route-b itself, hidden behind the maps. Moving those buffers away from the row ends was not tried.

The straps change routing over the maps: global route gave 966 hold buffers after repair in place
of 934, and the routed figures of the scratch build were SS setup +126.7 ps and FF hold +4.7 ps after
the repair stage, with no router marker. drc, lvs, grid, routing and slack passed on it in sign-off
(``--only ir,grid,routing,slack,drc,lvs``), with setup +122.4 ps and hold +3.5 ps.

Not done
--------

- The power stage is shared with the lane, so the straps were tried only in a copy, and the level's
  own build keeps the failing grid. The level's ir row stays open with the new figures.
- The drc check ran on 54 of the 270 windows, as in route-a.
- No hold margin beyond the repair stage's 2 ps was tried.
- The lane and the top have no sign-off run yet, so the drops of the levels have not been summed,
  and the level check of skew, insertion delay and summed drop fails on their missing reports.
