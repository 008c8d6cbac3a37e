Lisnaskea-DSE plan
==================

Lisnaskea-DSE is the decompress-and-scan subsystem of a web application firewall chip. Compressed
HTTP bodies arrive on a 128-bit stream at the west edge, four lanes inflate them, four stride-2
automata flag rule matches, and the bytes leave on four 16-bit channels at the east edge with their
flags. The chip carries eight copies. The process is ASAP7 with the platform's fakeram macros, the core
clock is 800 MHz, and the subsystem holds about 120,000 cells and 64 SRAM macros.

This plan is the specification of the design: levels, units, clocking, floorplan and budgets. Ports,
protocols and registers are specified in the interface specification, the decoder's table formats and
block-header cost in the lane decoder notes, and the port budgets of each partition in the budget notes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (plan)
     - Macros per instance
   * - top
     - ``dse_top``
     - 1
     - 10,000 of its own
     - none, plus five partitions
   * - lane
     - ``dse_lane``
     - ``u_lane0`` to ``u_lane3``
     - 22,000
     - 3 ``fakeram_256x64``, 8 ``fakeram_256x128``
   * - scan partition
     - ``dse_scan``
     - ``u_scan``
     - 22,000
     - 8 ``fakeram_256x128``, 12 ``fakeram7_64x28``

That is 4 x 11 + 20 = 64 macros. The lane is hardened once and placed four times. The planned cell
count is that of the synthesized logic, buffers and ties aside, with the lane counted four times.
``ROB_DEPTH`` (8 planned, 4 to 12 accepted) is set from the first synthesis to bring the total nearest
120,000. The placed count after the clock tree and repair is reported beside it.

Data flow
---------

**Top.** The ingress register takes one west beat per cycle. The dispatcher opens a body on the lowest
free lane and streams its beats to that lane as 32-bit words, since a lane never needs more than 4 bytes
per cycle. A hold bit per lane keeps new bodies off a lane so that software can drain it and reload its
automaton tables. Each lane's 2-byte output link passes one top register on its way into the scan
partition. The egress unit keeps a FIFO of 13 beats per channel, spends the downstream credits, drives
the east output registers and returns an internal credit to the lane as each beat leaves. The AHB-Lite
slave and its register file run on ``hclk``; a request/acknowledge bridge carries core accesses into
``clk``, where each lane and the scan partition see one window of the map through their ``cfg_*`` and
``sts_*`` ports.

**Lane.** The decoder half holds the input FIFO, a wrapper stage for zlib and gzip headers and
trailers, a bit window of at least 64 bits, the block parser and table builder, and the symbol
decoder. A 512-entry first-level table in two ``fakeram_256x64`` returns up to three literals, or one
length code with its extra-bit count, and the bits consumed. The third ``fakeram_256x64`` holds the
distance table and the second-level tables of long codes. A hard-wired decoder gives two literals per
cycle in fixed blocks. The output half holds the copy engine with its 32 KB history in eight
``fakeram_256x128`` banks (line ``n`` in bank ``n mod 8``) and a rotator, the reorder buffer of
``ROB_DEPTH`` lines of 16 bytes, the checksums for the trailer check, the output link and the lane's
registers.

**Scan partition.** Four automata, one per channel, each map the two bytes of a pair to classes
through two byte-class maps, the class pair to a pair class through the pair-class map (all three
``fakeram7_64x28``), and select the next state and eight flags from a 256-bit row of the transition
table (two ``fakeram_256x128`` read at the state address). The pipeline has a fixed latency of six
cycles and no backpressure.

Clocking and reset
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
     - 10 ps, 40 ps
   * - ``hclk``
     - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - 10 ps, 75 ps

- Every partition runs on ``clk`` alone. ``hclk`` exists only in the AHB slave, the ``hclk`` registers
  and the bus half of the bridge.
- Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates on
  cells and nets and 10% on the typical-only fakeram views.
- ASAP7 scan flops have no asynchronous reset, so every functional control flop has a synchronous
  reset. Data flops behind a valid flag have no reset. The reset synchronizers are the only flops with an asynchronous reset and are kept out of the chains.
- The only crossings between ``clk`` and ``hclk`` are the bridge's handshake synchronizers, the
  ``irq`` level and the reset synchronizers. Each is bounded by a maximum delay in the constraints.
- Full scan with muxed-D flops. Every clock gate is a ``dse_clock_gate`` whose test enable is
  ``scan_en``. Chains stay within one level and one clock, with about 1,000 flops each, and never
  end on a synchronizer's first stage. Each partition declares its scan ports in its RTL.
- Each partition's tree has a ``BUFx12`` root and ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers, all
  RVT. Clock wires use M4 to M6 and are estimated on M5 while the tree is built. The clock pin sits
  on the port edge next to the register mass (the lane's at 54% of its south edge), and the builder
  places the root and the trunk from it.
- Clock gates are sinks of a tree of their own, and the builder delays the register tree's trunk to
  meet their subtrees. It overshoots, so after the tree the delay buffers on that trunk are removed
  while the ungated registers arrive later than the gated ones by more than half a buffer's delay.
- The SRAM clock pins are taken off the clock net before the tree is built. Each then gets its own
  ``BUFx12`` beside the nearest leaf that drives registers alone, fed from the same net, so that it
  sees the latency of the registers around it. Where no such leaf lies within 60 um (history banks
  at the lane's east end), the buffer hangs on the ungated net whose arrival, plus one 40 ps stage
  for each 30 um to the SRAM, comes nearest the registers' mean. A gated net is never used.
- Scan chains keep the flops of one clock gate together, so that a shift path crosses the skew
  between two gates only once for each gate.
- In the lane every clock wire longer than 30 um is buffered after the tree, since global routing
  made the far end of such a wire up to 90 ps later than the estimate.
- After the tree, the constraints are read again so that the port budgets count from the mean
  clock arrival. Setup is repaired with 5 ps of margin at SS, and hold with 8 ps at SS and FF,
  since hold inside a partition reads a few picoseconds worse in flat timing than alone. After
  routing the partitions are repaired to 8 ps of hold as well.
- Slew and capacitance are repaired with 20% and 10% in hand, since sign-off read lane pins up to
  378 ps against the 320 ps limit after the flow's own repair had cleared them (route-d), and top
  pins 6% over the capacitance limit (top-a).

Targets for each partition's tree at SS, after routing: every register group (the flops under one
clock gate, and the ungated flops) within 40 ps of the registers' mean arrival, which leaves 22 ps
of the 62.5 ps port skew limit to routing; a mean insertion delay of at most 400 ps, since with 5%
derates each 100 ps of unshared tree costs 10 ps on a path between two leaves; and hold buffers at
most 6% of the cells. The tree trials on the lane are in the run records (tree-a).

Budgets
-------

**Latency.** A byte pair in a lane's output register in cycle 0 passes one top register (cycle 1),
six scan stages (cycles 2 to 7) and the egress FIFO (cycle 8), and is in the east output register in
cycle 9 when its channel has credit. The RTL asserts this for every channel.

**Credit loop.** Counted from the RTL in the cycles of the latency budget, with the beat in the
lane's output register in cycle 0:

- cycle -1: the lane has a beat ready and its credit counter above zero (``send_beat`` in
  ``dse_lane_output``); the counter loses the credit and the output register takes the beat at the
  end of the cycle;
- cycle 0: lane output register;
- cycle 1: top link register (``hop_*``);
- cycles 2 to 7: the six scan stages, the output register in cycle 7; the FIFO entry is written at
  the end of cycle 7;
- cycle 8: head of the egress FIFO, loaded into the east output register at the end of the cycle;
- cycle 9: east output register (``eg_valid``);
- cycle 10: the egress's credit register (``lane_credit``) drives the lane's ``out_credit``; there is
  no other top register on the way back;
- cycle 11: the lane's input register of ``out_credit``; the counter adds the credit at the end of
  the cycle;
- cycle 12: the counter holds the credit and a beat can spend it again.

A credit spent in cycle -1 is spent next in cycle 12, so it is away for 13 cycles, and a lane that
sends a beat every cycle has 13 credits away at once: ``LANE_CREDITS`` >= 13. (The earlier "about
12 cycles" counted from the lane's output register, not from the spending of the credit.) Every beat
that holds a lane credit is in the lane's output register, the link, the scan pipeline, the FIFO or
the east register, and while the east channel is stalled they all gather in the FIFO, so
``EGRESS_DEPTH`` >= ``LANE_CREDITS``. Both are 13, down from 16. The FIFO pointers wrap at entry 12
and its count has four bits, like the lane's credit counter. The east side does not lengthen this
loop: with east credit at hand the allow flag is already high when the head arrives.

The top's sign-off bench shows it (``signoff run signoff/dse_top.toml --only lock,design,bench``,
run ``top-bench`` of the change that set 13, ``test=workload``): with 13 it gives ``FIGURE
bytes_per_cycle`` 7.905, as with 16, and ``CREDIT_WAIT`` 0 on every lane. The same bench on a copy
of the tree with both set to 12 (run ``top-bench-depth12``, not kept) gives 7.340, and the workload
fails on ``CREDIT_WAIT`` of 659, 669, 677 and 740 cycles on lanes 0 to 3 after the paced pass: a
lane then sends 12 beats in every 13 cycles.

**Decode budget.** One first-level lookup per cycle. A lookup gives up to three literals in a dynamic
block, two in a fixed block, or one length code with its extra bits. A match costs a second cycle for
the distance, and a code longer than 9 bits one more cycle. Stored blocks move 4 bytes per cycle. The
copy engine moves up to 16 bytes per cycle and is not the limit. The lane decoder notes give the
block-header and table-build cost. The reference model's estimate of each lane's production rate on
the project's text set is in the decode budget notes; it must exceed 2 bytes per cycle with margin.

**Throughput.** Each lane sends at most 2 bytes per cycle, so 8.0 bytes per cycle at the east edge is
both the goal and the ceiling, and any bubble shows. Sustained throughput is the number of bytes
leaving the east edge per ``clk`` cycle over the window in which every lane is past the first 1,024
output bytes of its body and before its block's end, shifted by the lane-to-east latency, with
downstream credits never short and the west stream interleaving four text bodies of at least 16 KB.
The testbench's workload run prints it as ``FIGURE bytes_per_cycle``. The block-header cost and the
warm-up rate over a body's first 1,024 bytes are reported separately.

**Power and IR drop.** SRAM power is estimated at 4 mW per 256x128, 2.5 mW per 256x64 and 0.6 mW per
64x28. The fakeram Liberty already gives each macro about 2.28 mW at 800 MHz (1.345 pJ per edge and
0.129 mW leakage), so sign-off adds 1.72 mW per 256x128 and 0.22 mW per 256x64, and the 64x28 stays at
its Liberty figure. The drops of the levels add, so the 3% limit is split as 2.5% at the top and 0.5%
in each partition. A 64x28 class map draws its 2.28 mW on 88 um2, nine times the density of a 256x128,
through M4 rails 96 nm wide, so each map has M5 straps of its own, 0.12 um wide every 0.54 um,
joined to the M6 pins that cross it. The straps are no wider because the via that joins a wider strap
to a rail takes the rail's whole 96 nm of M4, an even multiple of the minimum width, which the deck
bars. The core's straps give way over the maps only, so the rows beside them keep their nearest
strap. The top's drop analysis draws a partition's current from the middle of each supply
pin rectangle, so the views write each M6 supply strap as one rectangle per M5 strap pitch, which is
where the partition's current reaches the strap.

**Threshold voltages.** SLVT cells are at most 32% of each level's cells. Flops and the partitions'
clock buffers are RVT. The top's clock buffers are LVT, apart from its RVT delay buffers, and the
repair of port skew on the routed top makes some delay and leaf buffers one flavour faster.

Floorplan
---------

Utilization is standard cells (taps included, fill and decap excluded) plus macros, over the core, as
OpenROAD reports it. At 52% in the lane and 54% in the scan partition, with about 0.15 um2 per cell
after scan and repair, the first sizes are:

.. list-table::
   :header-rows: 1

   * - Level
     - Macro area
     - Cells
     - Core
     - First shape (W x H)
   * - lane
     - 3 x 702.2 + 8 x 1,404.5 = 13,343 um2
     - 22,000 x 0.15 = 3,300 um2
     - (13,343 + 3,300) / 0.52 = 32,000 um2
     - 234 x 137 um
   * - scan partition
     - 8 x 1,404.5 + 12 x 87.8 = 12,289 um2
     - 3,300 um2
     - (12,289 + 3,300) / 0.54 = 28,900 um2
     - 101 x 285 um
   * - top
     - five partitions
     -
     - 191,000 um2
     - 617 x 310 um

The first shapes gave 60% in the lane and 43% in the scan partition at placement, since the lane
synthesized to 31,922 logic cells and the scan partition to 4,290. The outlines in use are derived
from the placed cell areas in the partition budget notes (section "Outlines"): lane 256.128 x 143.376
um, scan partition 85.2 x 298.752 um, top 645.456 x 322.752 um. The arrangement below is unchanged.
The egress is placed in four bands of the east edge channel, one for each east channel in the order
of its pins, so that it fits in 12 um (run top-b).

- The top is about 2:1. The lanes form a 2 x 2 array on the west and the scan partition a
  full-height column on the east: 12 + 234 + 12 + 234 + 12 + 101 + 12 = 617 um wide and
  12 + 137 + 12 + 137 + 12 = 310 um high, with 12 um channels between partitions and at the die edge
  (first shapes).
- Lanes 0 and 1 (north row) are placed R0 and lanes 2 and 3 (south row) MX, so every lane's ports face
  the central east-west channel and its macros sit on the die's outer edge. In the lane's own frame the
  port edge is south; input pins sit at its west end and output pins at its east end.
- M7 runs vertically and is the only top signal layer above the partitions, so east-west top wiring
  uses the channels on M2, M4 and M6. The 32-bit lane links and 2-byte output links keep that narrow.
  The dispatcher sits in the west channel, the AHB slave and register file in the south channel and
  the egress in the east channel.
- Inside a lane, macros stay R0 or MY with their M4 pins facing a logic channel. The first-level
  tables sit beside the bit window and decoder, and the eight history banks face the copy engine's
  rotator. In the scan partition each automaton's two transition macros face its state loop, and its
  three class maps stand at the partition edge, 4 um apart so that the wire to a map's lowest pin
  keeps its spacing to the map below.
- Signals use M1 to M6 in partitions and up to M7 at the top. Power uses M8 and M9 at the top.
  Partitions bring their grid to M6 pins, and the top's strap pattern stands for the chip's bump grid.
- The top's clock runs on trunks of its own along the channels, from the port on the south edge up
  the channel between the lane columns to a balanced tree along the central channel, and along the
  south edge to a balanced tree up the east edge channel. Below the taps, delay buffers ahead of
  each clock gate, or after the buffer of each channel branch where a gate's registers lie in two
  channels, bring its registers to the latest tenth of the arrivals. This is done by placement
  estimate after the tree and again on a first global route, since long channel branches came out
  up to 58 ps later than their estimate. The partitions' clock pins get a trunk of
  their own, delayed so that each pin's arrival plus its partition's insertion delay meets the mean
  arrival at the top's registers, which both levels count their port budgets from. On the routed
  top, a port register that still arrives more than 57.5 ps (5% of the period less 5 ps) after the
  port registers' mean gets the delay and leaf buffers on its clock path one threshold-voltage
  flavour faster, which keeps their outline, pins and wires.

Integration notes
-----------------

- The east credit loop is one reset domain. The downstream channel buffers and the open bodies must be
  cleared by the same ``rst_n``, because the credit counters return to 8 at reset and credits that
  arrive during reset are ignored.
- A credit returned on ``eg_credit[c]`` in cycle ``t`` pays for a beat in the east output register
  from cycle ``t + 2`` on (not ``t + 1``), so that ``eg_credit`` reaches only the credit counter and
  one flag at the east edge. A downstream that returns each credit ``d`` cycles after the beat is in
  the east output register keeps a credit for ``d + 2`` cycles, and its channel runs at one beat per
  cycle only if ``EG_CREDITS`` >= ``d + 2``. With the 8 credits the downstream must return each
  credit within 6 cycles of the beat (``d`` <= 6); at ``d`` = 7 a channel sends 8 beats in 9 cycles.
- The source opens at most four bodies at once. It offers a first beat only while ``in_open`` is high,
  and a beat of an open body while ``in_room`` of its lane is high, so that one lane never holds back
  another and a held lane never stalls the stream.
- Reset holds every lane. Software loads each automaton's tables, which are SRAM and survive reset,
  and then releases its lane. To reload an automaton later, software holds its lane, waits for the
  lane to go idle, writes the tables and releases the lane.
- Every body ends with exactly one terminal beat, which may carry no bytes, so the downstream can close
  every tag.

Later change
------------

After closure the lane takes a decompression-bomb guard as an ECO: a per-body limit on output bytes
over input bytes, set and reported through the lane window. The lane's outline, pins and timing
targets stay, and at least 97% of its placed instances (40,490 in run route-d) keep their place and
master, so at most 1,214 may move or change. The frozen lane left for it free offsets in its window,
the byte counters ``IN_BYTES`` and ``OUT_BYTES`` whose cones can be extended, and an error path open
to a new code. The interface specification (section "Expansion guard (lane ECO)") gives the guard as
software and the testbench see it.

**Form.** The limit is a power of two, 2\ :sup:`k` output bytes per input byte, with ``k`` in
``RATIO_LIMIT[3:0]``. An integer ratio needs each step's input bytes multiplied by the limit within
the cycle of the step. We synthesized the whole lane with ``flow/synth/synth.mk`` in three forms; these
trial runs are not kept in runs/.

.. list-table::
   :header-rows: 1

   * - Form
     - Logic cells
     - Flops
   * - frozen lane
     - 32,103
     - 5,736
   * - integer limit of 10 bits, allowance moved by limit × step input bytes
     - 32,687 (+584)
     - 5,798 (+62)
   * - power of two, counts compared with a shifted ``IN_BYTES`` in the cycle after the step
     - 32,430 (+327)
     - 5,747 (+11)
   * - power of two, allowance (chosen)
     - 32,402 (+299)
     - 5,780 (+44)

The compare on the counts puts a 16-way shift and a 47-bit compare in front of the token registers
and the byte counters, which are frozen and placed. The allowance ends its long path at new flops and
gives the frozen registers one new input, the flop ``guard_trip``, so we chose it.

**Where.** Every register keeps its name, and no lane port changes.

- ``dse_token_stage``: ``body_limit`` (4 flops), ``allowance`` (32) and ``guard_trip`` (1). The
  allowance is 2\ :sup:`k` × ``IN_BYTES`` − ``OUT_BYTES``, moved by ``(in_step << k) - out_step``
  with the counts. Its sign after a step sets ``guard_trip``, which sends ERROR 11 in the next cycle
  and stops the decoder through ``kill``, as a distance error does.
- Frozen registers whose fan-in grows: ``in_bytes``, ``out_bytes``, ``pending_in`` and
  ``count_stop`` (the counts stop at the tripping step), ``tok_valid``, ``tok_kind``, ``tok_data``,
  ``drop`` and ``kill`` in the token stage, and ``sts_rdata`` and ``sts_err`` in the lane registers.
- ``dse_lane_regs``: ``ratio_limit`` (4 flops, reset 0) and ``limit_bits`` (3 flops, the write data
  beside ``clear_bit``). ``LANE_INFO`` gives window version 2.
- ``dse_pkg`` gets ``ERR_RATIO``, and ``dse_lane``, ``dse_lane_front`` and ``dse_lane_back`` carry the
  4-bit limit from the registers to the token stage.

The ECO lane reads ``cfg_wdata[3:1]``, so a configuration of it lists only ``cfg_wdata[4]`` to
``cfg_wdata[31]`` as unread inputs.

**Delivery.** The frozen RTL and testbench stay as they are, and the ECO is kept as patches:

- ``eco/dse_lane_guard.patch`` on ``rtl/lane`` and ``rtl/common``, ``eco/tb_guard.patch`` on
  ``tb``, and ``eco/xprop_guard.patch`` on ``tests/xprop``;
- ``make eco-source`` (``flow/eco_source.mk``) copies ``rtl``, ``tb``, ``tests/xprop`` and the top's
  ``design.json`` to ``$(BUILD)/eco/src`` and applies every patch of ``eco/`` with ``patch -p1`` and
  no fuzz. It failed as it should on a patch
  with one changed context line and on a patch given twice;
- ``designs/dse_lane_eco.json`` (lane) and ``design_eco.json`` (top) name the patched copy as
  ``build/eco/src/...``, with the guard's vectors among the bench data, the frozen lane's ten runs
  and ``+test=guard`` as an eleventh. CI runs lock, design and bench on both ECO configurations.
  signoff 1.6d does not expand ``[vars]`` in a design file: its design check passed the file list
  with ``$build`` in it but then read the path as written. A build folder elsewhere is therefore
  reached through a link named ``build``, which signoff follows.

**Verification.** The ``guard`` run of the patched testbench reads ``RATIO_LIMIT`` back on every lane,
sends the sets of ``tests/cases/eco`` (their README lists the bodies) with the limit off and with
limits of 2, 8, 64 and 256 on lanes 0 to 3, changes the limit inside a body, and resets the core with
limits set while two lanes are past a trip. It checks every body's code, bytes and ``IN_BYTES`` and
``OUT_BYTES`` against the model, and ``BLOCK_COUNT`` after a body that trips in the first of four
blocks. We ran, on the patched lane, ``signoff run`` with a configuration of our own that includes
``signoff/dse_lane.limits.toml`` and names ``designs/dse_lane_eco.json``:

- design, bench, coverage and mutants (run lane-eco-final, on commit 7fd6ed3): every check passes.
  All ten runs pass, ``guard`` in 53 us of simulation and 2.7 s, the ten in 34.4 s
  (rtl_simulation_s) against the bench's 40 s. Coverage is 99.90% of lines and 99.67% of branches,
  with every line and branch of the guard reached. Mutants caught are 29 of 30 and 20 of 20 in
  control logic. The two drawn in the guard's logic were caught by ``test=guard``, and the survivor
  is in the frozen table builder (``pick_distance``);
- mutants with seeds 2 and 3: 29 of 30 each, and 19 of 20 in control logic, the survivors all in
  frozen logic. Five mutants fell in the guard's logic or in ``clear_bit``, which its writes share,
  and ``test=guard`` caught all five;
- the design check of ``design_eco.json`` with the top's configuration: passes;
- the frozen lane on the unpatched RTL: lock, design and bench pass (nine runs, 184 s);
- ``tests/xprop`` with the patched lane files standing in: no unknown reached an output, and its only
  miss is ``LANE_INFO``, which it expects at window version 1. The frozen testbench stays so, and
  ``make eco-xprop`` runs the patched copy, which expects version 2 and reads lane 0's
  ``RATIO_LIMIT`` back as 0 after reset (run eco-a: it passes, and ``make eco-xprop-bad-inputs``
  fails it on a copy of the lane registers with version 1 and on one whose limit has no reset).

Each own check was also seen to fail: the ``guard`` run failed on a copy of the patched RTL in which a
step exactly at the limit trips (the three ``equal-*`` bodies) and on one whose trip does not stop
the decoder (``blocks-after-trip`` read four block headers). A lost reset of ``guard_trip`` changes
nothing at the lane's outputs, since the ERROR token it sends after reset closes no open body, and
the ``guard`` run passes with it.

Not run here: gate-level simulation, synthesis checks, placement and timing of the patched lane, and
the top's own bench and mutants on ``design_eco.json``. They belong to the physical ECO.
