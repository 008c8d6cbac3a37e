Decode budget
=============

A lane sends 2 bytes per ``clk`` cycle on its output link, so its decoder must produce more than
2 bytes per cycle on text, with margin, or the channel shows bubbles at the east edge. The decoder
makes one first-level lookup per cycle with a 9-bit index. Short literal codes share a lookup and
matches produce many bytes per symbol, but most literal codes in text are 5 to 8 bits long, so a
run of literals decodes at about one byte per cycle. The lane RTL is held to the budget below.

Budget
------

.. list-table::
   :header-rows: 1

   * - Block
     - Step
     - Cycles
   * - dynamic
     - up to three literals whose codes sum to 9 bits or less
     - 1
   * - dynamic
     - one literal, length code (with its extra bits) or end-of-block, code of 9 bits or less
     - 1
   * - dynamic
     - the same with a code longer than 9 bits whose first-level entry gives its length
     - 2
   * - dynamic
     - the same with any other code longer than 9 bits
     - 3
   * - dynamic
     - distance of a match (with its extra bits), code of 9 bits or less, else
     - 1, else 3
   * - fixed
     - two literals, or one when the next symbol is not a literal
     - 1
   * - fixed
     - length code, then distance code
     - 1 + 1
   * - fixed
     - end-of-block
     - 1
   * - stored
     - 4 bytes
     - 1
   * - header
     - dynamic block, the table build of the lane decoder (``T`` below)
     - 1,260 to 1,271 on the workload bodies
   * - header
     - stored block (block header, alignment, LEN and NLEN), fixed block
     - 3, 1

The dynamic header cost is the lane decoder's own figure from the Lane decoder half notes (section
Table build), ``T = 836 + ceil(HCLEN / 4) + C + R + W + Z + Twalk``, and one cycle more for a block
without distance codes. ``C`` is the number of code-length symbols, ``R`` the cycles in which the next
symbol waits for a repeat run to be expanded into the 16-length store, ``W`` the words of that store,
``Z`` the code lengths that are not zero and ``Twalk`` the cycles that write the first-level distance
table. ``model/budget.py`` takes every term from the decoded header, and ``R`` from a replay of the
expander.

A literal/length code longer than 9 bits costs 2 cycles when every code under its 9-bit prefix has the
same length, since the first-level entry then carries that length, and 3 cycles otherwise. A distance
code longer than 9 bits always costs 3. On the four workload bodies 51 to 135 long literal and length
codes per body cost 2 cycles and 7 to 16 cost 3, and 0 to 4 distance codes per body are long. The copy
engine and the reorder buffer are taken to move 16 bytes per cycle, so they do not limit production
by themselves.

We compared these costs once with the lane decoder's unit testbench (seed 1, no input gaps,
``tok_ready`` always high) on the lane RTL of commit 7c182bd, which does not yet decode several gzip
members. The comparison script was a one-off and is not kept, so these figures cannot be rebuilt from
the repository.
Of its 104 bodies without an error, 96 hold one fixed or dynamic block, long codes included. Their
decode cycles after the block headers exceed the budget's step cycles by 6 to 8 for raw bodies, 8 to
10 for zlib and 11 to 17 for gzip, which is the wrapper and the token pipeline, and by about 90 more
for one gzip body that skips 321 bytes of optional fields. The measured header count of a dynamic
block is ``T`` plus 1, or plus 2 in a few bodies whose input arrives in beats of random size, so the
rates with headers below are high by at most 2 cycles a block. Stored and fixed headers measure 3
and 1 or 2 cycles.

Method
------

``python3 -m model.rate`` decodes every body of the ``workload`` vector set with the model's own
inflate and splits its symbols into decoder steps as in the budget. It then runs each body cycle
by cycle:

- the decoder finishes a step after its cycles and puts its bytes, as one token, into a token
  FIFO of 4 entries, and it stalls while that FIFO is full;
- the copy engine moves up to 16 bytes of the oldest token per cycle into the reorder buffer,
  which holds ``ROB_DEPTH`` lines of 16 bytes, a line being free again once it has been drained;
- the link drains 2 bytes per cycle, and 1 byte only at the end of the body.

A bubble is an output cycle with fewer than 2 bytes ready. We count bubbles after the first
1,024 output bytes of a body and give them as a fraction of the output cycles after that point.
Header cycles are left out of this run and reported on their own. The production rate is the
body's output bytes over its decode cycles without headers.

The text set is the four bodies of the ``workload`` set (HTML, JSON, HTTP request headers and a
mix of the three, each about 17 KB), made by ``python3 -m tests.cases.generate`` and compressed by
zlib at level 6. Body ``c`` is dispatched to lane ``c``.

Results
-------

Figures from ``python3 -m model.rate`` with the costs above (bubbles after 1,024 bytes):

.. list-table::
   :header-rows: 1

   * - Lane
     - Body
     - Output bytes
     - Ratio
     - Bytes per cycle
     - With header
     - Bubbles, ROB_DEPTH 4
     - 8
     - 12
   * - 0
     - HTML, raw
     - 17,014
     - 2.58
     - 2.57
     - 2.16
     - 1.3%
     - 1.3%
     - 1.3%
   * - 1
     - JSON, zlib
     - 16,687
     - 2.73
     - 2.52
     - 2.12
     - 0.1%
     - 0.0%
     - 0.0%
   * - 2
     - headers, gzip
     - 16,902
     - 3.66
     - 3.22
     - 2.59
     - 0.4%
     - 0.0%
     - 0.0%
   * - 3
     - mixed, zlib
     - 18,916
     - 2.53
     - 2.48
     - 2.13
     - 2.4%
     - 2.0%
     - 1.7%

Each level-6 body is one dynamic block, with 1,261, 1,263, 1,271 and 1,260 header cycles on lanes 0
to 3. The same script recompresses each text at zlib levels 1 and 9 and as our own fixed-code blocks:

.. list-table::
   :header-rows: 1

   * - Encoding
     - Bytes per cycle, lanes 0 to 3
     - With headers
     - Worst bubbles, ROB_DEPTH 4
   * - zlib level 1
     - 2.38, 2.27, 3.09, 2.28
     - 2.02, 1.94, 2.51, 1.98
     - 2.8%
   * - zlib level 6
     - 2.57, 2.52, 3.22, 2.48
     - 2.16, 2.12, 2.59, 2.13
     - 2.4%
   * - zlib level 9
     - 2.57, 2.54, 3.31, 2.48
     - 2.16, 2.13, 2.65, 2.13
     - 2.3%
   * - fixed blocks
     - 2.94, 3.28, 4.55, 3.01
     - 2.94, 3.27, 4.54, 3.01
     - 0.0%

``python3 -m model.rate --warm-up 2048`` counts bubbles after 2,048 bytes instead. With
``ROB_DEPTH`` 4 they are then 0.2%, 0.1%, 0.1% and 0.8%.

Against the earlier figures, which charged 20 + code-length symbols + 768 cycles for a dynamic header
and 2 cycles for every long code, the header grows by 337 to 352 cycles a block and the rates without
headers fall by at most 0.01 bytes per cycle.

Conclusion
----------

- Without block headers every level-6 body is produced at 2.48 to 3.22 bytes per cycle, 24% to 61%
  above the link, and level 1 at 2.27 or more. The hard-wired fixed-code decoder keeps fixed blocks
  at 2.94 or more.
- With its one dynamic header counted, a 17 KB body runs at 2.12 to 2.65 bytes per cycle at levels
  6 and 9, 6% to 8% over the link on three of the four texts and about 30% on the headers text. At
  level 1 two bodies fall below the link, to 1.94 and 1.98 bytes per cycle, so over a whole 17 KB
  level-1 body of this text the decoder does not keep up with the link. A header of about 1,265
  cycles costs some 2,530 bytes of link time, close to 15% of such a body.
- The margin comes from matches. A run of literals decodes at one byte per cycle, and the rate
  stays close to the compression ratio below a ratio of about 3. Text that compresses two to one
  or worse would fall under 2 bytes per cycle. Random words and hexadecimal identifiers make our set
  compress less than template-heavy pages do, so we take it as a hard case.
- Bubbles remain where a body has little history to copy from, early in the two bodies that open
  with HTML prose and where the mixed body changes from one kind of text to another. The reorder
  buffer cannot cover these stretches at any of the depths tried. ``ROB_DEPTH`` is 4 in the RTL, set
  from the first synthesis, where the worst body loses 2.4% of its output cycles, 0.4 points more
  than at 8.
- The sustained-throughput window at the east edge starts once every lane is 1,024 bytes into its
  body, after the block header. On this set the lanes lose 0.1% to 2.4% of their cycles in it at
  ``ROB_DEPTH`` 4, so a measured ``bytes_per_cycle`` between 7.9 and 8.0 is expected from the
  decoder alone.

Throughput window
-----------------

The bench's workload run gives 7.905 bytes per cycle in the window against the goal of 8.0. It rose
from 5.967 when the west source was paced by ``in_room`` and ``in_open`` (attempt 1). We made
attempts 2 and 3 below in the model only.

``python3 -m model.window`` runs the four workload lanes cycle by cycle and takes the window as the
bench does, from the cycle after the last lane's 1,024th byte to the cycle before the first lane's
last byte. Each lane is modelled from its decoder steps to its output register:

- the decoder steps of the budget above, with the prime and long-code find states that run while
  the token pipeline stalls, and a bit window that takes a word whenever it holds 64 bits or fewer;
- the three-stage token pipeline and the token FIFO with its registered ready, stalled together
  while the token register holds a token that the FIFO cannot take;
- the sequencer with its ROB room check and copy chunks, the merge three cycles after issue, line
  writes that wait for a history bank read, and the link sending 2 bytes whenever they are in the
  ROB.

The first word of lane ``k``'s body reaches its bit window in cycle ``7 + 2k`` of the run, the wrapper
takes 0, 1 or 3 cycles (raw, zlib, gzip) and the block header ``T + 1``, as the RTL run shows for
the paced source. Input and east credits are never short in that run, so neither is modelled.

On the RTL as built the model gives the bench's window (lane cycles 2,084 to 9,831) and the bench's
bytes in it on every lane (15,290, 15,462, 15,358 and 15,138). We also compared the model's beats
(``--trace``) with ``out_valid`` and ``out_keep`` of the four lanes, recorded cycle by cycle by a
probe bound into ``dse_lane`` in a scratch copy of the bench, which is not kept. They agree in every
cycle from each body's first beat to its last, 8,344 to 9,458 beats a lane.

Where the bubbles fall
~~~~~~~~~~~~~~~~~~~~~~

``python3 -m model.window --stretches --profile`` lists the cycles without a beat and the decoder's
own rate per 1,024 output bytes:

- Lane 0 loses all its 103 cycles between its output bytes 1,024 and about 2,450. Its 1,024th byte
  opens the window, and up to then its decoder made 1.27 bytes per cycle, so the lane has nothing
  queued. Over its next 1,024 bytes the decoder makes 1.72 bytes per cycle.
- Lane 3 loses 96 cycles between its bytes 1,168 and about 1,750, where the decoder makes 1.53
  bytes per cycle, and 63 between bytes 4,106 and about 4,620, where it makes 1.83.
- Lanes 1 and 2 lose 17 and 69 cycles in short stretches, where a run of literals drains the ROB
  and the token FIFO faster than the decoder fills them.

In these stretches the decoder spends 40% (lane 0) to 57% (lane 3) of its cycles on single literals
and the rest on matches of a few bytes, at two cycles each. No lookup takes two literals on these
bodies, because every literal code is 5 bits or longer and two never fit the 9-bit index. Length
codes are mostly 3 or 4 bits long and so are distance codes, so 44% to 81% of the matches of a body
have the length code, its extra bits and the distance code within 9 bits.

A buffer only helps where the decoder is ahead of the link. Lanes 0 and 3 are not ahead when the
window opens, so with any buffer they keep 103 and 97 cycles without a beat, and the window stays
at 7.9483 with ``--rob-depth 12`` and with ``--token-fifo 1000 --rob-depth 64``.

Attempts
~~~~~~~~

Every figure is the output of ``python3 -m model.window`` with the options given, on the RTL's
block headers and the bench's lane starts.

- Attempt 2 deepens the token FIFO, which holds a whole match in one 67-bit entry. The largest
  buffer is given beside it for the bound.
- Attempt 3 changes the decoder. A first-level entry whose index holds a length code, its extra
  bits and the distance code becomes a match entry (kind 5, with the distance symbol, its offset and
  its extra bits in bits ``[62:49]``), and the match takes one step. The table builder decodes the
  distance code of the rest of the index from the distance limits of lengths 1 to 8 and the
  distance list, in one more pipeline stage. Besides, a lookup whose literals end at bit 5 to 9 takes
  one more literal with a code of 6 bits or fewer from a 64-entry table of short codes, written
  while entries 0 to 63 of the first-level table are built and read at the five offsets in every
  cycle, as the fixed-code decoder reads its second literal.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Options
     - Window, bytes per cycle
     - Lanes 0 to 3
     - Cells per lane (flops)
     - Four lanes
   * - as built
     - token FIFO 4, ``ROB_DEPTH`` 4
     - none
     - 7.9050
     - 1.9734, 1.9956, 1.9822, 1.9538
     -
     -
   * - 2
     - token FIFO 16
     - ``--token-fifo 16``
     - 7.9299
     - 1.9734, 2.0000, 1.9940, 1.9625
     - +1,682 (+806)
     - +6,728
   * - 2, bound
     - ``ROB_DEPTH`` 12
     - ``--rob-depth 12``
     - 7.9483
     - 1.9734, 2.0000, 2.0000, 1.9749
     - +4,794 (+1,068)
     - +19,176
   * - 3a
     - match entries
     - ``--match-entries``
     - 7.9715
     - 1.9977, 1.9977, 1.9915, 1.9846
     - about +1,800 (+220)
     - about +7,200
   * - 3b
     - second literal of 6 bits or fewer
     - ``--pairs 6``
     - 7.9797
     - 1.9938, 1.9987, 2.0000, 1.9871
     - about +6,300 (+704)
     - about +25,200
   * - 3
     - 3a and 3b
     - ``--match-entries --pairs 6``
     - 8.0000
     - 2.0000 on every lane
     - about +8,100 (+920)
     - about +32,400

The decoder of attempt 3 makes 3.63 to 4.73 bytes per cycle over a body, against 2.48 to 3.22, and
the window opens 179 cycles earlier. No step waits for input, since a match entry consumes at most
22 bits and a pair 15. The builder's extra stage adds one header cycle, and the window stays at
8.0000 with the lane starts moved by 20 cycles either way (``--match-entries --pairs 6`` with
``--move=20,-20,0,0`` or ``--move=-20,20,-20,20``). Short codes of 5 bits or fewer are not enough (7.9912 with
``--match-entries --pairs 5``), and match entries with the deeper token FIFO give 7.9843
(``--match-entries --token-fifo 16``).

The cell costs come from the project's synthesis script run on single modules, none of them kept:
``dse_lane_back_fifo`` at ``DEPTH`` 4 and 16 (917 and 2,599 logic cells, 272 and 1,078 flops), and
sketches of the match-entry logic of the builder and the token stage (1,666 cells, 192 flops) and of
the short-code table with its five read ports and the next-index select (6,297 cells, 704 flops, 64
clock gates). The match-entry figure is raised by about 150 cells for the decoder's new entry kind
and the wider token pipeline stages. The figure for ``ROB_DEPTH`` 12 is the synthesis in the Lane
output half notes (section Results).

Findings
~~~~~~~~

- No buffer reaches 8.0. The bound is 7.9483, because lanes 0 and 3 are limited by their decoders
  when the window opens.
- The decoder change of attempt 3 reaches 8.0000 in the model. Either half alone leaves lane 3
  below 2 bytes per cycle. With match entries alone it makes 1.9846, and its second 1,024 bytes
  decode at 1.85 bytes per cycle with 68% of the cycles on literals. With pairs alone it makes
  1.9871, and the same bytes decode at 1.87 with 53% of the cycles on matches.
- Match entries leave the decode loop as it is, since the entry's consumed bits already cover the
  whole step. The pair decoder puts a select after the macro read on the loop into the next index
  and the window shift, and that loop is within 10 ps of zero after placement (Lane decoder half
  notes, section Results).
- Attempt 3 adds about 32,400 cells to the four lanes, which takes the total in the Cell counts
  notes from 146,218 to about 178,600 against the plan's 120,000.

Not run: the RTL with any of these changes, and any timing run of the pair select. The model is
checked against the RTL as built on the workload set only.
