Runs
====

One row per run that reached a stage. Slack is at SS for setup and at SS and FF for hold. Up to
placement the clocks are ideal and wires are estimated from placement. After the tree the clocks are
propagated, wires are estimated from placement (``cts``) or from global routing (``grt``), and the
final row is timed on OpenROAD's extracted parasitics. Overflow is that of global routing and DRC
the detailed router's marker count. Area is the standard-cell area that OpenROAD reports, with taps.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Level
     - Stage
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
   * - lane-a
     - 522172c, ``ROB_DEPTH`` 8, placement without timing repair
     - lane
     - global and detailed placement
     - 61%
     - -491
     - about -300,000
     - not read
     - not routed
     - not routed
   * - place-b
     - ca61e07, ``ROB_DEPTH`` 4, placement without timing repair
     - lane
     - placement
     - 60%
     - -187.18
     - -118,087.52
     - not read
     - not routed
     - not routed
   * - place-b
     - ca61e07
     - scan partition
     - placement
     - 43%
     - +225.99
     - 0
     - not read
     - not routed
     - not routed
   * - place-c
     - flow of a574b9d; lane decoder half while its pipelining was in progress (between 0d05fc9 and 1b5bf0e); repair at SS and FF in placement
     - lane
     - placement
     - 51%
     - +2.5
     - 0
     - -9.3 (FF)
     - not routed
     - not routed
   * - place-c
     - same
     - scan partition
     - placement
     - 54%
     - +105.7
     - 0
     - -2.2 (FF)
     - not routed
     - not routed
   * - place-c
     - same, partitions as abstracts
     - top
     - placement
     - 85% (partitions counted as macros)
     - -0.4
     - -0.8
     - +8.6 (FF)
     - not routed
     - not routed
   * - route-a
     - 8b9a4b0 netlist (unchanged since place-c); flow of this run
     - scan partition
     - clock tree and repair
     - 54%
     - +96.4
     - 0
     - +7.4 (FF)
     - not routed
     - not routed
   * - route-a
     - same
     - scan partition
     - global route and repair
     - 54%
     - +100.4
     - 0
     - +8.1 (FF)
     - 0
     - not routed
   * - route-a
     - same
     - scan partition
     - detailed route and fill, extracted
     - 54%
     - +108.0
     - 0
     - +0.9 (FF)
     - 0
     - 8 (M4 spacing at the class maps)
   * - route-a
     - 7c182bd; flow of this run, long clock wires buffered
     - lane
     - clock tree and repair
     - 53%
     - -5.1
     - -5.1
     - -0.9 (FF)
     - not routed
     - not routed
   * - route-a
     - same
     - lane
     - global route and repair
     - 53%
     - +1.1
     - 0
     - +0.7 (FF)
     - 0
     - detailed route not finished
   * - route-a2
     - same netlist; class maps apart
     - scan partition
     - detailed route and fill, extracted
     - 54%
     - +134.6
     - 0
     - +1.8 (FF)
     - 0
     - 0
   * - place-d
     - RTL of e713c39 (members, byte counts, pacing outputs); clean CI build
     - lane
     - placement
     - 52%
     - +16.3
     - 0
     - -9.5 (FF, ideal clocks)
     - not routed
     - not routed
   * - place-d
     - same
     - scan partition
     - placement
     - 54%
     - +105.7
     - 0
     - -2.2 (FF, ideal clocks)
     - not routed
     - not routed
   * - place-d
     - same, with the placed partitions' views
     - top
     - placement
     - 85%
     - -18.8 (``eg_credit[0]`` to the east output registers)
     - -243.0
     - +3.1 (FF, ideal clocks)
     - not routed
     - not routed
   * - ci
     - dd92f20, the CI run on a clean clone
     - lane
     - placement
     - 52%
     - +9.4
     - 0
     - -9.5 (FF, ideal clocks)
     - not routed
     - not routed
   * - ci
     - same
     - scan partition
     - placement
     - 54%
     - +125.9
     - 0
     - +1.5 (FF, ideal clocks)
     - not routed
     - not routed

   * - route-b
     - RTL of bbfa70b; flow of 4c70849 (class maps apart) with the post-route repair stage
     - scan partition
     - routed, repaired, GDS and a full sign-off run (SIGNOFF FAIL: ir, record)
     - 54%
     - +130.1 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
   * - route-c
     - RTL of bbfa70b; flow of bf6b156
     - lane
     - global route and repair
     - 53%
     - +3.4
     - 0
     - +7.3 (FF)
     - 0
     - not routed
   * - route-c
     - same
     - lane
     - detailed route and fill, extracted
     - 53%
     - -24.4
     - -113.8
     - -6.4 (FF)
     - 0
     - 1 (M4 spacing at the first-level tables)
   * - route-c
     - same
     - lane
     - post-route repair, GDS and a full sign-off run (SIGNOFF FAIL: routing, ir, electrical, structure, record)
     - 53%
     - +2.1 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 1
   * - route-d
     - RTL of bbfa70b; first-level tables two keep-outs apart
     - lane
     - detailed route and fill, extracted
     - 53%
     - -13.4
     - -61.2
     - -8.3 (FF)
     - 0
     - 0
   * - route-d
     - same; repair routes again after DRT-1231
     - lane
     - post-route repair, GDS, views and a full sign-off run (SIGNOFF FAIL: clocks, and routing on a
       stale pending row; open: ir, electrical, record)
     - 53.3%
     - +0.3 (sign-off)
     - 0
     - +2.1 (sign-off, FF)
     - 0
     - 0
   * - route-b
     - same as route-b above, signed off again
     - scan partition
     - full sign-off run on the same database and GDS (SIGNOFF OPEN: ir, record)
     - 54.2%
     - +130.1 (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0
   * - top-a
     - RTL of bbfa70b; lane views of route-c, scan partition views of route-b; own clock trunks
     - top
     - clock tree and repair
     - cells 21,113 in the channels
     - +9.2
     - 0
     - +4.7 (SS), +6.1 (FF)
     - not routed
     - not routed
   * - top-a
     - same, east edge channel 20 um
     - top
     - global route, stopped in repair
     - same
     - -2,778 (before repair)
     - not read
     - -1,848.6 (SS, before repair)
     - 0, by detours round the lanes
     - not routed
   * - top-a
     - same, a tenth of each layer held back in global route
     - top
     - global route and repair
     - cells 21,530 in the channels
     - 0.0
     - 0
     - +12.7 (SS), +7.9 (FF)
     - 0
     - 1,934 after two passes of detailed route; that route was ended by the session's stop
   * - top-a
     - same, detailed route started again from the global route database
     - top
     - detailed route and fill, extracted
     - cells 21,530 in the channels
     - -53.2
     - -1,655.1
     - +19.4 (SS), -8.5 (FF)
     - 0
     - 0
   * - top-a
     - same, GDS with route-d and route-b merged, views of route-d
     - top
     - full sign-off run on the routed database before repair (SIGNOFF FAIL: structure, electrical,
       slack, clocks, macros, ir, levels, record; open: goals)
     - cells 21,530 in the channels
     - -53.2 (sign-off)
     - -1,647
     - -8.5 (sign-off, FF)
     - 0
     - 0 router markers; no judged DRC marker in 436 of 2,178 windows
   * - flat
     - top-a, route-d and route-b sign-off outputs
     - all levels, flat
     - ``make flat-timing``, func and shift at SS and FF
     -
     - -163.0
     - -16,367.0
     - -43.3 (FF)
     -
     -
   * - route-e
     - flow of this round, RTL of bbfa70b; partitions' tree and grid changes
     - scan partition
     - post-route repair, GDS, views, sign-off (SIGNOFF OPEN: ir 0.513%, record)
     - 54.3%
     - +44.0
     - 0
     - +5.7 (FF, sign-off)
     - 0
     - 0
   * - top-b
     - flow of this round (egress bands, channel grid, clock branches), RTL of bbfa70b, views of route-d and route-b
     - top
     - clock tree, not routed
     - channels 12 um, die 645.456 x 322.752 um
     - +7.2
     - 0
     - +5.7 (FF)
     - not routed
     - not routed
   * - route-f
     - RTL of dafe7ec, flow of ffdbcfd; partitions' tree and grid changes
     - lane
     - post-route repair, GDS, views, sign-off (SIGNOFF FAIL: hold -1.5 ps; open: port skew, slew, record)
     - 53%
     - +4.0
     - 0
     - -1.5 (FF, sign-off)
     - 0
     - 0
   * - scan-ir-a
     - route-e's flow with the class maps' own straps (kept apart until the next rebuild), RTL of route-e
     - scan partition
     - post-route repair, GDS; sign-off ir, grid, drc and routing only (ir 0.301%, pass)
     - 54%
     - +72.8
     - 0
     - +8.0 (FF)
     - 0
     - 0
   * - eco-a
     - ECO route of d758168 on route-f's repaired database, RTL with the bomb-guard patch
     - lane ECO
     - post-route repair, GDS, views, sign-off (slack -31.1 ps; electrical, clocks as the frozen lane)
     - 98.72% of frozen instances kept
     - -31.1 (sign-off)
     - -214.0 (flow)
     - +8.1 (FF, flow)
     - 0
     - 0
   * - top-c
     - flow of e2903b7, RTL of dafe7ec, views of route-f and route-e
     - top
     - detailed route; sign-off of the routed database without DRC and LVS, before repair
     - channels 12 um, die 645.456 x 322.752 um
     - -143.9
     - -2,871
     - -31.8 (FF, sign-off)
     - 0
     - 0
   * - top-c
     - the same, with its post-route repair
     - top
     - post-route repair, GDS, full sign-off (SIGNOFF OPEN: ir, slack, clocks, electrical, levels, goals, record; DRC and LVS pass)
     - channels 12 um, die 645.456 x 322.752 um
     - -128.4
     - -443
     - -35.8 (FF, sign-off)
     - 0
     - 0
   * - top-ir-a
     - top-c's routed database read through DEF, with route-f's and route-e's views and their supply straps divided (flow of 882da2b)
     - top
     - sign-off ir only (VDD 0.67%, VSS 0.59%; 2.526% and 3.010% with the views as written)
     - channels 12 um, die 645.456 x 322.752 um
     - not read
     - not read
     - not read
     - 0
     - 0
   * - route-g
     - closing flow of 9ec754b (class maps' straps, port buffers after the chains, repair rounds, divided supply straps), RTL of dafe7ec
     - scan partition
     - post-route repair, GDS, views, sign-off (SIGNOFF PASS, recorded)
     - 54%
     - +72.8
     - 0
     - +5.9 (FF, sign-off)
     - 0
     - 0
   * - route-h
     - closing flow of 9ec754b (port buffers after the chains, closing fixes, two repair rounds, divided supply straps), RTL of dafe7ec
     - lane
     - post-route repair, GDS, views, sign-off (25 pass; electrical 2 slew pins and record open)
     - 53%
     - +0.9
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0

   * - route-i
     - flow of 490bfcc (gate-driver buffers in the closing fixes), RTL of dafe7ec, from an empty build folder
     - scan partition
     - post-route repair, GDS, views, sign-off (SIGNOFF PASS, route-g's figures)
     - 54%
     - +72.8
     - 0
     - +5.9 (FF, sign-off)
     - 0
     - 0
   * - route-i
     - the same
     - lane
     - post-route repair, GDS, views, sign-off (SIGNOFF PASS, recorded)
     - 53%
     - +1.4
     - 0
     - +7.6 (FF, sign-off)
     - 0
     - 0

   * - top-d
     - flow of e820e74 (tree balanced by channel branch), RTL of be206da, views of route-h and route-g
     - top
     - global route; detailed route stopped in its fourth pass
     - channels 12 um, die 645.456 x 322.752 um
     - -128.1 (grt)
     - -690.1
     - +6.5 (FF, flow)
     - 0
     - not read
   * - top-e
     - flow of 0c849a4 (far east loads split, tree balanced again on global routes), RTL of be206da, views of route-h and route-g
     - top
     - global route (+7.2 ps, no negative slack)
     - channels 12 um, die 645.456 x 322.752 um
     - +7.2 (grt)
     - 0
     - +8.0 (FF, flow)
     - 0
     - not read
   * - top-e
     - the same
     - top
     - detailed route, fill and extraction; not repaired
     - channels 12 um, die 645.456 x 322.752 um
     - -50.4 (flow)
     - -1,191.7
     - -2.6 (FF, flow)
     - 0
     - 0
   * - eco-b
     - ECO stages of e820e74 with the ECO repair of e4ebfd0, on route-h
     - lane ECO
     - route (477 markers left), resize, second route (0 markers), second resize; third route stopped
     - 53%
     - -21.5 before the second resize (flow)
     - not read
     - +7.3 (FF) before the second resize (flow)
     - 0
     - 0 after the second route

   * - top-f
     - flow of 490bfcc, RTL of 490bfcc (egress reset per channel), views of route-i
     - top
     - detailed route, fill and extraction; post-route repair running
     - channels 12 um, die 645.456 x 322.752 um
     - -77.2 (flow)
     - -230.1
     - -6.6 (FF, flow)
     - 0
     - 0
   * - top-f
     - the same
     - top
     - post-route repair, GDS; sign-off slack, clocks, electrical and ir only
     - channels 12 um, die 645.456 x 322.752 um
     - -73.3 (sign-off, output scan_out[3]); registers +9.3
     - -103.7
     - +1.2 (FF, sign-off)
     - 0
     - 812
   * - eco-c
     - ECO stages of 490bfcc, on route-i
     - lane ECO
     - route, resize, second route, second resize, third route, fill, extraction, GDS, views
     - 53%
     - +1.2 (flow)
     - 0
     - +8.0 (FF, flow)
     - 0
     - 0
   * - top-g
     - flow of be031f1 (west lanes' chain ports moved, setup margin 25 ps, post-route hold margin 5 ps), RTL of 490bfcc, views of route-i
     - top
     - detailed route, fill and extraction; not repaired
     - channels 12 um, die 645.456 x 322.752 um
     - -73.0 (flow)
     - -328.4
     - +1.7 (FF, flow)
     - 0
     - 0
   * - top-g
     - the same, with the closing steps of 1fc75c5 (fresh route, threshold-voltage swaps)
     - top
     - post-route repair (950 markers), fresh route, 34 swaps, GDS; full sign-off
     - channels 12 um, die 645.456 x 322.752 um
     - +10.4 (sign-off)
     - 0
     - +0.04 (FF, sign-off)
     - 0
     - 0 (sign-off DRC: M4.W.3 in the scan partition)
   * - reroute-a
     - flow/reroute.tcl of 35865d6 on a scratch copy of top-f's repaired database
     - top
     - fresh detailed route of every net, fill, extraction
     - channels 12 um
     - -66.2 (flow)
     - -125.0
     - +3.2 (FF, flow)
     - 0
     - 0 (812 before)
   * - eco-d
     - ECO stages of bcc82a9 (level's slew margins in the ECO repair), on route-i
     - lane ECO
     - resize, second route, second resize, third route, fill, extraction, GDS, views; sign-off
     - 53%
     - -2.96 (sign-off, the guard's allowance[31]_reg)
     - -4.8
     - +8.0 (FF, flow)
     - 0
     - 0

   * - route-j
     - flow of c031a90 (class-map straps 0.12 um every 0.54 um, input slew limits in the views), RTL of 490bfcc
     - scan partition
     - power grid to GDS, views; sign-off (SIGNOFF PASS), DRC on six draws of windows
     - 54%
     - +74.0 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - 0
     - 0
   * - top-h
     - flow of 721c821 (closing repair after the repair, post-route hold margin 10 ps), RTL of 490bfcc, views of route-i and route-j
     - top
     - detailed route, fill and extraction; not repaired
     - channels 12 um, die 645.456 x 322.752 um
     - -46.8 (flow)
     - -203.6
     - -13.7 (FF, flow)
     - 0
     - 0
   * - top-h
     - the same
     - top
     - post-route repair (0 markers), closing repair (10 nets), 7 swaps, GDS; full sign-off
     - channels 12 um, die 645.456 x 322.752 um
     - +10.6 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0 (sign-off DRC passes)
   * - top-eco-b
     - top-h with eco-e's views
     - top with the ECO lane
     - GDS; full sign-off, then the frozen check alone with a DEF start
     - channels 12 um
     - +10.6 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0 (sign-off DRC passes)
   * - top-eco-c
     - top-eco-b with the frozen start at the top's DEF
     - top with the ECO lane
     - full sign-off (SIGNOFF OPEN: clocks, electrical, goals, record)
     - channels 12 um
     - +10.6 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0 (sign-off DRC passes)
   * - top-i
     - flow of 841905e (closing repair rounds with placement estimates, port skew swaps), RTL of 490bfcc, views of route-i and route-j
     - top
     - post-route repair (as top-h), closing repair in three rounds (10 and 3 nets), 7 setup swaps, 2 port skew swaps, GDS; full sign-off in all-b
     - channels 12 um, die 645.456 x 322.752 um
     - +10.5 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 0
     - 0 (sign-off DRC passes)
   * - all-a
     - 7c65340, every level's database of route-i, route-j, top-h and eco-e
     - every level
     - ``make signoff`` with its parts side by side; stopped (the top's runs started before their partitions' reports were written)
     - as each run
     - as each run
     - as each run
     - as each run
     - not read
     - not read
   * - all-b
     - aed86db, every level's database of route-i, route-j, top-i and eco-e
     - every level
     - ``make signoff``: lane, scan partition and ECO lane ``SIGNOFF PASS``, top failing on two stale pending rows and open on its goal; every own check passes
     - as each run
     - as each run
     - as each run
     - as each run
     - not read
     - 0 (sign-off DRC passes at every level)
   * - rel-a
     - aed86db
     - lane, scan partition, ECO lane
     - ``signoff run --release``: ``SIGNOFF PASS`` at each
     - as each run
     - +1.4, +74.0, +1.5 (sign-off)
     - 0
     - +7.6, +5.8, +7.6 (FF, sign-off)
     - not read
     - 0 (sign-off DRC passes)
   * - rec-a
     - 2346008, top-i's database
     - top, top with the ECO lane
     - ``signoff run --record --only`` with the checks that give figures: 16 figures of each written to ``runs/signoff.csv``
     - channels 12 um
     - +10.5 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - not read
     - not run
   * - all-c
     - edfd8d4, every level's database of route-i, route-j, top-i and eco-e
     - every level
     - ``make signoff``: lane, scan partition and ECO lane ``SIGNOFF PASS``, top and ECO top ``SIGNOFF OPEN`` on the throughput goal alone; every own check passes (0 of 13 parts failed)
     - as each run
     - as each run
     - as each run
     - as each run
     - not read
     - 0 (sign-off DRC passes at every level)
   * - rel-b
     - edfd8d4
     - lane, scan partition, ECO lane
     - ``signoff run --release``: ``SIGNOFF PASS`` at each
     - as each run
     - +1.4, +74.0, +1.5 (sign-off)
     - 0
     - +7.6, +5.8, +7.6 (FF, sign-off)
     - not read
     - 0 (sign-off DRC passes)

   * - route-k
     - 7fbec3b (RTL with the three mends, flow of route-i and route-j), from an empty build folder
     - scan partition
     - GDS, views, sign-off (SIGNOFF PASS, route-j's figures)
     - 54%
     - +74.0 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - 0
     - 0
   * - route-k
     - the same
     - lane
     - GDS, views, sign-off (SIGNOFF PASS, recorded)
     - 53%
     - +20.1 (sign-off)
     - 0
     - +7.0 (FF, sign-off)
     - 0
     - 0
   * - top-j
     - 7fbec3b, views of route-k
     - top
     - global route; stopped (GRT-0116, one M4 gcell over after the slew repair's incremental route)
     - channels 12 um, die 645.456 x 322.752 um
     - -190.2 (flow, before repair)
     - not read
     - -22.4 (FF, flow, before repair)
     - 0, then 1
     - not routed
   * - top-j
     - e860664 (slew repair on the first global route), views of route-k
     - top
     - global route
     - channels 12 um, die 645.456 x 322.752 um
     - -3.4 (flow)
     - -3.4
     - +8.0 (FF, flow)
     - 0
     - not routed
   * - top-j
     - the same
     - top
     - detailed route, fill and extraction; not repaired
     - channels 12 um, die 645.456 x 322.752 um
     - -37.8 (flow)
     - -114.1
     - -10.1 (FF, flow)
     - 0
     - 0

   * - eco-f
     - ECO stages of eco-e, on route-k (0b8acc2)
     - ECO lane
     - cones to GDS and views; 98.83% of the frozen instances kept; setup missed
     - 53%
     - -18.0 (flow)
     - -63.9
     - +8.1 (FF, flow)
     - 0
     - 0
   * - eco-g
     - eco-f with flavour swaps in the final stage
     - ECO lane
     - final stage to GDS and views; 98.81% kept; signed off
     - 53%
     - +10.3 (flow), +10.3 (sign-off)
     - 0
     - +8.1 (FF, flow), +7.0 (FF, sign-off)
     - 0
     - 0
   * - top-j
     - e860664's flow, views of route-k
     - top
     - post-route repair, three rounds; 780 markers after its own route
     - 85%
     - -4.1 (flow)
     - -4.1
     - +9.2 (FF, flow)
     - 0
     - 780
   * - top-j
     - the same
     - top
     - closing steps: every net routed again, three closing rounds, 14 flavour swaps; GDS
     - 85%
     - -7.3 (flow), +5.4 (sign-off)
     - -7.3 (flow)
     - +8.4 (FF, flow), +1.3 (FF, sign-off)
     - 0
     - 0 (sign-off DRC passes)
   * - top-j
     - the same, with eco-g's views for the ECO top
     - top, top with the ECO lane
     - ``signoff run --record``: ``SIGNOFF OPEN`` at both, open on one slew pin (627.9 ps) and throughput
     - 85%
     - +5.4 (sign-off)
     - 0
     - +1.3 (FF, sign-off)
     - not read
     - 0
   * - top-k
     - top-j's repair stage with the split of long nets (0705727)
     - top
     - closing steps; first try stopped in round 1, second try (resumed after the full route) ended
       with no marker and no slew pin; sign-off slack, electrical and clocks pass
     - 85%
     - -6.5 (flow), +6.0 (sign-off)
     - -6.5 (flow)
     - +7.1 (FF, flow), +0.4 (FF, sign-off)
     - not read
     - 0
   * - top-l
     - c653a45 (closing steps as a stage of their own), top-j's post-route repair, views of route-k
     - top
     - closing steps by ``make gds-dse_top``: every net routed again, two closing rounds (two nets
       split), 14 flavour swaps; GDS
     - 85%
     - -8.0 (flow), +4.7 (sign-off)
     - -8.0 (flow)
     - +8.5 (FF, flow), +1.4 (FF, sign-off)
     - not read
     - 0 (sign-off DRC passes)
   * - top-l
     - the same, with eco-g's views for the ECO top
     - top, top with the ECO lane
     - ``signoff run --record``: ``SIGNOFF OPEN`` at both on the throughput goal alone (28 and 29
       passed); flat timing with either lane, ``make measure`` and the scan shift pass
     - 85%
     - +4.7 (sign-off)
     - 0
     - +1.4 (FF, sign-off)
     - not read
     - 0
   * - all-d
     - 830a382, every level's database of route-k, eco-g and top-l
     - every level
     - ``make signoff``: lane, scan partition and ECO lane ``SIGNOFF PASS``, top and ECO top ``SIGNOFF OPEN`` on the throughput goal alone; every own check passes (0 of 14 parts failed)
     - as each run
     - as each run
     - as each run
     - as each run
     - not read
     - 0 (sign-off DRC passes at every level)
   * - all-e
     - 43207ce, from an empty build folder
     - every level
     - ``make signoff``: the scan partition's and the lane's stages as route-l; ended with the session in the lane's post-route repair, before the ECO, the top and any sign-off part
     - as route-l
     - -47.8 (lane, flow, before repair)
     - -182.8 (lane, flow, before repair)
     - -3.7 (lane, FF, flow, before repair)
     - 0
     - 0
   * - all-f
     - ac1b1f4 (stages as the present commit), from an empty build folder
     - every level
     - ``make signoff``: as all-e, ended with the session in the lane's post-route repair; the scan partition's own ``signoff run``: SIGNOFF PASS (29 passed); ``make formal``, ``xprop``, ``eco-xprop`` and ``reset-check`` pass on 9e6876a
     - as route-l
     - -47.8 (lane, flow, before repair); +74.0 (scan partition, sign-off)
     - -182.8 (lane, flow, before repair)
     - -3.7 (lane, FF, flow, before repair); +5.8 (scan partition, FF, sign-off)
     - 0
     - 0
   * - all-g
     - 9ce6ff9, from an empty build folder
     - every level
     - ``make signoff``: as all-e and all-f, ended with the session in the lane's post-route repair; ``signoff run --only mutants`` at the lane passes (survivors 24 and 109)
     - as route-l
     - -47.8 (lane, flow, before repair); +74.0 (scan partition, flow)
     - -182.8 (lane, flow, before repair)
     - -3.7 (lane, FF, flow, before repair); +8.0 (scan partition, FF, flow)
     - 0
     - 0
   * - route-l
     - 61925a8 (the distance-set check mended, flow of route-k), from an empty build folder
     - scan partition
     - GDS, views, sign-off (SIGNOFF PASS, recorded, route-k's figures)
     - 54%
     - +74.0 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - 0
     - 0
   * - route-l
     - the same
     - lane
     - GDS, views, sign-off (SIGNOFF PASS, recorded)
     - 53%
     - +2.7 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0
   * - eco-h
     - eco-g's ECO stages (flow of a15c0e6), on route-l
     - ECO lane
     - GDS and views; 98.86% kept; sign-off fails equivalence on 28 status read registers
     - 53%
     - +11.7 (flow)
     - 0
     - +8.1 (FF, flow)
     - 0
     - 0
   * - top-m
     - a15c0e6, views of route-l, in route-l's build folder
     - top
     - GDS; sign-off slack fails at SS (``in_valid`` to the head clock gate), stopped before DRC
     - 85%
     - -30.1 (flow), -26.4 (sign-off)
     - -38.9 (flow)
     - +10.1 (FF, flow)
     - 0
     - 0

Records: ``all-g`` (``make signoff`` from an empty build folder a third time, ended with the session in the lane's post-route repair) in ``signoff-all.rst``; ``all-f`` (``make signoff`` from an empty build folder again, ended with the session before its sign-off parts, and the parts that need no layout) in ``signoff-all.rst``; ``all-e`` (``make signoff`` from an empty build folder with the ECO's stamps ordered after the frozen lane and top, ended with the session before its sign-off parts) in ``signoff-all.rst``; ``top-m`` (the top on route-l's views, short of setup at the head clock gate) in ``top-m.rst``; ``eco-h`` (the lane ECO on route-l, failing equivalence) in ``eco-h.rst``; ``route-l`` (both partitions on the mended distance-set check from an empty build folder, both signed off) in ``route-l.rst``; ``top-l`` (the top's closing steps made by make with the split of long nets, and their sign-off) in ``top-l.rst``; ``top-k`` (the top's closing steps with the split of long nets, in two sessions) in ``top-j.rst``; ``route-k`` (both partitions on the mended RTL from an empty build folder, both signed off) in ``route-k.rst``; ``top-j`` (the top on the mended RTL: its global route stage with a slew repair on the first route, its repair and closing steps, and its sign-off, open on one slew pin) in ``top-j.rst``; ``eco-g`` (the lane ECO with flavour swaps on the extracted wires, signed off) in ``eco-g.rst``; ``eco-f`` (the lane ECO on route-k, 18.0 ps short of setup) in ``eco-f.rst``; ``top-i`` (the top with closing repair rounds and port skew swaps) in ``top-i.rst``; ``all-a`` to ``all-d`` (``make signoff`` of every level), ``rec-a`` (the top's record) and ``rel-a`` and ``rel-b`` (the release runs) in ``signoff-all.rst``; ``top-h`` (the top on route-j's scan partition with input slew limits and a closing repair, signed off in part) and ``top-eco-b`` and ``top-eco-c`` (the top with the ECO lane) in ``top-h.rst``; ``route-j`` (the scan partition with narrower class-map straps, signed off) in ``route-j.rst``; ``top-g`` (the top with the west lanes' chain ports moved, a fresh route after repair and threshold-voltage swaps, signed off in part) and ``reroute-a`` (the fresh route tried on top-f) in ``top-g.rst``; ``eco-e`` (the lane ECO with 5 ps of setup in hand, signed off) and ``top-eco-a`` (the top with the ECO lane) in ``eco-e.rst``; ``eco-d`` (the lane ECO with the level's repair margins) in ``eco-d.rst``; ``route-i`` (both partitions rebuilt from an empty build folder, both signed off) in ``route-i.rst``; ``top-f`` (the top on route-i's views) in ``top-f.rst``; ``eco-c`` (the lane ECO on route-i) in ``eco-c.rst``; ``top-e`` (the top with its far east loads split and its tree balanced on global routes) in ``top-e.rst``; ``top-d`` (the top on route-h's and route-g's views, stopped after global route) in ``top-d.rst``; ``eco-b`` (the lane ECO on route-h, not ended) in ``eco-b.rst``; ``route-h`` (the lane rebuilt, signed off) in ``route-h.rst``; ``route-g`` (the scan partition rebuilt, signed off) in ``route-g.rst``; ``top-ir-a`` (the top's IR drop at the partitions' supply pins) in ``top-ir-a.rst``; ``top-c`` (the top on route-f's and route-e's views, routed) in ``top-c.rst``; ``eco-a`` (the lane ECO with the router's incremental route) in ``eco-a.rst``; ``scan-ir-a`` (the scan partition's IR drop at the class maps, a side build) in ``scan-ir-a.rst``; ``route-f`` (the lane with the partitions' new tree and grid, signed off) in ``route-f.rst``; ``top-b`` (the top's egress bands, channel grid and clock branches) in ``top-b.rst``; ``route-e`` (the scan partition with the partitions' new tree and grid) in ``route-e.rst``; ``tree-a`` (clock tree trials on the lane's placement) in ``tree-a.rst``; ``top-a`` (the top's clock trunks, floorplan fixes, routes, sign-off and flat timing) in ``top-a.rst``; ``route-d`` (the lane with its tables apart) in ``route-d.rst``; ``route-c`` (the lane routed and signed off) in ``route-c.rst``; ``route-b`` (the scan partition again) in ``route-b.rst``; ``lane-a`` and ``place-b`` in ``place-b.rst``, ``place-c`` in ``place-c.rst``, ``route-a``
with its sign-off of the scan partition in ``route-a.rst``. ``place-d`` and ``ci`` have no record of their own: they are CI
builds, and their one new fact is the top's input path from ``eg_credit``, noted in the README. Cell counts are in ``cells.rst``.
