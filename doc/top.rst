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
     - ingress queue (head and skid entries), lane choice, open-body table, pacing outputs
   * - ``dse_beat_buffer``
     - clk
     - one per lane, a queue of three beats and the link register toward the lane
   * - ``dse_egress``, ``dse_egress_channel``
     - clk
     - per channel a 13-beat FIFO, the east credit counter with its allow flag and the east register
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

- A first beat that was taken while ``in_open`` was high carries ``in_lane`` through the queue and
  opens its body on that lane, whatever has changed since. The lane was free and an entry of its
  buffer was reserved when ``in_open`` was set, so this beat never waits.
- Any other first beat takes the lowest lane with no open body and ``HOLD`` clear. It waits when there
  is no such lane or when that lane's beat buffer is full. It never skips to a higher lane.
- Any other beat looks up its tag in the open-body table (one tag register and one open flag per
  lane). A hit sends the beat to that lane's buffer, a miss drops it and pulses the ``DROPPED``
  counter.
- A last beat clears the lane's open flag in the same cycle it is dispatched, so the next first beat
  may take the lane at once.

Each lane has one beat buffer, a queue of three beats. It splits the beat at its head into
``ceil(k/4)`` link words (one word with ``in_keep`` zero when ``k`` is zero). ``in_first`` goes on the
first word and ``in_last`` on the last, while ``in_tag`` and ``in_format`` go on every word of the
beat. The buffer sends one word in each cycle in which its registered copy of the lane's ``in_ready``
is high, and an entry can be reloaded in the cycle its final word is sent. Each entry is a register
bank behind its own clock gate. The link word is a register in the beat buffer, and its fields are
zero when ``in_valid`` is low.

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

Pacing outputs
~~~~~~~~~~~~~~

The head still blocks the queue while its lane's buffer is full, so a lane that stops taking words
would stall the west stream for every lane. ``in_room``, ``in_open`` and ``in_lane`` let the source
avoid this. They are registers, loaded at every edge from the state after that edge. The beat taken
in the same edge is not looked up, which keeps the tag compare off the input pins. Only ``in_valid``,
``in_first`` and ``in_last`` reach them, through the queue control.

- ``in_room[l]`` is set when the skid entry will be empty and lane ``l``'s buffer will have two free
  entries, or one when the head will be empty. The second entry is reserved for the beat in the head,
  whose lane is not known yet. The empty skid entry makes ``in_ready`` high in the same cycle, and the
  reserved entry lets the offered beat leave the head in the cycle after it is taken.
- ``in_open`` is set when the skid entry will be empty, the head will hold neither a first nor a last
  beat, and the lowest lane free of open bodies and clear of ``HOLD`` will have a free buffer entry.
  ``in_lane`` is that lane. A first beat in the head may still take a lane and a last beat may free a
  lower one, so ``in_open`` is low in the cycle after either is taken. ``in_lane`` is then always the
  lowest free lane in the order in which beats are taken.
- ``HOLD`` reaches ``in_open`` and ``in_lane`` from its register, so a write applies to them from the
  cycle after the register changes. A first beat taken in the cycle of the change opens on the
  ``in_lane`` shown, because it carries that lane.
- The core reset clears all three, and ``in_room`` and ``in_open`` are ANDed with the synchronizer
  output as ``in_ready`` is.

A beat taken under ``in_room`` of its lane, or a first beat taken under ``in_open``, therefore never
waits at the head. A source that keeps the pacing rules never finds ``in_ready`` low and one lane
never holds back another.

The buffer depth follows from the lane's rate. A lane takes one word per cycle, so a beat of 16 bytes
lasts four cycles. With the head counted against every lane, ``in_room[l]`` is high while at most one
entry holds a beat. When the final word of a beat is sent in cycle ``t``, ``in_room[l]`` can rise in
``t + 1``, the beat offered then is in the head in ``t + 2`` and in the buffer in ``t + 3``. By then the
beat that was already waiting has two more words to send, so the lane sees no gap. With two entries
``in_room[l]`` would rise only on an empty buffer, and the lane would then wait two cycles after
each beat.

``dse_dispatch`` carries simulation checks for these rules (excluded from synthesis): a beat offered
while ``in_room`` of its lane or ``in_open`` is high is taken, such a beat never waits at the head, and
a first beat taken under ``in_open`` opens on ``in_lane``. The unit testbench drives a source that keeps
the rules and counts, for each lane, the cycles without a link word between its first and last word.
It found none with four lanes fed at once (160 words each), and none on lanes 1 to 3 while lane 0 took
about two bytes per cycle. A source that ignores the pacing outputs gave 122 such cycles on each of
lanes 1 to 3 in the same case. The checks were seen to fail with two buffer entries (37 idle cycles
on a lane), with ``in_room`` that ignores the head, with ``in_open`` that ignores a last beat in the
head or the buffer's room, and with a first beat that does not carry its lane.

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
     - egress FIFO (written at the end of cycle 7), head of the FIFO, allow flag checked
   * - 9
     - east register, ``eg_valid[c]`` high
   * - 10
     - ``out_credit`` register toward the lane
   * - 11
     - lane input register
   * - 12
     - lane credit counter updated

A credit taken by the lane when it loads its output register at the end of cycle -1 is usable
again in cycle 12. That is 13 cycles of credit in flight at full rate, so the 13 credits of the lane
(``LANE_CREDITS``) are the least with which a lane is never short of internal credit while east
credit is available; with 12 the top's workload run drops from 7.905 to 7.340 bytes per cycle (the
plan's credit loop budget gives both runs). Beats that hold a lane credit are in the link, the scan
pipeline, the FIFO or the east register, so the FIFO of 13 entries (``EGRESS_DEPTH``) cannot
overflow.

``dse_top`` carries two simulation checks per channel (excluded from synthesis):

- every lane output beat appears unchanged at the scan partition's output exactly 7 cycles later
  (valid, data, keep, last, error, tag), which fails for any change of the link or scan latency;
- a beat in the lane register in cycle 0, whose FIFO is empty in cycle 7 and whose channel's allow
  flag is high in cycle 8, is in the east register in cycle 9.

Both were seen to fail with a scan partition of 5 and of 7 stages and with an egress that reads the
FIFO one cycle late.

Egress
------

Each FIFO entry is a 36-bit register (data, keep, flags, last, error, tag) behind its own clock gate,
enabled by the write. The head is a 13-to-1 read of the entry at the read pointer. The pointers
count 0 to 12 and wrap, and the count has four bits, all taken from ``EGRESS_DEPTH``. The east
register loads the head when the FIFO is not empty and the allow flag is high, and it loads zero
otherwise, so the east fields are zero whenever ``eg_valid`` is low.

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

The east register is loaded for the next cycle when the FIFO is not empty and the allow flag ``A``
is high. ``A`` is a register that equals ``N - eg_valid > 0``: the counter holds a credit beyond the
beat now in the east register. It is formed one cycle ahead as

``A_next = eg_credit | (N > eg_valid + load)``

where ``load`` is the load of the east register in this cycle, that is the beat in the east register
in the next cycle. Without ``eg_credit`` this is ``N_next - load > 0``; with it the counter gains one,
and since ``N`` always covers ``eg_valid + load`` (a load needs ``A``), a returned credit alone leaves
one for the next load. So a credit that arrives in cycle ``t`` lets a beat leave in cycle ``t + 2``,
one cycle later than before. ``eg_credit`` reaches only the four counter flops and ``A`` at the east
edge; the load of the 36 east register flops, the read pointer, the FIFO count and the empty flag
come from flops alone. Before, ``eg_credit`` went straight into the load decision, and that net, long
along the 300 um egress channel, failed setup in the top's routed run top-a (-53.2 ps at SS from
``credits[8]_reg`` to ``eg_data[40]_reg``) and in flat timing (-163.0 ps from ``eg_credit[2]``).
The RTL asserts ``A == (N > eg_valid)`` in every cycle. The counter and ``A`` are held at
``EG_CREDITS`` and 1 by the core reset, which ignores credits during reset.

Core registers
--------------

``HOLD`` is set to 0xF by the core reset and is not touched by the bus reset, so no body opens on a
lane before software has loaded its tables and cleared the bit.

``dse_core_regs`` registers the dispatcher and egress events once before use. ``STATUS[3:0]`` comes
from a 7-bit count per lane of bodies started and not yet finished at the east register. A count is
needed because a lane can hold several short bodies whose terminal beats are still inside. A first
beat taken under ``in_open`` counts for its lane from the port handshake, because it may wait in the
ingress queue behind a beat of a full lane. Any other first beat counts when the dispatcher opens its
body. The terminal-beat events set ``IRQ_STATUS`` after the software clear of the same cycle, so an
event wins against a clear. The interrupt level is registered from the next state of ``IRQ_STATUS`` and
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

1. The address phase is kept in its own register. When the previous handshake has closed
   (acknowledge low in ``hclk``), the bus half loads the payload (address, direction and ``hwdata``)
   and raises ``bridge_req`` in the same edge.
2. The core half sees the request through ``dse_sync``, captures the held fields and issues a
   one-cycle request to the core registers.
3. The answer (error flag and read data) is stored in the core half, then the acknowledge is raised.
4. The bus half sees the acknowledge through ``dse_sync``, completes the transfer (OKAY with the data,
   or ERROR) and lowers the request. The core half then lowers the acknowledge.

The payload has no reset and is loaded only in the edge that raises the request, when no request or
acknowledge is pending in either domain. It stays unchanged until the acknowledge has fallen again,
or until the core half has been reset, so the core half can sample it at any point of a reset of
either domain and still take one access whole. The answer (error flag and read data) of the core half
follows the same rule in the other direction. It has no reset and changes only in the edge that
raises the acknowledge. A bus reset that asserts asynchronously could otherwise clear it just as the
bus half takes it.

``dse_ahb_slave`` checks in simulation that the payload never changes at an ``hclk`` edge where the
request or the synchronized acknowledge was high. With the earlier design, whose payload was cleared
by ``hresetn`` and whose address was loaded in every address phase, the unit testbench failed this
check when ``hresetn`` hit a core write with the request high, and at every core access that followed
another one while the acknowledge was still high.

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
- Bus reset alone. The slave and the bus half are cleared at the next ``hclk`` edge, except the
  payload. The core half is cleared by its own synchronizer of ``hresetn`` through one more ``clk``
  register, so all of it enters reset at one edge, the second after the assertion, and drops any
  access in progress. An access that it has already issued is done with its own address and data.
  Traffic is not affected. The first transfer after ``hresetn`` rises is taken, because the slave's
  registers reset to the idle, ready state and ``core_down`` is not reset by ``hresetn``.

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
     - partitions, dispatcher, link registers, core registers
   * - ``egress_rst_n[3:0]``
     - two distribution registers after ``core_sync_n``
     - egress channel 0 to 3
   * - ``bridge_hreset_n``
     - ``dse_reset_sync`` of ``hresetn`` in ``clk``
     - the register of ``bridge_rst_n``
   * - ``bridge_rst_n``
     - one register after ``bridge_hreset_n``, ANDed with ``top_rst_n``
     - core half of the bridge
   * - ``core_down``
     - ``dse_reset_sync`` of ``rst_n`` in ``hclk``, then one register
     - AHB slave, ``BRIDGE``

Every partition and every top register in ``clk`` leaves reset at the same edge, 2 to 3 edges for
the synchronizer and 2 distribution edges after ``rst_n`` rises. The distribution registers have no
reset of their own. ``core_down`` has none either, so that it shows the core state in the first cycle
after a bus reset. The data storage that is guarded by a valid flag (ingress head and skid, beat
buffers, FIFO entries) has no reset.

Each egress channel has its own last distribution register, which the flow places in that channel's
band of the east channel. With the egress on ``top_rst_n``, that one register also had to reach the
egress registers along the whole 322 um east edge within the cycle, and missed setup by 50.4 ps after
detailed routing (run top-e).

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for 16 ``clk`` cycles and 3 ``hclk`` cycles (20 ns at 400 MHz). The bus half
drops a waiting request at most 3 ``hclk`` edges after ``rst_n`` falls (``core_down`` in 2 edges, the
state machine in 1), that is within 3 ``hclk`` periods. The core half keeps its request synchronizer
in reset until ``rst_n`` has risen and the core reset has passed 2 to 3 synchronizer edges and 2
distribution edges, so it samples the request no earlier than the low time plus 5 ns. A low time of
3 ``hclk`` cycles therefore keeps a stale request out at any ``hclk`` period. The 16 ``clk`` cycles
cover the two synchronizer and two distribution stages of the core reset with room to spare.

``hresetn`` must be low for 4 ``hclk`` cycles (10 ns). The core half is in reset from the second
``clk`` edge after the assertion until the release has passed 2 to 3 synchronizer edges and one
register edge. The last request it can issue leaves at the first edge after the assertion, reaches a
partition one cycle later and is answered at most 4 cycles after that, 7.5 ns after the assertion.
That answer falls inside the reset of the core half, so no stale answer can be taken for a later
access. The core half's acknowledge falls with its reset, 2.5 ns after the assertion, so it is
already low when the bus half's synchronizer samples it again after the release. The AHB slave
itself needs one ``hclk`` edge with ``hresetn`` low.

Clock gating and size
---------------------

Clock gates (``dse_clock_gate``, test enable ``scan_en``) are placed on the head and skid entries of the
ingress queue, the twelve beat buffer entries and the 52 egress FIFO entries, 66 in all (78 with the
16-entry FIFOs before the credit change). They are enabled by the load of the bank they drive.

A Yosys synthesis with the partitions as black boxes and the ASAP7 SS libraries gave 14,273 cells,
5,502 of them flops (a count that includes buffers from the mapping), with 16-entry egress FIFOs.
With 13 entries (``make synth-dse_top``, ``cells.rpt``) it gives 12,397 cells (11,700 logic cells),
5,070 of them flops; the egress holds 2,096 flops (1,872 in FIFO entries), from 2,528. The two extra
entries of each beat buffer account for about 1,270 of those flops. OpenROAD's ``repair_design`` on
the 16-entry netlist, with the platform's wire RC but no placement and therefore no wire lengths, left
positive slack in ``clk`` on these paths:

- the skid flag through the queue control to the ``in_open`` register, 199 ps, and to the ``in_room``
  registers, 295 ps;
- ``eg_credit`` (input at 625 ps) through the credit check to the FIFO count, 261 ps (before the
  allow flag; ``eg_credit`` now ends at the credit counter and the allow flag);
- ``in_valid`` (input at 560 ps) to the ``in_open`` register, 366 ps.

The pacing outputs leave their registers through the reset gate with 349 ps to spare, ``in_lane``
with 445 ps.

In ``hclk`` the worst path is ``hresetn`` through the gate of ``irq`` to its port, with 312 ps. The
longest paths that the floorplan will add to are the link words to the lanes, the ``out_credit``
return from the east channel to the lanes and the shared ``cfg_*`` bus, all of which leave a register
and end at a partition's input register.
