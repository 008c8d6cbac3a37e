Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases
through it. Each fault below was shown with a failing case and the plan was fixed. The last column
names the run, assertion or case that covers the fix; the status says whether that cover passes on
the current design, from the bench run of commit d1a604e (all nine runs pass).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Text literals of 5 to 8 bits give one literal per 9-bit lookup, and a match costs two lookups,
       so a lane made about 1.2 to 1.5 bytes per cycle against the 2 it must send.
     - high
     - Decode budget in the plan; the model's rate estimate on the project's text set before the lane
       RTL; a hard-wired fixed-code decoder for two literals per cycle; ``ROB_DEPTH`` from that run and
       the cell count.
     - Decode budget notes (model estimate); bench runs ``test=workload`` (per-channel rates) and
       ``test=blocks`` (fixed blocks)
     - open: 1.954 to 1.996 bytes per cycle per channel in ``test=workload`` with the paced
       source (commit a2e3f97)
   * - R2
     - A throughput window opened when the last lane began its data phase missed at least 22 bytes of
       4,096, so 8.0 could never be reached.
     - high
     - The window is taken at the east edge, shifted by the lane-to-east latency, with every lane past
       its body's first 1,024 output bytes and before its block's end; warm-up and block cost are
       reported apart.
     - ``test=workload``: ``FIGURE bytes_per_cycle`` and the printed window bounds
     - closed for the window; the 8.0 goal is open (7.905 at commit a2e3f97)
   * - R3
     - With 8 credits and a 12-cycle internal credit loop a lane sent 8 beats in 12 cycles.
     - high
     - Egress FIFO of 13 beats per channel and 13 internal credits per lane, one for each cycle of the
       internal credit loop counted from the spending of a credit.
     - ``test=workload`` reads every lane's ``CREDIT_WAIT`` and fails if it is not zero
     - closed
   * - R4
     - With ``hresetn`` synchronized in two stages, a write in the first ``hclk`` cycle after reset
       was lost and answered OKAY.
     - high
     - ``hresetn`` is released in step with ``hclk`` and resets the slave directly as a timed input;
       only its copy into ``clk`` is resynchronized.
     - ``test=reset_bus``: a write and a read in the first cycle after ``hresetn`` rises
     - closed
   * - R5
     - ``rst_n`` alone reset the credit counters to 8 while the downstream still held beats, so
       credits wrapped or beats were lost.
     - high
     - The credit loop is one reset domain: the integration notes require the downstream buffers and
       open bodies to be cleared by the same ``rst_n``, and credits during reset are ignored.
     - ``test=reset_core``: downstream model cleared with ``rst_n``, no beat lost or duplicated,
       every channel back at full rate
     - closed
   * - R6
     - ``03 00``, ``01 00 00 FF FF``, ``07`` and one-byte bodies gave no output beat, so their tags
       never closed, and a failed lane with undrained input stalled the west stream.
     - medium
     - Every body ends with exactly one terminal beat, which may carry no bytes and carries the error
       code; after an error the lane discards input up to ``in_last``.
     - The four bodies in the corrupt set; ``test=corrupt`` checks one terminal beat per body and that
       other lanes keep running
     - closed
   * - R7
     - A table write either took the automaton's single-port macro from a pair in flight or waited
       for a whole body with ``hreadyout`` low; a 32-bit write into a 128-bit word needed staging.
     - medium
     - A hold bit per lane lets software drain a lane; commits write whole words from staging
       registers into an idle automaton only; a commit to a busy automaton gets ERROR at once.
     - ``test=ahb``: a commit in mid-body (ERROR, flags unchanged) and one after draining (new rules
       on the next body)
     - closed
   * - R8
     - gzip bodies started with 0x1F, read as a reserved block type; zlib bodies started with 0x78,
       read as a stored block with a bad length.
     - medium
     - ``in_format`` on the first beat; a wrapper stage checks and skips the zlib or gzip header and
       checks the trailer; the input byte count includes the wrapper.
     - Raw, zlib and gzip bodies in the blocks set (gzip optional fields) and bad trailers in the
       corrupt set; ``test=blocks`` and ``test=corrupt``
     - closed
   * - R9
     - SRAM power was counted twice (Liberty plus the estimate), and 1% of drop per partition did not
       match a block's own drop.
     - medium
     - Sign-off adds 1.72 mW per 256x128 and 0.22 mW per 256x64 to the Liberty figure; the drop is
       split 2.5% at the top and 0.5% per partition.
     - ``signoff`` ir at each level and the project's script that sums the levels' drops (from the
       routed design); the bump array that stands for the chip's supply is derived in the budgets
       notes (section "Power grid and bumps")
     - open: lane 0.534% (route-d), scan partition 0.80% (route-b), top 16.8% on VSS at one
       channel rail (top-a), so the sum fails
   * - R10
     - Areas assumed placed cells while ``ROB_DEPTH`` was to be set on a synthesized count, about 17%
       lower.
     - medium
     - The count is the synthesized logic (buffers and ties aside, lanes counted four times); the
       placed count after tree and repair is reported beside it.
     - Cell-count table in runs/ at first synthesis and after the clock tree
     - closed: runs/cells.rst gives the synthesized logic cells and, beside them, the placed cells
       after tree and repair (lane 40,490 in route-d, scan partition 6,514 in route-b, top 21,530
       in top-a)
   * - R11
     - The largest legal code sets need 340 second-level literal/length entries and 592 distance
       entries, which fit one 256x64 only at 16 bits an entry.
     - medium
     - A packed 16-bit entry format in the lane decoder notes that fits the worst case.
     - Deepest legal code set in the blocks set; ``test=blocks``
     - closed
   * - R12
     - A fakeram's output is unknown after a cycle with ``ce_in`` low; a unit that idles its macro
       carried X into its loop.
     - medium
     - A unit that idles a macro keeps its last read in a register or keeps ``ce_in`` high.
     - Stalls in ``test=backpressure`` and ``test=workload``; the four-state simulation after reset
       (from the routed design)
     - closed on RTL: the stall runs pass and the four-state simulation (``tests/xprop/run.sh``)
       passes at commit 3617695; not yet run on the routed netlist

Second review
-------------

A second review read the plan and the requirements again and worked six more cases through them.
Each case held for the plan. The specification now settles each one, and the fix and its test are in
the RTL and the bench. Status is from the bench runs of commit a2e3f97, where all nine runs pass at
every level.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - One shared ``in_ready``: a body that compresses 4:1 fills its lane's buffers, its next beat
       blocks the stream and every lane takes input at that lane's pace, about 5.75 bytes per cycle
       in all. The source sees only ``in_ready`` and cannot order its beats better.
     - high
     - Registered west outputs ``in_room``, ``in_open`` and ``in_lane`` tell the source which beats
       will be taken; the source offers a beat only when its lane has room. Three beats of buffer
       per lane at the dispatcher.
     - ``test=workload`` with the paced source (``FIGURE bytes_per_cycle``) and the in_ready-only
       source as a printed note; RTL assertions that a paced beat is taken
     - fixed: 7.905 paced against 5.967 unpaced; the 8.0 goal stays open (R2)
   * - S2
     - A gzip body of two members: the plan checked one trailer and left the bytes after it
       undefined, so the second member could pass unscanned while a server decodes it.
     - high
     - Every member is decoded and scanned as part of the body, with its own trailer check and
       distance limit; bytes that do not form a member header are a header error; code 9 stays for
       raw and zlib.
     - Member bodies in the blocks, corrupt and small sets; lane decoder unit test (19 member cases)
     - fixed
   * - S3
     - Software holds several lanes; a first beat waits for a free lane that is not held, and the
       beats that would end the open bodies wait behind it, so the lanes never drain.
     - high
     - The source offers a first beat only while ``in_open`` is high, so a held lane only delays new
       bodies. Reload one lane at a time is the recommended sequence.
     - ``test=automata``: all four and three lanes held with the paced source; the in_ready-only stall
       recorded as a note
     - fixed
   * - S4
     - ``hresetn`` alone cleared the bridge's address and data while the core half sampled them, so
       a table write could land as a mixture of old and cleared bits.
     - medium
     - The payload and the answer of the bridge have no reset, are loaded only with the handshake idle
       and are held until it is idle again.
     - RTL assertion in the AHB slave (seen to fire on the old reset); ``test=reset_min`` sweeps
       ``hresetn`` across a write and reads back old or new value only
     - fixed
   * - S5
     - The input count was taken as bytes arrived, so the output-to-input ratio of the same body
       depended on upstream timing, and a later bomb guard could pass or fail the same body.
     - medium
     - ``IN_BYTES`` and ``OUT_BYTES`` are counted together at each decoder step, from the bits
       consumed and the bytes produced.
     - Lane decoder unit test: the same count pairs under five input and token pacings; the bench
       compares the final counts with the model
     - fixed
   * - S6
     - Both resets end and bodies are taken at once, while the automaton tables still hold random
       SRAM contents, so a body is scanned with meaningless tables and leaves without an error.
     - high
     - ``rst_n`` sets every ``HOLD`` bit and ``hresetn`` leaves them alone; software loads each
       automaton and then releases its lane.
     - ``test=automata``: traffic offered before the tables load; ``test=reset_bus``: ``hresetn`` in
       the middle of a reload
     - fixed
