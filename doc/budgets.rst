Partition budgets
=================

The four lanes and the scan partition are hardened once each and placed in the top as abstracts.
Every partition port is registered at the partition edge (interface specification, section
"Partition ports"), so each signal between a partition and the top is one register-to-register
path that the partition pin splits in two. These notes give the outlines that the floorplan takes,
the share of each path on either side of the pin, and the register stages from a lane's output to
the east edge. All figures were read at placement: global placement, electrical repair and setup
repair at SS and FF, ideal clocks, wires estimated from placement. Nothing here has been routed.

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
     - Standard cells, placed (um2)
     - Utilization (target)
   * - lane
     - 256.128 x 143.376
     - 35,865
     - 13,343
     - LANE_CELLS
     - LANE_UTIL (52 +- 2)
   * - scan partition
     - 85.200 x 298.752
     - 24,629
     - 12,289
     - SCAN_CELLS
     - SCAN_UTIL (54 +- 2)
   * - top
     - 645.456 x 322.752
     - 206,936
     - five partitions
     - TOP_CELLS
     - no target

The plan's first shapes (234 x 137 and 101 x 285 um) gave 60% in the lane and 43% in the scan
partition with the synthesized netlists of that time, so both were resized. The standard-cell area
changed by less than 1% from the synthesized netlist to the repaired placement in both partitions,
so the outlines follow from the synthesized area.

**Lane.** The eleven macros stand in one row on the north edge, 84 um deep: the two first-level
tables stacked, the second-level table, and the eight history banks in facing pairs. That is ten
macro columns of 16.72 um, so the width sets the five logic channels between them, 17.35 um each at
this width. The core area is the macro and cell area over 0.52, about 35,860 um2. How it splits into
width and height is set by the top's aspect ratio (below), which gives a height of 143.376 um and a
band of 57 um under the macros for the rest of the logic.

**Scan partition.** It is the full-height column of the top, so its height is two lane rows and
the channel between them, 2 x 143.376 + 12 = 298.752 um. Its width then follows from 54%: 12,289 um2
of macros and about 1,000 um2 of cells over 0.54 and a core height of 296.6 um give a core width of
83 um. Two automata still fit side by side. Their four transition macros take 4 x 16.72 = 66.88 um,
and the two state-loop channels get 8.08 um each, of which 4.08 um has rows between the 2 um
keep-outs. The loop logic of an automaton is about 200 um2, so it fills that strip and spills into
the band between the north and south automata, within 90 um of the macro pins. The class maps sit
at the outer edges under and over the transition macros. A single column of automata would need
four transition macros stacked, 336 um, which is taller than the column.

**Top.** The lanes form a 2 x 2 array with 12 um channels between partitions and along the die
edge, and the scan column stands east of them:

- width: 4 x 12 + 2 x 256.128 + 85.2 = 645.456 um
- height: 3 x 12 + 2 x 143.376 = 322.752 um

We chose the lane height that makes this 2:1 with both partitions at their utilization. A lower
lane makes the scan column shorter and wider and the top wider than 2:1, and a higher one the
reverse. The flow derives the top's outline from the partitions' abstracts, so it follows when a
partition is resized.

Channels
--------

Every channel is 12 um wide. The partitions keep a 1 um keep-out at the top, which leaves 10 um of
rows in each channel. M7 runs vertically over the partitions, so east-west wiring of the top uses
the channels only, and the scan column can only be passed at its north and south ends.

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
     - hop registers of lanes 1 and 3, scan partition inputs and register requests
   * - east edge
     - x 633.456 to 645.456
     - egress FIFOs, credit counters and east registers, next to the ``eg_*`` pins
   * - south edge
     - y 0 to 12
     - AHB-Lite slave and ``hclk`` registers, next to the bus pins

TOP_CHANNEL_NOTE

Port budgets
------------

The period is 1,250 ps with 40 ps of setup uncertainty, so a crossing has 1,210 ps less the setup
of the capturing register. The partition side of every port is short, since its register is next
to the pin, and the top side carries the channel wire. We therefore give the top 750 ps and the
partition 460 ps:

- An input delay of 750 ps leaves the partition 460 ps from its pin, through the port buffer, to the
  setup of its input register.
- An output delay of 750 ps leaves the partition 460 ps from the clock to its pin, for the output
  register, the port buffer and the 10 fF load of the constraints.
- The top keeps 750 ps for its own register, its wire and, for the register answers, the OR of the
  five windows' answers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Lane, in / out (ps)
     - Scan partition, in / out (ps)
     - Other end in the top
     - Longest top wire at placement
   * - ``in_*``, ``in_ready``
     - 750 / 750
     - 750 / --
     - beat buffer link registers (lane), hop registers (scan)
     - WIRE_LINK
   * - ``out_*``
     - -- / 750
     - -- / 750
     - hop registers (lane), egress FIFO entries (scan)
     - WIRE_OUT
   * - ``out_credit``
     - 800 / --
     - --
     - credit register of the egress channel
     - WIRE_CREDIT
   * - ``cfg_*``, ``sts_*``
     - 750 / 750
     - 750 / 750
     - core registers and bridge
     - WIRE_CFG
   * - ``rst_n``
     - 750 / --
     - 750 / --
     - reset distribution registers
     - WIRE_RST
   * - ``scan_in``, ``scan_out``
     - 750 / 750
     - 750 / 750
     - top scan ports
     - not judged in ``func``

The same numbers stand in each partition's functional constraints and, as the least port delay that
sign-off accepts, in its sign-off configuration (``[[timing.port]]``). In shift mode every port has
5,000 ps, half of the 10 ns shift period.

Notes on single numbers:

- ``out_credit`` has 800 ps. The egress sits in the east edge channel, and a credit for lane 0 or 2
  that left from there would go round the north or south end of the scan column and back along the
  central channel, about 700 um. Placed, the credit register stands next to the lane (WIRE_CREDIT),
  and the long wire is inside the top, between the egress read and that register.
- ``rst_n`` is registered at the lane's port, as every other input. Before that register was added,
  the port fed every flop of the lane, and the lane had 500 ps on its side for the buffer tree.
- The lane's outputs were the tightest partition side at placement: PORT_SLACK_LANE. In the scan
  partition: PORT_SLACK_SCAN.

The register answers (``sts_*``) of the scan partition leave on its west edge, next to the requests.
On the east edge they had to go round the scan column to the register window, and that path
arrived at the bridge's answer register 860 ps after the scan pin, more than the top's 750 ps.

Lane-to-east latency
--------------------

A beat takes nine cycles from the lane's output register to the east register (plan, section
"Budgets"). Each stage is one register-to-register path, and none needs a further pipeline register
in the channels.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Where it is placed
     - Path to the next register
   * - 0
     - lane output register
     - lane, at its ``out_*`` pins
     - port buffer, then the channel to the hop register (LAT_0)
   * - 1
     - top hop register (``hop_*``)
     - central channel, by the lane's pins
     - channel wire to the scan partition's ``in_*`` pins (LAT_1)
   * - 2 to 7
     - scan partition stages S1 to S6
     - scan partition
     - inside the partition; S6 is the output register at the east edge
   * - 8
     - egress FIFO entry
     - east edge channel
     - FIFO head select, credit check
   * - 9
     - east register
     - east edge channel, at the ``eg_*`` pins
     - ``eg_*`` pins
