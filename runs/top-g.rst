Top with the west lanes' chain ports moved and a fresh route after repair (top-g)
=================================================================================

The top was built again by ``make gds-dse_top`` with eight threads in route-i's build folder, on
route-i's partition views, from the pins stage on. Against top-f (commit be031f1 and 35865d6):

- the chain ports of the west lanes (``scan_in`` and ``scan_out`` of chains 0 to 4 and 10 to 14)
  moved from the mouth of the channel between the east lanes and the scan column to the mouth of the
  channel between the west and east lanes (``flow/levels/dse_top.pins.py``). In top-f
  ``u_lane0/scan_out[3]`` reached ``scan_out[3]`` through about 600 um of wire and missed its
  functional output budget by 73.3 ps;
- the tree and global-route repairs keep 25 ps of setup (5 ps before), since the egress reset
  distribution path lost 82 ps from global route to the routed database in top-f;
- the post-route repair keeps 5 ps of hold (2 ps before), since flat timing read hold 2.6 ps worse
  than the top's own run in top-f;
- after the post-route repair, when its route leaves markers, every signal wire is removed and the
  block is routed again from the global route's guides (``flow/reroute.tcl``).

Stages, slack in ps::

   pins    20 scan ports of u_lane0 and u_lane2 to the south edge between 269.128 and 279.128 um
   place   egress bands: 2,168 registers and 2,840 other cells in 4 bands; 12 east register
           outputs split; ss setup 19.6, ff hold -39.2 (ideal clock)
   cts     clock balance: clk, 167 groups, target 709.1 ps at ss, 598 delay buffers
           cells 16,016 (clock tree 1,423, hold 377); ss setup 20.3, ff hold 8.1
   grt     no overflow; ss setup -44.9 (TNS -110.4), ss hold 20.6, ff hold 8.1
           cells 16,422 (clock tree 1,518, hold 485)
   final   0 markers after 9 passes (12,783, 2,808, 2,331, 164, 32, 6, 5, 5, 0) in 70 minutes;
           ss setup -73.0 (TNS -328.4), ss hold 11.0, ff hold 1.7 on the extracted wires

At global route the worst path was new: ``in_last`` to ``u_dispatch.open_allow_q_reg`` at -44.9 ps,
behind a hold delay cell (HB4xp67, 202.6 ps at SS) that the hold repair had put on the port's net.
The same input feeds ``u_dispatch.skid[145]_reg``, whose clock arrives 129 ps after the port's
reference at FF (behind the dispatcher's clock gates), while ``open_allow_q_reg`` is clocked 84 ps
before it at SS; the one delay on the shared net serves the first and costs the second. After the
route the worst paths were again the egress reset distribution (-73.0 ps, 360 ps slew at a
repeater's input on the east channel) and ``eg_credit[3]`` into the credit counter (-55.2 ps,
behind a hold delay cell, the egress registers clocked 129 ps before the reference).

Post-route repair
-----------------

Round 1 (36 slew pins, setup -73.0 ps) routed 736 nets again. Its route went 7,328 and 950 markers
and then stopped with ``DRT-1231`` at ``u_dispatch.g_lane[0].u_buffer.entry[254]_reg/D``; the
restart cleared 227 nets near the pin and stayed at 950 markers to its last pass. On that route's
extraction: ss setup -24.1 ps, ff hold -21.8 ps. Round 2 routed 63 nets; 950 markers stayed. The
flow's figures after round 2: ss setup -24.0 ps (TNS -38.3 ps, ``core_sync_n_reg`` to
``in_room[2]``), ff hold +5.4 ps, 16,726 cells (clock tree 1,518, hold 506).

The running make had read the Makefile before the fresh route was added to the repair stage, so it
went on to the GDS. It was stopped there, the stamp of the repair stage's inputs was checked to
equal the one the repair had run with, written again with ``flow/reroute.tcl`` added, and the
reroute step was run with the recipe's own command; make then went on from the GDS.

Fresh route after repair
------------------------

The same step had first been tried on top-f's repaired database, in a scratch copy (eight threads,
on a shared machine, 65 minutes)::

   reroute: 812 markers after the repair's route; wires of 17528 nets removed, guides kept
   passes: 13,852, 2,907, 2,267, 112, 0
   drc violations 0
   ss  setup  worst slack     -66.2 ps   (-62.9 ps before)
   ff  hold   worst slack       3.2 ps   (1.2 ps before)

Before it, a detailed route of the same database in a fresh session, starting from its wires, met
``DRT-1231`` in its first pass (``u_dispatch.g_lane[2].u_buffer.entry[417]_reg/SE``): the repair's
markers come from its routing around the old wires, not from the restart.

Threshold voltage after the fresh route
---------------------------------------

The repair cannot go on after the fresh route without routing again, so the setup paths left are
repaired by flavour swaps alone (``flow/vt_swap.tcl``, from commit 1fc75c5 a step of
``flow/reroute.tcl``): R to L and L to SL for combinational cells on the paths below 10 ps at SS, a
swap undone if FF hold falls below the floor. On the scratch copy of top-f's rerouted database,
by the step as committed::

   threshold voltage pass 1: ss setup -32.6 ps, ff hold 3.2 ps, 43 cells faster in all
   threshold voltage pass 2: ss setup -23.7 ps, ff hold 3.2 ps, 48 cells faster in all
   threshold voltage: 48 cells one flavour faster, 0 swaps undone for hold

What stays is top-f's wire-bound ``scan_out[13]`` path (every cell SL already, a BUFx2 driving
35.8 fF), which top-g's port move shortens. A first trial of the same idea, which also swapped
cells on clock nets and ignored the level's ``dont_use`` list (50 paths a pass, endpoints below
0 ps), read -12.3 ps after 69 swaps; which of its swaps made the difference was not read. The
committed step leaves clock-net cells and ``dont_use`` cells alone, since a clock buffer's flavour
moves the tree's balance.

On top-g
--------

The fresh route of top-g's repaired database (eight threads, about 55 minutes with the lane ECO on
the machine)::

   reroute: 950 markers after the repair's route; wires of 17429 nets removed, guides kept
   passes: 13,375, 2,655, 2,099, 78, 24, 12, 12, 0
   drc violations 0
   ss  setup  worst slack     -37.9 ps   total negative slack   -71.6 ps
   ss  hold   worst slack      34.1 ps
   ff  hold   worst slack       0.0 ps

The worst setup paths were ``core_sync_n_reg`` to ``in_room[2]`` (-37.9 ps) and ``in_room[3]``
(-28.0 ps), the reset synchronizer's output through a BUFx3 with six loads to the west pacing
outputs, and ``in_valid`` to the dispatcher's head clock gate (-5.7 ps). The chain-end outputs are
no longer among them. The threshold-voltage step then ran on the rerouted database (the step as
committed in 1fc75c5, with the same command line as the stage's recipe)::

   reroute: the repair left no marker
   threshold voltage pass 1: ss setup -5.7 ps, ff hold 0.0 ps, 34 cells faster in all
   threshold voltage: 34 cells one flavour faster, 0 swaps undone for hold
   ss  setup  worst slack      -5.7 ps   total negative slack    -5.7 ps
   ff  hold   worst slack       0.0 ps

What is left by the flow's extraction is ``in_valid`` to ``u_dispatch.u_head_gate.u_icg/ENA``:
every cell is SL already, and the last 58 ps are the wire from an AND2x6 to the clock gate, which
is clocked 297 ps before the port's reference (565.7 ps against 862.7 ps), so its enable has
little more than half the cycle. Make then wrote the GDS.

Sign-off
--------

``make signoff-dse_top`` (8 jobs, 33 minutes) on the database after those closing steps and its GDS,
with the partitions' GDS merged::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_egress.g_channel[2].u_channel.rst_n_reg/D 0.39 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 564 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (631.46, 114.19) in dse_top, (631.24, 114.19) in dse_top, (630.38, 114.19) in dse_top and 561 more; stock blocks have none
   figures: ... setup_slack_ns=0.010431 hold_slack_ns=4.1e-05 ...
   SIGNOFF FAIL dse_top (not signed off): 26 passed; failed: drc, electrical; open: goals, record

The slack items, by name:

- setup at SS +10.4 ps, ``in_valid`` to ``u_dispatch.u_head_gate.u_icg/ENA``; output setup +25.2 ps,
  ``core_sync_n_reg/QN`` to ``in_room[3]``;
- hold at FF +0.04 ps, ``u_dispatch.g_lane[0].u_buffer.beat[5]_reg/QN`` to
  ``u_dispatch.g_lane[2].u_buffer.entry[321]_reg/D``; output hold +25.2 ps at ``eg_data[25]``;
- clocks: port skew 53.3 ps at SS (62.5 ps limit), clock slew 29.8 ps at TT;
- ir: 0.624% on VDD and 0.545% on VSS (2.5% limit).

The DRC markers lie in the scan partition's cell (``dse_scan``), at the M4 enclosures of the power
grid's M4-to-M5 vias over the class maps (``VIA_via4_5_216_96_2_1``, 0.216 by 0.096 um: a height of
four minimum widths). The deck ran on 429 of the die's 2,145 windows; the scan partition's own run
drew windows that held none of them. The slew pin is a net that the post-route repair buffered with
a BUFx2 at the south edge (``wire5635``) for 175 um of wire to the east channel (33.7 fF); the
flow's own slew repair had read it within the limit before the fresh route.

Against top-f (sign-off, SS and FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-f
     - top-g
   * - setup, registers and inputs
     - +9.3 ps
     - +10.4 ps
   * - output setup
     - -73.3 ps (``scan_out[3]``)
     - +25.2 ps (``in_room[3]``)
   * - hold at FF
     - +1.2 ps
     - +0.04 ps
   * - slew pins over 320 ps at SS
     - 2
     - 1
   * - router markers
     - 812
     - 0
   * - DRC
     - not run
     - M4.W.3, 564 markers in the scan partition

Flat timing and measure
-----------------------

``make flat-timing`` read the top's sign-off timing folder with route-i's lane and scan partition in
their places, then ``make measure`` ran on the same build folder::

   flat func SS: setup worst       1.4 ps  TNS         0.0 ps  violating endpoints 0
   flat func SS: hold  worst      33.9 ps  TNS         0.0 ps  violating endpoints 0
   flat func FF: setup worst     225.2 ps  TNS         0.0 ps  violating endpoints 0
   flat func FF: hold  worst       0.0 ps  TNS         0.0 ps  violating endpoints 0
   flat shift SS: PASS, flat shift FF: PASS (hold worst 0.0 ps)
   flat func FF:       0.9 ps  dse_top > u_scan   scan_in[20] -> u_scan/g_channel[2].u_automaton.s4_next_select[4]_reg/SI
   pass clock_skew/dse_top 111.5 ps skew at SS (no limit in the specification)
   pass insertion_delay/dse_top 797.1 ps mean arrival at SS (no limit in the specification)
   pass slvt/dse_top 2.5% of 16726 cells, at most 32%
   pass ir_sum/dse_lane/VDD 0.901% (top 0.624% + dse_lane 0.277%), at most 3.0%
   pass ir_sum/dse_scan/VDD 0.925% (top 0.624% + dse_scan 0.301%), at most 3.0%
   measure: 30 passed, 0 failed

Flat timing passes in every mode and corner, where top-f's read -46.9 ps of setup and -1.4 ps of
hold. Hold holds with no margin, though: 0.0 ps at FF flat and +0.04 ps in the top's own run, so the
5 ps that the post-route repair kept (hold +5.4 ps by the flow before the fresh route) did not
survive the fresh route. The IR sums pass now that the top's full run includes its power check.
