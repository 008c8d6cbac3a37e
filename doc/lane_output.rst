Lane output half
================

The output half of a lane turns the decoder's token stream into the lane's output link. Tokens
enter a short FIFO. A sequencer turns each LIT token into one write of 1 to 4 bytes and each COPY
token into chunks of up to 16 bytes. Every write passes a four-stage pipeline that reads the
history banks when it needs them and ends in the reorder buffer (ROB), where the bytes are merged
in stream order. Finished lines go from the ROB to the history, and the output link sends the ROB's
bytes two at a time with their checksums and the terminal beat of each body.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``dse_lane``
     - partition top, the decoder half ``dse_lane_front`` and the output half ``dse_lane_back``
   * - ``dse_lane_back_fifo``
     - token FIFO of four entries that shift towards the head, ``tok_ready`` from a register
   * - ``dse_copy_engine``
     - sequencer, operation pipeline, history vector register, source choice
   * - ``dse_history``
     - eight ``dse_sram_256x128`` banks, read and write arbitration, bank select
   * - ``dse_rob``
     - ``ROB_DEPTH`` line registers, merge and ``dse_rotator``, line and slot pointers
   * - ``dse_lane_output``
     - body records, gzip member ends, credits, output register, terminal beat, ``dse_checksum``
   * - ``dse_lane_regs``
     - lane window and its counters

Stream positions
----------------

All pointers of the output half are byte positions of 17 bits that wrap. Line ``n`` is position
``n x 16`` to ``n x 16 + 15``, and a line number has 13 bits. Line ``n`` is kept in history bank
``n mod 8`` at address ``(n / 8) mod 256``, so the history holds the last 2,048 lines. A line that
is in the ROB is kept in slot ``n mod ROB_DEPTH``. The RTL never divides by ``ROB_DEPTH``. Each
pointer carries its own slot number, which steps with wrap whenever the pointer enters a new line,
so any depth from 4 to 12 works.

Every body starts on a line boundary. At the end of a body (END or ERROR token) the write pointer
is rounded up to the next line, and the rest of the last line is padding that is never sent. The
padded line is written to the history like any full line, which keeps one rule for every line. A
copy never reads before the start of its own body, so the padding and the lines of earlier bodies
are never used as a source.

Pointers:

- ``dst`` is the position of the next byte that the sequencer will produce.
- ``prod`` is the end of the bytes written into the ROB. Bytes before it can be sent.
- ``send`` is the next byte to send on the link.
- ``history_line`` is the next line to be written to the history. Lines before it are in the history.
- ``head_line`` is the oldest line that still holds a ROB slot.

Operation pipeline
------------------

One operation enters the pipeline per cycle. It is a literal write, a copy chunk or the line
alignment of a body end. The pipeline never stalls after the sequencer, because the sequencer
reserves ROB room before it issues.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - sequence
     - Take the FIFO head or the next chunk of the current copy. Check ROB room. Register the
       operation (destination, length, source, literal bytes, destination slot).
   * - 1
     - address
     - A copy chunk reads the banks of source lines ``S`` and ``S + 1`` when it may need them.
       A pending line write takes its bank if no read uses it.
   * - 2
     - bank select
     - The bank outputs are selected byte by byte into the 16-byte history vector (source offsets
       at or above ``src mod 16`` from line ``S``, the others from line ``S + 1``). A literal
       write loads its bytes into the same register. The choice of ROB slot or history for each
       source line is made and registered.
   * - 3
     - merge
     - Each source byte is taken from its ROB slot or from the history vector, the 16 bytes are
       rotated by ``(dst - src) mod 16`` (``dst mod 16`` for literals) and written into the one or
       two destination slots through byte clock gates. ``prod`` advances.
   * - 4
     - send
     - The output link may send the new bytes. They are on ``out_*`` in cycle 5.

A token that enters the FIFO at the end of cycle -1 can therefore leave as a beat in cycle 5.

The rotation needs no second shifter because the source bytes are first placed at their own line
offsets. Source byte ``i`` of a chunk sits at line offset ``(src + i) mod 16`` in one of the two
source lines and belongs at line offset ``(dst + i) mod 16`` of a destination line, so a single
16-byte rotation by ``(dst - src) mod 16`` lines every byte up. The destination byte enables then
split the result between the line of ``dst`` and the next line.

Copies
------

A copy of length ``len`` at distance ``d`` is sent as chunks of ``min(remaining, 16, D)`` bytes,
where ``D`` starts at ``d``. When ``D`` is 16 or more, the source pointer advances by 16 with every
chunk. When ``D`` is below 16 the chunk would read bytes that it writes itself, so the chunk is
limited to ``D`` bytes and ``D`` doubles for the next chunk while the source pointer stays put. This
is correct because the copied bytes repeat with period ``d``, and every multiple of ``d`` is a valid
distance once that many bytes exist. A distance-1 copy runs 1, 2, 4 and 8 bytes and then 16 bytes
per cycle.

.. list-table::
   :header-rows: 1

   * - Token
     - Cycles in the sequencer
   * - LIT, 1 to 4 bytes
     - 1
   * - COPY, ``d`` of 16 or more
     - ``ceil(len / 16)``
   * - COPY, ``d`` below 16
     - the doubling chunks, then ``ceil(rest / 16)`` (a 258-byte copy at distance 1 takes 20)
   * - BEGIN, END, ERROR
     - 1
   * - END of a gzip member with another to follow
     - 1, once the previous member end has been checked (at once for an empty member)

Forwarding
~~~~~~~~~~

Every source byte of a chunk lies before the chunk's destination, and every earlier operation has
written the ROB by the time the chunk reaches the merge stage. A source line that still holds a ROB
slot is therefore read from the ROB at merge time, whether it is complete, partly filled or already
written to the history. This covers copies from lines in flight and overlapping copies without a
stall or a bypass path.

A source line that has left the ROB is read from the history. Its bank was read in the address
stage, two cycles before the merge. A line leaves the ROB in the cycle after its history write at
the earliest, and at most one line leaves per cycle. The address stage therefore reads every source
line that is less than two lines past ``head_line``, and skips the others, which are certain to be in
the ROB at merge time. A line that leaves the ROB between the address and the merge stage was read,
and that read held off any write to its bank in the same cycle, so its write came in an earlier
cycle and the read returned the line.

Distance 32768 reads line ``L - 2048`` for a destination in line ``L``, which shares bank and
address with ``L``. Line ``L`` is written only after it is complete, and that needs the bytes of
the read first, so the last 32,768 bytes are always in the history or the ROB.

Reorder buffer
--------------

The ROB holds lines from ``head_line`` to the line of ``dst``. The sequencer keeps the number of
those lines in a counter and issues an operation only when the lines from ``head_line`` up to the
last line that the operation writes number at most ``ROB_DEPTH``. The ROB then holds up to
``ROB_DEPTH x 16`` bytes ahead of the link (128 bytes, or 64 cycles of output, at depth 8).

A line is written to the history once it is complete, in line order, one line per cycle at most.
A slot is freed when its line has been sent and written.

The token FIFO works out the first chunk length of a COPY, ``min(len, dist, 16)``, as the token
enters, and the sequencer keeps the next chunk length of a running copy in a register. The length
of the next write is then a plain select, which keeps the ROB room check and the ``dst`` adder in
one cycle.

Output link
-----------

The output register drives ``out_*`` directly. Each data beat takes two bytes at ``send`` from the
ROB, or one byte (``out_keep`` 01, upper byte zero) when one byte of the body is left. A beat leaves
only when its bytes have been produced and the internal credit counter is above zero. The counter
starts at ``LANE_CREDITS``, loses one for every beat and gains one for every ``out_credit`` pulse,
which is registered at the edge first.

Every BEGIN token opens a body record with the tag and format, and END or ERROR completes it with
the end position, the error code, the expected checksum and the ISIZE result. Two records are kept,
so the sequencer may start the next body while the link still sends the last one. A BEGIN waits
while both are in use.

When every byte of a body has been sent and the checksum pipeline is empty, the terminal beat
leaves with ``out_keep`` 00, ``out_last`` high and the code in ``out_data[7:0]``. A body that ends
inside a line must also wait until ``prod`` has moved past its end, because the terminal beat moves
``send`` to the next line and ``send`` must never pass ``prod``. The END or ERROR token closes the
record in the sequence stage, but its line alignment reaches the ROB three cycles later. The wait
therefore matters only when the token comes after the link has sent the last byte, for example while
the decoder reads a trailer.

The code is 7 when the trailer of an earlier gzip member failed, else the ERROR token's code if
there was one, else 7 when the last trailer check fails, else 0. An
ERROR token ends the body after every byte produced before it has been sent, which satisfies every
code. The checksum pipeline leaves three idle cycles between the last data beat and the terminal
beat. The next body's first beat may follow the terminal beat directly, and a body without bytes
waits one cycle more while the checksums restart.

gzip members
~~~~~~~~~~~~

The END of a gzip member with another to follow (``tok_count`` 1) takes its own kind in the token
FIFO. It does not close the record or align ``dst``, because the next member's bytes follow in the
same line. The sequencer compares its ISIZE with the member's byte count, restarts the count, and
loads a member-end register with the position ``dst``, the expected CRC-32, the ISIZE result and the
record. One member end waits at a time, and the END of the next member with bytes waits in the FIFO
until the link has checked it, which slows only bodies of many small members.

The link checks the member end when ``send`` reaches it, in the record that it belongs to. When the
end lies between two beats, the link sends nothing for one cycle and marks the checksum pipeline,
which compares the CRC-32 of the bytes so far and restarts it. When the end falls inside a pair beat
(a member of odd length), the beat is sent as usual and the checksum takes byte 0 into the old
member's CRC-32 and starts the new member from byte 1. A failed comparison sets a flag of the record.
The terminal beat waits while a member end of its record is pending. The flag gives code 7 whatever
happens later in the body, because the failing trailer comes first in the stream. The position is
kept in nine bits, like the remaining count, because the end lies less than 256 bytes ahead of
``send``.

An empty member, one with no output bytes since the previous member's end or the body's start, is
checked in the sequencer when its END is read. Its CRC-32 and ISIZE must both be 0, and otherwise the
sequencer sets the record's flag, so the body ends with code 7. The END takes no member-end register
and is taken at once, also while a member end waits. It must not wait, because a member end inside a
pair beat is checked only when that beat leaves, and the beat's second byte is the first byte of a
later member, which lies behind the END in the FIFO. Any number of empty members can therefore follow
such a member.

Checksums
~~~~~~~~~

The checksums follow the link, two bytes per cycle. A first stage registers the beat's byte sums
and a second stage updates the first Adler-32 sum and CRC-32 (reflected polynomial 0xEDB88320).
The second Adler-32 sum follows one cycle later from a registered term (the first sum once or
twice, plus the byte weights), so that each update has one carry chain. Both sums are kept below
65521 in every cycle. Adler-32 is compared with the END token's value for zlib
bodies. CRC-32 is compared for gzip bodies, and ISIZE is compared with the sequencer's byte count
of the member when the END token is taken. Raw bodies are not checked.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A line write and a copy read of the same history bank in one cycle
     - The read goes ahead and the write waits in the ROB for a cycle in which its bank is not
       read. The line stays in its slot until then, so copies read it from the ROB. A long copy
       that keeps the bank busy eventually fills the ROB, the sequencer stops, and the write goes.
   * - A copy source in a line that is still in the ROB, partly filled or not yet in the history
     - The merge stage reads the ROB slot. No stall.
   * - A copy source in a line that leaves the ROB between the address and the merge stage
     - The merge stage takes the history vector. The line was read, because it was less than two
       lines past ``head_line``, and its write was done before the read.
   * - A copy whose distance is below 16
     - Chunks are limited to the current distance, which doubles per chunk.
   * - No ROB room for the next operation
     - The sequencer holds the token and issues nothing.
   * - A BEGIN token while two bodies are unfinished
     - The sequencer holds the token until the older body's terminal beat.
   * - An END or ERROR token taken after the body's last byte has been sent, the end inside a line
     - The terminal beat waits for ``prod`` to pass the end position, up to three cycles.
   * - A beat ready and no internal credit
     - The beat waits and ``CREDIT_WAIT`` counts the cycle.
   * - An ``out_credit`` pulse in the cycle a beat leaves
     - The counter is unchanged.
   * - A ``LANE_CTRL`` clear and a counter increment in one cycle
     - The counter reads zero afterwards.
   * - The END of a gzip member with bytes while the previous member end is not yet checked
     - The sequencer holds the token until the link has checked the previous end.
   * - The END of an empty gzip member while a member end is not yet checked
     - The sequencer checks the trailer against zero and takes the token at once.
   * - A gzip member end inside a pair beat
     - The beat leaves as usual. The checksum closes the old member after byte 0 and starts the new
       one with byte 1.
   * - A gzip member end at the end of the body (every member after it empty)
     - The end is checked in a cycle without a beat, and the terminal beat waits for the check.

Lane window
-----------

``dse_lane_regs`` registers the request at the edge, and the answer leaves from the ``sts_*``
registers two cycles after ``cfg_req``. Writes to any offset other than ``LANE_CTRL`` and every
access at 0x28 or above answer ERROR. The counters are fed as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Source
   * - ``LANE_STATUS[0]``
     - bodies whose first word has arrived at the lane port minus terminal beats sent
   * - ``BODY_COUNT``, ``ERROR_COUNT``, ``LANE_STATUS[15:4]``
     - terminal beats leaving the output register
   * - ``IN_BYTES``
     - the decoder's ``in_bytes``
   * - ``OUT_BYTES``
     - the decoder's ``out_bytes``
   * - ``BLOCK_COUNT``, ``HEADER_CYCLES``
     - ``block_seen`` and ``header_busy`` pulses
   * - ``CREDIT_WAIT``
     - cycles with a beat ready and the credit counter at zero

Both byte counts come from the decoder's token pipeline, which counts them together at each step
(Lane decoder half, section Byte counts). The output half only shows them.

Results
-------

The unit testbench of the output half drives token streams made from Python's zlib and the reference
decoder, and from generated patterns, into ``dse_lane_back`` and compares every beat and the lane
window. Some runs hold every END and ERROR token back for 9 or 12 cycles after the token before it,
so that bodies close after their last byte has been sent. The ``members`` case sends gzip bodies of
one to 40 members, with members of odd and even length, empty members, trailer mismatches of a
member followed by good members, by ERROR tokens or by a bad last trailer, and errors after good
members. Its expected code is 7 whenever a member before the end failed. A checksum that carries the
odd member's second byte into the old CRC-32 fails these runs. With tokens offered in every cycle,
credits returned about 12 cycles after each beat and one body per run, the link carries 2.000 bytes
per cycle on text, distance-1 runs, copies at distance 32768 and bank-conflict patterns. Runs of
small bodies reach 1.5 to 1.99 bytes per cycle because of the terminal beat and the checksum gap of
each body.

We counted, cycle by cycle, where each lane of the top-level testbench spends the measurement
window of its workload run (7,876 cycles, ``ROB_DEPTH`` 4).

.. list-table::
   :header-rows: 1

   * - Lane
     - Bytes per cycle
     - Link sending
     - Decoder short of input
     - Decoder held by the output half
     - Sequencer waiting for ROB room
   * - 0
     - 1.285
     - 64.2%
     - 46.7%
     - 2.3%
     - 6.4%
   * - 1
     - 1.394
     - 69.7%
     - 41.0%
     - 3.9%
     - 8.7%
   * - 2
     - 1.988
     - 99.4%
     - 0.0%
     - 43.2%
     - 41.6%
   * - 3
     - 1.256
     - 62.8%
     - 43.5%
     - 2.8%
     - 5.8%

The output half is not the limit. The link sends in all but two of the cycles in which the sequencer
waits for ROB room, and a line write waits for its history bank in at most 25 cycles of the window.
Lane 2 runs at the link rate and takes about 0.5 input bytes per cycle. Its input FIFO is full, so
the dispatcher's head waits for lane 2 in 6,824 of the 7,876 cycles, and every lane receives input
at lane 2's pace (3,928 to 3,964 bytes each in the window). Fed alone, each of the four bodies is
sent at 1.949 to 1.996 bytes per cycle after its first 1,024 bytes. ``ROB_DEPTH`` 6 and 8 raise the
workload figure from 5.922 to 5.960 and 5.975 bytes per cycle only.

Synthesis with the project's script gives these counts for ``dse_lane`` with the decoder half as a
black box (logic cells, buffers and ties aside).

.. list-table::
   :header-rows: 1

   * - ``ROB_DEPTH``
     - Logic cells
     - Flops
   * - 4
     - 10,457
     - 1,857
   * - 8
     - 12,660
     - 2,391
   * - 12
     - 15,251
     - 2,925

Each ROB line costs about 600 cells. Before placement, with buffering and sizing by OpenROAD at the
SS corner and no wire load, every path meets 1.25 ns with 1.1 ps to spare. The limit is the 32-bit
counters (``OUT_BYTES``, since moved to the decoder, and the event counters), which the mapper
builds as carry chains. The other paths have 42 ps or more with buffering alone. A history read
reaches the history vector register 408 ps after the clock edge, an estimate because the SRAM view
is typical only.
