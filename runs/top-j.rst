Top on the mended RTL and route-k's views (top-j)
=================================================

The top was built by ``make gds-dse_top`` from an empty top folder, on the RTL with the dispatcher's
port-handshake count and the bus reset register, and on route-k's partition views. Synthesis gives
11,751 logic cells and 5,095 flops, 9 of them left out of the chains as synchronizer stages (the
new ``bridge_stage_n`` register is on a chain). Floorplan, pins, grid and placement ran with top-i's
flow, and the tree stage read -15.6 ps of setup at SS (``in_valid`` to the dispatcher's
head clock gate) and +7.2 ps of hold at FF on placement estimates.

Global route
------------

The global route stage stopped::

   [INFO RSZ-0034] Found 123 slew violations.
   [INFO RSZ-0038] Inserted 218 buffers in 121 nets.
   [ERROR GRT-0116] Global routing finished with congestion.

The main route had ended with no overflow (8.87% of the resources used). On its wires 123 pins
were over the slew limit, up to 1.36 ns, on the scan enable and reset nets of the east channel
(``u_egress.g_channel[2].u_channel.credit_count[0]_reg/SE`` at 1,296.7 ps) and at the inputs of
repeaters on long nets (``wire4093/A`` at 1,239.3 ps). A copy of the stage with ``-allow_congestion`` on
the incremental route after the slew repair showed one M4 gcell over capacity (``Max H`` 1, total
overflow 1). That route has no congestion passes of its own.

The top's own step before the main route (``flow/levels/dse_top.grt.tcl``) already routes once to
balance the tree on global routes. It now also repairs slew on that first route, with an
incremental route that may end congested, before the clock balance. The main route with its 100
congestion passes then carries the new buffers. A first try that placed the repair after the
clock balance stopped with ``EST-0104`` (inconsistent parasitics state), because the balance's
delay buffers have no global route.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - first try
     - with the slew repair on the first route
   * - Slew pins on the first route, buffers
     - not repaired
     - 127, 218 buffers in 125 nets
   * - Overflow after the main route
     - 0
     - 0
   * - Slew pins after the main route, buffers
     - 123, 218
     - 18, 26
   * - Incremental route after the repair
     - 1 (GRT-0116)
     - 0
   * - Setup at SS before and after timing repair
     - -190.2 ps, not reached
     - -248.5 ps, -3.4 ps
   * - Hold at FF after repair
     - not reached
     - +8.0 ps
   * - Cells (clock tree, hold, other buffers)
     - not reached
     - 16,618 (1,522, 537, 2,803)

Detailed route
--------------

Detailed routing, with fill and extraction, took 55 minutes and ended with no marker after 8 passes
(13,137, 2,646, 1,955, 120, 16, 1, 1, 0). On the extracted wires::

   ss  setup  worst slack     -37.8 ps   total negative slack      -114.1 ps
   ss  hold   worst slack      24.2 ps   total negative slack         0.0 ps
   ff  hold   worst slack     -10.1 ps   total negative slack       -17.9 ps

top-h, on release 1.0's RTL, read -46.8 ps and -13.7 ps at the same point. The post-route repair
and the closing repair rounds follow, then the GDS, the top with the ECO lane and sign-off.

Post-route repair and closing steps
-----------------------------------

The repair stage ran its three rounds on the extracted wires (1 hour 56 minutes)::

   ss before repair round 1: setup -37.8 ps, hold 24.2 ps
   ff before repair round 1: setup 263.5 ps, hold -10.1 ps
   ss before repair round 2: setup -2.9 ps, hold 27.3 ps
   ff before repair round 2: setup 259.4 ps, hold -0.9 ps
   ss before repair round 3: setup -4.1 ps, hold 28.8 ps
   ff before repair round 3: setup 257.7 ps, hold 9.2 ps
   drc violations 780

The stop at the end of the last session ended the closing steps (``flow/reroute.tcl``) in their
first pass. They ran again on the repair stage's database, by hand with the recipe's command line
and environment, since make takes a database that is newer than its inputs' stamp as made. With 780
markers left by the repair's own route, every signal wire was removed and the block routed again
(17,630 nets, 0 markers), and the closing rounds and swaps followed (2 hours 12 minutes in all)::

   closing repair round 1: hold 4.4 ps at FF, 3 slew and 0 capacitance violations
   closing repair round 1: 40 nets routed again
   closing repair round 2: hold 8.3 ps at FF, 1 slew and 0 capacitance violations
   closing repair round 2: 3 nets routed again
   closing repair round 3: hold 8.3 ps at FF, 1 slew and 0 capacitance violations
   closing repair round 3: 2 nets routed again
   threshold voltage: 14 cells one flavour faster, 0 swaps undone for hold
   port skew: 0 clock buffers one flavour faster, worst 52.7 ps at SS
   ss  setup  worst slack      -7.3 ps   total negative slack        -7.3 ps
   ff  hold   worst slack       8.4 ps   total negative slack         0.0 ps

The setup figure is ``in_valid`` to ``u_dispatch.u_head_gate.u_icg/ENA`` by the flow's extraction;
``signoff run --only slack,electrical,clocks`` on the same database read it at +5.4 ps, as top-g's
sign-off had read the same path 16 ps better than the flow. That probe passed slack (hold +1.3 ps at
FF, ``in_last`` into ``u_dispatch.head_last_reg``) and clocks (port skew 47.4 ps), and failed
electrical on one pin::

   fail slew/func/SS: 1 pins over; worst wire4791/A 0.6279 ns (at most 0.32)

The pin's net, ``net5988``, runs from a BUFx24 in the channel west of the scan partition
(547, 89 um) to a repeater in the east channel (635, 159 um). Its route is 310.6 um long, all of it
on M2 and M3: down to the south edge of the partition, east along it, and up the east channel. The
closing rounds time the nets that they change by placement estimate, which gives it 159 um, so the
repair kept the BUFx24 for three rounds.

A buffer at the middle of the routed path was tried on a copy of the database, with only the two
nets routed again in a session of its own. It was placed at 625.91, 10.26 um, under the partition's
south edge, and the router stood at 660 and then 653 markers after its first two passes (11 minutes
each), so the run was stopped. The closing rounds' own routes of 40, 3 and 2 nets had ended with no
marker, in the session that routed the whole block. The split is therefore made inside each closing
round (``flow/split_long_nets.tcl``, sourced by ``flow/reroute.tcl``), on the extracted wires
before the round's other repairs. On this database without routing it places the buffer at
625.90, 12.91 um, and the estimate then shows no slew pin.

Sign-off
--------

``signoff run --record`` of the top and of the top with the ECO lane (eco-g's views and GDS), each
with three cores, side by side with the first try of top-k (93 and 95 minutes), on the database
above::

   OPEN  electrical   7 of 13 items passed, 991 s
           fail slew/func/SS: 1 pins over; worst wire4791/A 0.6279 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed, 992 s
   PASS  clocks       16 of 16 items passed, 1533 s
   PASS  drc          3 of 3 items passed, 5601 s
   OPEN  goals        1 of 2 items passed, 0 s
   figures: ... power_mw=252.03 period_ns=1.25 setup_slack_ns=0.005354 hold_slack_ns=0.001292 ...
   SIGNOFF OPEN dse_top (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN dse_top_eco (not signed off): 28 passed; open: electrical, goals; not applicable: antenna, rebuilt, faults, record

The slew pin and the throughput goal are the only open items, both in ``signoff/pending``; the ECO
top passes its frozen check. Setup is +5.4 ps at SS (``in_valid`` to the head clock gate), hold
+1.3 ps at FF (``in_last`` into ``u_dispatch.head_last_reg``), port skew 47.4 ps at SS, clock slew
31.4 ps at TT, IR drop 0.651% on VDD and 0.552% on VSS, power 252.0 mW (252.3 mW with the ECO
lane). The mutant check's survivors are 7, 11 and 103, which the formal proofs cover. The figures
are in ``runs/signoff.csv``.

The own checks on the same databases, with the sign-off outputs of route-k, eco-g and this run:

- ``make flat-timing`` and ``make flat-timing-eco``: every mode and corner passes, setup +5.4 ps at
  SS and hold +1.3 ps at FF with either lane;
- ``make measure``: 30 passed, 0 failed, IR sum per supply path 0.839% to 0.951%, SLVT share 2.3%
  at the top;
- ``tests/scan/flush.py`` through the hierarchy on the repaired databases (run directly, since the
  make target would have remade the top after the change to ``flow/reroute.tcl``): 26 chains and
  29,301 flops at the top, 5 at the lane, 2 at the scan partition, all passing;
- ``make formal`` (7 proofs), ``make xprop``, ``make eco-xprop`` and ``make reset-check`` pass on the
  present RTL.

top-k
-----

The closing steps with the split (commits aa17787 and 0705727) on a copy of the repair stage's
database. The first try routed every net again (0 markers) and stopped in its first closing round
on a net whose routed path the search did not find. The second try started from the database that
the first had written after its full route, in a session of its own, and its first round split two
nets (``credits[6]_reg/SE`` at 330.2 ps, 136.7 um of route, and ``wire4791/A`` at 710.6 ps,
298.4 um) and routed 40 nets. That route stood at 1,405 and then 666 markers after its first two
passes, where the same round in the session of the full route had ended with none. It went on to
0 markers, and the closing steps ended there (1 hour 18 minutes from the resumed start)::

   closing repair round 2: hold 7.1 ps at FF, 0 slew and 0 capacitance violations
   threshold voltage: 6 cells one flavour faster, 0 swaps undone for hold
   drc violations 0
   ss  setup  worst slack      -6.5 ps   total negative slack        -6.5 ps
   ff  hold   worst slack       7.1 ps   total negative slack         0.0 ps

``signoff run --only slack,electrical,clocks`` on top-k's database (with the top's other inputs
as above) passes slack (setup +6.0 ps at SS, hold +0.4 ps at FF), clocks (port skew 47.5 ps) and
every slew and capacitance item; the electrical check fails only on its own rule that a pending
row under which nothing fails must go::

   fail pending/slew/*: nothing fails under the pending row dse_top:electrical:slew/*: remove the row

top-k's database is not in the build folder's top stage: it was made in two sessions, so it is not
what make makes. The top's repair stage, with the closing steps in one session, and the full
sign-off of the top and the ECO top on its result are the next work; the pending row goes then.
