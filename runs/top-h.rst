Top on route-j's scan partition, with input slew limits and a closing repair (top-h)
====================================================================================

``make gds-dse_top`` rebuilt the top with eight threads in route-i's build folder, from its
floorplan on, on the lane views of route-i and the scan partition of route-j. Against top-g:

- the partition views give every input a 320 ps ``max_transition`` (commit c031a90), so every
  repair of the top sees the slew at partition inputs;
- the scan partition's class maps have the narrower straps of route-j (commit 39e763a);
- the post-route repair keeps 10 ps of hold (5 ps before), since the fresh route in top-g took
  5.4 ps of FF hold;
- after the fresh route, or straight after the repair when it leaves no marker, one closing repair
  round works on the extracted wires and routes only the nets it touched (``flow/reroute.tcl``,
  commits e21a72a to 721c821).

Stages, slack in ps::

   place   egress bands: 2,168 registers and 2,837 other cells in 4 bands; 12 east register
           outputs split; ss setup 14.6, ff hold -39.3 (ideal clock)
   cts     clock balance: clk, 163 groups, target 709.7 ps at ss, 592 delay buffers
           cells 16,052 (clock tree 1,423, hold 383); ss setup 8.5, ff hold 6.9
   grt     no overflow; ss setup -13.7 (TNS -22.5), ss hold 31.9, ff hold 8.2
           cells 16,434 (clock tree 1,484, hold 483)
   route   0 markers after 8 passes (13,285, 2,962, 2,278, 167, 20, 15, 15, 0) in 60 minutes;
           ss setup -46.8 (TNS -203.6), ss hold 18.7, ff hold -13.7 on the extracted wires
   repair  round 1: 22 slew pins, 66 drivers sized, 7 gate-driven nets buffered, 106 repeaters,
           87 hold buffers, 756 nets routed again (5,515, 803, 756, 11, 4, 4, 0 markers);
           round 2: ss setup -4.8, ff hold 4.1, 5 slew pins, 8 repeaters, 5 hold buffers, 30 nets
           (806, 25, 6, 0 markers); after it ss setup -7.1, ff hold 10.0, 3 slew pins, 0 markers
   closing no fresh route (no marker); closing repair on 3 slew pins: 23 drivers sized,
           3 repeaters, 10 nets routed again (431, 284, 284, 1, 0 markers); after it ff hold 10.0,
           2 slew pins; 7 cells one flavour faster, ss setup -6.9 (flow)
           cells 16,806 (clock tree 1,484, hold 575, other buffers 2,991)

Global route came out 31.2 ps better than top-g's (-13.7 against -44.9 ps) and the routed database
33.1 ps better before repair (-46.8 against -73.0 ps). Both repair rounds' routes ended with no
marker, so the fresh route of every net was not needed; the repair took 68 minutes and the closing
steps 37.

Two slew pins stay after the closing round, both on long nets to the egress that a repeater at the
south edge drives::

   u_egress.g_channel[2].u_channel.rst_n_reg/D  320.00  463.15 -143.15 (VIOLATED)
   wire3986/A                            320.00  349.23  -29.23 (VIOLATED)

The first is the pin of top-g, now behind a BUFx2 that the closing round itself placed at
(601.0, 10.5) um for a load at (638.7, 143.1) um, 34.9 fF of wire. The logs of the repair and of
the closing round show why the repair keeps placing such drivers::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The post-route repair reads the routed database's SPEF. A net that the repair creates has no entry
there, and with no parasitics estimate set the resizer takes the wire load model, which gives the
new net almost no wire. The repair therefore sizes a repeater's output net as if it were short,
and the route then finds it long. The fix is an estimate for the nets the repair changes (the
incremental global route's) in ``flow/repair.tcl`` and ``flow/reroute.tcl``. That changes every
level's repair stage, so it was not made in this run.

The closing repair was first tried on a scratch copy of top-g's repaired database with views that
carry the input limit (98 slew pins on those views, FF hold 0.0 ps). It touched 195 nets; their
route stopped at once with ``DRT-1231`` at ``u_dispatch.g_lane[0].u_buffer.entry[459]_reg/SE``, and
the fallback route of every net then stayed at 1,221 markers from its fifth pass to its last (24
passes, four threads). An earlier version of the step, which cleared the nets near such a pin and
routed again, had 8,520 markers after its first pass. The fallback route is therefore not shown to
converge after a large closing round; in top-h the round was small and its own route ended clean.

Sign-off
--------

``make signoff-dse_top`` (four threads, beside the ECO top's run, 52 minutes)::

   setup/func/SS pass 0.01057 ns (at least 0), in_valid to u_dispatch.u_head_gate.u_icg/ENA
   output_setup/func/SS pass 0.06955 ns (at least 0), in_lane[0]_reg/QN to in_lane[0]
   hold/func/FF pass 0.009281 ns (at least 0), in_data[49] to u_dispatch.g_lane[0].u_buffer.beat[49]_reg/D
   port_skew/func/SS/clk fail 0.063881 ns (at most 0.0625), u_dispatch.skid[145]_reg/CLK at 0.8451, mean 0.7812; 2 of 497 port registers over
   drop/VDD pass 0.61757 % (at most 2.5), 4.32 mV at clkbuf_skew_12389_2 (635.931, 36.99)
   drop/VSS pass 0.55143 % (at most 2.5), 3.86 mV at clkbuf_tap_centralba_0 (343.494, 161.46)
   pending/* fail nothing fails under the pending row dse_top:drc: remove the row
   SIGNOFF FAIL dse_top (not signed off): 25 passed; failed: drc, clocks; open: electrical, goals, record

DRC passes on its 429 windows: no M4.W.3 marker is left, and the check fails only because the row
that listed the old markers was still in ``signoff/pending``. The row is now removed. Clocks fail
on the port skew at SS, 1.4 ps over, at the dispatcher's skid registers that take ``in_last``; they
sit behind the dispatcher's clock gates and are clocked 64 ps after the mean of the port registers
(top-g: 53.3 ps). TT (56.0 ps) and FF (51.4 ps) pass. Electrical is open on the two slew pins
above.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-g
     - top-h
   * - Sign-off setup (SS)
     - +10.4 ps
     - +10.6 ps
   * - Output setup (SS)
     - +25.2 ps
     - +69.6 ps
   * - Hold (FF)
     - +0.04 ps
     - +9.3 ps
   * - Port skew (SS, ``clk``)
     - 53.3 ps
     - 63.9 ps (fails)
   * - Slew pins over 320 ps
     - 1 (390.0 ps)
     - 2 (463.2 ps)
   * - DRC
     - 564 M4.W.3 markers
     - passes
   * - IR drop VDD, VSS
     - 0.624%, 0.545%
     - 0.618%, 0.551%
   * - Cells (after repair)
     - 16,726
     - 16,806

Flat timing (``make flat-timing`` on top-h, route-i's lane and route-j's scan partition) passes in
every mode and corner: setup +1.4 ps at SS (inside the lane), hold +7.6 ps at FF (top-g: 0.0 ps).
Across a partition boundary the tightest setup is +60.9 ps (an egress credit register into lane 2)
and the tightest hold +16.5 ps at FF (``hop_tag[11]_reg`` into the scan partition). ``make measure``
passes all 30 of its checks; the IR sum per supply path is 0.809% to 0.918%.

Top with the ECO lane (top-eco-b)
---------------------------------

``make signoff-dse_top_eco`` on top-h with eco-e's views, side by side with the top's run, gave the
top's figures check for check (setup +10.6 ps, hold +9.3 ps, the same port skew and slew pins, DRC
clean under a stale pending row)::

   SIGNOFF FAIL dse_top_eco (not signed off): 25 passed; failed: drc, clocks; open: frozen, electrical, goals, record

Its frozen check still could not run: a byte copy of the top's database is, to the check, the
start itself. The start is now the DEF that the top's GDS step writes from the same database, and
``signoff run signoff/dse_top_eco.toml --only frozen`` then passed every item (logic, placement,
pins and outline kept). The whole run was then repeated on that configuration (top-eco-c, six
threads, 41 minutes)::

   PASS  frozen       4 of 4 items passed, 187 s
   PASS  drc          3 of 3 items passed, 2310 s
   SIGNOFF OPEN dse_top_eco (not signed off): 27 passed; open: clocks, electrical, goals, record

Everything that fails at the ECO top is on the pending list: the top's port skew and two slew pins,
the throughput goal and the record.

Flat timing with the ECO lane in all four places (``make flat-timing-eco``, eco-e's sign-off output
with top-h and route-j) passes in every mode and corner: setup +1.5 ps at SS, hold +7.6 ps at FF.
