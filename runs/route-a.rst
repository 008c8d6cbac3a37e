Clock tree, routing and first sign-off (route-a)
=================================================

The partitions were taken from their placed databases through four new stages: ``cts`` (tree,
SRAM clock buffers, constraints read again with the tree, setup and hold repair at SS and FF),
``grt`` (global route, repair on routed wires, antenna check), ``final`` (detailed route, fill,
reports from extracted parasitics) and ``gds``. The scan partition was routed with the flow of this
run and signed off once. The lane was synthesized from 7c182bd and taken through global routing.
Its detailed route was stopped after the first pass.

Scan partition
--------------

From the stage logs, all slack in ps::

   cts    cells 6084 (clock tree 205, hold 511, other buffers 1058), taps 4002
          ss setup 96.4   ss hold 20.2   ff hold 7.4
   grt    overflow 0, cells 6116 (hold 533)
          ss setup 100.4  ss hold 31.8   ff hold 8.1
   final  extracted, 141,076 um of wire, 8 router markers
          ss setup 108.0  ss hold 19.7   ff hold 0.9

The 8 router markers are M4 spacing at the class-map SRAMs. The three maps of an automaton were
stacked flush, and the lowest output pin of a map (``rd_out[0]``) lies 48 nm above its bottom edge,
so the wire that reaches it is too close to the obstruction of the map below. The router held the
same 8 markers from its 8th pass to its 24th. The macro placement now keeps the maps two keep-outs
apart. With that change alone the scan partition was run again in a scratch build (route-a2)::

   place  54%, ss setup 125.9 (ideal clock), target checks 14 passed
   cts    cells 6420 (clock tree 204, hold 841)
          ss setup 89.7   ss hold 23.7   ff hold 6.4
   grt    overflow 0, cells 6513 (hold 934)
          ss setup 102.3  ss hold 36.7   ff hold 8.1
   final  extracted, 120,473 um of wire, 0 router markers
          ss setup 134.6  ss hold 18.6   ff hold 1.8

It routed clean in 26 minutes on 6 threads, against 38 minutes on 4 with the markers. Sign-off's
routing, slack and clocks checks alone (``--only routing,slack,clocks``) passed on it, with setup
+129.3 ps and hold +1.5 ps. Its ir check still failed, at 0.78% on VDD and 0.80% on VSS, worst at a
class map again. The other checks were not run on route-a2.

Sign-off of the first route (``signoff run signoff/dse_scan.toml -j 2``, 52 minutes) gave SIGNOFF FAIL with 24 checks
passed. Slack passed at every corner::

   setup_slack_ns=0.094608 hold_slack_ns=0.000511 wire_length_um=1.4108e+05 power_mw=62.083

The worst hold is +0.5 ps at FF, against +0.9 ps in the stage's own report and +8.1 ps at global
route. Detailed routing took the hold margin, so the partition keeps none of the 4 to 6 ps that
flat timing at the top may cost. The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing
     - 8 markers, M4 spacing
     - class maps stacked flush (above)
   * - ir
     - 0.86% on VDD, 0.88% on VSS, limit 0.5%
     - worst at a class map (``g_channel[2]``, byte 1); the SRAM grid joins the maps' M4 pins only
       to the core's M5 straps at 5.4 um pitch
   * - gatesim
     - 0 of 18
     - the bench runs the scan netlist inside the top's RTL, and the lane's reorder-buffer
       assertion (``dse_rob.sv`` line 135) fails in ``u_lane3`` from every random start and from
       all ones, in the synthesized and the final netlist runs alike
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the scan partition yet

drc passed on 54 of 270 windows, lvs, equiv, rtl, clocks, electrical, sdc and mutants passed.

Lane
----

The tree builder left a net between tree levels that fed ten leaf buffers and three SRAM buffers
over 50 x 70 um, with or without a buffer distance of 40 um. In the tree built with that distance,
the net's far end was 31 ps behind its driver at the placement estimate. Global routing gave it
57 fF instead of 37 and put the far end 124 ps behind, so the reorder buffer's gated flops and
history banks 6 and 7 were clocked late. FF hold at global route then read -94 ps on their scan
inputs and -104 ps on bank 7's inputs. With the stock tree, hold repair on routed wires started
from -135 ps, ran for 20 minutes without finishing its first pass and was stopped. Estimating clock
wires by the platform's average (51 ohm per um) in place of M5 left -73 ps. Buffering every clock wire over 30 um after the tree
(``repair_clock_nets``) brought global-route hold within 27 ps of its estimate:

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold buffers after tree
     - FF hold at global route before repair, and after its setup repair (ps)
     - Setup / FF hold after global-route repair (ps)
   * - stock, clock wires on M5
     - 3,046
     - -62.1, -134.8
     - not reached
   * - long clock wires buffered
     - 4,024
     - -26.5, not read
     - +1.1 / +0.7

From the stage logs::

   place  51%, ss setup 12.2, ff hold -9.7 (ideal clock)
   cts    53%, cells 39234 (clock tree 964, hold 4024, other buffers 2797), taps 4706
          ss setup -5.1   ss hold 24.6   ff hold -0.9
   grt    53%, overflow 0 (M2 27%, M3 26% of resources), cells 39957 (hold 4477)
          ss setup 1.1    ss hold 17.8   ff hold 0.7

The first detailed-route pass of the lane took about 35 minutes on 6 threads and left 15,303
markers, ten times the scan partition's count after its first pass. The route was stopped there,
so that the scan partition could be routed again with its class maps apart. The history banks sit
12 to 74 um from their nearest leaf buffer, and the SRAM clock buffer stands at the leaf, so its
output wire is the long one.

The lane's views were written from its global-route database (``VIEW_STAGE=grt``), with wires
estimated from placement and clock wires at the platform's average. At SS they give ``out_valid``
837 ps from the clock pin and a clock tree path of 361 to 609 ps.

Not done
--------

- The signed-off scan database is the flush stack. Its ``cts.odb`` was later rewritten by a
  two-thread run that differs from the four-thread one, so ``make`` will route it again. The
  class-map change reruns it from the macro stage in any case.
- The lane has no routed database, GDS or sign-off run from this record.
- The scan partition's views were written from its routed database, with OpenROAD's extraction
  by the platform's rules in each corner's session.
- No hold repair follows detailed routing.
