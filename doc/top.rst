Top level micro-architecture
============================

The top level ``dse_top`` holds the dispatcher, the lane-to-scan link registers, the egress, the
AHB-Lite slave with its bridge into ``clk``, the core registers and the reset tree. Ports,
registers and protocols are those of the interface specification. This note gives what the
specification leaves to the implementation.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``dse_dispatch``
     - clk
     - ingress queue (head and skid entries), lane choice, open-body table
   * - ``dse_beat_buffer``
     - clk
     - one per lane, a held beat and the link register toward the lane
   * - ``dse_egress``, ``dse_egress_channel``
     - clk
     - per channel a 16-beat FIFO, the east credit counter and the east register
   * - ``dse_ahb_slave``
     - hclk
     - AHB-Lite protocol, ``ID``, ``SCRATCH``, ``BRIDGE``, bus half of the bridge, ``irq``
   * - ``dse_bridge_core``
     - clk
     - core half of the bridge
   * - ``dse_core_regs``
     - clk
     - ``HOLD`` to ``DROPPED``, decoding of the lane and scan windows
   * - ``dse_reset_tree``
     - both
     - reset synchronizers and distribution registers

Dispatcher
----------

The west port writes into a two-entry queue. ``in_ready`` is a register, so it must already be low
in the cycle after the queue fills. We keep a head entry, on which the decision is taken, and a skid
entry that catches the beat accepted while the head waits. ``in_ready`` is set for the next cycle when
the skid entry will be empty. It is ANDed with the output of the ``clk`` reset synchronizer, which
asserts at once, so that ``in_ready`` is low from the assertion of ``rst_n`` and not two cycles later.

The head beat is handled in one cycle:

- A first beat takes the lowest lane with no open body and ``HOLD`` clear. It waits when there is no
  such lane or when that lane's beat buffer is still busy. It never skips to a higher lane.
- Any other beat looks up its tag in the open-body table (one tag register and one open flag per
  lane). A hit sends the beat to that lane's buffer, a miss drops it and pulses the ``DROPPED``
  counter.
- A last beat clears the lane's open flag in the same cycle it is dispatched, so the next first beat
  may take the lane at once.

Each lane has one beat buffer. It splits the beat into ``ceil(k/4)`` link words (one word with
``in_keep`` zero when ``k`` is zero). ``in_first`` goes on the first word and ``in_last`` on the
last, while ``in_tag`` and ``in_format`` go on every word of the beat. The buffer sends one word in
each cycle in which its registered copy of the lane's ``in_ready`` is high, and it can be reloaded in
the cycle its final word is sent. A lane can therefore receive a word in every cycle. The link word
is a register in the beat buffer, and its fields are zero when ``in_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Link field
     - Source
   * - ``in_data[31:0]``, ``in_keep[3:0]``
     - bytes ``4w`` to ``4w+3`` of the beat and their keep bits, for word ``w``
   * - ``in_first``
     - ``in_first`` of the beat, on word 0 only
   * - ``in_last``
     - ``in_last`` of the beat, on its final word only
   * - ``in_tag``, ``in_format``
     - the beat's, on every word

The head blocks the queue while its lane's buffer is busy, so a lane that stops taking words stalls
the west stream for every lane. The specification accepts this for a single west stream.

Lane-to-scan links and latency
------------------------------

Every lane output beat passes one top register (``hop_*``) before the scan partition. With an empty
FIFO and a credit the timing is as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the beat is
   * - 0
     - lane output register
   * - 1
     - top link register
   * - 2 to 7
     - scan partition stages, the output register in cycle 7
   * - 8
     - egress FIFO (written at the end of cycle 7), head of the FIFO, credit checked
   * - 9
     - east register, ``eg_valid[c]`` high
   * - 10
     - ``out_credit`` register toward the lane
   * - 11
     - lane input register
   * - 12
     - lane credit counter updated

A credit taken by the lane when it loads its output register at the end of cycle -1 is usable
again in cycle 12. That is 13 cycles of credit in flight at full rate, below the 16 credits of the
lane, so a lane is never short of internal credit while east credit is available. Beats that hold a
lane credit are in the link, the scan pipeline, the FIFO or the east register, so the FIFO of 16
entries cannot overflow.

``dse_top`` carries two simulation checks per channel (excluded from synthesis):

- every lane output beat appears unchanged at the scan partition's output exactly 7 cycles later
  (valid, data, keep, last, error, tag), which fails for any change of the link or scan latency;
- a beat in the lane register in cycle 0, whose FIFO is empty in cycle 7 and whose credit check
  passes in cycle 8, is in the east register in cycle 9.

Both were seen to fail with a scan partition of 5 and of 7 stages and with an egress that reads the
FIFO one cycle late.

Egress
------

Each FIFO entry is a 36-bit register (data, keep, flags, last, error, tag) behind its own clock gate,
enabled by the write. The head is a 16-to-1 read of the entry at the read pointer. The east register
loads the head when the FIFO is not empty and the credit check passes, and it loads zero otherwise,
so the east fields are zero whenever ``eg_valid`` is low.

The credit counter ``N`` holds the credits available in the current cycle. A beat in the east register
(``eg_valid``) uses one, and ``eg_credit`` returns one.

.. list-table::
   :header-rows: 1

   * - ``eg_valid``
     - ``eg_credit``
     - Next ``N``
   * - 0
     - 0
     - ``N``
   * - 1
     - 0
     - ``N - 1``
   * - 0
     - 1
     - ``N + 1``, held at 15
   * - 1
     - 1
     - ``N``

The east register is loaded for the next cycle when ``N - eg_valid > 0`` or ``eg_credit`` is high, so
a credit that arrives in cycle ``t`` lets a beat leave in cycle ``t + 1``. ``eg_credit`` therefore
reaches the load enable of the east register in the same cycle. To keep that path short, the FIFO
count, the empty flag and the counter are formed without it and only selected by it. The counter is
held at ``EG_CREDITS`` by the core reset, which ignores credits during reset.

Core registers
--------------

``dse_core_regs`` registers the dispatcher and egress events once before use. ``STATUS[3:0]`` comes
from a 7-bit count per lane of bodies opened and not yet finished at the east register. A count is
needed because a lane can hold several short bodies whose terminal beats are still inside. The
terminal-beat events set ``IRQ_STATUS`` after the software clear of the same cycle, so an event wins
against a clear. The interrupt level is registered from the next state of ``IRQ_STATUS`` and
``IRQ_ENABLE``, then crosses to ``hclk`` through ``dse_sync`` and one more register, which gives
``irq`` two to three ``hclk`` cycles after the status bit is set. ``irq`` is ANDed with ``hresetn``,
so it is low during a bus reset from the assertion on.

Window requests go out as a one-cycle ``cfg_req`` on the lane or scan port, with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` common to all five partitions. The answers of the five partitions and
of the local registers are merged by OR, since only one request is outstanding.

AHB-Lite slave and bridge
-------------------------

The slave decodes in the address phase and drives ``hreadyout``, ``hresp`` and ``hrdata`` from
registers. ``hclk`` registers answer with no wait state. A read of ``SCRATCH`` in the cycle after a
write to it takes ``hwdata`` directly. Size, alignment, unmapped ``hclk`` addresses, writes to ``ID``
or ``BRIDGE`` and core addresses while the core is in reset are refused in the address phase with the
two-cycle ERROR. Core addresses that are unmapped or read-only are refused by the core registers.

Core accesses use a four-phase level handshake. A level handshake returns to a known state after a
reset of either side, which a toggle handshake does not.

1. In the first data-phase cycle the bus half captures ``hwdata``. When the previous handshake has
   closed (acknowledge low) it raises ``bridge_req``, with the address, direction and data held in
   registers that stay unchanged while the request is high.
2. The core half sees the request through ``dse_sync``, captures the held fields and issues a
   one-cycle request to the core registers.
3. The answer (error flag and read data) is stored in the core half, then the acknowledge is raised.
4. The bus half sees the acknowledge through ``dse_sync``, completes the transfer (OKAY with the data,
   or ERROR) and lowers the request. The core half then lowers the acknowledge.

The answer registers of the core half are cleared by the bus reset only. A core reset therefore
cannot change them while the bus half samples them.

Wait states
~~~~~~~~~~~

With ``H`` = 2.5 ns and ``C`` = 1.25 ns, a lane-window access takes at most: ``H`` to raise the request,
``3C`` for the request synchronizer, ``C`` to issue, ``C`` for ``cfg_req``, ``4C`` for the lane's answer
and ``C`` for the acknowledge, which is ``H + 10C`` = 6 ``H``, then ``3H`` for the acknowledge
synchronizer and ``H`` for ``hreadyout``. That is 10 ``hclk`` cycles from the address phase. An access
right behind another core access also waits for the previous handshake to close, which takes at most
``3C + C + 3H`` = 5 ``H`` after the previous access ended, so the worst case is 14 cycles against the
limit of 16. The testbench measured at most 9.

Reset behaviour
~~~~~~~~~~~~~~~

- Core reset alone. ``core_down`` (the ``BRIDGE`` bit) is set at the first or second ``hclk`` edge
  after ``rst_n`` falls. From then on, a new core access is refused in its address phase, and an access
  that waits for the core is ended with ERROR and drops its request. An access whose acknowledge has
  already been seen in ``hclk`` before that completes with OKAY. The core half is held in reset,
  including its request synchronizer, so it cannot see a request raised before the reset.
- Bus reset alone. The slave and the bus half are cleared at the next ``hclk`` edge. The core half is
  cleared through its own synchronizer of ``hresetn``, which asserts at once, and drops any access in
  progress. Traffic is not affected. The first transfer after ``hresetn`` rises is taken, because the
  slave's registers reset to the idle, ready state and ``core_down`` is not reset by ``hresetn``.

Reset tree
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Users
   * - ``core_sync_n``
     - ``dse_reset_sync`` of ``rst_n`` in ``clk``
     - ``in_ready`` gate, distribution registers
   * - ``lane_rst_n[3:0]``, ``scan_rst_n``, ``top_rst_n``
     - two distribution registers after ``core_sync_n``
     - partitions, dispatcher, egress, link registers, core registers
   * - ``bridge_hreset_n``
     - ``dse_reset_sync`` of ``hresetn`` in ``clk``
     - core half of the bridge (with ``top_rst_n``), its answer registers alone
   * - ``core_down``
     - ``dse_reset_sync`` of ``rst_n`` in ``hclk``, then one register
     - AHB slave, ``BRIDGE``

Every partition and every top register in ``clk`` leaves reset at the same edge, 2 to 3 edges for
the synchronizer and 2 distribution edges after ``rst_n`` rises. The distribution registers have no
reset of their own. ``core_down`` has none either, so that it shows the core state in the first cycle
after a bus reset. The data storage that is guarded by a valid flag (ingress head and skid, beat
buffers, FIFO entries) has no reset.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for 16 ``clk`` cycles (20 ns). The bus half drops a waiting request at most
3 ``hclk`` edges after ``rst_n`` falls (``core_down`` in 2 edges, the state machine in 1), which is
7.5 ns. The core half keeps its request synchronizer in reset until ``rst_n`` has risen and the core
reset has passed 2 to 3 synchronizer edges and 2 distribution edges, so it samples the request no
earlier than the low time plus 5 ns. Any low time of 3 ns would already keep a stale request out. The
16 cycles also give the hclk side at least 7 cycles of ``core_down``, and they cover the two
synchronizer and two distribution stages of the core reset with room to spare.

``hresetn`` must be low for 4 ``hclk`` cycles (10 ns). The core half is in reset from the assertion
until 2 to 3 ``clk`` edges after the release. The last request it can have issued before the assertion
reaches a partition one cycle later and is answered at most 4 cycles after that, 6.25 ns in all. That
answer falls inside the reset of the core half, so no stale answer can be taken for a later access.
The AHB slave itself needs one ``hclk`` edge with ``hresetn`` low.

Clock gating and size
---------------------

Clock gates (``dse_clock_gate``, test enable ``scan_en``) are placed on the head and skid entries of the
ingress queue, the four beat buffers and the 64 egress FIFO entries, 70 in all. They are enabled by the
load of the bank they drive.

A Yosys synthesis with the partitions as black boxes and the ASAP7 RVT SS libraries gives 10,585
cells, 4,175 of them flops (a count that includes buffers from the mapping). OpenSTA on that netlist,
without wires or clock tree, gives positive slack in ``clk`` of about 145 ps on two paths:

- ``eg_credit`` (input at 625 ps) through the credit check to the east register and FIFO count;
- ``top_rst_n`` to the lane busy counters, which is the reset fanout of about 900 flops and is left to
  the flow's buffering.

The ``hclk`` domain has more than 350 ps of slack. The longest paths that the floorplan will add to
are the link words to the lanes, the ``out_credit`` return from the east channel to the lanes and the
shared ``cfg_*`` bus, all of which leave a register and end at a partition's input register.
