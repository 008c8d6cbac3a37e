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

Not done
--------

- Post-route repair, GDS and the full sign-off of the top. Detailed routing of the last build was
  started at 20:13 UTC with eight threads and was still running when this record was written: 11,629
  markers after its first pass and 1,934 after its second, 67 minutes in, with a peak of 8.9 GB.
- Buffering of the detoured nets: the repair at placement sees straight wires.
- Flat timing, the summed IR drop and the scan shift simulation on a routed top.
