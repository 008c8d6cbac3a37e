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
     - dynamic block, the table-build cost of the lane decoder notes
     - 1,234 to 1,242 for text
   * - header
     - stored block (LEN and NLEN), fixed block
     - 2, 1

The dynamic header cost is ``836 + ceil(HCLEN / 4) + C + R + W + Z + Twalk`` cycles as derived in
the Lane decoder half notes (section Table build), 1,234 to 1,242 cycles for the 24 KB text blocks
of the lane's unit testbench. A long code costs 2 cycles when its first-level entry gives its length,
which holds for every long code except those under a 9-bit prefix that mixes code lengths, and 3
otherwise. Long distance codes always cost 3. The stored and fixed header costs are assumed. The
copy engine and the reorder buffer are taken to move 16 bytes per cycle, so they do not limit
production by themselves.

The figures below were computed before the lane RTL measured these costs, with 20 + code-length
symbols + 768 cycles for a dynamic header and 2 cycles for every long code. They have not been
rerun. The header cost is about 320 cycles a block above that figure. On the four workload bodies
the slower long codes are 5 to 13 literal codes and 0 to 4 distance codes per body.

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

Figures from ``python3 -m model.rate`` (bubbles after 1,024 bytes):

.. list-table::
   :header-rows: 1

   * - Lane
     - Body
     - Output bytes
     - Ratio
     - Bytes per cycle
     - Bubbles, ROB_DEPTH 4
     - 8
     - 12
   * - 0
     - HTML, raw
     - 17,014
     - 2.58
     - 2.58
     - 1.2%
     - 1.2%
     - 1.2%
   * - 1
     - JSON, zlib
     - 16,687
     - 2.73
     - 2.52
     - 0.1%
     - 0.0%
     - 0.0%
   * - 2
     - headers, gzip
     - 16,902
     - 3.66
     - 3.23
     - 0.4%
     - 0.0%
     - 0.0%
   * - 3
     - mixed, zlib
     - 18,916
     - 2.53
     - 2.48
     - 2.3%
     - 1.9%
     - 1.7%

The same script recompresses each text at zlib levels 1 and 9 and as our own fixed-code blocks:

.. list-table::
   :header-rows: 1

   * - Encoding
     - Bytes per cycle, lanes 0 to 3
     - Worst bubbles, ROB_DEPTH 8
   * - zlib level 1
     - 2.38, 2.27, 3.10, 2.28
     - 2.3%
   * - zlib level 6
     - 2.58, 2.52, 3.23, 2.48
     - 1.9%
   * - zlib level 9
     - 2.58, 2.55, 3.32, 2.48
     - 1.9%
   * - fixed blocks
     - 2.94, 3.28, 4.55, 3.01
     - 0.0%

Each level-6 body is one dynamic block of about 920 header cycles at that figure. Counted in, the
rates fall to 2.26, 2.22, 2.75 and 2.22 bytes per cycle.

``python3 -m model.rate --warm-up 2048`` counts bubbles after 2,048 bytes instead. With
``ROB_DEPTH`` 8 they are then 0.2%, 0.0%, 0.0% and 0.3%.

Conclusion
----------

- Every body is produced at 2.48 to 3.23 bytes per cycle at level 6, 24% to 61% above the link.
  Level 1 is the worst case, at 2.27. The hard-wired fixed-code decoder keeps fixed blocks at 2.94
  or more.
- The margin comes from matches. A run of literals decodes at one byte per cycle, and the rate
  stays close to the compression ratio below a ratio of about 3. Text that compresses two to one
  or worse would fall under 2 bytes per cycle.
  Random words and hexadecimal identifiers make our set compress less than template-heavy pages
  do, so we take it as a hard case.
- Bubbles remain where a body has little history to copy from. Most fall between 1 and 2.5 KB
  into the two bodies that open with HTML prose, and a few in the mixed body where HTML gives way
  to JSON for the first time. The decoder starts a body behind the link (by 370 to 780 bytes over
  the first 4 KB of these bodies) and later stretches fall up to 318 bytes further behind, which a
  reorder buffer of 4 to 12 lines (64 to 192 bytes) cannot cover. ``ROB_DEPTH`` 8 removes the
  bubbles that 4 leaves on lanes 1 and 2, and 12 gains at most 0.2 points more, so we keep 8.
- The sustained-throughput window at the east edge starts once every lane is 1,024 bytes into its
  body. On this set the lanes lose 0% to 1.9% of their cycles in it, so a measured
  ``bytes_per_cycle`` between 7.9 and 8.0 is expected from the decoder alone.
- A dynamic block header costs about 1,840 bytes of link time at the placeholder figure, close to
  10% of a 17 KB body. At the measured 1,240 cycles it is about 2,480 bytes, close to 15%.
