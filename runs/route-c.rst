Lane routed to GDS (route-c)
============================

The lane was synthesized from the RTL of bbfa70b (32,103 logic cells, 5,736 flops, as in CI) and
taken through every stage in its own build, on 8 threads, with the flow of bf6b156. That flow adds
a post-route repair stage (``repair``): on the extracted parasitics it repairs setup, and hold below
2 ps, lets only new and resized cells move, takes the wires off their nets and routes again.

From the stage logs, all slack in ps::

   place   52%, 12 minutes from the end of synthesis
   cts     cells 38,640 (clock tree 956, hold 2,755, other buffers 2,808), 6 minutes
           ss setup 8.8    ss hold 14.6   ff hold 2.8
   grt     overflow 0, cells 39,289 (hold 3,082), 24 minutes
           ss setup 3.4    ss hold 8.1    ff hold 7.3
   final   detailed route, fill and extraction, 95 minutes, 1 router marker
           ss setup -24.4 (TNS -113.8, 5 endpoints)   ss hold 2.7   ff hold -6.4
   repair  3 cells swapped to a faster threshold, 18 hold buffers, 43 nets routed again,
           55 minutes, 1 router marker, cells 39,307 (hold 3,100)
           ss setup 2.1    ss hold 18.1   ff hold 2.1

The clock tree stage took 6 minutes here, against 90 in route-a on the RTL of 7c182bd, and left
2,755 hold buffers against 4,024. We have not separated how much of that is the RTL and how much the
machine's load in route-a.

Detailed route
--------------

The router's marker counts by pass were 16,317, 2,539, 1,778, 81, 2 and then 1 from the 7th pass
to the 24th. Its first pass took 20 minutes, and memory peaked at 19.6 GB. In route-a the same first
pass on 6 threads gave 15,303 markers in 31 minutes, and the run was stopped during the second pass,
which is where the estimate of two hours came from. Letting it run was enough.

Extraction cost 28 ps of setup on five paths into the output register and the reorder buffer's
byte 9, all from ``u_back.send_pair[0]`` and ``u_back.merge_source_high[0]``, and 13 ps of FF hold
on a scan input (``scan_in[3]`` to ``u_front.distance_consume[10]_reg/SI``, -6.4 ps). The repair
stage fixed both::

   Found 5 endpoints with setup violations.
   Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   Found 18 endpoints with hold violations.
   Inserted 18 hold buffers.
   post-route repair: 43 nets routed again

Its router passes gave 647, 520, 519, 11 and then 1 marker. The incremental route starts with a
full first pass over the block, so the stage costs about as much as a third of the detailed route.

The remaining marker is M4 spacing at the first-level tables::

   violation type: Metal Spacing
       srcs: inst:u_front.u_first_low.u_mem net:u_front.high_rdata\[0\]
       bbox = (17.7760, 100.2720) - (17.8000, 100.3200) on Layer M4

It is the fault that the scan partition's class maps had in route-a: the two first-level tables
were stacked flush, and the wire to the upper table's lowest output pin passes too close to the
lower table. The macro stage now keeps the lower table two keep-outs (4 um) below the upper one
(``u_first_low`` at y = 54.288 um instead of 58.272, macro check clean). That change has not been
routed yet, so the lane's routing check stays open.

Sign-off
--------

``signoff run signoff/dse_lane.toml -j 6`` on the repaired database took 47 minutes and gave
SIGNOFF FAIL with 23 checks passed, among them slack in both modes at every corner, gatesim (18 of
18 runs on the synthesized and the final netlist), equiv, rtl, drc, lvs, grid, clocks, power and
coverage::

   setup_slack_ns=0.002054 hold_slack_ns=0.002056 wire_length_um=3.9899e+05 power_mw=47.666

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and what followed
   * - routing
     - 1 marker, M4 spacing
     - first-level tables stacked flush (above)
   * - ir
     - 0.568% on VDD, 0.541% on VSS, against 0.5%
     - worst near the north-east history banks; not analysed yet
   * - electrical
     - 160 pins over the 320 ps slew limit at SS (worst 485 ps)
     - loads of BUFx2 placement buffers with 17 loads each, already over at global route (66 pins)
       after the hold buffers; the post-route repair stage now runs ``repair_design`` on the
       extracted wires, which has not been run yet
   * - structure
     - 31 unread inputs
     - ``cfg_wdata[31:1]``: the lane window takes a full word, and only the clear bit of
       ``LANE_CTRL`` is written today; now listed with that reason, and the check alone passes
   * - record
     - no row
     - written only by a run that passes
