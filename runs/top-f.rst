Top on route-i's views with the egress reset per channel (top-f)
=================================================================

The top was built by ``make gds-dse_top`` with eight threads in the build folder that route-i had
just filled, on the lane's and the scan partition's views from there. Against top-e two things
changed:

- the RTL gives each egress channel its own last reset distribution register (commit 490bfcc). In
  top-e one ``top_rst_n_reg`` reached the egress registers along the whole 322 um east edge within
  the cycle and missed setup by 50.4 ps after detailed routing. Synthesis names the new registers
  ``u_egress.g_channel[c].u_channel.rst_n_reg``, so the egress bands take each into its channel's
  band;
- the post-route repair's closing fixes buffer a net beside its driver where a logic gate or a flop
  drives a load over the slew limit (as in route-i).

Stages, slack in ps::

   place   egress bands: 2,168 registers and 2,834 other cells in 4 bands; 12 east register
           outputs split; ss setup 6.7, ff hold -39.7 (ideal clock)
   cts     clock balance: clk, 176 groups, target 707.7 ps at ss, 638 delay buffers
           cells 16,139 (clock tree 1,480, hold 386); ss setup 5.1, ff hold 7.2
   grt     no overflow, wire 369,314 um; ss setup 5.2, ss hold 27.1, ff hold 8.1
           cells 16,552 (clock tree 1,570, hold 498)
   final   0 markers after 8 passes (13,459, 2,847, 2,312, 145, 9, 5, 5, 0) in 53 minutes;
           ss setup -77.2 (TNS -230.1), ss hold 11.2, ff hold -6.6 (TNS -35.7) on the extracted
           wires

After the route
---------------

The east output registers now meet. The worst path is the new distribution registers' own, from
the synchronizer's second stage in the central channel to channel 0's register at the north end of
the east channel::

   u_reset_tree.core_stage_n_reg/QN   u_egress.g_channel[0].u_channel.rst_n_reg/D   -77.21
   u_reset_tree.core_stage_n_reg/QN   u_egress.g_channel[1].u_channel.rst_n_reg/D   -41.38
   u_dispatch.g_lane[0].u_buffer.count[0]_reg/QN   u_dispatch.g_lane[2]...u_entry_gate.u_icg/ENA   -37.19
   u_lane2/scan_out[3]   scan_out[13]   -15.36

The path has the whole cycle for about 580 um, but its capture clock arrives 170 ps before its
launch clock (880.3 ps in the central channel, 710.6 ps at the east channel's tap), and the wire
was left as the placement's repair built it: a BUFx2 with four loads (183.3 ps) and four BUFx16f
repeaters whose segments take 107 to 220 ps each, 1,104 ps from the clock pin to D. At global
route it met with 5.2 ps, so no repair pass looked at it again before the route.

Post-route repair
-----------------

The repair's first round rebuffered the reset path with the slew repair (91 slew pins, 84 buffers),
found the dispatcher's clock gate enable as the worst setup path (-37.2 ps, met by resizing), added
15 hold buffers and buffered 7 nets beside their drivers, and routed 660 nets again. Its detailed
route stopped at once with ``DRT-1231`` on a pin it had not touched::

   [ERROR DRT-1231] Pin u_egress.g_channel\[2\].u_channel.entry\[83\]_reg/D does not have access point
   post-route repair: no access point at u_egress.g_channel\[2\].u_channel.entry\[83\]_reg/D, 169 nets near it routed again

The restarted route went 5,993, 857, 7,615, 1,742, 1,658, 836 and then stayed at 812 markers to its
last pass (669 metal spacing, 66 shorts, 34 end-of-line keep-out), the same pattern as the ECO's
route in eco-b after its retry. The round passed on with them, and on its extraction the flow read
setup -36.7 ps and FF hold +2.1 ps. The second round sized 34 drivers, buffered 15 slew nets, resized
6 cells for setup and routed again; its route went 1,934, 845, 823 and then stayed at 812 markers.
Most are clock nets (channel taps, clock gate outputs) against the M1 and M2 rails, spread along
the central and east channels, not near the pin of the restart::

   violation type: Metal Spacing
      srcs: net:VDD net:clknet_0_clknet_tap_eastab_0
      bbox = (640.5660, 121.2390) - (640.6020, 121.2570) on Layer M1

The flow's figures after the second round, on its extraction::

   drc violations 812
   cells 16825 (clock tree 1570, hold 513, other buffers 2986)
   ss  setup  worst slack     -62.9 ps   total negative slack       -84.0 ps
   ff  hold   worst slack       1.2 ps   total negative slack         0.0 ps

Sign-off, in part
-----------------

With no time left for the full run, ``signoff run signoff/dse_top.toml --only
slack,clocks,electrical,ir`` was run on the repaired database and its GDS; routing, DRC, LVS and
the other checks were not. Every register path and input meets setup (worst +9.3 ps at
``in_tag[5]``) and hold meets at FF (+1.2 ps). Two outputs miss::

   fail output_setup/func/SS: -0.073331 ns (at least 0), u_lane0/scan_out[3] to scan_out[3]; 2 of 217 endpoints miss, by 0.1037 ns in all
   fail slew/func/SS: 2 pins over; worst wire4825/A 0.4337 ns (at most 0.32), wire4138/A 0.3638 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed

The scan outputs in ``func`` are the lanes' chain-end registers through the top to the south
scan ports, which top-c also missed (-83.8 ps at ``scan_out[14]``).

.. list-table::
   :header-rows: 1

   * - Figure after post-route repair
     - top-c
     - top-f
   * - setup at SS, registers and inputs (sign-off)
     - -128.4 ps
     - +9.3 ps
   * - output setup at SS (sign-off)
     - -83.8 ps
     - -73.3 ps
   * - hold at FF (sign-off)
     - -35.8 ps
     - +1.2 ps
   * - slew pins over 320 ps at SS
     - 2
     - 2
   * - router markers
     - 0
     - 812

The clocks check passed with port skew 54.4 ps at SS and clock slew 35.6 ps at TT, and ir with
0.611% on VDD and 0.550% on VSS (2.5% limit).

Flat timing and measure
-----------------------

``make flat-timing`` read the top's sign-off timing folder with route-i's partitions::

   flat func SS: FAIL setup slack -46.9 ps at 2 endpoints
   flat func SS:     -46.9 ps  u_lane0 > dse_top   u_lane0/u_front.u_builder.distance_next[34]_reg/QN -> scan_out[3]
   flat func FF: FAIL hold slack -1.4 ps at 1 endpoints
   flat func FF:      -1.4 ps  dse_top > u_scan    scan_in[20] -> u_scan/g_channel[2].u_automaton.s4_next_select[4]_reg/SI
   flat shift SS: PASS (121 s)
   flat shift FF: FAIL hold slack -1.4 ps at 1 endpoints

``make measure`` passed utilization, every channel at 12.000 um, SLVT shares (top 2.1%) and the
clock figures, and failed the four IR sums, 0.808% to 0.912% per supply path, because the top's
sign-off run had no power check and its drop rests on an estimate of its current.

``make handoff-dse_top`` first stopped in the top's abstract LEF (``abstract: no supply strap to
divide``), since the top's supply pins are its M9 straps, which the views' strap division does not
apply to. With that fixed (commit 1c9d45b) it built the top's GDS, LEF, Liberty at three corners,
netlists, SPEF and SDC from the repaired database, router markers included.
