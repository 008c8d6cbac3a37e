Lane decoder half
=================

The decoder half of a lane (``dse_lane_front``) turns the compressed words of one body at a time
into the lane's token stream. Words enter a 16-word input FIFO and are merged into a bit window. One
control state machine reads the zlib or gzip header, the block headers, stored blocks and the
trailer from the window. Dynamic block headers go to the code-length decoder and the table builder,
which fill the three table macros. The symbol decoder then reads Huffman codes from the window, one
lookup per cycle, and every step it takes enters a three-stage token pipeline that forms the tokens,
checks distances and drives ``tok_*``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``dse_lane_front``
     - the three table macros and their port selection, unit wiring
   * - ``dse_input_fifo``
     - edge capture register, 16 words of 47 bits, head register, ``in_ready``
   * - ``dse_bit_window``
     - 96-bit window, refill and shift, bit phase
   * - ``dse_block_parser``
     - wrapper headers and gzip members, block headers, stored blocks, trailer, body start, discard
   * - ``dse_code_lengths``
     - HLIT, HDIST, HCLEN, code-length code, code lengths with repeats, length store, counts
   * - ``dse_table_builder``
     - code-set checks, limits, sorted symbols, distance table, first-level table
   * - ``dse_symbol_decoder``
     - the decode loop of fixed and dynamic blocks, long codes
   * - ``dse_fixed_decoder``
     - hard-wired fixed literal/length and distance codes
   * - ``dse_token_stage``
     - extra-bit values, length and distance bases, distance check, byte counts, token register
   * - ``dse_deflate_pkg``
     - step kinds, entry kinds, extra-bit tables

Input FIFO and bit window
-------------------------

Link words are registered at the lane edge and written into the FIFO whether or not ``in_ready`` is
high, because the top sends on its own registered copy. Each entry holds the data, the byte count
(0 to 4), ``in_first``, ``in_last``, ``in_format`` and ``in_tag``, and has its own clock gate that
opens on a write. The write and read pointers are one-hot. The oldest word is kept in a head
register, so the window merge starts from flops. A word that arrives while the FIFO is empty and the
head is free goes straight to the head register. ``in_ready`` is a register that is high when the
FIFO holds at most 8 words after the cycle's push and load.

The window register holds ``N`` valid bits (0 to 96), the next stream bit in bit 0. A word of the
current body is merged at bit ``N`` whenever ``N`` is 64 or less, and the merged window is shifted
right by the bits that the cycle's step consumed. Bits above ``N`` are always zero. Every unit reads
the window register and ``N`` only, never the merged word, so the refill is off every decode path.
A step may run when ``N`` is at least 32, which covers every field and symbol, or once the word with
``in_last`` is in the window (the tail). A long distance code waits for 40 bits (see below). Because
words are merged up to 64 bits, ``N`` stays at 32 or more while the FIFO has data, and a step
rarely waits. The first word of a body is loaded in the cycle that clears the window. A step in the
tail that needs more bits than ``N`` marks the body truncated.

The window also keeps ``bit_phase``, the bits consumed in the body modulo 8, for the byte counts
(see the token pipeline).

Body control
------------

The parser starts a body when the FIFO head is valid and the token pipeline is empty, which keeps a
late distance error of the previous body from reaching the new one. It sends BEGIN with the tag and
format from the first word and then reads, by format:

- zlib: CMF and FLG (CM 8, CINFO at most 7, FCHECK, FDICT clear);
- gzip: ten bytes (ID1 0x1F, ID2 0x8B, CM 8, FLG bits 5 to 7 clear) in three fields of 4, 4 and 2
  bytes. The check is applied after the ten bytes are in, so a short body reports code 8, as the
  reference model does. FEXTRA, FNAME, FCOMMENT and FHCRC are then skipped, up to 4 bytes per cycle;
- raw: nothing;
- format 3: ERROR 10 at once.

A block header takes one cycle. A stored block aligns to a byte, reads LEN and NLEN in one step and
then passes up to 4 bytes per cycle as LIT tokens. A fixed block starts the symbol decoder at once.
A dynamic block goes through the code-length decoder and the table builder first. After the final
block the parser aligns to a byte, reads the trailer (zlib Adler-32 big-endian, gzip CRC-32 and
ISIZE little-endian) and waits for the tail. For raw and zlib bodies, a whole byte left in the
window, before or in the tail, is ERROR 9, which the specification prefers to a trailer mismatch.
Otherwise END carries the trailer values (zeros for raw bodies).

A gzip body may hold several members. After a gzip trailer the parser waits until the window holds a
byte or the tail has arrived. A byte starts another member: the parser sends END with
``tok_count`` 1 and reads the next member header from the start, so bytes that are not a header give
ERROR 6, or ERROR 8 when the body ends within ten bytes. The END of the last member has
``tok_count`` 0. The parser never compares a trailer. The output half checks each member's trailer
and reports a mismatch at the end of the body, so a body whose first member has a bad trailer still
sends the members after it.

Header fields and trailers are taken, like every step, only while the token register can move
(``tok_ready`` high or the register empty). The code-length decoder waits in the same way. This
keeps every consumed bit in step with the token pipeline, which the byte counts need, and costs a
header cycle only while the output half holds the decoder back.

The parser sees the end of a block and a decode error one cycle after the decoder finds them, from
registers in the decoder. After any ERROR token the parser pops the body's remaining words up to
the one with ``in_last``, unless the tail is already in the window.

Dynamic block headers
---------------------

The code-length decoder reads HLIT, HDIST and HCLEN in one step and four code-length code lengths
per cycle. The codes of each length are counted as these lengths arrive. The count of each length is
then registered and added to the canonical code in the next cycle, one length per cycle. Each of the
19 symbols then gets its canonical code, one symbol per cycle, and the first of these cycles checks
that the code-length code is complete. Code-length symbols are then decoded one per cycle by 19
parallel comparators on the window. The code is complete, so exactly one comparator matches. The
consumed bits and repeat fields of the three repeat symbols sit at offsets known from registers, so
a match only selects among values formed in parallel.

Each decoded symbol gives a run (one length, or a repeat of 3 to 138). A repeat with no previous
length is code 3. This error, truncation and a run past HLIT + HDIST are found one cycle after the
symbol, which keeps them off the decode path, and every error of the code-length decoder reaches the
parser one cycle after it is found. Runs are expanded into a 64-bit register of 16 lengths, which is
written to word ``k`` of the low first-level macro when full, so lengths ``16k`` to ``16k + 15`` sit
in word ``k``. The expander writes up to 16 lengths per cycle, and the decoder waits only while a
run does not fit in the register's free places, a condition kept in a flop. The counts per length of
both codes are added one cycle after the expansion, and the presence of end-of-block is kept as the
runs are expanded.

Table build
-----------

The builder works in four passes over the counts and the length store.

1. **Limits** (15 cycles, one length ``L`` per cycle for both codes). With ``first(1) = 0`` and
   ``first(L + 1) = 2 x limit(L)``, the limit of length ``L`` is ``limit(L) = first(L) + count(L)``,
   at the scale of ``L`` bits. A code value ``v`` of ``L`` bits (first stream bit as its most
   significant bit) has length ``L`` when it lies below ``limit(L)`` and no shorter prefix does. A
   limit above ``2^L`` marks the set over-subscribed. It leaves ``first(L + 1)`` above
   ``2^(L + 1)``, so the check is made on the registered first code of each length, and the
   completeness test covers length 15. After length 15, a limit of 32768 is a complete set and
   16384 with one code of length 1 is the single code that zlib accepts. An empty distance set is
   also accepted. The first-code registers are 17 bits and drop the carry, so a set over-subscribed
   by an even Kraft sum ends at zero like an empty one, and each of these tests needs the
   over-subscribed flag clear. End-of-block must have a length.
2. **Sort**. Literal/length symbols are written to the sorted list in the third macro in canonical
   order. A symbol is picked from the loaded word of lengths in one cycle and placed in the next,
   which reads and advances the position of its length. Every length starts on a new word, so each
   word is written whole from a three-entry buffer per length, and a last pass writes the partial
   words once the last symbol is placed. Distance symbols go to a 30-entry register list in
   canonical order, each with its code length plus extra bits.
3. **Distance table**. The 128 words of the first-level distance table are written in canonical
   order by walking the distance list, and the words after the last code of at most 9 bits are
   filled with long-code or invalid entries.
4. **First-level table** (771 cycles). Entry ``i`` is built from the first code of the 9 window bits
   ``i`` (its length from the limits, its symbol from the sorted list) and from entry ``i >> L``,
   which holds the codes that follow it. The length is registered first, then the sorted position
   and ``i >> L``, the macros are read in the next cycle, and the entry is written in the cycle
   after. The first two stages use no macro, so they fill while the distance table is written.
   Entry ``i >> L`` was built earlier and sits in the low macro, so the upper half takes one entry
   per cycle, while the lower half reads and writes the same macro and takes two. A long-code entry
   also carries the code length when every code under its 9-bit prefix has the same length, which
   holds when the first and the last 15-bit value of the prefix have the same length.

The block-header cost of a dynamic block, counted in ``header_busy`` cycles from the block header to
the first lookup, is

``T = 836 + ceil(HCLEN / 4) + C + R + W + Z + Twalk``

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - ``C``
     - code-length symbols in the header
   * - ``R``
     - cycles in which a run of repeats is still being expanded and the next symbol waits
   * - ``W``
     - words of the length store, ``ceil((HLIT + HDIST) / 16)``
   * - ``Z``
     - code lengths that are not zero, both codes
   * - ``Twalk``
     - ``2^(7 - L)`` cycles for each distance code of length ``L`` up to 7, one for each of length 8
       or 9, and one for each table word after the last of them (128 when the set is empty)

The constant holds 771 cycles of the first-level table, 15 of limits, 15 of partial sort words, 19
of code assignment, 8 of code-length counts and 8 cycles of state changes. A block with no distance
code takes one cycle more, because its last sorted symbol is a literal/length symbol and the pass
that writes the partial words waits for it. The bound for the largest header (HCLEN 19, 316 lengths
without repeats) is about 1,670 cycles. Text blocks from zlib take 1,160 to 1,240.

Table formats
-------------

The first-level literal/length table has 512 entries of 64 bits, entry ``i`` in word ``i[7:0]`` of
the low macro when ``i[8]`` is 0 and of the high macro otherwise. The index is the next 9 window
bits, bit 0 first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[4:0]``
     - bits consumed (literals, or a length code with its extra bits, or end-of-block); zero for a long code
   * - ``[7:5]``
     - kind: 0 literals, 1 length, 2 end-of-block, 3 long code, 4 invalid
   * - ``[9:8]``
     - literal count, 1 to 3
   * - ``[17:10]``, ``[25:18]``, ``[33:26]``
     - literals; ``[14:10]`` is the length symbol minus 257 for a length
   * - ``[37:34]``, ``[41:38]``, ``[45:42]``
     - code lengths of the literals or of the length code; for a long code, ``[37:34]`` is its
       length (10 to 15) when every code under the prefix has that length, else zero
   * - ``[48:46]``
     - extra bits of a length code

The third macro holds 1024 entries of 16 bits, entry ``e`` in bits ``[16(e mod 4) + 15 : 16(e mod
4)]`` of word ``e / 4``. Entries 0 to 511 are the distance table, indexed by the next 9 window bits
in code order (the first bit is the most significant index bit). Entries from 512 are the sorted
literal/length symbols.

.. list-table::
   :header-rows: 1

   * - Entry
     - Bits
     - Field
   * - distance
     - ``[4:0]``
     - bits consumed (code and extra bits); zero for a long code
   * -
     - ``[6:5]``
     - kind: 0 code, 1 long code, 2 invalid
   * -
     - ``[11:7]``, ``[15:12]``
     - distance symbol, extra bits
   * - sorted symbol
     - ``[8:0]``, ``[13:9]``
     - literal/length symbol, its code length plus extra bits

Every legal literal/length set needs at most 286 + 3 x 15 = 331 sorted entries with the alignment,
within the 512 that are free. Long codes need no second-level table, so the worst case of
second-level entries does not arise.

Symbol decoder
--------------

In a dynamic block the decoder reads both first-level macros and the distance table in every cycle.
The loop is the macro read, the 2:1 macro select or the 4:1 entry select of the third macro, an
AND-OR of the consumed field with the step conditions, the shift of the window register and the
next index, which is the macro address. The selects are driven by registered bits 7 and 8 of the
index that addressed the macros, which equal the window bits whenever the entry is used. The
decoder shifts its own 9-bit index by the table-driven consumed bits only, because the macros are
read only in the dynamic states. A step runs with 32 window bits or more (or in the tail), so the
register always holds the 9 bits of the next index and the refill stays off the loop. An entry is
used only when its index had 9 valid bits, which a flop records. The distance table address is the
same index with its bits in code order. A length code is followed by a cycle in the distance state
that uses the distance entry.

A code longer than 9 bits gives a long-code entry, which consumes nothing. When the entry carries
the code length ``L``, the position of the symbol in the sorted list, ``v >> (15 - L)`` plus a
per-length offset, is selected by ``L`` among six sums formed from registers and addresses the
third macro at once. The next cycle reads the symbol, whose entry carries the code length plus
extra bits to consume, so such a code costs one more cycle. For any other long code, six
comparators of the window against ``limit(10)`` to ``limit(15)`` find the length and the position,
which is registered, and the symbol is read one cycle later, so the code costs two more cycles. A
long distance code is found by the same comparators in the cycle of its distance entry. The index
into the distance register list is registered, the symbol and its consumed bits are read from the
list into registers in the next cycle, and the step runs in the cycle after, two more cycles in all.
A long distance step waits for 40 window bits, because it can consume 28.

When the token pipeline is stalled the decoder takes no step. The window then does not move, so the
addresses repeat, and the macros keep ``ce`` high in every cycle.

In a fixed block the hard-wired decoder decodes the first code and, at its length of 8 or 9 bits
(a literal), a second one. Both possible second codes, at bit 8 and at bit 9, are decoded at once,
and the kind, the extra bits and the consumed bits come from small tables on the code bits. Two
literals are taken together. A length code takes its extra bits in the same cycle, and the distance
(5 bits and extra bits) takes the next one.

A step in the tail that consumes more bits than the window holds is passed to the token pipeline
with a truncation flag, which turns it into ERROR 8. The decoder stops in the next cycle, and the
parser sees end-of-block and decode errors one cycle after the step.

Token pipeline
--------------

Every step enters the first stage with its kind, its literal bytes, or the window bits that hold its
extra bits. The second stage turns a truncated step into ERROR 8 and forms the length less 3 or the
distance less 1. The base less that offset has zeros where the extra bits go, so the value is an OR
of the shifted base and the extra bits. The third stage adds the offset, holds the length of a match
until its distance arrives, checks the distance against the bytes produced in the body (saturating
at 32768), gives ERROR 5 when it reaches before the body start, and loads the token register.
After an ERROR token the stage drops every step up to the next BEGIN. A distance error also sends
the parser to the discard state and stops the units, one cycle after the ERROR token is loaded. The
steps taken in that cycle are dropped. The whole pipeline and the decoder stop while the token
register holds a token that ``tok_ready`` does not take. The END of a gzip member with another to
follow restarts the distance check, so a copy that reaches before the member's first byte is
ERROR 5.

Byte counts
~~~~~~~~~~~

``in_bytes`` and ``out_bytes`` (``IN_BYTES`` and ``OUT_BYTES``) are counted in the third stage, from
what every cycle's step carries through the first two. Each cycle that the pipeline moves, the first
stage takes the window bits consumed in that cycle, ``bit_phase`` and two flags from the units: the
bits belong to a failing step, or they start a step that ends in a later cycle. The second stage
turns the bits into bytes. With ``p`` bits of the current byte already consumed, ``c`` more bits add
``ceil((p + c) / 8)`` bytes, less one when ``p`` is not zero, so a partly consumed byte counts once.
The third stage then adds the bytes of the step to ``in_bytes`` and its output bytes (the literal
count, or the match length) to ``out_bytes`` in the same cycle.

The steps are the ones that the units take: a wrapper field, a block header, a code-length header
field or symbol, a group of four code-length code lengths, a lookup with its literals, an
end-of-block code, a match, a stored-block length or up to 4 stored bytes, and up to 4 bytes of a
gzip extra field or string. Three steps span several cycles and are counted once, when they end:

- a match, whose length code waits in a 4-bit register for its distance;
- the fixed gzip header (4, 4 and 2 bytes), so a bad member header adds nothing;
- the gzip trailer (4 and 4 bytes).

A cycle that consumes no byte and carries no step changes nothing, because the waits inside a step
depend on the input. Since the units consume bits only in cycles in which the pipeline moves, every
step enters the first stage alone, and the counts change in the order of the steps whatever the
input timing and backpressure. BEGIN clears both counts. The bits of a failing step are not counted
(the parser's header checks, the code-length decoder's checks, an invalid or truncated symbol, and a
copy that reaches too far), and a register then holds both counts until the next BEGIN. The steps
that the decoder takes after a failing one, before it stops, are therefore never counted.

A guard against bodies that expand too far would compare the two counts in the third stage, on the
values that a step is about to write, and turn that step into an ERROR token with ``kill``, as the
distance check does. The registers ``in_bytes`` and ``out_bytes``, ``in_step`` and ``out_step`` and
the distance check's ``too_far`` are all in ``dse_token_stage``, so the comparator and the error
step fit there without touching the decode loop. No guard is built.

Decode cost
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - block header (fixed or stored)
     - 1, and for a stored block 1 for the byte alignment and 1 for LEN and NLEN
   * - dynamic block header and table build
     - ``T`` above
   * - first-level lookup, 1 to 3 literals or a length code
     - 1
   * - fixed block, 1 or 2 literals or a length code
     - 1
   * - distance
     - 1
   * - literal/length code longer than 9 bits, its length in the entry
     - 1 more
   * - any other code longer than 9 bits
     - 2 more
   * - stored data
     - 1 per 4 bytes
   * - END of a gzip member, and the wait for its next byte
     - 1, and 1 more when the next byte is not yet in the window

Results
-------

Measured with the unit testbench, ``tok_ready`` always high and no input gaps. Bytes per cycle
exclude the block-header cycles. The link words come from beats of random size, so stored blocks are
limited by the input to about 3.3 bytes per cycle.

.. list-table::
   :header-rows: 1

   * - Body
     - Header cycles
     - Steps per decode cycle
     - Bytes per cycle
   * - 24 KB text, zlib level 1
     - 1,235
     - 1.00
     - 2.18
   * - 24 KB text, zlib level 6
     - 1,242
     - 1.00
     - 2.45
   * - 24 KB text, zlib level 9
     - 1,234
     - 1.00
     - 2.48
   * - 4 KB text, fixed block
     - 1
     - 1.00
     - 2.36
   * - deepest legal codes, 15-bit literal/length and distance codes
     - 1,591 to 1,599
     - 0.86 to 0.87
     - 7.8 to 8.6 (long matches)

The synthesis check (project synthesis script, ASAP7 SS libraries) gives the decoder half about
21,800 logic cells of which 3,780 are flops. The table below was taken before the byte counts moved
into the token pipeline and before gzip members. Those changes took the whole lane from 31,431 to
32,087 logic cells and from 5,640 to 5,736 flops.

.. list-table::
   :header-rows: 1

   * - Module (synthesized alone)
     - Logic cells
     - Flops
   * - ``dse_table_builder``
     - 9,679
     - 1,701
   * - ``dse_code_lengths``
     - 4,869
     - 679
   * - ``dse_symbol_decoder`` with ``dse_fixed_decoder``
     - 2,272
     - 38
   * - ``dse_bit_window``
     - 2,125
     - 148
   * - ``dse_input_fifo``
     - 1,664
     - 886
   * - ``dse_token_stage``
     - 1,186
     - 231
   * - ``dse_block_parser``
     - 963
     - 113

Static timing of the lane netlist at SS with the lane's functional constraints, after gate sizing
and before placement, leaves no path of the decoder half below zero slack. The dynamic loop through
the macros keeps at least 210 ps. The paths below 200 ps run from the window register through the
fixed decoder or the code-length comparators into the consumed bits, and from there into the window
shift, ``N`` and the decoder state. The window bits and the consumed bits each drive about a
hundred loads, which only the placement's buffering brings to normal slews. After placement and
timing repair the decoder half has no failing path. Its worst paths, within 10 ps of zero, are the
loop through the third macro, the window loop and the decoder state, because the wires between the
macros take much of the margin. These figures use the typical fakeram view with the doubled derate.

Verification
------------

The unit testbench in ``tests/unit/lane_front`` drives 251 bodies per seed from Python's zlib (raw,
zlib and gzip at levels 1, 6 and 9), fixed and stored blocks, mixed blocks, dynamic blocks with the
deepest legal codes and with skewed literals, single and empty distance codes, every error code but
7, code sets over-subscribed at length 15 only, by a margin that wraps in 16 bits or by an even
Kraft sum, gzip optional
fields, truncations, data after the end and random bit flips. Nineteen gzip bodies hold several
members: two, three and twelve members, empty and stored members, a member with every optional
field, trailer mismatches in the first and a middle member followed by good members, by a bad header
or by a truncated member, bytes after a member that are not a header (one, nine and 27 bytes), a
truncated second header, a truncated trailer and string, and a copy that reaches one byte before the
second member next to one that stays within it. The expected results of gzip bodies come from
zlib, member by member, unless zlib rejects their Deflate data. Those and the other bodies are
expected as the reference model decodes them.

The link words come from beats of random size with empty beats, and each seed runs five timings:
words in every cycle, 30 and 85 percent of the cycles without a word, ``tok_ready`` low on 40 percent
of cycles, and both at 40 and 60 percent. A script compares the tokens with the expected results:
output bytes and copies in order, the END values of every member, the error code, a prefix of the
expected output for an error, ``out_bytes`` after every token, and ``in_bytes`` and ``out_bytes`` at
the end of each body (the body length and the bytes of its tokens without an error, at most the body
length after one). The testbench writes every change of the pair, and the script requires the same
sequence of pairs from all five timings (about 205,000 pairs per seed). With the counting that the
lane used before (words popped into the window, and bytes as the output half took the tokens), the
pairs already differ within the first body once ``tok_ready`` is held low or 85 percent of the input
cycles are empty. Seeds 1 to 3 pass on all five timings. Assertions in the decoder check that the
consumed bits match the step, that the next index lies within the window, that the registered entry
selects equal the window bits, and that the length carried by a long-code entry gives the same
position as the comparators.

Not covered yet: reset in mid-body, the four-state start-up, a gate-level run, long runs with
``tok_ready`` patterns that follow the output half's FIFO, and the value of ``in_bytes`` after an
error, which is checked for its order, its bound and its sameness across timings but not against a
model of the steps.
