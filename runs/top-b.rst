Top with a 12 um east channel, a channel grid and channel clock branches (top-b)
==================================================================================

Run top-b took the top from floorplan to its clock tree over several builds, with the lane and scan
partition views of route-d and route-b (the views that the top-a sign-off read) and four threads.
Nothing was routed. Each change below answers a report of the build before it. The figures marked
"before" come from the same flow at the commit before this work (72341b1), built in the same way:
once as it stood with the 20 um east channel, and once with only ``east_edge_channel`` set to 12.

.. image:: dse_top-placement.png
   :width: 600

The placed top of the last build, made by ``make picture-dse_top``. The egress fills the east
channel evenly from the die's south edge to its north edge.

Egress in a 12 um channel
-------------------------

The egress (2,592 flops and their read multiplexers, 1,342 um2 at placement) was left to the global
placer, which packs it at the east pins. Those span only the middle 60% of the edge, and the scan
partition's east pins, where the beats arrive, lie in the middle of that. With the channel at 12 um
and the flow of commit 72341b1, the rows between y 140 and 160 um were 83% full before the clock
tree, while the rows below y 40 um and above y 300 um stayed empty. In run top-a the tree's
buffers and the hold repair then found no room near their loads.

Each channel's egress now gets a band of the east channel to itself, from the die's south edge to
its north edge, ordered as its east pins (``egress_bands`` in the top's placement steps). A band's
height follows the channel's cell area. A channel's registers, its east port buffers and every gate
whose loads all lie in that group move into the band after global placement, in the order in which
the placer left them along the channel, and the legaliser only spreads them across the rows. The
beats of channel 0 then travel up to 140 um from the scan partition's pins to their entries.
Region fences were not used. An inclusive region over part of the east channel stopped the
legaliser (70 cells unplaced in one trial, and no end after 30 minutes in a second), and an exclusive
one would keep the clock and hold buffers of the egress out of its own channel.

::

   top outline: 645.456 x 322.752 um
   egress band: channel 0, 1744 cells, 337.2 um2, y 241.0 to 321.6 um
   egress band: channel 3, 1734 cells, 335.3 um2, y 1.1 to 81.2 um
   egress bands: 2592 registers and 4331 other cells in 4 bands

.. list-table::
   :header-rows: 1

   * - East channel
     - Die (um2)
     - Rows filled, placement
     - Fullest 20 um, placement
     - Rows filled, tree
     - Fullest 20 um, tree
     - SS setup after the tree
   * - 20 um, before
     - 210,906
     - 26.3%
     - not read
     - 32.7%
     - not read
     - +3.1 ps
   * - 12 um, before
     - 208,323
     - 48.1%
     - 83.0%
     - 57.4%
     - 85.8%
     - -37.0 ps
   * - 12 um, bands
     - 208,323
     - 48.5%
     - 47.8%
     - 58.5%
     - 59.6%
     - +7.2 ps

With 12 um and no bands, no egress register was left west of the column in this build, but the
tree's buffers and the hold repair crowded the rows at the scan partition's pins, and the credit
path of channel 3 missed after repair (``eg_credit[3]`` to ``credits[15]_reg``, -37.0 ps at SS).
With the bands no egress cell lies west of the column after the tree.

The die goal of 208,400 um2 is met. Per channel the egress takes about 20 + 19.7 x depth um2 at
placement (576 entry flops of 0.36 um2, 16 clock gates and a read multiplexer of about 6.3 um2 per
entry): 335 um2 at 16 beats, 276 um2 at 13 and 257 um2 at 12. At the 58.5% that the east channel
held after the clock tree at 16 beats, the egress needs 9.0, 7.8 and 7.4 um of rows, or a channel of
11.1, 9.9 and 9.4 um with the keep-out and the core margin. The depths of 12 and 13 were not built.

Channel grid
------------

One VSS rail at y 166.32 um, the top edge of the central channel's last row, dropped 16.8% in the
top-a sign-off. The rail lies 56 nm below the north lanes' keep-out. pdngen ends the top's straps
at the keep-out and cuts a strap back to its last via, and the via's enclosure did not fit above
that rail, so the central channel's M5 straps stopped one VSS rail lower. The top's straps now end
0.5 um from a partition (``partition_grid_halo``), and the placement keep-out stays at 1 um.

The via pitch along a rail is derived from the channels' current in the budget notes (section
"Power grid and bumps"), 10.4 um at most. The power stage now checks it on every followpin rail,
since ``check_power_grid`` passed on top-a's grid::

   supply check: 2229 VDD rails, vias up at most 8.54 um apart (ends counted double), 0 over 10.4 um
   supply check: 2227 VSS rails, vias up at most 8.36 um apart (ends counted double), 0 over 10.4 um

The same check read 264.6 um on the VSS rail at y 166.32 um in top-a's grid.

With that rail fixed, the worst node of the estimate below moved to the channel between the lane
columns, where the register window and the bridge draw up to 12 W/mm2. Its current runs up the M7
straps to the next M8 strap of its rail, and a 10 um channel held one M7 strap of each rail at the
former 10.8 um pitch. The budget notes derive 5.4 um from that current, and the M7 pitch is now
5.4 um, which holds two. In a vertical channel the straps now take 2.2 um of the M7 width instead of
1.1 um, which global routing has not yet seen.

A static estimate at placement (``analyze_power_grid`` at TT, bump points of
``signoff/dse_top.bumps.toml`` as sources, the top's cells scaled to 62 mW, 62.0 mW for the scan
partition and 47.7 mW for each lane):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst node
   * - before (20 um)
     - 4.37%
     - 82.1%
     - u_dispatch.u_head_gate.u_icg, on the rail at y 166.32 um
   * - top-b, M7 at 10.8 um
     - 3.91%
     - 4.27%
     - _13676_ at (273.5, 128.0) um, channel between the lane columns
   * - top-b, M7 at 5.4 um
     - 2.97%
     - 3.44%
     - the same channel; lane pins 2.46% (VDD) and 3.01% (VSS)
   * - M9 stacked down to the partitions' M6
     - 31.0%
     - 22.4%
     - egress of channel 2, east channel

The estimate read VDD 1.8 times higher than the top-a sign-off did on the same grid (4.37% against
2.389%). The stacked vias were tried as a partition grid connecting M6 to M9. pdngen then drops the
top's M7 and M8 straps over every partition, and the east channel, which holds no VDD strap on M9,
hangs on the grid only round the scan column's ends. They were left out. The bump array did not
change with the die: ``make bumps`` writes the same 105 bumps per rail.

Clock tree
----------

The top-a sign-off read a clock slew of 117.9 ps at TT on 154 pins and a port skew of 76.4 ps at the
dispatcher's skid register. The tree stage of the flow before this work showed the same faults at
placement: 178 pins over 60 ps at TT, worst 147 ps at ``u_dispatch.skid[1]_reg``, and the skid
registers the latest at SS. The head and skid gates had been placed in the central channel at
x 174 um, 170 um east of most of their registers along the west edge. The builder spread its H-tree
over the box of their registers, whose branch points fell over lanes 0 and 2, and the legaliser
moved the leaf buffers into the central channel, up to 100 um from their registers::

   106.3 um  clkbuf_4_13__f_u_dispatch.skid_clk, 16 loads at (67.8, 166.1), their centre (6.6, 206.0)

Before the builder runs, the top's clock steps now:

- move a clock gate whose registers lie on both sides of a partition to the free point nearest
  their centre (head gate to (28.5, 160.6) um, skid gate to (12.9, 160.3) um);
- split every net given to the builder whose registers span a partition: the registers of each
  channel, in runs of at most 40 um along it (``clock_cluster_span``) and of at least eight
  (``clock_cluster_least``), get a branch of their own, repeated along the channels from the
  driver, and a gate drives its branches through one buffer beside it.

Five nets were split (the head and skid gates and three central taps). The builder then makes one
small tree per run. Figures at the tree stage, with propagated clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Before (20 um)
     - top-b
   * - registers at SS, least to greatest (mean)
     - 694.5 to 774.4 ps (726.2)
     - 692.5 to 757.4 ps (721.3)
   * - latest register after the mean at SS
     - skid[0], +48.2 ps
     - head_first, +36.1 ps
   * - clock slew at TT, worst
     - 147.0 ps, 178 pins over 60 ps
     - 34.4 ps, none over 60 ps
   * - partition pins against the registers' mean at SS
     - -8.7 to +7.0 ps
     - +2.7 to +18.4 ps
   * - hold buffers
     - 3,789
     - 2,774
   * - cells
     - 21,431
     - 20,552
   * - SS setup, FF hold after repair
     - +3.1 ps, +4.6 ps
     - +7.2 ps, +5.7 ps

The mean latency did not fall. The balance still delays each early group to the latest tenth of the
registers, and 84% of the registers sit behind a clock gate, three buffer levels deeper than the
free ones.

Checks
------

``make check-dse_top`` passed 17 of 17 on the placed database of the last build.
``signoff run signoff/dse_top.toml --early`` on it passed lock, placement, exceptions, constrained
and sdc (SIGNOFF PARTIAL, as an early run is).

Not done
--------

- Global and detailed routing of this floorplan, and a sign-off run with its IR drop and clock
  checks. The figures above are placement estimates.
- The estimate still reads over 2.5%, partly in the partitions' pins, which the bump array and the
  M8 and M9 straps set. How far it overstates sign-off on the new grid is not known until a
  sign-off run.
- The egress at 12 or 13 beats.
