Lane ECO on the frozen lane with the router's incremental route (eco-a)
=======================================================================

The bomb-guard ECO was taken through its make stages on the frozen lane's routed and repaired
database (route-f), in a build folder of its own, with four threads: ``make eco-source``, then
``make eco`` with the route stage of commit d758168. Its cone, scan and placement stages are those
that ran on the stand-in lane before. Its later stages, the kept-instance check and the sign-off runs followed in the same build folder
(``make eco``, ``make eco-kept``, ``make eco-kept-bad-inputs``, ``signoff run
signoff/dse_lane_eco.toml --only routing`` and ``make signoff-dse_lane_eco``). The closing fixes of
the ECO's repair came after this run.

Cause
-----

The earlier route stage held every frozen net as a special net and routed only the changed nets.
On the stand-in lane, sign-off routing then found 141 rule violations and 21 shorts near new cells
while the detailed router reported none, because the router does not flag every conflict with a
held special wire. The ECO's frozen table keeps only the pins and the outline, so the frozen wires
need not stay where they are.

Fix
---

The route stage (``flow/eco_route.tcl``, shared by the repair stage) now uses the router's own
incremental route. The frozen nets keep their wires and guides as ordinary nets, and the detailed
router may rip them up and route them again wherever a marker needs it. We found three facts on
this database that the script depends on:

- An incremental global route started on a database read from disk reroutes no net whose pin was
  disconnected and connected again after the start (``GRT-0009 rerouting 0 nets``). With one pin of
  each changed net taken off before the start and put back after it, all 1,539 changed nets were
  rerouted and received guides. The script stops if any changed net is left without guides.
- The incremental global route does not count the frozen nets' guides as demand, whether they are
  only in the database or also read with ``read_guides``: its report shows 1.00% usage, all of it
  from the changed nets. The changed nets are therefore routed as if alone, and conflicts are left to
  the detailed router.
- The detailed router kept the wires of 38,604 frozen nets exactly and moved those of 254, compared
  shape by shape between the placement and route databases.

Run
---

Stages, with their time at four threads::

   cones    1,015 cells added, 526 gates swept, 198 sinks changed, 44 new flops   106 s
   scan     44 flops swapped                                                          9 s
   place    largest legalisation move 5.04 um, 44 flops stitched                     15 s
   route    1,539 nets, 0 markers after five passes (2,579, 598, 451, 19, 0)      6,980 s
   resize   ss setup -512.8 ps, ss hold -30.3 ps, ff hold -25.7 ps before repair,
            358 slew and 3 capacitance violations; 45 cells added, 71 resized,
            1,102 nets to route again                                              203 s
   repair   1,102 nets routed again, 0 markers                                    6,415 s
   final    cells 39,179 (hold 2,323); ss setup -31.1 (TNS -214.0), ff hold 8.1      176 s

The resizer's setup repair went from -492.4 to +2.0 ps on its own estimate, worst at the new
``u_front.u_tokens.body_limit`` and ``allowance`` registers, and its hold repair from -30.3 to
+8.1 ps with 17 buffers. It warned that it had no estimated parasitics for the nets it changed
(EST-0027), so these figures are not those of the extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - held special wires (stand-in lane)
     - incremental route (eco-a, frozen lane)
   * - router markers after the route stage
     - 0
     - 0
   * - sign-off routing
     - 141 rule violations, 21 shorts
     - passes (0 violations)
   * - frozen instances kept at master and place
     - 99.81%
     - 98.72% on the final database (42,806 of 43,359)
   * - route stage time
     - 32 minutes, four rounds
     - 116 minutes, one detailed route
   * - frozen nets with moved wires
     - not counted
     - 254

The two runs are on different databases, so only the route scheme's effect on the marker count and
on sign-off routing can be compared. The route stage now costs a full detailed route of the lane:
its first pass alone took 49 minutes at four threads, where the estimate of 2 minutes per 10,000
cells in the sign-off tool's notes (closing: tool traps between a stock flow and sign-off, section
ECOs) gives about 8 minutes for the lane's 38,600 cells. The frozen lane's own post-route repair,
the same scheme on 246 nets, took 46 minutes at eight threads.

Four-state simulation
---------------------

``make eco-xprop`` runs the four-state simulation on the patched RTL with the testbench patched by
``eco/xprop_guard.patch``, which expects ``LANE_INFO`` at window version 2 and reads lane 0's
``RATIO_LIMIT`` as 0 after reset::

   XPROP 1216 cycles, 4841 bytes on channels 0 to 3: 1952 1246 1242 401
   XPROP PASS

``make eco-xprop-bad-inputs`` failed it on both altered copies of the patched lane registers::

   pass version: XPROP MISS cycle 150: AHB read 400: hresp 0, data 00010d04, expected 00020d04
   pass limit_reset: XPROP MISS cycle 1196: AHB read 428: answer 0 0000000x

The limit without a reset reached no output and no beat: only the new read found it. The frozen
testbench, on the patched RTL, still misses only ``LANE_INFO`` (version 2 read where it expects 1).

Sign-off
--------

``make eco-kept`` reads 98.72% on the final database (0 moved, 27 resized, 526 removed, 1,060
added), and its test fails each of its four bad inputs (every 25th cell moved, every 20th given
another threshold voltage, a missing database). In ``make signoff-dse_lane_eco`` (``SIGNOFF FAIL``, 26
checks pass; record fails for want of a row) frozen (pins and outline), equivalence with the patched
RTL, LVS, DRC, IR drop, the bench, gate simulation and mutants on the patched RTL pass, and three checks fail::

   slack        setup/func/SS -0.031058 ns, u_front.u_tokens.second_in[1]_reg/QN to
                u_front.u_tokens.body_limit[3]_reg/D; 11 of 12955 endpoints miss
   electrical   slew/func/SS: 3 pins over; worst _58185_/A2 0.4044 ns; port_buffers: scan_in[3]
   clocks       port_skew/func/SS/clk 0.1237 ns, u_back.u_rob.g_line[0].g_byte[15].value[7]_reg/CLK

The setup miss is the guard's own logic, which the resizer met only on its estimate (EST-0027) in
one round. The other two are the frozen lane's misses, which eco-a carried over unchanged.

Not checked
-----------

- The ECO top, its sign-off and flat timing with the ECO lane were not run.
