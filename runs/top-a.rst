Top through its clock tree and global route (top-a)
===================================================

The top was taken from floorplan to global route with the routed views of the lane (route-c) and of
the scan partition (route-b), written one corner per session. Each attempt was judged at the clock
tree or at global route, and each change below answers a report of the attempt before it. Builds used
six threads (``make dse_top_THREADS=6``), and the last one four.

.. image:: dse_top-cts.png
   :width: 600

The top after its clock tree in the last build, made by ``flow/picture.py`` on its clock tree
database. Clock buffers are purple and hold buffers orange. The egress fills the east edge channel in
four clusters, one per channel.

Clock tree
----------

With the stock tree builder and the partitions on its macro tree, the register tree came out at a
mean of 979 ps at SS, from 497 to 1,321 ps, and the lane clock pins 150 ps ahead of the balance that
their views ask for. Before repair::

   1321.43 source latency u_egress.g_channel[1].u_channel.lane_credit_reg/CLK ^
   -627.24 target latency u_lane1/clk ^
    712.09 setup skew
   ss before repair: setup -1049.0 ps, hold -198.3 ps

Hold repair then found 4,877 endpoints and the legaliser could not place its buffers in the east edge
channel (DPL-0036). The builder draws straight wires between its buffers, and from the clock port on
the south edge most of those lines cross a lane or the scan column, where the top has only M7.

The top now builds its own trunks along the channels (``flow/levels/dse_top.cts.tcl``):

- one LVT ``BUFx12`` root at the port, repeaters at most 120 um apart;
- a trunk west along the south channel and up the channel between the lane columns to the middle of
  the central channel, then a balanced two-level tree along it to four taps;
- a trunk east along the south channel and up the east edge channel to a balanced tree with four taps;
- a separate trunk to the five partition clock pins, along the same channels;
- the builder makes the trees below the taps and below the clock gates only (``-clk_nets``);
- register groups (a clock gate or a leaf buffer) are delayed to the latest tenth, and each partition
  pin gets delay buffers so that its arrival plus its view's mean insertion delay meets the registers'
  mean arrival at SS.

In the last build the registers spread from 727 to 819 ps at SS (tenth 738, ninth tenth 770). The
partition pins ended within -8.9 to +22.6 ps of the balance. After repair the tree stage gave SS setup
+9.2 ps, SS hold +4.7 ps and FF hold +6.1 ps, with 21,113 cells (1,690 clock, 3,696 hold).

The mean latency of about 750 ps is high. With 5% derates it costs about 37 ps on every path from a
port to a register, because the port budgets count from the mean arrival. Shorter latency needs fewer
delay buffers in the balance, which is left open.

Global route
------------

The first global route after the new tree was stopped at its 32nd extra iteration, at about two
minutes an iteration. A scratch route of the same database with two iterations showed where::

   ('over scan', 'Horizontal', capacity 0) 12684
   ('east strip', 'Vertical') 1480
   ('over lane', 'Vertical', capacity 0) 5250   (before the scan ports moved)

Three causes were read from the nets behind the overflow, and fixed in turn:

- The top's scan ports sat on the south edge under a lane, while the lanes' scan pins face the
  central channel. 21 chain-end nets crossed a lane. The ports now sit at the mouth of the channel
  between the lanes and the scan column, which took the overflow over lanes from 5,250 to 301.
- The chains were stitched by a snake over bands of rows across the whole core, so a chain crossed
  the scan column in every band. The stitch now takes the flops east of the column after all others
  (``stitch_by_column``), and the egress moves east of the column right after global placement, before
  the chains, instead of after the tree.
- The egress (2,592 flops) did not fit in 10 um of rows. The legaliser put the overflow back at the
  west side of the column, and the router then took its nets over the column. The east edge channel
  is now 20 um wide, which makes the die 653.456 x 322.752 um. This misses the specification's 12 um
  for that one channel, and stands in the pending list.

With all three, global route ended with no overflow after 47 extra iterations (16 minutes), 407,225
um of wire. Timing on the global routes did not hold::

   ss before repair: setup -1880.7 ps, hold -85.6 ps
   ff before repair: setup -1196.8 ps, hold -122.6 ps
   0* | ... | -3204.989 | ... | 911 | u_lane0/cfg_addr[5]

Setup repair had not ended after 1,800 moves (-2038 ps) when the build was stopped. That build also
moved only the egress cells west of the column. The last build moves the cells left over it as well,
and its global route reached no overflow in 27 extra iterations (7 minutes, 382,111 um), with timing
worse still::

   ss before repair: setup -2588.1 ps, hold -1848.6 ps
   0* | ... | -2778.099 | ... | 902 | u_lane2/cfg_addr[5]

A scratch session read the clock arrivals on its global routes. The registers spread from 755 to
2,267 ps at SS. One central tap came out at 1,838 ps against 470 ps for its neighbours, and the guide
of the 68 um net that feeds it spans the west half of the die, from (0, 0) to (268, 311) um::

   437.9  clknet_tap_centrala_1        (driver of the tap buffer)
   1837.7 clknet_tap_centralab_0       (tap buffer output)
   guide layers: M2 60, M3 48, M4 59, M5 35, M6 6 boxes

Where the central channel between the lane rows was full, the global router removed overflow by
sending nets round a whole lane through the edge channels, clock nets included. The bus into the
lanes met the same fate. No overflow therefore does not mean a usable route here.

The stock adjustment holds back a quarter of every layer, which in a 10 um channel leaves few
tracks. A second scratch route of the same database held back a tenth on M2 to M7::

   adjustment 0.25: registers 755 to 2,267 ps, setup -2,778 ps (before repair), hold -1,848.6 ps
   adjustment 0.10: registers 742 to 828 ps, setup -838.4 ps (top_rst_n_reg to a core register),
                    hold -15.3 ps

The top's settings now hold back a tenth, and the clock arrivals on global routes are within 15 ps
of their placement estimate at the ends of the spread. The worst setup path left is the reset
distribution, which repair at global route can buffer.

The global route stage of the last build, with that setting, then gave::

   overflow 0 after 27 extra iterations (5 min 52 s), 365,037 um
   ss before repair: setup -848.1 ps, hold -1.1 ps
   ff before repair: setup -375.3 ps, hold -10.8 ps
   repair: 216 buffers in 101 nets, 77 setup endpoints, 239 hold endpoints (194 hold buffers)
   cells 21,530 (clock tree 1,690, hold 3,892, other buffers 2,427)
   ss setup 0.0 ps, ss hold +12.7 ps, ff setup +253.0 ps, ff hold +7.9 ps

Detailed route
--------------

The detailed route that was running when the last record was written ended with the session. It was
started again on the same global route database, with the lane views of route-c and eight threads
(``make BUILD=... dse_top_THREADS=8 route-dse_top``). The router went 8,431, 1,502, 1,073, 44 and 0
markers in 113 minutes, with a peak of 8.7 GB. After fill and extraction::

   drc violations 0
   cells 21530 (clock tree 1690, hold 3892, other buffers 2427), taps 10307, fill 962586
   ss  setup  worst slack     -53.2 ps   total negative slack     -1655.1 ps
   ss  hold   worst slack      19.4 ps
   ff  hold   worst slack      -8.5 ps   total negative slack       -68.9 ps

The setup misses are the credit counter of the egress to the east data registers
(``credits[8]_reg`` to ``eg_data[40]_reg``, -53.2 ps) and the core reset to the register file
(``top_rst_n_reg`` to ``u_core_regs.failed_q[2]_reg``, -51.4 ps). Both were met at global route, so
the extracted wires of the east channel and of the reset are slower than the router's estimate.

Post-route repair
-----------------

The repair stage ran on the routed database with the views of route-d, the lane that is now signed
off. The resizer met setup by its estimate and added hold buffers::

   ss before repair: setup -53.2 ps, hold 19.4 ps
   ff before repair: setup 238.7 ps, hold -8.5 ps
   [INFO RSZ-0038] Inserted 44 buffers in 65 nets.
   final |  0 | 23 | 0 | 0 | 1 | +0.0% | 1.712 | ...
   [INFO RSZ-0032] Inserted 28 hold buffers.
   post-route repair: 186 nets routed again

Its detailed route reached 681 markers after the second pass, and then stopped on a pin without
access point, at a flop of the dispatcher's lane buffer that the repair had not touched::

   [ERROR DRT-1231] Pin u_dispatch.g_lane\[3\].u_buffer.entry\[113\]_reg/SE does not have access point
   post-route repair: no access point at u_dispatch.g_lane\[3\].u_buffer.entry\[113\]_reg/SE, 162 nets near it routed again

Unlike the lane, where the error came in the first pass, here it came only after the second
pass, and the second route starts again from its first pass. That route went 3,872, 1,400 and
1,353 markers in its first three passes and was stopped then, to give its cores to the sign-off
run's DRC. The GDS and the sign-off run below were therefore made from the routed database before
repair, so the top's timing misses above stand in sign-off.

Sign-off
--------

The GDS was streamed from the routed database with the GDS of route-d (lane) and route-b (scan
partition) merged in, 169 cells. ``signoff run signoff/dse_top.toml -j 8`` then ran on a build
folder that holds that database and GDS, route-d's views, GDS and sign-off report, and route-b's.
The bump array of ``signoff/dse_top.bumps.toml`` stood for the chip's supply. Its failures::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   FAIL  electrical   1 of 13 items passed
         fail slew/func/SS: 100 pins over; worst u_egress.g_channel[2].u_channel.entry[215]_reg/SI 0.4615 ns
         fail capacitance/func/SS: 3 pins over; worst _17701_/Y 24.36 fF (at most 23.04)
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.053222 ns, credits[8]_reg/QN to eg_data[40]_reg/D; 51 of 11489 endpoints miss
         fail hold/func/FF: -0.008494 ns, link_data[71]_reg/QN to u_dispatch.g_lane[0].u_buffer.entry[258]_reg/SI
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk: 0.07635 ns (at most 0.0625), u_dispatch.skid[0]_reg/CLK at 0.7191, mean 0.6428
         fail slew/func/TT: 117.93 ps (at most 60), u_dispatch.g_lane[0].u_buffer.beat[148]_reg/CLK; 154 of 5502 pins over
   FAIL  macros       10 of 11 items passed
         fail lef/dse_lane: 12 differences from the LEF that the layout was made with
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 16.802 % (at most 2.5), 118 mV at wire4840 (424.872, 166.32)
   FAIL  levels       0 of 2 items passed
         fail dse_lane: no run of its own has judged this GDS; see 'signoff help levels'
         fail dse_scan: build/rel/dse_scan/signoff/report.json says OPEN
   PASS  drc          3 of 3 items passed, 4447 s
         note: the deck ran on 436 of the die's 2178 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 1696 s
   SIGNOFF FAIL dse_top (not signed off): 21 passed; failed: structure, macros, ir, slack, clocks,
   electrical, levels, record; open: goals; not applicable: frozen, antenna, rebuilt, faults

The run took 74 minutes, DRC being the last to end. VDD dropped 2.389% at the scan partition's
pins (16.7 mV), within the top's 2.5%. The top's chains, with the partitions' netlists under them,
were flushed on this database: 29,708 flops on 26 chains, SCAN FLUSH PASS.

The slack and electrical misses are those that the unfinished repair stage had fixed by its own
estimate. ``htrans[0]`` is now listed under ``[[allow]]``, since the slave takes a transfer on
``htrans[1]`` alone, and ``--only structure`` passes. The lane LEF differs because the top was
placed and routed with route-c's lane views and signed off with route-d's. Their pins agree, and
only the obstructions differ.

Every VSS node over 2.5% lies on one M1 rail, at y 166.32 um, the top edge of the central
channel's last row. A scratch session on the top's power grid database found that rail running
from x 1.08 to 547.2 um with its vias up (M2 to M5) only in the vertical channels: the rail lies
under the north lanes' 1 um keep-out, where the top has no M5 strap. The worst node is midway
between two channels, at x 424.9 um. VDD, whose rail at the channel's edge is the other one, passes.

Flat timing
-----------

``make flat-timing`` read the sign-off outputs of this run, route-d and route-b (final netlists and
extracted parasitics of every level, each lane's read with its instance path), one OpenSTA session
for each mode and corner::

   flat func SS: setup worst  -163.0 ps  TNS -16367.0 ps  violating endpoints 252
   flat func SS: hold  worst   -35.2 ps  TNS  -2627.1 ps  violating endpoints 138
   flat func FF: hold  worst   -43.3 ps  TNS  -7099.3 ps  violating endpoints 311
   flat shift SS: hold worst   -35.2 ps, flat shift FF: hold worst -43.3 ps; setup met in shift
   worst setup across a boundary: -31.1 ps, scan_in[13] -> u_lane2/u_front.literal_deltas[147]_reg/SI
   worst hold across a boundary (FF): -32.8 ps, lane_rst_n[0]_reg/QN -> u_lane0/front_rst_n_reg/D

The worst setup path starts at ``eg_credit[2]`` and ends at the credit counters and the east data
registers, the same logic that misses by 53.2 ps from ``credits[8]_reg`` in the top's own run. The
worst hold paths end at the east output ports (``eg_match``, ``eg_tag``), which the top's own run
passes under its port budgets; the two were not reconciled. The hold misses from the top's lane
reset and link registers into the lanes are not seen by the top's own run, which times the lanes
through their views; why the views' hold checks are looser was not analysed.

Not done
--------

- Buffering of the detoured nets: the repair at placement sees straight wires.
- Post-route repair of the top to its end, and a sign-off run on its database.
- A top rebuilt from its floorplan with route-d's views, which would give the LEF that sign-off
  compares against.
- The channel rail's vias, and the reconciliation of flat output hold with the port budgets.
