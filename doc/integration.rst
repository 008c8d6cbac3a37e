Integration notes
=================

Lisnaskea-DSE is delivered as one hardened block, ``dse_top``, 645.456 x 322.752 um (653.456 x 322.752 um in run top-a), with the four
lanes and the scan partition placed inside it. The block takes compressed bodies on its west edge,
sends bytes with their match flags on four credit channels at its east edge, and has its AHB-Lite
port, clocks, resets and scan ports on its south edge. Its ports and registers are those of the
interface specification. Figures name the run that made them: top-a for the top, route-d for the
lane and route-b for the scan partition, as in the run table.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Mean arrival at the top's registers, SS / TT / FF (top-a)
     - Skew at SS (top-a)
   * - ``clk``
     - 1.25 ns, 40 ps setup and 10 ps hold uncertainty
     - 10 ns
     - 642.8 / 478.0 / 384.3 ps
     - 114.4 ps
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``, 75 ps setup uncertainty
     - 10 ns
     - 133.8 / 98.6 / 80.0 ps
     -

Both clocks must run during reset. ``clk`` and ``hclk`` meet only at the bridge's synchronizers, the
``irq`` synchronizer and the reset synchronizers, so the chip needs no phase relation between them.
``clk`` enters at 0.60 of the south edge, next to ``rst_n`` (0.62), and ``hclk`` among the bus pins.

The clock tree of the block is built, and every port budget below counts from the mean arrival of
``clk`` or ``hclk`` at the top's own registers, not from the clock pin. At SS the top's registers
see ``clk`` 642.8 ps after the pin. The lanes' registers arrive later, 802.5 to 832.8 ps after it in
flat timing of top-a, route-d and route-b, and the partitions' views do not show this (partition
budgets, section "Port budgets in flat timing").

Resets
------

The sequence, from the interface specification (section "Clocks and resets") and the top level
micro-architecture (sections "Reset tree" and "Minimum lengths"):

#. Start both clocks.
#. Assert ``rst_n`` and ``hresetn``. ``rst_n`` may assert asynchronously. ``hresetn`` is released
   in step with ``hclk``, as AMBA requires.
#. Hold ``rst_n`` low for at least 16 ``clk`` cycles and 3 ``hclk`` cycles, and ``hresetn`` for at
   least 4 ``hclk`` cycles.
#. Release both. ``rst_n`` is released through a synchronizer in ``clk`` and reaches every register
   of the core 2 to 3 synchronizer edges and 2 distribution edges later. The AHB slave takes a
   transfer in the first ``hclk`` cycle after ``hresetn`` rises.
#. Before the first access to a core register (0x100 and up), read ``BRIDGE`` until bit 0 is clear.
   A core access while the core is in reset, as seen in ``hclk``, ends with ERROR.

Either reset may also be used alone, with the effects that the interface specification lists. The
core reset drops open bodies without a terminal beat and brings the east credit counters back to
``EG_CREDITS``, so the downstream channels must be reset by the same ``rst_n`` (below).

``rst_n`` has no port budget. Its wire to the synchronizers is held to 1,250 ps, and it has no hold
check. ``hresetn`` is an ``hclk`` input with the AHB budget, and its path into ``clk`` is held to
2,250 ps.

Table loading
-------------

The automaton tables are SRAM and are not cleared by reset, and the core reset sets every ``HOLD``
bit, so no body opens on lane ``c`` until software has loaded automaton ``c`` and cleared ``HOLD``
bit ``c``. Channel ``c`` carries lane ``c``'s bodies through automaton ``c``.

For each automaton, software writes every word of its five tables through ``STAGE0`` to ``STAGE3``
and ``COMMIT`` (interface specification, section "Scan window", and the scan partition notes,
section "Table formats"):

- byte-class maps 0 and 1 and the pair-class map, 64 words each, one staging word each;
- transition macros 0 and 1, 256 rows each, four staging words each.

That is 704 commits for an automaton. A commit is refused with ERROR while its automaton is busy or
when a beat reaches the automaton in the commit's cycle, so tables are loaded while the lane is held.
Software then clears the lane's ``HOLD`` bit. To reload an automaton later, software sets the bit,
waits for ``STATUS`` to show the lane not busy, writes the tables and clears the bit again.

West stream and pacing
----------------------

The west stream is a valid/ready interface (``in_valid``, ``in_ready``), with at most four bodies
open at once and tags that differ between open bodies. Three register outputs tell the source which
beats will be taken in the current cycle (interface specification, section "Pacing by lane"):

.. list-table::
   :header-rows: 1

   * - Port
     - High in a cycle means
   * - ``in_room[l]``
     - a beat of the body open on lane ``l``, offered in this cycle, is taken in this cycle
   * - ``in_open``
     - a first beat offered in this cycle is taken and opens its body on lane ``in_lane``
   * - ``in_lane``
     - the lane of that first beat, valid while ``in_open`` is high

The source must offer a first beat only while ``in_open`` is high, and it should offer a beat of an
open body only while ``in_room`` of that body's lane is high. A source that keeps both rules never
sees ``in_ready`` low outside reset, and one lane never holds back another. A source that offers a
first beat while ``in_open`` is low can stall the stream for good when every free lane is held.

The three outputs have the budget of ``in_ready``: 625 ps of the cycle are left outside the block,
and the west inputs arrive 560 ps after the edge. The two budgets together leave no time for a source
that forms ``in_valid`` from ``in_room`` or ``in_open`` in the same cycle, which is how the rules are
meant to be used. In top-a ``in_room[2]`` reached its pin with 27.0 ps to spare at SS, and the west
inputs had 73.3 ps to spare (``in_keep[8]``), so such a path must be closed on the block's actual
figures, not on its budgets. A source that uses the outputs one cycle late loses the guarantee,
since a bit may fall in the cycle after a beat is taken, and must then follow ``in_ready``.

East channels and credits
-------------------------

Each channel ``c`` has a credit counter in the core domain that the core reset sets to ``EG_CREDITS``
(8), the depth of the downstream buffer. A beat leaves on channel ``c`` only while the counter is
above zero, and takes one credit. The downstream returns a credit as a one-cycle pulse on
``eg_credit[c]`` in ``clk``. The counter saturates at 15, so a downstream that returns more credits
than it received beats is in error.

.. _credit-timing:

.. The next paragraph restates the interface specification, section "Egress credits and latency",
   and is to change with it.

A credit returned in cycle ``t`` can pay for a beat in the east register from cycle ``t + 2`` on.
``eg_credit[c]`` reaches only the credit counter and one flag beside it, not the load of the east
register. A credit that arrives in the cycle a beat leaves leaves the counter unchanged.

The credit counters are reset by ``rst_n`` and ignore ``eg_credit`` while the core is in reset. The
downstream buffers must therefore be cleared by the same ``rst_n``, with the partial bodies that the
reset cut off. A downstream reset on its own would leave the block with fewer credits than the
buffer has room, and a core reset without the downstream one would leave beats in the buffer that
the block no longer counts.

A beat in a lane's output register in cycle 0 is in the east register in cycle 9 when the channel's
FIFO is empty and the channel has credit. Inside, each lane holds 13 credits for its channel's
egress FIFO of 13 beats.

Port budgets
------------

The budgets are the input and output delays of the constraints, counted from the mean clock
arrival at the level's registers, with every ``-min`` at zero. The top's budgets are those of the
specification. The partitions' budgets split each crossing between the top and the partition, and
the partition budgets note derives them (section "Port budgets"). They are given for the chip's
information only.

.. list-table::
   :header-rows: 1

   * - Ports of ``dse_top``
     - Clock
     - ``func`` in / out (ps)
     - ``shift`` in / out (ps)
   * - ``in_valid``, ``in_data``, ``in_keep``, ``in_first``, ``in_last``, ``in_tag``, ``in_format``
     - clk
     - 560 / --
     - 4,000 / --
   * - ``in_ready``, ``in_room``, ``in_open``, ``in_lane``
     - clk
     - -- / 625
     - -- / 4,000
   * - ``eg_valid``, ``eg_data``, ``eg_keep``, ``eg_match``, ``eg_last``, ``eg_error``, ``eg_tag``
     - clk
     - -- / 680
     - -- / 4,000
   * - ``eg_credit``
     - clk
     - 625 / --
     - 4,000 / --
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hresetn``
     - hclk
     - 1,000 / --
     - 4,000 / --
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - hclk
     - -- / 1,000
     - -- / 4,000
   * - ``scan_in[24:0]``, ``scan_out[24:0]``
     - clk
     - 250 / 250
     - 4,000 / 4,000
   * - ``scan_in[25]``, ``scan_out[25]``
     - hclk
     - 250 / 250
     - 4,000 / 4,000

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF in every mode.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Lane in / out (ps)
     - Scan partition in / out (ps)
   * - ``in_*``, ``cfg_*``, ``rst_n``, ``scan_in``
     - 750 / --
     - 750 / --
   * - ``in_ready``, ``out_*``, ``scan_out``
     - -- / 750
     - -- / 750
   * - ``out_credit``
     - 800 / --
     - --
   * - ``sts_*``
     - -- / 900
     - -- / 900

In ``shift`` every partition port has 5,000 ps.

Scan
----

``scan_en`` is static: low in functional mode, high to shift, and it is also the test enable of
every clock gate. Both clocks shift at 10 ns. Chains 0 to 24 are in ``clk`` and chain 25 holds the
``hclk`` registers. The scan flush of top-a (every chain of the final netlists, SCAN FLUSH PASS)
found these chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops each
     - Output inverted
   * - lane ``l``
     - ``scan_in[5l+4:5l]``
     - 1,147 on the first four, 1,148 on the fifth
     - on the first four
   * - scan partition
     - ``scan_in[21:20]``
     - 635, 636
     - on chain 20
   * - top, ``clk``
     - ``scan_in[24:22]``
     - 1,788
     - no
   * - top, ``hclk``
     - ``scan_in[25]``
     - 129
     - yes

A chain that is inverted gives its input inverted at ``scan_out`` after its length in shift cycles.
The longest chain takes 1,788 shift cycles. The scan ports sit on the south edge. Those of chains 0 to
4 and 10 to 14 (``u_lane0`` and ``u_lane2``, the west lanes) sit at the mouth of the channel between the
west and east lanes, 269.1 to 279.1 um from the west end of the die, from run top-g on; the rest, and
``scan_en``, at 0.826 to 0.852 of the edge's length.

Power and bumps
---------------

The block's supply pins are its M9 straps, VDD and VSS, 1.6 um wide at a pitch of 21.6 um for each
rail. Every IR drop figure assumes the bump array of the top's sign-off configuration, written from
the top's power grid by ``make bumps`` and derived in the partition budgets (section "Power grid and
bumps"):

- 105 bumps for each rail, 15 columns by 7 rows, 43.2 um apart in x and y;
- VDD bumps at x = 8.28 + 43.2 i and y = 21.6 + 43.2 j um, VSS bumps at x = 26.68 + 43.2 i and
  y = 43.2 + 43.2 j um (i from 0 to 14, j from 0 to 6), from the block's lower left corner;
- a 16 um square pad over a strap of its own rail, fed at five points 4 um apart along the strap.

The VSS columns stand 18.4 um east of the VDD columns, since each VSS strap lies 3.2 um west of a VDD
strap, where the partition budgets give 21.6 um. Sign-off takes the supplies as ideal at these
points, so the chip's bumps, package and its own grid above M9 are outside every figure. A chip whose
bumps lie further apart than 43.2 um, or away from these straps, has a larger drop than the figures
below.

Estimates
---------

The fakeram SRAM views have a typical corner only. The flow and sign-off use them at SS and FF with
cell derates of 0.90 and 1.10, and sign-off adds an estimate of the SRAM power to their Liberty
figure (plan, section "Budgets"). The figures that rest on them are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - slack of the paths through SRAMs (lane tables and history, scan partition maps and
       transition tables), at SS and FF
     - within each level's slack
     - route-d, route-b, top-a
   * - power on the workload, at TT
     - lane 47.6 mW (SRAM 39.6 mW), scan partition 62.0 mW (SRAM 59.4 mW)
     - route-d, route-b
   * - static IR drop, VDD and VSS
     - lane 0.534% and 0.525%, scan partition 0.783% and 0.800%, top 2.389% and 16.802%
     - route-d, route-b, top-a

The top's own power (67.9 mW in top-a) counts the scan partition with its own run's 62.0 mW but the
lanes only by what their views state, which is nothing. The lanes' 4 x 47.6 mW are therefore missing
from the top's power and from the current of its drop.

Hand-off
--------

``make handoff`` writes the data of each level into ``handoff/LEVEL`` of the build folder, from the
level's routed database and GDS and the committed constraints, with a SHA256SUMS file over all of
them. The ECO lane and the ECO top are written beside the others, from their own folders, the ECO
top with the ECO lane's views. Setting ``ECO_LANE_DATABASE`` and ``ECO_TOP_DATABASE`` empty leaves
them out.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the level's GDS, the top's with the partitions merged
   * - ``LEVEL.lef``
     - abstract LEF with the supply pins; a partition's M6 supply straps are written as one
       rectangle per M5 strap pitch, so that a drop analysis which loads a pin at its middle spreads
       the partition's current along the strap
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model, one corner a session, each input with the kit's 320 ps ``max_transition``
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - netlist without fill, decap and taps, and netlist with supply pins and every cell
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics; the kit has one set of extraction rules, so the three are one extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the committed constraints as read on the routed database, with every port budget placed
       against one register clock pin near the mean arrival at all three corners, so that they can
       be read without the sign-off procedure that the committed constraints source

It was run on the databases of top-a, route-d and route-b and wrote all 36 files. The partitions'
LEF and Liberty are, byte for byte, the views that the top was signed off with, and every level's
netlist is the one that its sign-off run exported. Three points were not settled:

- The top's Liberty gives ``clk`` a minimum clock tree path of 340.2 ps and a maximum of 229.1 ps at
  SS, against a mean arrival of 642.8 ps at its registers. It was not analysed, and the top's
  Liberty should not be used for the chip's clock balance until it is.
- The constraints of the hand-off take one reference pin for all corners, where the sign-off runs
  take the nearest register at each corner, so the budgets can sit a few picoseconds apart.
- The SPEF is the flow's extraction. Sign-off extracts with its own via resistances, and its
  parasitics were not compared with these.
