Interface specification
=======================

Lisnaskea-DSE takes compressed HTTP bodies on a 128-bit stream at its west edge, inflates them in four
lanes, flags rule matches in four stride-2 automata and sends the bytes with their flags on four
channels at its east edge. Software reaches the subsystem through a 32-bit AHB-Lite slave on the south
edge. This document gives what is seen at the ports and registers of every level, fully enough to
verify from. Sizes that the RTL takes from its package are named in capitals (``ROB_DEPTH`` = 4,
``LANE_CREDITS`` = 13, ``EGRESS_DEPTH`` = 13, ``EG_CREDITS`` = 8).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Used by
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - every partition, the dispatcher, egress and the core half of the bridge
   * - ``hclk``
     - 2.5 ns or longer, asynchronous to ``clk``
     - 10 ns
     - the AHB-Lite slave, the ``hclk`` registers and the bus half of the bridge

``rst_n`` resets the core domain. It is asserted asynchronously and released through a reset
synchronizer in ``clk``. Every core control flop (valid flags, states, pointers, counters) then has a
synchronous reset, taken from pipelined copies of the synchronizer's output. Data flops behind a
valid flag (buffer entries, pipeline data fields) have no reset, since nothing reads them until their
flag is set. ``hresetn`` is released in step with ``hclk``, as AMBA requires, and
resets the AHB slave and the ``hclk`` registers directly, as a timed input. A resynchronized copy of
each reset is used only where it enters the other domain.

Both clocks run during reset. ``hclk`` may stop outside reset; a core access in flight completes once
it runs again. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``hclk`` cycles
     - two synchronizer stages, two distribution stages to the partitions, one reset register in
       each lane, and the bus half must drop a waiting request, up to 3 ``hclk`` edges after the
       assertion, before the core half samples requests again
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - The bridge's core half is cleared by the output of a reset synchronizer in ``clk`` passed
       through one ``clk`` register, so all of it enters reset at one ``clk`` edge, two ``clk`` cycles
       after ``hresetn`` asserts. Its acknowledge then falls through the two-stage synchronizer into
       ``hclk`` before the bus half may start a new request. Four ``hclk`` cycles (at least eight
       ``clk`` cycles) cover both and the AHB slave's own pipeline.

A reset of one domain alone does the following.

- ``rst_n`` alone clears the dispatcher, the lanes, the scan pipelines and automaton states, the
  egress FIFOs, both credit counters, ``IRQ_STATUS``, ``IRQ_ENABLE`` and every core counter, and it
  sets every ``HOLD`` bit. The automaton tables (SRAM) keep their contents. Open bodies are dropped without a
  terminal beat. ``in_ready`` is low from the assertion until the core is out of reset. East
  credits that arrive during reset are ignored. The downstream channel buffers and open bodies must
  be cleared by the same ``rst_n`` (see the integration notes). On the bus side, an access to a core
  address while the core is in reset, as seen in ``hclk``, gets an ERROR response. A core access in
  flight when ``rst_n`` asserts is answered with ERROR, and its write may or may not have been done.
  ``hclk`` registers keep working.
- ``hresetn`` alone clears the AHB slave, ``SCRATCH`` and the handshake of both halves of the
  bridge. A core access in flight is abandoned: its write is either done in full, with its own
  address and data, or not done at all. ``HOLD`` and every other core register keep their values,
  and traffic through the core is not disturbed. ``irq`` is low while ``hresetn`` is low.

The bridge's request payload (address, direction and write data) has no reset. It is loaded only
when a core access starts, with no request or acknowledge pending in either domain, and it is held
until the core half has answered and both handshake signals are low again, or until the core half
has been reset. The core half can therefore sample it at any point of a reset of either domain,
including the two ``clk`` cycles after ``hresetn`` asserts in which it still runs, without taking a
mixture of old and new bits.

No port accepts a transfer while the logic behind it is in reset: ``in_ready`` is low, ``eg_credit``
is ignored and the AHB slave answers core addresses with ERROR. The AHB slave accepts a transfer in
the first ``hclk`` cycle after ``hresetn`` rises.

Top ports
---------

Channel ``c`` (0 to 3) of a per-channel bus takes the slice shown. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and reset (active low)
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - bus clock and reset (active low)
   * - ``in_valid``
     - in
     - 1
     - clk
     - west beat offered
   * - ``in_ready``
     - out
     - 1
     - clk
     - west beat taken when ``in_valid`` and ``in_ready`` are both high at a rising edge
   * - ``in_room``
     - out
     - 4
     - clk
     - ``[l]``: a beat of the body open on lane ``l`` is taken if offered in this cycle
   * - ``in_open``
     - out
     - 1
     - clk
     - a beat with ``in_first`` is taken if offered in this cycle, and opens its body on lane ``in_lane``
   * - ``in_lane``
     - out
     - 2
     - clk
     - the lane on which a first beat taken in this cycle opens; valid while ``in_open`` is high
   * - ``in_data``
     - in
     - 128
     - clk
     - body bytes, byte 0 in ``[7:0]`` comes first
   * - ``in_keep``
     - in
     - 16
     - clk
     - byte valid mask, a prefix (bytes 0 to n-1); may be zero
   * - ``in_first``, ``in_last``
     - in
     - 1
     - clk
     - first and last beat of a body (both on a one-beat body)
   * - ``in_tag``
     - in
     - 8
     - clk
     - body tag, on every beat
   * - ``in_format``
     - in
     - 2
     - clk
     - on the first beat: 0 raw (RFC 1951), 1 zlib (RFC 1950), 2 gzip (RFC 1952), 3 invalid
   * - ``eg_valid``
     - out
     - 4
     - clk
     - ``[c]``: a beat on channel ``c``
   * - ``eg_data``
     - out
     - 64
     - clk
     - ``[16c+15:16c]``: two bytes, byte 0 in the low half; the error code on a terminal beat
   * - ``eg_keep``
     - out
     - 8
     - clk
     - ``[2c+1:2c]``: 11, 01, or 00 on a terminal beat
   * - ``eg_match``
     - out
     - 32
     - clk
     - ``[8c+3:8c]`` flags of byte 0, ``[8c+7:8c+4]`` flags of byte 1
   * - ``eg_last``
     - out
     - 4
     - clk
     - ``[c]``: terminal beat of a body
   * - ``eg_error``
     - out
     - 4
     - clk
     - ``[c]``: the body ended with an error (terminal beat only)
   * - ``eg_tag``
     - out
     - 32
     - clk
     - ``[8c+7:8c]``: the body's tag
   * - ``eg_credit``
     - in
     - 4
     - clk
     - ``[c]``: a one-cycle pulse returns one beat of credit to channel ``c``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate; low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 26
     - clk
     - scan chains: ``[5l+4:5l]`` lane ``l``, ``[21:20]`` the scan partition, ``[25:22]`` the top

When ``eg_valid[c]`` is low, the other fields of channel ``c`` are zero.

Ingress
-------

A beat is taken at a rising edge of ``clk`` where ``in_valid`` and ``in_ready`` are high. A beat that
has not been taken may be changed or withdrawn. The source may interleave bodies beat by beat, with at
most four bodies open at once. A body is open at the dispatcher from its first beat to its last beat.
The tags of open bodies differ.

- A beat with ``in_first`` opens a body on the lowest-numbered lane that holds no open body and whose
  ``HOLD`` bit is clear. ``in_format`` is read on this beat only. If no such lane exists, the beat
  waits (``in_ready`` low) until one does.
- A beat without ``in_first`` goes to the lane whose open body has its tag. A beat whose tag matches
  no open body is dropped and counted in ``DROPPED``.
- The beat with ``in_last`` closes the body at the dispatcher; the lane becomes free for the next
  body at once, and its output follows the previous body's in order.
- A beat with ``in_keep`` zero carries no bytes; it still opens or closes a body.

``in_ready`` is a register output. It is low during reset and while the dispatcher's ingress buffer
cannot take a beat. A lane takes at most 4 bytes per cycle from the dispatcher.

Pacing by lane
~~~~~~~~~~~~~~

One lane whose buffers are full stops the whole stream, because every beat passes the same ingress
buffer. Bodies that compress unequally would then run every lane at the rate of the slowest one, and
a first beat that waits for a free lane would hold back the beats of the open bodies behind it. The
source is therefore shown, in registers, which beats will be taken:

- ``in_room[l]`` high in a cycle means that a beat of the body open on lane ``l``, offered in that
  cycle, is taken in that cycle (``in_ready`` is then high).
- ``in_open`` high means that a first beat offered in that cycle is taken and opens its body on lane
  ``in_lane``. The source pairs the body's tag with that lane.
- Both are conservative. They may be low although the beat would be taken, and in the cycle after a
  beat is taken for lane ``l`` (or after a first beat is taken) the bit that it used may be low.
- ``in_open`` is low while no lane is free of open bodies and clear of ``HOLD``, and while the free
  lane that would be chosen has no room for a beat. ``in_open`` and ``in_lane`` always agree with the
  dispatcher's choice, also in a cycle in which ``HOLD`` is written.
- During reset all of ``in_room`` and ``in_open`` are low.

The source must offer a first beat only while ``in_open`` is high. It may offer any other beat at any
time, but it should offer a beat of a body only while ``in_room`` of that body's lane is high. A source
that keeps both rules never finds ``in_ready`` low outside reset, never lets one lane hold back another,
and cannot stall the stream whatever ``HOLD`` holds: a held lane only keeps ``in_open`` low until an
open body ends on another lane or software clears the bit. A source that offers a first beat while
``in_open`` is low can stall the stream for good when every free lane is held, since the beats that
would end the open bodies wait behind it.

Output stream
-------------

Every body produces, on the channel of its lane and in order, ``ceil(n/2)`` data beats for its ``n``
output bytes (``eg_keep`` 11, the last one 01 when ``n`` is odd), then exactly one terminal beat with
``eg_last`` high and ``eg_keep`` 00. The terminal beat carries ``eg_error`` and the error code in
``eg_data[16c+7:16c]`` (zero without an error; the rest of ``eg_data`` and ``eg_match`` are zero). A
body with no output bytes, or one that fails at its first header, still has its terminal beat.
Bodies on one channel leave in the order of their first beats; the order between channels is free.

On an error, the bytes before the terminal beat are:

- all decoded bytes for data after the end (code 9);
- for a trailer mismatch (code 7), all decoded bytes, or, when a later gzip member fails as well,
  the bytes that its own error gives;
- for a wrapper header error (code 6), the bytes of the gzip members before the failing header (none
  when the body's first header fails), and none for an invalid format (code 10);
- otherwise a prefix of the bytes decoded before the failing symbol; the lane may stop early.

After an error the lane discards the body's input up to ``in_last``, so a bad body never blocks the
west stream.

Error codes
~~~~~~~~~~~

The first error in stream order is reported, with one exception: data after the end (9) is reported
in preference to a trailer mismatch (7), because the trailer is compared only after ``in_last``.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - none
     -
   * - 1
     - block type
     - BTYPE 3
   * - 2
     - stored length
     - LEN and NLEN of a stored block are not complements
   * - 3
     - code set
     - HLIT over 286 or HDIST over 30; a code-length repeat with no previous length or past the end;
       an over-subscribed set; an incomplete set, except a single code of length 1 and a distance set
       with no codes (the sets that zlib accepts); no code for end-of-block
   * - 4
     - symbol
     - literal/length 286 or 287, distance 30 or 31, or a code outside an incomplete set
   * - 5
     - distance
     - a copy reaches before the start of the body
   * - 6
     - header
     - zlib: CM not 8, CINFO over 7, FCHECK fails, FDICT set; gzip: ID1/ID2 wrong, CM not 8, FLG bit 5,
       6 or 7 set
   * - 7
     - trailer
     - zlib Adler-32 (big-endian), or gzip CRC-32 or ISIZE (little-endian), differs
   * - 8
     - truncated
     - ``in_last`` comes before the stream, trailer included, is complete
   * - 9
     - data after end
     - a whole byte of the body follows the final block (raw) or the trailer (zlib)
   * - 10
     - format
     - ``in_format`` 3

gzip members: FTEXT is ignored; FEXTRA (XLEN and its bytes), FNAME and FCOMMENT (zero-terminated)
and FHCRC (two bytes) are skipped, and the header CRC is not checked.

A gzip body holds one or more members, one after the other, as RFC 1952 allows, and every member is
decoded and scanned as part of the body. Each member is an independent Deflate stream: its trailer is
checked against its own output bytes, and a copy that reaches before the member's first output byte is
a distance error (code 5). A member may be empty, and every member, an empty one included, has its
trailer checked. After a member's trailer, any further byte of the body starts another member, whose
header is checked like the first one. Bytes that do not form a valid member header are therefore
reported as a header error (code 6), and a body that ends inside a member is truncated (code 8). A
trailer mismatch does not stop the body. The members after it are decoded and sent, and the terminal
beat carries code 7, the first error in stream order. ``OUT_BYTES``, ``IN_BYTES`` and the output
stream run on across members.

Egress credits and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a credit counter that resets to ``EG_CREDITS`` (8), the downstream buffer depth.
A beat leaves on channel ``c`` (is in the east output register, ``eg_valid[c]`` high) only while
its counter is above zero, and takes one credit. Each cycle with ``eg_credit[c]`` high returns one.
A credit that arrives in the cycle a beat leaves leaves the counter unchanged. The counter
saturates at 15; returning more credits than beats received is a protocol error of the downstream.
Credits that arrive during reset are ignored.

A returned credit can be spent two cycles after it arrives: a pulse on ``eg_credit[c]`` in cycle
``t`` can pay for a beat that is in the east output register in cycle ``t + 2`` or later, not for
one in cycle ``t + 1``. Exactly, counting from the end of the core reset, a beat is in the east
output register of channel ``c`` in cycle ``u`` only if

  ``EG_CREDITS`` + (pulses on ``eg_credit[c]`` in cycles up to ``u - 2``) - (beats in the east
  output register in cycles before ``u``) >= 1,

while the downstream keeps the protocol (the counter then never saturates). A beat that is at the
head of the egress FIFO in cycle ``u - 1`` is in the east output register in cycle ``u`` whenever
this holds. The rule lets ``eg_credit`` reach only the credit counter and one flag beside it at the
east edge, not the load of the east output register.

A downstream that returns the credit for a beat ``d`` cycles after that beat is in the east output
register (``d`` = 0: in the same cycle) keeps each credit for a loop of ``d + 2`` cycles: a beat in
the register in cycle ``t``, its credit in cycle ``t + d``, the next beat it pays for in cycle
``t + d + 2``. The channel runs at one beat per cycle only if ``EG_CREDITS`` >= ``d + 2``; with
fewer credits it sends ``EG_CREDITS`` beats in every ``d + 2`` cycles. With 8 credits the largest
``d`` at one beat per cycle is 6. At ``d`` = 7 a channel sends 8 beats in 9 cycles (0.89 beats per
cycle). A downstream that needs a longer delay needs a deeper buffer and a larger ``EG_CREDITS``.

Inside, each lane holds ``LANE_CREDITS`` (13) credits for its channel's egress FIFO of
``EGRESS_DEPTH`` (13) beats. A lane sends a beat only with an internal credit, and the egress returns
one on the lane's ``out_credit`` in the cycle after each beat leaves the east register. A credit is
away from the lane for 13 cycles (counted below), so a lane can send every cycle while east credits
are never short, and the FIFO, which can hold every beat that holds a lane credit, never overflows.

A beat in a lane's output register in cycle 0 is in the east output register in cycle 9 when its
channel's egress FIFO is empty and the channel has credit for cycle 9 by the rule above: one top
register on the link, six registers in the scan partition, the egress FIFO and the east register.
The RTL asserts this for every channel.

The internal credit loop, in the same cycle numbers:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the beat or its credit is
   * - -1
     - the lane has a beat ready and its counter above zero; it spends the credit and loads its
       output register at the end of the cycle
   * - 0
     - lane output register
   * - 1
     - top link register
   * - 2 to 7
     - the six scan partition stages, the output register in cycle 7; the FIFO entry is written at
       the end of cycle 7
   * - 8
     - head of the egress FIFO; loaded into the east output register at the end of the cycle
   * - 9
     - east output register, ``eg_valid[c]`` high
   * - 10
     - the egress's credit register, driving the lane's ``out_credit`` (no other top register on the
       way back)
   * - 11
     - the lane's input register of ``out_credit``; the counter adds the credit at the end of the cycle
   * - 12
     - the lane's counter holds the credit, and a beat can spend it again

A credit spent in cycle -1 is spent next in cycle 12, 13 cycles later. A lane that sends every cycle
therefore has 13 credits away at once, so ``LANE_CREDITS`` >= 13; with 12 it sends 12 beats in every
13 cycles. A beat that holds a lane credit is in the lane's output register, the link, the scan
pipeline, the FIFO or the east register, and while the east channel is stalled all of them gather in
the FIFO, so ``EGRESS_DEPTH`` >= ``LANE_CREDITS``. Both are 13, the least that keeps a lane at one beat
per cycle.

Automata
--------

Channel ``c``'s beats pass automaton ``c`` in the scan partition at a fixed latency, without
backpressure. For a data beat with bytes ``b0`` and ``b1``:

1. ``class0`` is field ``b0[1:0]`` (bits ``[7f+6:7f]``) of byte-class map 0 at address ``b0[7:2]``,
   taking its low four bits; ``class1`` likewise from byte-class map 1 with ``b1``. When
   ``keep[1]`` is zero, ``class1`` is 15 (class 15 stands for no byte).
2. The pair class is field ``class1[1:0]`` of the pair-class map at address
   ``{class0, class1[3:2]}``, low four bits.
3. The transition table row at the current state holds 16 entries of 16 bits: entries 0 to 7 in
   transition macro 0 (entry ``e`` at ``[16e+15:16e]``) and entries 8 to 15 in transition macro 1.
   The entry of the pair class gives the next state ``[7:0]``, the flags of byte 0 ``[11:8]`` and
   the flags of byte 1 ``[15:12]``. The flags of an absent byte are forced to zero.

A terminal beat (``keep`` 00) has zero flags and leaves the state unchanged. After a beat with
``last`` the state is 0, and reset sets it to 0. Bit ``r`` of a byte's flags means that rule ``r``
of the automaton's table ends at that byte; the meaning of rules is the table's.

The tables are SRAM and are not cleared by reset. Because reset sets every ``HOLD`` bit, no body opens
on a lane until software has loaded its automaton's tables and cleared the lane's ``HOLD`` bit. The
unused field bits ``[6:4]`` are written as zero.

AHB-Lite slave
--------------

The slave decodes a 4 KB window (``haddr[11:0]``). A transfer is taken in its address phase when
``hsel``, ``hready`` and ``htrans[1]`` (NONSEQ or SEQ) are high. IDLE and BUSY get a zero-wait OKAY.
Only 32-bit accesses (``hsize`` 2) to word-aligned addresses are supported.

- ``hclk`` registers answer with no wait state.
- Core registers (0x100 and up) pass through the request/acknowledge bridge into ``clk``.
  ``hreadyout`` is low until the core answers, at most 16 ``hclk`` cycles after the address phase.
- An ERROR response takes two cycles (``hresp`` high with ``hreadyout`` low, then both high), as
  AHB-Lite requires. It is given for: an unmapped address, a size other than 32 bits, an unaligned
  address, a write to a read-only register, a core access while the core is in reset, and a table
  commit that is refused. A refused write changes nothing.
- Reads of a write-only register return zero. ``hrdata`` is zero outside a read's data phase.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x44534501
     - subsystem identifier and version
   * - 0x004
     - ``SCRATCH``
     - RW
     - hclk
     - 0
     - free for software
   * - 0x008
     - ``BRIDGE``
     - RO
     - hclk
     - 1 while ``rst_n`` is low; ``hresetn`` does not set it
     - ``[0]`` the core is in reset, as seen in ``hclk``
   * - 0x100
     - ``HOLD``
     - RW
     - clk
     - 0xF
     - ``[3:0]`` lane ``c`` takes no new body while bit ``c`` is set; set by ``rst_n``, kept by
       ``hresetn``
   * - 0x104
     - ``STATUS``
     - RO
     - clk
     - 0
     - ``[3:0]`` lane busy: a body's first beat has been taken for the lane (at the port under
       ``in_open``, otherwise when the dispatcher opens the body) and that body's terminal beat has not
       yet left the east register; ``[7:4]`` body open at the dispatcher, from when it takes the body's
       first beat from its ingress buffer until it takes the last, later than the port handshake while
       a beat waits at the buffer's head
   * - 0x108
     - ``CREDITS``
     - RO
     - clk
     - 0x8888
     - ``[4c+3:4c]`` east credit counter of channel ``c``, as it stood one ``clk`` cycle before the
       read
   * - 0x10C
     - ``IRQ_STATUS``
     - W1C
     - clk
     - 0
     - ``[3:0]`` a terminal beat with an error left channel ``c``; ``[7:4]`` a terminal beat left
       channel ``c``
   * - 0x110
     - ``IRQ_ENABLE``
     - RW
     - clk
     - 0
     - ``[7:0]`` enables of ``IRQ_STATUS``
   * - 0x114
     - ``DROPPED``
     - RO
     - clk
     - 0
     - ``[15:0]`` ingress beats dropped for an unknown tag (saturating)
   * - 0x400 + 0x100 c
     - lane ``c`` window
     -
     - clk
     -
     - see the lane window
   * - 0x800
     - scan window
     -
     - clk
     -
     - see the scan window

Other addresses are unmapped. ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, two to
three ``hclk`` cycles after the core sets a bit. A terminal beat sets its bits at the second ``clk``
edge after the edge that loads it into the east register (one register on the event, then the status
register), so ``irq`` rises two ``clk`` cycles and two to three ``hclk`` cycles after that edge (two
synchronizer stages and the ``irq`` register). An event that sets an ``IRQ_STATUS`` bit in the cycle
that software clears it leaves the bit set.

Lane window
~~~~~~~~~~~

Offsets within the lane's 256-byte window. Counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``LANE_INFO``
     - RO
     - ``[7:0]`` ``ROB_DEPTH``, ``[15:8]`` ``LANE_CREDITS``, ``[31:16]`` 0x0001 (window version);
       reads 0x00010D04 (``LANE_CREDITS`` = 13, ``ROB_DEPTH`` = 4)
   * - 0x04
     - ``LANE_CTRL``
     - RW
     - ``[0]`` write 1 to clear ``BODY_COUNT``, ``ERROR_COUNT``, ``BLOCK_COUNT``, ``HEADER_CYCLES``
       and ``CREDIT_WAIT``; reads 0
   * - 0x08
     - ``LANE_STATUS``
     - RO
     - ``[0]`` a body is in the lane; ``[7:4]`` error code of the last finished body; ``[15:8]`` its
       tag; ``[15:4]`` read 0 until a body finishes after ``rst_n``
   * - 0x0C
     - ``BODY_COUNT``
     - RO
     - bodies whose terminal beat the lane has sent
   * - 0x10
     - ``ERROR_COUNT``
     - RO
     - of those, bodies with an error
   * - 0x14
     - ``IN_BYTES``
     - RO
     - input bytes of the current body that the decoder has consumed, wrapper included, kept after
       its end until the next body starts (see below)
   * - 0x18
     - ``OUT_BYTES``
     - RO
     - output bytes of the current body that the decoder has produced, kept likewise
   * - 0x1C
     - ``BLOCK_COUNT``
     - RO
     - Deflate block headers read; after a body with an error it may include one header read after the
       failing step
   * - 0x20
     - ``HEADER_CYCLES``
     - RO
     - cycles spent reading block headers and building tables
   * - 0x24
     - ``CREDIT_WAIT``
     - RO
     - cycles in which the lane held a beat to send but had no internal credit

Offsets 0x28 to 0xFC are free and answer with ERROR.

``IN_BYTES`` and ``OUT_BYTES`` are counted together, at each step of the decoder: a wrapper field, a
block header field, a lookup with its literals, a match with its extra bits, or a run of stored bytes.
After a step, ``IN_BYTES`` is the number of body bytes that hold the bits consumed so far (a partly
consumed byte counts as whole) and ``OUT_BYTES`` the number of bytes that the steps so far have
produced. The pair after each step is therefore a function of the body's bytes alone, not of when they
arrived or of backpressure. When a body ends without an error, ``IN_BYTES`` is the body's length
(every byte as received, wrapper included) and ``OUT_BYTES`` the number of bytes sent. A trailer
mismatch (code 7) does not change this. After any other error both stop at the failing step, and the
bytes that the lane then discards are not counted.

Expansion guard (lane ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane ECO adds a guard against decompression bombs. Software gives each lane a limit on the
output bytes of a body per input byte, as a power of two, and a body that expands further ends with
a new error code. The guard takes its counts from ``IN_BYTES`` and ``OUT_BYTES`` as defined above,
so it uses no other count of the body. On a lane with the ECO, ``LANE_INFO[31:16]`` reads 0x0002 and
the window has one more register. Offsets 0x2C to 0xFC stay free and answer with ERROR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x28
     - ``RATIO_LIMIT``
     - RW
     - 0
     - ``[3:0]`` limit ``k``: 0 for no limit, 1 to 15 for at most 2\ :sup:`k` output bytes per input
       byte; ``[31:4]`` read 0 and are ignored on a write

``rst_n`` clears ``RATIO_LIMIT``, and the ``LANE_CTRL`` clear leaves it alone. A body takes the value
that ``RATIO_LIMIT`` holds when the decoder begins it (the body's BEGIN token), and keeps it to its
end. A write while a body is in the lane therefore holds from the next body on. Software that must
know which body a new limit first applies to sets the lane's ``HOLD`` bit and waits for ``STATUS`` to
show the lane not busy before it writes.

With a limit ``k`` of 1 or more, the body fails after the first decoder step at which

    ``OUT_BYTES`` > 2\ :sup:`k` × ``IN_BYTES``

where both counts are taken after that step, the step's own bits and bytes included. ``IN_BYTES`` is
the number of bytes that hold the bits the decoder has consumed, not the number received, so bytes
waiting in the lane's input FIFO do not count. The verdict is therefore a function of the body's bytes
and the limit alone, and does not depend on when input arrives or on backpressure. A body whose
counts reach 2\ :sup:`k` × ``IN_BYTES`` exactly does not fail, and one output byte more at that step
does. Only a lookup with its literals or a match can trip the guard, because every other step adds
at least as many input bytes as output bytes.

The counts run on across the members of a gzip body, so the limit holds for the body as a whole and
not for each member. A member that expands far more than the limit can pass when the members before
it brought enough input, and a body can fail in a later member.

When the guard trips, the lane behaves as after any other decoder error:

- the terminal beat carries ``eg_error`` and code 11, after exactly ``OUT_BYTES`` data bytes, which
  are all the bytes decoded up to and including the step that tripped it;
- the lane discards the rest of the body up to ``in_last``;
- ``IN_BYTES`` and ``OUT_BYTES`` keep the pair of the tripping step, for which ``OUT_BYTES`` exceeds
  2\ :sup:`k` × ``IN_BYTES``, until the next body begins;
- ``LANE_STATUS[7:4]`` reads 11, ``ERROR_COUNT`` counts the body and ``IRQ_STATUS`` sets the
  channel's error bit.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 11
     - ratio
     - ``OUT_BYTES`` over 2\ :sup:`k` × ``IN_BYTES`` after a decoder step, with ``k`` from
       ``RATIO_LIMIT``

The first error in stream order is reported, as for the other codes. An error at an earlier step
wins over the guard, and the guard wins over any error at a later step, data after the end (9)
included. As before, a trailer mismatch of an earlier gzip member makes the terminal beat carry 7.

Both counts are 32 bits, so the guard is exact for bodies of less than 2\ :sup:`32` output bytes.
Inside the lane the token stage keeps 2\ :sup:`k` × ``IN_BYTES`` − ``OUT_BYTES`` as an allowance
that moves with the counts, and an allowance of 2\ :sup:`32` or more ends the guard's watch for the
rest of the body. The decoder sends an ERROR token with code 11 in the cycle after the tripping step,
before the next step can count, and the registers send the decoder the limit on a 4-bit signal
(``ratio_limit``) beside the byte counts.

Scan window
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00 to 0x0C
     - ``STAGE0`` to ``STAGE3``
     - RW
     - a 128-bit staging word, ``STAGE0`` holding bits ``[31:0]``
   * - 0x10
     - ``COMMIT``
     - WO
     - ``[7:0]`` word address, ``[10:8]`` target (0 byte-class map 0, 1 byte-class map 1, 2 pair-class
       map, 3 transition macro 0, 4 transition macro 1), ``[13:12]`` automaton
   * - 0x14
     - ``SCAN_STATUS``
     - RO
     - ``[3:0]`` automaton busy
   * - 0x18 to 0x24
     - ``MATCH_COUNT0`` to ``MATCH_COUNT3``
     - RO
     - data beats of automaton ``c`` with any flag set

A commit writes the staging word (its low 28 bits into a 64x28 map) into the target at the address.
It is refused with ERROR when the target is above 4, the address is 64 or more for a map, the
automaton is busy, or a beat arrives for that automaton in the commit's cycle. An automaton is busy
while a body is open on it (a beat without ``last`` has entered and its ``last`` has not) or while
any beat is in its pipeline. After reset every lane is held, and software loads each automaton and
then clears its lane's ``HOLD`` bit. To reload an automaton later, software sets its lane's ``HOLD``
bit, waits for ``STATUS`` to show the lane not busy, writes the tables and clears the bit. Lanes are
best reloaded one at a time, so that three stay open to traffic. Several lanes may be held at once;
with the source keeping the pacing rules this only delays new bodies.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A bus write to ``HOLD`` and a first beat for that lane in the same cycle
     - the dispatcher decides with the old ``HOLD`` value
   * - A commit and a beat for the same automaton in one cycle
     - the commit is refused with ERROR; the beat sees the old table
   * - A software clear of an ``IRQ_STATUS`` bit and a new event in one cycle
     - the bit stays set
   * - ``eg_credit[c]`` high in the cycle a beat leaves on channel ``c``
     - the counter is unchanged; the returned credit can pay for a beat from two cycles later on
   * - A bus access to the core and ``rst_n`` assertion
     - ERROR response; a write may or may not be done
   * - ``hresetn`` asserted while the core half takes a bus request
     - the access is done in full with its own address and data, or not at all
   * - A bus write to ``HOLD`` and the ``in_open``/``in_lane`` shown in that cycle
     - a first beat taken in that cycle opens on ``in_lane``; the new ``HOLD`` applies from the next
       cycle on
   * - Two first beats in consecutive cycles
     - ``in_open`` may be low in the second cycle; a first beat offered then waits, or is taken and
       opens on the next free lane
   * - ``LANE_CTRL`` clear and a counter increment in one cycle
     - the counter reads zero afterwards
   * - History bank conflicts and reorder-buffer forwarding inside a lane
     - not visible at the ports; the output is always the stream's bytes in order

Partition ports
---------------

Every partition port is registered at the partition edge, inputs and outputs alike, so the top's
channels carry only wire and, where the floorplan needs it, one pipeline register.

``dse_lane``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset from the top
   * - ``in_valid``
     - in
     - 1
     - a link word
   * - ``in_data``
     - in
     - 32
     - body bytes, byte 0 in ``[7:0]``
   * - ``in_keep``
     - in
     - 4
     - prefix mask, may be zero
   * - ``in_first``, ``in_last``
     - in
     - 1
     - first and last word of a body
   * - ``in_format``, ``in_tag``
     - in
     - 2, 8
     - on the first word
   * - ``in_ready``
     - out
     - 1
     - register output: at least 8 words of the 16-word input FIFO are free; the top may send a word in
       any cycle in which its registered copy of ``in_ready`` is high
   * - ``out_valid``, ``out_data[15:0]``, ``out_keep[1:0]``, ``out_last``, ``out_error``, ``out_tag[7:0]``
     - out
     -
     - one output beat, in the format of an east beat; other fields zero when ``out_valid`` is low
   * - ``out_credit``
     - in
     - 1
     - one pulse returns one internal credit; the lane resets to ``LANE_CREDITS``
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - one-cycle register request, word offset ``cfg_addr`` in the lane window
   * - ``sts_ack``, ``sts_err``, ``sts_rdata[31:0]``
     - out
     -
     - one-cycle answer, 1 to 4 cycles after the request; ``sts_rdata`` zero except on a read's answer
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, in, out
     -
     - scan; ``scan_out`` is tied low until the flow stitches the chains

The top sends a dispatched 128-bit beat to its lane as ``ceil(k/4)`` words for ``k`` valid bytes, or
one word with ``in_keep`` zero when ``k`` is zero; ``in_first``, ``in_last``, ``in_format`` and
``in_tag`` go with the first and last words as on the beat. Only one request is outstanding on
``cfg_*`` at a time.

``dse_scan``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; synchronous reset from the top
   * - ``in_valid[3:0]``, ``in_data[63:0]``, ``in_keep[7:0]``, ``in_last[3:0]``, ``in_error[3:0]``,
       ``in_tag[31:0]``
     - in
     -
     - one beat per channel, sliced as the east ports
   * - ``out_valid[3:0]``, ``out_data[63:0]``, ``out_keep[7:0]``, ``out_match[31:0]``,
       ``out_last[3:0]``, ``out_error[3:0]``, ``out_tag[31:0]``
     - out
     -
     - the same beat with its flags, exactly six cycles later (six register stages); other fields zero
       when ``out_valid[c]`` is low
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``, ``sts_ack``, ``sts_err``,
       ``sts_rdata[31:0]``
     - in, out
     -
     - register requests to the scan window, as on the lane
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     -
     - scan

Lane internal token stream
--------------------------

Inside the lane, the decoder (input FIFO, wrapper stage, bit window, block parser, table builder,
symbol decoder) hands tokens to the output unit (copy engine, history, reorder buffer, checksum,
output link, registers). A token moves when ``tok_valid`` and ``tok_ready`` are high;
``tok_ready`` is a register output of the output unit's token FIFO.

.. list-table::
   :header-rows: 1

   * - ``tok_kind``
     - Name
     - Fields
   * - 0
     - BEGIN
     - ``tok_data[7:0]`` tag, ``tok_data[9:8]`` format
   * - 1
     - LIT
     - ``tok_count`` (1 to 4) bytes in ``tok_data``, the first in ``[7:0]``
   * - 2
     - COPY
     - ``tok_len`` (3 to 258), ``tok_dist`` (1 to 32768), already checked against the bytes produced
   * - 3
     - END
     - ``tok_data`` the expected Adler-32 (zlib) or CRC-32 (gzip), ``tok_aux`` the gzip ISIZE; raw
       bodies carry zeros; ``tok_count[0]`` set ends a gzip member with another one to follow, so the
       output unit checks the trailer, restarts its checksum and byte count, and keeps the body open
   * - 4
     - ERROR
     - ``tok_data[3:0]`` the error code (never 7)

Widths: ``tok_kind[2:0]``, ``tok_data[31:0]``, ``tok_aux[31:0]``, ``tok_count[2:0]``,
``tok_len[8:0]``, ``tok_dist[15:0]``. Each body gives BEGIN, then LIT and COPY tokens, then END or
ERROR, with one END per gzip member. The output unit checks the trailer against its own checksum of
the output bytes and reports code 7 on a mismatch. The decoder also gives the consumed and produced
byte counts of the current body (``in_bytes[31:0]``, ``out_bytes[31:0]``) for ``IN_BYTES`` and
``OUT_BYTES``, and the block and header-cycle counts as one-cycle pulses (``block_seen``,
``header_busy``).
