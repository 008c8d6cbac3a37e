Partition budgets
=================

The four lanes and the scan partition are hardened once each and placed in the top as abstracts.
Every partition port is registered at the partition edge (interface specification, section
"Partition ports"), so each signal between a partition and the top is one register-to-register
path that the partition pin splits in two. These notes give the outlines that the floorplan takes,
the share of each path on either side of the pin, and the register stages from a lane's output to
the east edge. All figures were read at placement: global placement, electrical repair and setup
repair at SS and FF, ideal clocks and wires estimated from placement. Nothing has been routed yet.

Outlines
--------

Utilization is counted as in the plan (section "Floorplan"): standard cells with taps, and macros,
over the core. The core is the outline less a 1.08 um margin on every side.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Core (um2)
     - Macros (um2)
     - Cells at placement (um2)
     - Utilization (target)
   * - lane
     - 256.128 x 143.376
     - 35,862
     - 13,343
     - 5,147
     - 51.6% (52 +- 2)
   * - scan partition
     - 85.200 x 298.752
     - 24,606
     - 12,289
     - 946
     - 53.8% (54 +- 2)
   * - top
     - 645.456 x 322.752
     - 206,155
     - 172,344 (partitions)
     - 2,658
     - no target

The plan's first shapes (234 x 137 and 101 x 285 um) gave 60% in the lane and 43% in the scan
partition, so both were resized. The outlines follow from the placed cell area, not the synthesized
one. Scan flops, taps and repair buffers added 14% to the lane's cells between floorplan and
placement, and 47% to the scan partition's, whose wires between the four corners of automata took
about 1,000 buffers.

**Lane.** The eleven macros stand in one row on the north edge, 84 um deep: the two first-level
tables stacked, the second-level table, and the eight history banks in pairs that face each other.
That is ten macro columns of 16.72 um, and the width sets the five logic channels between them,
17.3 um each. The core area is the macro and cell area over 0.52, about 35,500 um2. How it splits
into width and height is set by the top's aspect ratio (below), which gives a height of 143.376 um
and a band of 57 um under the macros for the rest of the logic.

**Scan partition.** It is the full-height column of the top, so its height is two lane rows and
the channel between them, 2 x 143.376 + 12 = 298.752 um. Its width then follows from 54%: 12,289 um2
of macros and about 1,000 um2 of cells over 0.54 and a core height of 296.6 um give a core width of
83 um. Two automata still fit side by side. Their four transition macros take 4 x 16.72 = 66.88 um,
and the two state-loop channels get 8.08 um each, of which 4.08 um has rows between the 2 um
keep-outs. An automaton's loop logic is about 200 um2, so it fills that strip and spills into the
band between the north and south automata, within 90 um of the macro pins. The class maps sit at
the outer edges next to the transition macros. A single column of automata would stack four
transition macros, 336 um, which is taller than the column.

**Top.** The lanes form a 2 x 2 array with 12 um channels between partitions and along the die
edge, and the scan column stands east of them:

- width: 4 x 12 + 2 x 256.128 + 85.2 = 645.456 um
- height: 3 x 12 + 2 x 143.376 = 322.752 um

In run top-a this outline did not hold. The egress, with 2,592 flops and their read multiplexers,
was left to the global placer, which packed it at the middle of the east pins, and the cells that
the legaliser put back west of the scan column sent their nets over it, so the east edge channel was
made 20 um wide. Since run top-b the egress FIFO is 13 beats deep (2,096 flops) and each channel's
egress gets a band of the east edge channel in the order of its pins, and the channel is 12 um
again (top 645.456 x 322.752 um).

We chose the lane height that makes this 2:1 with both partitions at their utilization. A lower
lane makes the scan column shorter and wider and the top wider than 2:1, and a higher one the
reverse. The flow derives the top's outline from the partitions' abstracts, so it follows when a
partition is resized.

Channels
--------

Every channel is 12 um wide. The partitions have a 1 um keep-out in the top, which leaves 10 um of
rows in each channel. M7 runs vertically over the partitions, so east-west wiring of the top uses
the channels only, and the scan column can be passed only at its north and south ends. The top's own
cells (12,911 instances, 2,658 um2) fill about 8% of the 33,900 um2 of channels.

.. list-table::
   :header-rows: 1

   * - Channel
     - Position (um)
     - What the placer put there
   * - west edge
     - x 0 to 12
     - ingress, dispatcher and beat buffers, next to the ``in_*`` pins
   * - central
     - y 155.376 to 167.376
     - lane ports (north row from above, south row from below), link, hop, credit and reset
       registers
   * - between the lane columns
     - x 268.128 to 280.128
     - register window and bridge logic
   * - east of the lanes
     - x 536.256 to 548.256
     - hop registers of lanes 1 and 3, scan partition inputs, requests and answers
   * - east edge
     - x 633.456 to 645.456
     - egress FIFOs, credit counters and east registers, next to the ``eg_*`` pins
   * - south edge
     - y 0 to 12
     - AHB-Lite slave and ``hclk`` registers, next to the bus pins

Power grid and bumps
--------------------

Each partition brings its grid to M6 pins: M5 and M6 straps at a 5.4 um pitch over M1 and M2
followpins, and SRAM grids joined to M5. The top's channels carry the same M5 and M6 pattern over
their own rows. The top adds M7 straps of 0.544 um at 5.4 um over the partitions and the channels,
and M8 (horizontal) and M9 (vertical) straps of 1.6 um, VDD and VSS 1.6 um apart, at a pitch of
21.6 um for each rail. The partitions' M6 pins are joined to the M7 straps above them, and the M9
straps are the top's supply pins.

**Channel rails.** The pitch of the vias from the channel rails up to the straps follows from the
current of the top's own cells, which drew 62 mW in run top-a. A placement estimate of the top's
cells at TT, scaled to that total, puts 28 mW in the central channel and 24 mW in the east channel,
and up to 12 W/mm2 over a 20 um stretch of a channel, five times the scan partition's 2.4 W/mm2.

- A rail serves 0.27 um of rows, so at 12 W/mm2 and 0.7 V it carries i = 4.6 uA per um.
- The M1 and M2 followpins (0.018 um) have 70 and 46 ohm per um, r = 28 ohm per um together.
- A rail with vias up at a pitch p drops i r p^2 / 8 between two vias. An end beyond the last via
  drops as much when it is p / 2 long.
- We give the rail 0.25% of the supply (1.75 mV). The M8 and M9 straps and the bumps took 2.4% of
  the top's 2.5% at the scan partition in run top-a, and the rail's share must stay small beside it.

That gives p = (8 x 1.75 mV / (i r))^0.5 = 10.4 um. The M5 straps stand 5.4 um apart for each rail,
which drops 0.47 mV (0.07%) on the densest rail. The power stage checks every followpin rail against
10.4 um (``rail_via_pitch``, ends counted double), since ``check_power_grid`` only checks that the
grid reaches every instance.

**Channel straps.** Above the rails the current of a vertical channel runs up its M7 straps to the
next M8 strap of its rail, at most 10.8 um away. At 12 W/mm2 a 10 um channel draws 0.17 mA per um of
its length. An M7 strap of 0.544 um has 0.74 ohm per um, so one strap of each rail in the channel
drops 7.3 mV (1.0%) and two drop 3.7 mV (0.5%). The M7 pitch is therefore 5.4 um, which puts two
straps of each rail in every 10 um channel, as against one at the former 10.8 um. Along a
horizontal channel the current runs in the two M6 straps of each rail to the next M7 strap, which
at 5.4 um drops 0.4 mV. The M7 straps over the partitions take no signal tracks, since the top
routes no signal over a partition.

**Rails at a keep-out.** pdngen stops the top's straps at a partition's keep-out and ends a strap at
its last via. The top edge of the central channel's last row (y 166.32 um, a VSS rail) lies 56 nm
below the north lanes' keep-out, which leaves no room for the via's enclosure, so the M5 straps stopped
at the VSS rail below it. That rail then had vias only in the vertical channels, 265 um apart, and
dropped 16.8% in run top-a. The top's straps now stop 0.5 um from a partition
(``partition_grid_halo``), and every rail of every channel keeps its row. Placement still keeps
1 um away.

Stacked vias from M9 down to the partitions' M6 pins were tried (a partition grid connecting M6 to
M9). pdngen then removes the top's M7 and M8 straps over the partitions, and the east channel,
which at 12 um holds no VDD strap on M9, was left joined to the grid only round the scan column's
ends (31% drop in the estimate below). The partitions therefore stay joined on M7.

**Bumps.** The chip feeds this grid from its bump array, which ``power.sources`` stands for in the
top's sign-off configuration. We sized the array from the densest partition. The scan partition
draws 62.0 mW on 25,454 um2 in run route-b, 2.4 W/mm2, against 1.3 W/mm2 in a lane (47.7 mW on
36,723 um2, run route-c).

- Each rail's bumps stand on a 43.2 um square grid, which is two M9 strap pitches, so every bump
  sits over one strap of its own rail. The VSS grid is offset by 21.6 um in x and y, so the
  array is staggered with 30.5 um between neighbouring bumps.
- One bump then serves 1,866 um2 per rail, about 4.6 mW in the scan column and 2.5 mW in a lane.
- A bump pad is 16 um square. Sign-off feeds each bump at five points 4 um apart along the strap
  under its pad, since a single point overstates the drop in the thin M9.
- The top has 105 bumps per rail. ``flow/bumps.py`` writes their feed points from the top's power
  grid database into ``signoff/dse_top.bumps.toml``, from the straps of the regular pattern only.

A wider array was not chosen, because the drop grows with the square of the pitch and the scan
column already has twice the lane's density. In run top-a, VDD dropped 2.389% with this array, worst
at the scan partition's pins.

**Estimate at placement.** OpenROAD's ``analyze_power_grid`` on the placed top, with the bump points
of the sign-off configuration as sources, the top's cells at TT scaled to 62 mW, and the partitions
drawing their routed figures as instance power (the grid with stacked vias was laid over the placed
cells of run top-b):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - run top-a (20 um east channel)
     - 4.37%
     - 82.1%
     - VSS rail at y 166.32 um
   * - run top-b, M7 at 10.8 um
     - 3.91%
     - 4.27%
     - channel between the lane columns, x 274 um
   * - run top-b, M7 at 5.4 um
     - 2.97%
     - 3.44%
     - channel between the lane columns, x 274 um
   * - run top-b with M9 stacked down to the partitions
     - 31.0%
     - 22.4%
     - east channel

The estimate reads VDD about 1.8 times higher than sign-off did on run top-a (4.37% against
2.389%), so it serves to compare grids and to find the worst places, not as the figure.

Drop along a supply path
~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each rail. A partition's cells are fed from the
bumps through the top's grid and then through the partition's own grid, so the drops of the two
levels add along that path. The limit is therefore split as 2.5% at the top and 0.5% in each
partition. The lanes and the scan partition hang side by side on the top's grid, and the drop of
one partition does not reach another, so the top is summed with one partition at a time.
``make measure`` gives four results, the lane path and the scan partition path on VDD and on VSS,
each held to 3%. Each term is the worst node of its level, wherever it lies, so a sum is an upper
bound on the drop along the path.

The sum holds only if the top's run has the partition's current. The top's power check counts a
partition with the power of the partition's own run where it has that run, and with what its view
states otherwise. ``make measure`` fails a path whose partition the top's run did not count from its
own run, whatever the sum.

``make measure`` on the sign-off reports of top-a, route-d and route-b:

.. list-table::
   :header-rows: 1

   * - Path
     - Rail
     - Top (%)
     - Partition (%)
     - Sum (%)
     - Result
   * - lane
     - VDD
     - 2.389
     - 0.534
     - 2.923
     - fails: top-a counted the lanes only by their views, which state no power
   * - lane
     - VSS
     - 16.802
     - 0.525
     - 17.327
     - fails (and as above)
   * - scan partition
     - VDD
     - 2.389
     - 0.783
     - 3.172
     - fails
   * - scan partition
     - VSS
     - 16.802
     - 0.800
     - 17.602
     - fails

The lanes' 4 x 47.6 mW (route-d) are missing from top-a's 67.9 mW, so its VDD drop of 2.389% is
low by their current, and the lane path fails on that ground rather than on its sum.

Port budgets
------------

The period is 1,250 ps with 40 ps of setup uncertainty, so a crossing has 1,210 ps less the setup
of the capturing register. The partition side of a port is short, since its register is next to
the pin, and the top side carries the channel wire. We therefore give the top 750 ps and the
partition 460 ps on most ports:

- An input delay of 750 ps leaves the partition 460 ps from its pin, through the port buffer, to the
  setup of its input register.
- An output delay of 750 ps leaves the partition 460 ps from the clock to its pin, for the output
  register, the port buffer and the 10 fF load of the constraints.
- The top keeps 750 ps for its own register and the wire.

The table gives the input and output delays of the functional constraints. The same numbers stand
in each partition's sign-off configuration (``[[timing.port]]``) as the least delay that sign-off
accepts. In shift mode every port has 5,000 ps, half of the 10 ns shift period. The last two columns
were read at the placement of the top, with the partitions' views: the longest wire from a top
register to a pin (Manhattan distance), and the arrival at the pin (input) or the top's delay from
the pin to its register (output).

.. list-table::
   :header-rows: 1

   * - Ports
     - Lane in / out (ps)
     - Scan in / out (ps)
     - Other end in the top
     - Longest wire (um)
     - Top side (ps)
   * - ``in_*``
     - 750 / --
     - 750 / --
     - link registers (lane), hop registers (scan)
     - 101, 278
     - 255, 509
   * - ``in_ready``, ``out_*``
     - -- / 750
     - -- / 750
     - hop registers (lane), egress FIFO entries (scan)
     - 128, 111
     - 59, 103
   * - ``out_credit``
     - 800 / --
     - --
     - credit register of the egress channel
     - 72
     - 253
   * - ``cfg_*``
     - 750 / --
     - 750 / --
     - request registers of the core registers
     - 190, 282
     - 317, 443
   * - ``sts_*``
     - -- / 900
     - -- / 900
     - answer register of the bridge, through the OR of five windows
     - 171, 247
     - 739, 865
   * - ``rst_n``
     - 750 / --
     - 750 / --
     - reset distribution registers
     - 21, 92
     - 177, 276
   * - ``scan_in``, ``scan_out``
     - 750 / 750
     - 750 / 750
     - top scan ports
     - --
     - --

Where two figures stand in a cell, the first is for the lanes and the second for the scan partition.

Single numbers:

- ``sts_*`` has 900 ps. The five windows' answers are merged by OR and cross the top to the
  bridge's answer register. At placement that took 739 ps from a lane pin and 865 ps from the scan
  partition's pin, more than 750. The partitions register their answers at the edge and reached
  their pins after 182 ps (lane ``sts_ack``) and 191 ps (scan), within the 310 ps that remain. The
  lane's slowest answer bit (``sts_rdata[24]``) kept 38 ps.
- ``out_credit`` has 800 ps. The egress sits in the east edge channel, and a credit for lane 0 or 2
  that left from there would go round an end of the scan column and back along the central channel,
  about 700 um. Placed, the credit register stands within 72 um of the lane pin, and the long wire
  is inside the top, before that register.
- ``rst_n`` is registered at the lane's port like every other input. The lane had 500 ps on its side
  while the port fed every flop of the lane.
- The scan partition's register answers leave on its west edge, beside the requests. On the east
  edge they had to go round the scan column, 349 um to the first gate of the merge, and now take
  247 um.
- The top's scan ports sit on the south edge at the mouth of the channel between the lanes and the
  scan column. Further west, under a lane, their nets to the lanes' scan pins in the central channel
  crossed a lane, where the top has only M7, and overflowed global routing (run top-a). The figures
  at placement above were read with the ports in their former place. In shift mode these ports have
  4,000 ps.
- From run top-g on, the west lanes' chain ports (chains 0 to 4 and 10 to 14) sit at the mouth of
  the channel between the west and east lanes instead. From the scan column's channel the wire from
  ``u_lane0``'s chain ends was about 600 um, and in top-f ``scan_out[3]`` missed its functional
  output budget by 73.3 ps at SS (``scan_out[13]`` from ``u_lane2`` by 30.4 ps). Down the channel
  between the lanes it is about 230 um, and the nets cross no lane.

The tightest partition sides at placement were the lane's ``sts_rdata[24]`` (38 ps) and ``in_first``
(201 ps), and the scan partition's ``sts_rdata[16]`` (106 ps) and ``rst_n`` (185 ps).

Port budgets in flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's constraints count its port budgets from the mean clock arrival at its registers. The
top's own sign-off run reads the partitions as views, so that mean is taken over the top's own
5,369 registers. Flat timing sees all 29,648 registers of the subsystem, and at first it took the
mean over all of them. The partitions' registers arrive later than the top's, so every budget of the
top's ports moved later with the mean: by 143 ps at SS and 77 ps at FF (run top-a with route-d and
route-b). The east outputs then failed hold by up to 43.3 ps at FF, where the top's own run passes
them (``eg_match[4]``: -43.3 ps flat, +26.6 ps in top-a).

The top's run is the right one. Its port budgets are its contract with the chip, set on the top's own
registers, and the top's hand-off views are written against them. Flat timing therefore
narrows the register list of the procedure that the constraints source to the top's own registers. It
prints the mean arrival of each level and fails unless each clock counts from the reference pin that
the top's own run chose (``cfg_wdata[30]_reg/CLK`` at FF, a dispatcher buffer entry at SS).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before / after (ps)
     - Hold before / after (ps)
     - Worst path after
   * - func SS
     - -163.0 / -137.5
     - -35.2 / -18.2
     - setup: ``u_lane2`` chain end to ``scan_out[12]``; hold: ``lane_rst_n[0]_reg`` into ``u_lane0``
   * - func FF
     - +182.3 / +240.3
     - -43.3 / -32.8
     - hold: ``lane_rst_n[0]_reg`` into ``u_lane0`` (``rst_n``)
   * - shift SS
     - +579.6 / +579.6
     - -35.2 / -18.2
     - as func SS for hold
   * - shift FF
     - +891.1 / +891.1
     - -43.3 / -32.8
     - as func FF

These are the runs of ``make flat-timing`` on the sign-off outputs of top-a, route-d and route-b,
before and after the change. After it, the top's own paths read as in top-a: setup +240.3 ps at FF
in both, and the -53.2 ps at SS from ``credits[8]_reg`` to ``eg_data[40]_reg``. The east output ports
count from the same register as in top-a, where they pass hold (``eg_match[4]`` +26.6 ps at FF).

What remains are paths between the top and the partitions, and they are real. The mean arrival at
SS is 642.8 ps at the top's registers, 802.5 to 832.8 ps in the lanes and 742.0 ps in the scan
partition, and at FF 384.3, 470.8 to 485.0 and 448.5 ps. The top's clock tree brings each partition
pin, at SS, to the top's mean less the midpoint of the view's minimum and maximum clock tree paths.
That midpoint is below the partition's own mean arrival: 338.4 against 450.9 ps in the lane at SS
(route-d), 189.1 against 250.2 ps at FF. It accounts for 113 of the lanes' 160 to 190 ps at SS and
61 of their 86 to 101 ps at FF. The rest was not analysed. The late lane clocks give:

- setup misses from the lanes' chain ends to the top's ``scan_out`` ports at SS, in func mode,
  worst -137.5 ps at ``scan_out[12]`` (+44.0 ps in top-a through the lane view);
- hold misses into the partitions at FF: 46 endpoints in ``u_lane0``, 15 in ``u_lane1``, 36 in
  ``u_lane2``, 9 in ``u_lane3`` and 39 in ``u_scan``, all from the top's link, hop and reset
  registers.

Flat timing lists the worst path at every endpoint that a partition input reaches. The hold paths
from the lane reset and link registers, at FF, in the four placements (ps):

.. list-table::
   :header-rows: 1

   * - Lane pin
     - Start (top) and end (lane)
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``
     - ``lane_rst_n[l]_reg/QN`` to ``front_rst_n_reg/D``
     - -32.8
     - -13.5
     - +4.8
     - +12.5
   * - ``rst_n``
     - ``lane_rst_n[l]_reg/QN`` to ``back_rst_n_reg/D``
     - -32.3
     - -13.0
     - +5.3
     - +13.0
   * - ``in_data[18]``
     - ``link_data[32l+18]_reg/QN`` to ``u_front.u_fifo.capture_word[18]_reg/D``
     - -28.5
     - +25.9
     - -19.0
     - +11.0
   * - ``in_data[1]``
     - ``link_data[32l+1]_reg/QN`` to ``u_front.u_fifo.capture_word[1]_reg/D``
     - -22.8
     - -30.3
     - -16.4
     - -5.5
   * - ``in_data[8]``
     - ``link_data[32l+8]_reg/QN`` to ``u_front.u_fifo.capture_word[8]_reg/D``
     - -26.5
     - -21.9
     - -19.8
     - -5.0

The worst path into each lane at FF is ``rst_n`` in ``u_lane0`` (-32.8 ps), ``in_data[1]`` in
``u_lane1`` (-30.3 ps), ``in_data[20]`` in ``u_lane2`` (-23.5 ps) and ``in_data[0]`` in ``u_lane3``
(-8.5 ps). The lane's input budgets take ``-min 0`` against the lane's mean, while in flat timing the
top's registers launch about 100 ps before the lanes' mean at FF. The same paths pass in top-a,
through the lane view (``u_lane0/rst_n`` +21.6 ps). The constraints were not changed.

Lane-to-east latency
--------------------

A beat takes nine cycles from the lane's output register to the east register (plan, section
"Budgets"). Each stage is one register-to-register path, and no channel needs a further pipeline
register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Where it is placed
     - Path to the next register
   * - 0
     - lane output register
     - lane, at its ``out_*`` pins
     - port buffer and up to 128 um to the hop register
   * - 1
     - top hop register (``hop_*``)
     - central channel, next to the lane's pins
     - up to 278 um to the scan partition's ``in_*`` pins (lanes 0 and 2), arrival 509 ps
   * - 2 to 7
     - scan partition stages S1 to S6
     - scan partition
     - inside the partition; S6 is the output register at the east edge
   * - 8
     - egress FIFO entry
     - east edge channel
     - FIFO head select and credit check, 111 um from the scan partition's pins
   * - 9
     - east register
     - east edge channel, at the ``eg_*`` pins
     - ``eg_*`` pins

Open points
-----------

- The budgets were set against ideal clocks. Once the trees are built, the constraints count each
  port delay from the mean clock arrival at the registers. On the routed scan partition sign-off read
  them so, and its clock, constraint and slack checks passed (worst setup +94.6 ps at SS, worst hold
  +0.5 ps at FF). The lane's port paths have not yet been read after its tree.
- ``eg_credit`` reached the load enable of the east registers in the same cycle, and its 625 ps
  budget left 3 ps of slack at placement (between -0.4 and +3 ps over five runs of the top); it was
  the top's worst path and failed in the routed run top-a and in flat timing. Since the credit
  change a pulse pays for a beat from two cycles later on, and ``eg_credit`` ends at its channel's
  credit counter and allow flag, which sit at the east edge; the load of the east registers comes
  from flops. The path has not yet been timed in a new placement.
