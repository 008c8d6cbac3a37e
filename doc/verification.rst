Verification
============

The subsystem is verified at its ports by one self-checking testbench, ``dse_tb`` in ``tb/``, which
drives ``dse_top`` from the west stream, the east credits and the AHB-Lite slave and checks every
east beat against the reference model. The lanes and the scan partition are tested where they stand:
their sign-off configurations run the same bench with ``u_lane0`` or ``u_scan`` as the instance
under test. A short four-state simulation under Icarus Verilog checks that the control signals are
known after reset. The unit testbenches of the partitions are described in their own notes.

Testbench
---------

The bench reads its stimulus and expectations from the vector sets in ``tests/cases/vectors``,
which the reference model writes. It holds these parts:

- The source has two modes. In the first it offers the west beats of a set as the set interleaves
  them, with the set's idle gaps, and looks only at ``in_ready``. It can also send them body by body
  or in a given order, add random gaps, flip every tag to replay a set, pause before a given beat or
  inject single crafted beats. It keeps its own model of the open bodies and of ``HOLD``, so it
  knows the lane that each body must open on, also for a first beat that waits while every free
  lane is held.
- In the paced mode the source keeps one queue per body and serves the bodies round-robin. It
  offers a first beat only while ``in_open`` is high and records ``in_lane`` as the body's lane,
  and any other beat only while ``in_room`` of its body's lane is high. Such a beat must be taken in
  that cycle. While ``in_open`` is high, ``in_lane`` must name a lane that holds no open body and is
  not held. A body's limit of beats lets a test keep it open.
- Four sinks model the downstream of the east channels. Each holds a buffer of ``EG_CREDITS`` beats
  and returns credits at once, at random, one every few cycles, singly on request or not at all. A
  sink checks every byte and its flags, ``eg_keep``, the tag, exactly one terminal beat per body with
  its error code, the order of bodies on its channel (so a paced body must come out on the channel
  of its ``in_lane``) and zero fields while ``eg_valid`` is low. A bench model of each automaton
  gives the expected flags from the tables that the bench loaded, and on a body's own lane the
  flags must also equal those of ``expect.hex``.
- The sinks hold the egress to the east credit rule, under which a credit returned in cycle ``t``
  pays for a beat in the east register from cycle ``t + 2`` on. Counted from the end of ``rst_n``,
  the ``n``-th beat on a channel must come at least two cycles after the ``(n - 8)``-th credit, which
  is the same as requiring in every cycle ``t`` that the beats up to ``t`` are at most 8 plus the
  credits up to ``t - 2``. Credits sent during ``rst_n`` and the extra credits of the saturation test
  are not counted. The first three late beats of a channel are printed and the rest counted.
- The AHB-Lite master posts transfers back to back and monitors the slave: the two-cycle ERROR,
  ``hrdata`` zero outside a read's data phase, at most 16 wait states, and ``irq`` low while
  ``hresetn`` is low. It can assert ``hresetn`` at any time between ``hclk`` edges.
- Port checks in every run: ``in_ready``, ``in_room`` and ``in_open`` low in every cycle of
  ``rst_n`` low and in the first four ``clk`` edges after its release, ``in_ready`` high by the
  eighth, ``eg_valid`` low from the fifth cycle of a core reset, and a watchdog. While the paced
  source runs, ``in_ready`` must never be low once the core is out of reset.

Reset sets every ``HOLD`` bit, so after each ``rst_n`` the bench checks that ``HOLD`` reads 0xF,
loads the tables of the automata whose flags it checks and clears ``HOLD`` before it sends
traffic, as software must. For the last body of each lane at the end of a set, and for single
bodies sent alone in ``blocks`` and ``corrupt``, ``IN_BYTES`` and ``OUT_BYTES`` must equal the
model's values in the set's ``bodies.txt``, whatever the error code. The model takes the lane
decoder's steps up to a failing one (see the test case notes, Model decisions). The one-beat dynamic
bodies and the bodies of the held-credit test that the bench adds to ``corrupt`` carry the model's
counts in the bench itself, and we checked those values against the model's decoder. Only the cut
copies of the deepest code set and the two fixed blocks that end after distance code 30 or 31 have
no model values. For those, ``IN_BYTES`` must stay within the body and ``OUT_BYTES`` must lie
between the bytes sent and the bytes that the model decoded.

``BLOCK_COUNT`` and ``HEADER_CYCLES`` are read with the other end registers and compared with the
sums of the model's figures in the set's ``counts.txt`` over the bodies that have ended on the lane
since the last ``rst_n`` or ``LANE_CTRL`` clear. ``BLOCK_COUNT`` must be equal wherever the model knows
every such body, and at least the known sum otherwise (the cut copies and most one-beat bodies made
by the bench). ``HEADER_CYCLES`` also counts the cycles in which a block header waits for input or
token space, so it must equal the model's sum only after the paced pass of ``workload``, whose lanes
never wait for either, and elsewhere must be at least that sum. The model's figure is the header cost
of the lane decoder notes plus the dynamic block header's own cycle (see the test case notes).

The RTL assertions run in every run. Those of ``dse_top`` check on every channel that each lane
beat reaches the egress exactly 7 cycles after the lane's output register and, with an empty FIFO
and a credit, the east register in cycle 9. The others guard the FIFOs, credits, the reorder
buffer and the automaton table writes.

Runs
----

The bench should stay under 40 s, because the gate simulation and the mutant check repeat it. With
the ten runs below, ``signoff run signoff/LEVEL.toml --only lock,design,bench -j 2`` gave 28.1 s of
simulation at the top level, 28.7 s at the scan level and 29.1 s at the lane level, on a machine
shared with place-and-route jobs. In the top's run ``blocks`` took 6.0 s of CPU time, ``automata``
5.3 s, ``corrupt`` 4.6 s, ``reset_min`` 3.0 s, ``workload`` 2.8 s (of which the table load is about
a third) and each other run 0.5 to 1.8 s. An earlier run of the same check under a heavier load gave
44 s, over the limit, so the margin depends on the load.

The last column names the findings of the first design review (R) and the cases of the second (C,
listed below) that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 12 30 38 10

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - the rule tables of all four automata; four text bodies of about 17 KB (HTML raw, JSON zlib,
       headers gzip, mixed zlib) from the paced source; then the same bodies from the in_ready-only
       source, beat by beat in turn; credits returned at once
     - bytes, flags against the bench automata and ``expect.hex`` (every body on its own lane, 26
       flagged bytes) and terminal beats; ``FIGURE bytes_per_cycle`` of the paced pass with its
       window, warm-up and header cost, and the rate of the in_ready-only pass as a note; east
       credits never short; one block per body and ``BLOCK_COUNT`` and ``HEADER_CYCLES`` equal to
       the model's after the paced pass; ``CREDIT_WAIT`` zero on every lane; end registers
     - R1, R2, R3, R12, C1
   * - ``blocks``
     - 33 bodies: zlib levels 1, 6 and 9 in all formats, gzip optional fields, gzip bodies of two and
       three members, gzip bodies with empty members after a member of odd length (1, 0 and 2 bytes,
       1, 0, 0 and 2, and 101, 0 and 7), fixed, stored and dynamic blocks, the deepest legal code sets, distance-1,
       258-byte and 32768-distance copies, multi-block bodies, incomplete sets that zlib accepts;
       in_ready-only source; then copies of ``gzip-optional-fields`` and ``zlib-window-1k`` sent
       alone with late beats: the source pauses for 200 cycles before the beats that start at the
       gzip XLEN and FHCRC fields and before an empty last beat
     - every byte and terminal beat, lane counters; ``IN_BYTES`` and ``OUT_BYTES`` after each gzip
       body of several members sent alone; then the deepest code set cut at eight points, each
       ending in code 8 after a prefix of its bytes; a late body that does not end before its empty
       last beat, and its counts after it
     - R1, R8, R11, C2, C5
   * - ``corrupt``
     - 93 bodies with every error code, bad trailers, gzip members followed by garbage, zeros or a
       cut header, members of 1 and 0 bytes followed by garbage (code 6) or a cut header (code 8), a good member after a bad trailer, the empty and one-byte bodies, ``in_format``
       3, long bad bodies beside good ones, one beat of an unknown tag, and last, one body at a
       time on lane 0, eleven literal-only blocks whose distance set is over-subscribed (Kraft sums
       of 2, 3, 4, 5 and 6, and two that are not whole numbers), each followed by a good body; every bad body again alone;
       then two fixed blocks made by the bench that end right after distance code 30 or 31; three
       one-beat dynamic bodies, each alone: one that ends after HLIT, short of HDIST and HCLEN, one
       that ends inside the code-length code, and a good block of five literals whose 30 distance
       code lengths are zero; in_ready-only source; last, four bodies that start under held credit
       (see Mutants)
     - error codes, a prefix or all of the bytes as the code requires, exactly one terminal beat
       per body, the west stream never waits 2,000 cycles, ``DROPPED``; ``IN_BYTES`` and
       ``OUT_BYTES`` against the model after every bad body sent alone and after each one-beat
       body; under held credit, five bodies open on lane 0 with the first not ended, ``CREDITS`` of
       channel 0 zero and lane 0 busy in ``STATUS``, then the last body's counts against the model
     - R6, R8, C2, C5
   * - ``automata``
     - the set offered at power-up before any table is loaded, then all four automata loaded and
       the lanes released; text dense in rule matches, odd lengths; held lanes with four bodies
       open (see C3); the set again on random tables over 16 states whose numbers use every state
       bit; last, the reload wait: body A fills lane 0, one more beat of A is taken against
       ``in_room[0]`` and waits at the head of the ingress buffer, body B's first beat is taken under
       ``in_open`` for lane 1, and 40 cycles later software sets ``HOLD`` 0x2, waits for
       ``STATUS[1]`` to fall and commits a changed row of automaton 1
     - nothing taken beyond the ingress buffer while every lane is held, ``in_ready`` low,
       ``in_open`` low, nothing at the east edge and ``STATUS`` zero during the table load; flags
       of every byte against the bench's automata and ``expect.hex``, ``MATCH_COUNT``; in the reload
       wait, ``STATUS[1]`` set until B's terminal beat has left and B's flags from the old table
     - R7, C3, C6
   * - ``backpressure``
     - random credits on three channels, channel 2 withheld for more than 2,000 cycles; paced
       source with random west gaps
     - no beat without credit, ``CREDITS`` of channel 2 at zero, lane 2 waiting on internal credit
       and busy, ``in_ready`` never low while lane 2 is full, every byte after the release
     - R3, R12, C1
   * - ``ahb``
     - register map with the core in reset and out of it; sizes, alignment, read-only and unmapped
       addresses, IDLE, BUSY and unselected transfers, stretched address phases, back-to-back
       transfers; commits refused and taken; ``irq`` after the set's first terminal beat on channel 0
       and after six empty bodies on lane 0 sent after random waits; ``LANE_CTRL``; ``DROPPED``;
       credit saturation
     - every answer and read value, ``irq`` two to three ``hclk`` cycles after ``IRQ_STATUS`` is set
       (see Interrupt latency), ERROR with nothing changed, reset values (``HOLD`` 0xF),
       staging words cleared and ``HOLD`` set by ``rst_n``, a refused commit to a busy automaton
       with no flag changed on the rest of the body and on a whole body after it, a commit after
       draining under ``HOLD`` that changes the flags of the lane's next body
     - R7, C6
   * - ``reset_core``
     - ``rst_n`` with all four channels in mid-body from the paced source, credits sent during
       reset, a core read in flight; the workload again; ``rst_n`` of minimum length in
       mid-traffic, then the in_ready-only source from the first cycle after it
     - ERROR for the read in flight, core transfers refused while the core is in reset and taken
       from the fifth ``hclk`` cycle after release, what ``rst_n`` clears and keeps, ``HOLD`` 0xF
       after each ``rst_n`` and a refused write to it, the replay as fast as before, a first beat
       that waits until the lanes are released
     - R5, C6
   * - ``reset_bus``
     - ``hresetn`` with a core read and a core write in flight, in mid-traffic from the paced
       source; ``hresetn`` in the middle of a table reload under ``HOLD``
     - a write and a read in the first ``hclk`` cycle after ``hresetn``, ``SCRATCH`` cleared,
       ``HOLD`` and ``IRQ_ENABLE`` kept, ``irq`` back, traffic undisturbed; ``HOLD`` still set after
       the interrupted reload, then the set on the automaton reloaded in full
     - R4, C6
   * - ``reset_min``
     - 33 resets at their minimum length from random traffic and random credits: ``rst_n`` alone in
       every ``clk`` cycle of a core transfer, ``hresetn`` alone in every ``hclk`` cycle of it, both
       together at three points; in_ready-only source; then six core reads whose address phases come
       zero to five ``hclk`` cycles after ``rst_n`` falls; then ``hresetn`` alone in each half
       ``clk`` cycle of a core write to ``STAGE1`` (twice), ``IRQ_ENABLE`` and ``HOLD``, with
       ``hclk`` drifting against ``clk``
     - the transfer in flight, core transfers across the release, ``SCRATCH`` in the first cycle
       after ``hresetn``, ``CREDITS``, ``STATUS`` and ``HOLD`` 0xF after ``rst_n``, ``HOLD`` kept by
       ``hresetn`` alone; ERROR for each of the six reads; after each interrupted write the target
       holds its old value or exactly the new one, and ``HOLD``, ``IRQ_ENABLE``, ``IRQ_STATUS`` and
       the four staging words keep theirs; a clean set afterwards
     - R4, R5, C4, C6
   * - ``credits``
     - ``small`` from the in_ready-only source while channels 0 to 3 return one credit every 2, 3, 5
       and 9 cycles; then the longest body on lane 0 with channel 0 withheld until its counter is
       empty, and six single credits 12 cycles apart
     - the east credit rule on every beat, the fewest cycles from a credit to the beat it paid for on
       each channel, ``CREDITS`` of channel 0 zero before the single credits and the latency of each,
       every byte, end registers
     -

The late bodies of ``blocks`` are checked less than the rest. The run requires only that neither
body ends before its empty last beat, and then checks its bytes and counts as for any body sent
alone. The bytes that the lane lets out while the last beat waits are printed and not judged (1,396
of 1,397 and 660 of 661 in the lane's sign-off run of route-c). The source waits a fixed 200 cycles
at each late beat, and a beat that it does not reach within 5,000 cycles is not reported, so the
run does not show that the parser actually waited at XLEN and FHCRC.

Throughput
----------

``FIGURE bytes_per_cycle`` is the bytes that leave the east edge per cycle over a window that
starts in the cycle after the last channel has sent its body's 1,024th byte and ends in the cycle
before the first channel sends its body's last byte. Both events are seen at the east edge, which
is the lane-side window of the plan shifted by the lane-to-east latency of 9 cycles. The bench
cannot see the lane outputs, so it takes that latency from the ``dse_top`` assertions, which stop
the run if any beat takes another. It also checks that no channel ran out of east credit, so no beat
waited in an egress FIFO, and that each lane read one block header, so the body's end is its block's
end. The run prints the window at both edges, the rate of each channel, the warm-up over each body's
first 1,024 bytes and the header cycles of each lane.

The run loads the rule tables of all four automata before it releases the lanes, so the scan
partition works on real tables and the flags of every byte are checked. The load takes 1,163 writes
and 23,260 cycles, which is 29 of the run's 63 us. Sign-off takes the power of the scan partition and
the top from this run, over the whole run unless a window is set, so the run also prints
``FIGURE traffic_from_ns`` and ``FIGURE traffic_to_ns`` around the paced pass (29,173 and 43,159 ns).
No power window is set in the sign-off configurations yet.

The table below comes from the top's bench check on this bench (the same as before the tables were
loaded). The header cycles of the paced pass equal the model's.

The figure comes from the paced source. The run then sends the same four bodies from the
in_ready-only source, which offers them beat by beat in turn, and prints that pass's rate as a note
beside the figure. The gzip body compresses 3.66 to 1 and the other three 2.5 to 2.7 to 1, so the
lane of the gzip body takes its input more slowly than the others.

.. list-table::
   :header-rows: 1

   * - Item
     - Paced source (figure)
     - in_ready-only source (note)
   * - window, east cycles
     - 2,093 to 9,840, 7,748 cycles
     - 2,135 to 10,054, 7,920 cycles
   * - bytes per cycle
     - 7.905
     - 5.967
   * - channels 0 to 3
     - 1.973, 1.996, 1.982, 1.954
     - 1.303, 1.405, 1.984, 1.275
   * - warm-up, bytes 1 to 1,024
     - 804, 698, 742 and 667 cycles
     - 846, 698, 742 and 667 cycles
   * - header cycles
     - 1,262, 1,264, 1,272 and 1,261
     - the same
   * - longest wait for ``in_ready``
     - none
     - 1,094 cycles

With the in_ready-only source the lane of the gzip body fills its buffers first, the shared ingress
buffer then waits for it, and the other three lanes run at its input rate. With the paced source
every lane stays close to its limit of 2 bytes per cycle, and the figure falls short of 8.0 by the
lanes' own decode rate.

Interrupt latency
-----------------

The register map gives ``irq`` two to three ``hclk`` cycles after the core sets an ``IRQ_STATUS``
bit and names the edge at which a terminal beat sets it. From ``dse_top`` the stages are:

- the east register of ``dse_egress_channel`` holds the terminal beat from edge ``E0``, and
  ``body_done`` is ``eg_valid & eg_last`` of that register;
- ``dse_core_regs`` registers ``body_done`` at ``E1`` and loads ``IRQ_STATUS`` and its ``irq_core``
  level, taken from the next state, at ``E2``;
- ``dse_ahb_slave`` takes ``irq_core`` through the two stages of ``dse_sync`` and a register in
  ``hclk``, so ``irq`` rises two ``hclk`` edges after the first ``hclk`` edge that follows ``E2``.

The first ``hclk`` edge comes up to one cycle after ``E2``, so ``irq`` rises more than two and at most
three ``hclk`` cycles after ``E2``. The bench takes ``E0`` from the sink, which sees the terminal beat
on the port, adds two ``clk`` periods and measures to the rising edge of ``irq`` itself rather than
to the master's sample point. The bound allows one picosecond on each side for rounding. In ``ahb`` it
was measured on seven terminal beats at 2.04 to 2.85 ``hclk`` cycles, and it fails when a copy of
``dse_ahb_slave.sv`` has one ``hclk`` stage more (3.76 cycles) or one less (1.76 cycles). The earlier
check measured from ``E0`` to the sample point and allowed 1 to 3.75 ``hclk`` cycles plus two
``clk`` periods, and the copy with one stage less passed it.

East credits
------------

The sinks check the rule that a credit returned in cycle ``t`` can be spent by a beat that is in the
east register from cycle ``t + 2`` on. Before the egress registered ``eg_credit`` (commit dafe7ec), the
beat could leave in cycle ``t + 1``, and four runs failed on the rule at every level, with these first
misses on that RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Late beats
     - First miss
   * - ``credits``
     - 1,072 on the four channels
     - cycle 1,287, channel 0: beat 27 since reset spends the credit of cycle 1,286; every single
       credit on an empty counter lets a beat out one cycle later
   * - ``backpressure``
     - 8,076
     - cycle 7,472, channel 3 (random credits at 30%)
   * - ``corrupt``
     - 100, channel 0
     - cycle 76,163, the body of 32 beats started under held credit
   * - ``reset_min``
     - 421
     - cycle 11,935, channel 0 (random credits)

With the registered credit all ten runs pass at every level, ``credits`` gives two cycles as the
fewest from a credit to its beat on every channel, and the figure stays 7.905.
The other six runs return credits at once whenever they do not withhold them, so the counter never
runs empty and the rule makes no difference there. The reset of the credit counter,
its saturation and the credits sent during ``rst_n`` are tested as before, in ``ahb`` and
``reset_core``.

Design-review findings
----------------------

For each finding we broke the property once in a scratch copy of the RTL or of the bench and ran the
covering run, on the RTL before the decoder half was pipelined. None of these edits is kept.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - ID
     - Covered by
     - Fault put in
     - Result
   * - R1
     - ``bytes_per_cycle`` against the goal of 8.0 (sign-off goals), per-channel rates in
       ``workload``
     - none needed: the lanes made 1.25 to 1.99 bytes per cycle at the time, 1.95 to 2.0 now with
       the paced source
     - the goal failed at 5.920; it now fails at 7.905
   * - R2
     - the window of ``workload`` and its printed bounds
     - bench window opened at the last lane's first byte
     - 5.865 instead of 5.922
   * - R3
     - ``CREDIT_WAIT`` zero in ``workload``
     - ``LANE_CREDITS`` 8
     - ``workload`` fails, lane 0 waited 4,921 cycles
   * - R4
     - ``reset_bus``, ``reset_min``: a write and a read in the first cycle after ``hresetn``
     - the slave's reset taken through two ``hclk`` stages
     - ``reset_bus`` fails, ``SCRATCH`` reads 0 after the write
   * - R5
     - ``reset_core``: credits sent during ``rst_n``, ``CREDITS`` afterwards, no beat lost, full rate
     - east credit counter outside the core reset
     - ``reset_core`` fails, ``CREDITS`` reads 0xFFFF
   * - R6
     - ``corrupt``: one terminal beat per body, west stream never waits 2,000 cycles
     - the lane's discard pops no words
     - ``corrupt`` fails, the west stream waits 2,000 cycles
   * - R7
     - ``ahb``: a commit in mid-body and one after draining
     - a commit accepted while the automaton is busy
     - ``ahb`` fails on the automaton's ``write_when_idle`` assertion
   * - R8
     - gzip, zlib and raw bodies in ``blocks``, bad wrappers and trailers in ``corrupt``
     - gzip FEXTRA not skipped
     - ``blocks`` fails, ``gzip-optional-fields`` ends with code 1
   * - R9
     - not covered by simulation (power and IR drop at sign-off)
     -
     -
   * - R10
     - not covered by simulation (cell counts)
     -
     -
   * - R11
     - ``deepest-codes`` in ``blocks``
     - no limit register for 15-bit literal/length codes
     - ``blocks`` fails, ``deepest-codes`` ends with code 4
   * - R12
     - stalls in ``backpressure`` and ``workload``; the four-state check after reset
     - the decoder's table macros idle (``ce`` low) while the token pipeline stalls
     - ``backpressure`` stops on a copy-engine assertion, ``workload`` ends a body with code 5

Verilator gives zeros where the fakeram model gives an unknown read, so R12 shows in the two-state
runs only where the zeros change the output. The lane-to-east latency checks of ``dse_top`` stop
``workload`` at its first lane beat when a second link register is put in front of the scan
partition.

Second-review cases
-------------------

The interface specification was extended for six cases of a second review of the plan: pacing by
lane (C1), gzip bodies of several members (C2), held lanes that could stall the west stream (C3),
a bridge write under ``hresetn`` alone (C4), byte counts taken per decoder step (C5) and lanes held
from reset (C6). As for the first review, we broke each property once in a scratch copy of the RTL
with the pacing outputs and ran the covering runs. Some of these copies also trip the RTL's own
assertions, which end a run at the first one, so we ran them again with Verilator's error limit
raised to see the bench's own checks. The second C1 fault and the first C6 fault were put in one
copy together. None of these edits is kept.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Case
     - Covered by
     - Fault put in
     - Result
   * - C1
     - ``FIGURE bytes_per_cycle`` of the paced source and the in_ready-only rate beside it; a paced
       beat is taken in its cycle; ``in_ready`` never low while the paced source runs
       (``workload``, ``automata``, ``backpressure``, ``reset_core``, ``reset_bus``); ``in_room``
       and ``in_open`` low in reset
     - ``in_room`` high whenever the skid entry is free, whatever the lane's buffers hold, and not
       gated by the reset synchronizer
     - ``workload``, ``automata``, ``backpressure`` and ``reset_bus`` fail with ``in_ready`` low in
       a paced run; ``reset_min`` fails with ``in_room`` 1111 in the first cycle of ``rst_n`` low
   * - C1
     - the same
     - ``in_room`` taken from the lane's buffer alone, without the head beat and the skid entry
     - ``workload`` and ``reset_core`` fail: a beat of tag 20 offered with ``in_room[0]`` high and
       ``in_ready`` low
   * - C2
     - the member cases of ``blocks``, ``corrupt`` and ``small``
     - the lane RTL before the member change
     - ``blocks`` ends ``gzip-two-members`` with code 9 after 775 of 1,422 bytes; ``corrupt`` ends
       ``gzip-bad-isize-then-garbage`` with code 9 instead of 7
   * - C3
     - ``automata``: four bodies open, all four lanes held, the first body ends and a fifth is
       next; then lanes 0 to 2 held and the fifth waiting for lane 3
     - ``in_open`` and ``in_lane`` computed without ``HOLD``
     - ``automata`` fails: ``in_open`` high with ``in_lane`` 0 while lane 0 is held, the fifth body
       opens with every lane held and on lane 0 after lane 2 alone was released; at power-up a
       first beat of the in_ready-only source opens on held lane 0 (``STATUS`` reads 0x11)
   * - C4
     - ``reset_min``: ``hresetn`` in each half ``clk`` cycle of a core write
     - the bridge's write data cleared by ``hresetn`` and the core half's reset taken one ``clk``
       cycle later
     - ``reset_min`` fails in 2 of 128 cases: ``STAGE1`` reads 0 after ``hresetn`` 6 half cycles
       into a write of 0xB4A59687 over 0x4B5A6978, and ``HOLD`` reads 0 after a write of 9 over 6
   * - C5
     - ``IN_BYTES`` and ``OUT_BYTES`` against the model after single bodies in ``blocks`` and
       ``corrupt`` and at the end of every set
     - ``IN_BYTES`` one short after a body with code 7
     - ``corrupt`` fails on all five bodies with a bad trailer, first ``IN_BYTES`` 922 against the
       model's 923
   * - C6
     - ``HOLD`` 0xF after every ``rst_n`` in every run; the set offered at power-up in
       ``automata``; ``HOLD`` kept by ``hresetn`` in ``reset_bus`` and ``reset_min``
     - ``HOLD`` reset to 0
     - every run fails on ``HOLD`` after ``rst_n``; ``automata`` takes 34 beats and sends bytes to
       the east edge before any lane is released
   * - C6
     - the same
     - ``HOLD`` also set by ``hresetn``
     - ``reset_bus`` and ``reset_min`` fail: ``HOLD`` reads 0xF after ``hresetn`` alone

The same C4 fault showed in no case while the sweep ran in ``reset_bus``, whose ``hclk`` edges
stay on the falling edges of ``clk``. There the write data is cleared only after the core half has
taken it or been reset, so the sweep now runs in ``reset_min``, where ``hclk`` drifts.

For C3 the in_ready-only source offers the fifth body's first beat right after the first body's
last beat. On the RTL with the pacing outputs the west stream then took no beat for 2,000 cycles
with ``HOLD`` at 0xF (3 of 64 beats sent) and finished 2,424 cycles after the lanes were released.
The run prints this as a note, since the specification allows the stall for such a source.

Four-state check
----------------

``tests/xprop/run.sh`` simulates ``dse_top`` under Icarus Verilog 13 with the fakeram models and the
kit's clock-gate cell. Every flop and memory starts unknown. The scan tables are set to zero before
the start, in place of the load that software does after power-up. Both resets are applied, the
bench makes a few register accesses, including a commit, and sends four bodies of ``blocks`` that
produce bytes at once (fixed raw, fixed zlib, stored zlib, stored gzip), one per lane, with credits
returned at once. From the eighth cycle of ``rst_n`` low on it checks that ``in_ready``,
``eg_valid``, ``eg_last``, the valid and ready signals of every lane, the link into the scan
partition, its output, the credit returns and the window requests and answers are never unknown,
that the fields of every east beat and lane output beat are known while valid and zero while not,
and that ``hreadyout``, ``hresp`` and ``irq`` are known from the second ``hclk`` cycle of
``hresetn`` low. It also checks the bytes of the four bodies and the register values. The script
exits non-zero on any miss or when Icarus cannot build the design.

The script passes on the RTL of commit 3617695 and in every CI run since: 1,196 cycles, 4,841
bytes, about 10 s. It also checks that ``in_room`` and ``in_open`` are never unknown after reset, and
``in_lane`` while ``in_open`` is high. With the reset of the east credit counter taken out of a copy
of ``dse_egress_channel.sv`` it fails, first on a ``CREDITS`` read of ``0000xxxx``; with the lane
register of the dispatcher left unassigned in a copy of ``dse_dispatch.sv`` it fails on ``in_lane is
xx while in_open is high``. Icarus needed a cast on each ``?:`` of enum values that is assigned to a
state, and the table builder's sort buffer written through part-selects of one vector.

Reset crossings
---------------

``tests/reset/check_resets.py`` (``make reset-check``, and in CI) reads the top's RTL with Yosys,
flattened through both partitions, and takes the output of every reset synchronizer as a reset that
asserts asynchronously. A flop or latch whose D, enable or synchronous reset depends on such an
output together with other logic is flagged, because each of its bits would take an assertion near
a clock edge on its own. A register that takes the output alone is a retiming stage and passes. The
allowances in ``tests/reset/allowed.txt`` cover the dispatcher's take, which ``in_ready`` gates with
``core_sync_n``. For each allowed flop the script shows that ``top_rst_n``, a registered copy of the
same reset, forces its next state. The two clock gates of the ingress queue are allowed by name,
since they have no reset, and the script checks only that the registers behind them have none.

On the RTL before the bridge reset register it fails with the 49 bits of the bridge's core half
flagged. On the present RTL it finds 3 synchronizer outputs, all 3 retimed, and 14 allowed sinks.
It also failed on copies with an allowance for the bridge flops, a dispatcher flag without reset, a
stale allowance, a synchronizer with a synchronous reset and a syntax error. Simulation cannot show
this fault, because an assertion never lands in a setup window at zero delay.

The lane output half's unit bench (``tests/unit/lane_back``, case ``members``) also has gzip bodies
of exact member sizes with empty members after an odd member end, one of them with a bad empty
trailer (code 7) and one followed by an error (code 6). On the copy engine before the empty-member
check every ``members`` run stopped at the watchdog (2,424 of 4,656 beats).

Coverage
--------

The sign-off coverage check runs the bench's runs on the RTL and counts lines and branches (both arms
of every ``if`` and ``?:``, every case item), with the instances of a module counted once. The bar
is 90% of each. CI runs it at every level. The CI run of commit 77d5763 gave the figures below, on
the nine runs of that bench, and ``signoff run signoff/LEVEL.toml --only coverage -j 2`` on the same
RTL and bench gave them again. Coverage was not run again with the ``credits`` run and the loaded
tables of ``workload``.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Left out
   * - ``dse_scan``
     - 100% (126 of 126)
     - 100% (55 of 55)
     - none
   * - ``dse_lane``
     - 99.900% (2,006 of 2,008)
     - 99.669% (902 of 905)
     - none
   * - ``dse_top``
     - 99.922% (2,576 of 2,578)
     - 99.742% (1,158 of 1,161)
     - one branch in ``dse_dispatch``

The top's one exclusion is the else arm of ``if (checks_armed)`` in ``dse_dispatch``, which belongs
to the dispatcher's assertion bookkeeping. That arm is taken only while the dispatcher's copy of
``rst_n`` is high before it has ever been low. The power-up state of the reset tree decides this,
and no input can force it.

The lane and top levels leave the same points unreached, all in ``dse_block_parser`` and none of
them excluded. They are two lines and three branches in three places:

- Line 433 (with line 434), the default arm of the state case, serves only the eight unused codes
  of the 5-bit state, because all 24 named states have their own arms and reset and every
  transition load a named state.
- Line 267, the else arm of ``if (!stall)`` in the gzip FNAME and FCOMMENT states, needs the token
  register held by a full token FIFO while a file name or comment is read, and no run starts a gzip
  body with those fields that way (the bodies that ``corrupt`` starts under held credit are raw and
  zlib).
- Line 393, the else arm of ``if (!stall)`` in ``P_MEMBER``, needs the token register held in the
  cycle after a gzip trailer's size field is taken while the next member's first byte is present,
  and no run fills the token FIFO at the end of a member.

Mutants
-------

The sign-off mutant check runs in CI at every level and in every full sign-off run. The figures
below are those of the bench before the east credit rule changed, except at the top. The mutant and
coverage checks of CI ran on this bench and RTL (clean clone of d2df468, before the last change to the
``ahb`` run); the gate simulation
was not run on the present bench.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 10 54

   * - Level
     - All
     - Control
     - Bar
     - Run
   * - ``dse_scan``
     - 30 of 30
     - 20 of 20
     - 26 / 14
     - sign-off run of route-b
   * - ``dse_lane``
     - 29 of 30
     - 19 of 20
     - 26 / 14
     - ``signoff run signoff/dse_lane.toml --only mutants`` on the RTL and bench of 7da44f3, which
       77d5763 keeps unchanged, and the sign-off run of route-c
   * - ``dse_top``
     - 28 of 30
     - 18 of 20
     - 26 / 14
     - CI run of dd92f20, before the newest cases of ``corrupt``, ``blocks`` and ``reset_min``

The top's mutants were not run again after those cases were added. At the lane, mutant 94 is now
caught by ``corrupt``, and the survivors are 24 and 109, the same place and change as in "Survivors
on the pipelined decoder". The reasoning there, which judges both unobservable at the ports, and its
trace comparison were made before the newest cases and were not run again. The mutant reports of
the later runs list both survivors but hold no reasoning, and the check proved neither of them
equivalent.

Verilator reads the part-select with a negative base that Yosys writes for a variable part-select
write as zero. The table builder once placed the current symbol's entry with
``sort_word_data[16*sort_position[1:0] +: 16]``, so every run with no mutant on failed at the lane
and top levels. That write is now a loop of constant part-selects.

An earlier round ran on the previous decoder half in a scratch copy with that write recoded, first
with the bench before the random tables, the crafted fixed blocks and the check of the staging words
after ``rst_n``, then with the final bench on the same draw. Those three additions answer its
survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - First bench, all / control
     - Final bench, all / control
   * - ``dse_scan``
     - 26 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
   * - ``dse_lane``
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - ``dse_top``
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20

The second round's control draw at the top holds one mutant that the first set aside and redrew.

- Scan partition: a stuck next-state bit and an inverted next-state select moved every state and
  the table writes together, and two flag bits were never set by the rule tables. The set now runs a
  second time on random tables over 16 states whose numbers use every bit. A staging word that kept
  its value through ``rst_n`` is answered by reading the staging words after a core reset in ``ahb``.
- Lane: a fixed-block distance code 30 or 31 that took two extra bits showed only at the end of a
  stream, as code 8 instead of 4. The bench now adds two fixed blocks that end right after such a
  code.

All but two of the survivors of both rounds change nothing at the ports, as far as we can see from
the RTL, and no test is written for them:

- ``dse_table_builder``: the reset of ``pick_distance``, which is read only with ``pick_valid``;
  ``first_early`` held high outside the table states, whose early stages are cleared when the
  distance table starts; ``high_write`` outside ``TB_FIRST``, where ``stage_valid`` is low.
- ``dse_token_stage``: a bit of ``tok_aux`` on tokens other than END, which the output unit reads
  only for END.
- ``dse_rob``: the reset load of one byte of a line, which is never sent before it is written.
- ``dse_fixed_decoder``: the second-code slice after a 7-bit first code. A 7-bit fixed code is never a
  literal, so that slice is not used.
- ``dse_block_parser``: clearing ``check`` and ``end_aux`` at a body start. A raw body's END carries
  them but the output unit does not compare them, and other formats overwrite them from the trailer.
- ``dse_code_lengths``: bit 2 of the first code of length 2, which no code of that length uses;
  ``busy`` low in ``CL_ASSIGN``, where the length store is not written; the error code chosen with
  ``head_go`` when the header holds no error.

The two others, at the top level, concerned a decoder step that reads past the body's end. The
first of them came back in the round below, where the RTL shows that it changes nothing.

Survivors on the pipelined decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round on the pipelined decoder half passed both bars at every level and left eight survivors,
four at each of the top and lane levels. We answered them in two ways:

- Each change was put into a scratch copy of the lane decoder, and the whole token and byte-count
  trace of its unit testbench was compared with that of the clean RTL, on seeds 1 to 3 with the
  five timings each (15 runs).
- The mutated netlists of the sign-off check were built again with the new bench, and the
  ``corrupt`` and ``blocks`` runs were repeated with each survivor on.

The new test is the exact byte counts after errors. The model now takes the lane decoder's steps
(test case notes, Model decisions), and its counts equal the unit testbench's at the end of all
741 of its bodies of seeds 1 to 3 outside ``in_format`` 3, and of every body of ``corrupt`` and
``small``. The bench compares them
exactly wherever the model gives them, and ``corrupt`` sends each of its 63 bad bodies alone.

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 24

   * - Mutant
     - Change
     - Answer
     - Result
   * - lane 98
     - a length code's bits counted before its distance (``second_defer``)
     - exact ``IN_BYTES`` after single bad bodies in ``corrupt``
     - caught: ``corrupt`` fails on seven bodies with code 4 or 5, first ``IN_BYTES`` 26 against
       the model's 25 (``dist-empty-used``)
   * - lane 94
     - ``first_void`` loaded while the pipeline is stalled
     - bodies that start behind a full token FIFO under held credit, in ``corrupt``
     - caught: ``corrupt`` fails on ``hlit-287``, ``IN_BYTES`` 3 against the model's 1; see below
   * - top 105
     - ``count_stop`` never set
     - none, changes nothing
     - traces equal
   * - top 7
     - ``busy`` of the code-length decoder low in ``CL_ASSIGN``
     - none, changes nothing
     - traces equal
   * - top 11
     - the truncation flag left out of ``long_distance_ok``
     - none, changes nothing
     - traces equal
   * - top 103
     - ``high_write`` outside ``TB_FIRST``
     - none, changes nothing
     - traces equal
   * - lane 24
     - ``pick_distance`` kept through ``abort``
     - none, changes nothing
     - traces equal
   * - lane 109
     - ``first_early`` high in every state
     - none, changes nothing
     - traces equal

All seven that change nothing also pass ``corrupt`` and ``blocks`` of the new bench.

The reasons, read from the RTL:

- 105: ``count_stop`` covers the cycles between a failing step that carries no token (the bits of
  a refused header field or code-length symbol) and the ERROR token, which sets ``drop``. No unit
  consumes bits in those cycles, because the parser is in its error state and the code-length
  decoder stops on its late flags or on ``decoded`` past the total.
- 7: in ``CL_ASSIGN`` the length store is not written and the table builder is idle, so only the
  read address of the low table macro changes, and nothing reads that macro in this state.
- 11: ``truncated`` is high only in the cycle after a step that reads past the body, and then the
  state goes to ``D_IDLE``. ``D_LONG_DIST`` is entered only from ``D_DIST_FIND``, which takes no
  step, and is left by its own step, so ``truncated`` is never high in ``D_LONG_DIST``.
- 24, 103 and 109: ``abort`` is a distance error one cycle after its ERROR token, and the token
  pipeline has moved past any distance before a code-length header is read, so no abort reaches a
  table build. The sort clock opens only with ``limits_load`` or ``pick_valid``, which follows the
  load of ``pick_distance`` by one cycle. ``stage_valid`` is set only in ``TB_FIRST`` and is low when
  the builder leaves it, and the early stages are cleared in ``TB_DIST_START``. Even a stray write
  to the high macro would be rewritten by the ``TB_FIRST`` pass before any lookup.

Mutant 94 changes ``IN_BYTES``. The unit testbench shows it in 6 of the 15 runs, all with
``tok_ready`` low on 40 or 60 percent of the cycles: a refused HLIT in a raw body counts 3 bytes
instead of 1, a cut stored block 4 bytes less. The failing step must be taken in the cycle before
the token register is held, which here means that the lane's token FIFO is full when the body's
BEGIN reaches the token register. Slow east credit alone (one credit in ten cycles behind a good
body) left the FIFO with room at every BEGIN and did not catch it.

The test at the end of ``corrupt`` holds lanes 1 to 3 and returns no credit on channel 0, so every
body opens on lane 0:

- A body of 32 east beats goes first. The lane's 13 internal credits and the channel's 8 let out
  only part of it, so its terminal beat stays in the lane and keeps one of the lane's two body
  records.
- An empty body takes the other record, and two more empty bodies fill the token FIFO behind the
  BEGIN that waits for a record.
- The last body starts behind them, so that the lane decoder holds after its first two steps.

While the credit is withheld the bench checks that all five bodies have opened, that the first has
not ended, that ``CREDITS`` of channel 0 reads zero and that ``STATUS`` shows lane 0 busy. It then
returns credit at once, checks every byte as usual and compares the last body's ``IN_BYTES`` and
``OUT_BYTES`` with the model. The last body is ``r6-reserved-type``, ``hlit-287`` and ``hdist-31``
in turn, whose failing steps are the first, second and third after the start, and then an empty
stored zlib body. In the lane's sign-off run of route-c each group drained 74 to 77 cycles after
the release. With mutant 94 on, ``corrupt`` fails on ``hlit-287`` with ``IN_BYTES`` 3 against the
model's 1.

The test depends on sizes inside the lane that the bench cannot see: the two body records, the 13
internal credits, the 8 east credits and the depth of the token FIFO. If one of them changes, the
last body may no longer start behind a full FIFO, and ``corrupt`` would still pass without testing
the case. None of the checks made while the credit is held shows that the FIFO is full.

Equivalent survivors at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's full sign-off run of top-g drew 51 mutants (31 in the full draw and 20 in the control
draw), and 4 survived. They are the same changes as top 7, 11, 103 and 105 in the table above. We
proved with SymbiYosys the facts that keep each of them from the ports. The proofs are in
``tests/formal``, and ``tests/formal/run.sh`` runs them outside CI and sign-off, into the folder
given by ``FORMAL_OUT`` (``build/formal`` by default). It needs Yosys with ``read_slang`` built in,
``sby``, ``yosys-smtbmc`` and Yices. The RTL is frozen, so the redundant logic stays.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Survivor
     - Why no port sees it
     - Proof
   * - 7, ``dse_code_lengths.sv:346``: bit 2 of ``state`` stuck at 0 in ``state != CL_IDLE``, so
       ``busy`` is low in ``CL_ASSIGN``
     - In ``CL_ASSIGN`` the length store is not written, and the table builder and the decoder are
       idle in that cycle and the next. Only the read address of the low first-level macro changes,
       and no unit uses that read.
     - ``lane_front.sby`` (task ``prove``), first two assertions of ``lane_front_props.sv``
   * - 11, ``dse_symbol_decoder.sv:69``: ``!truncated`` stuck at 1 in ``long_distance_ok``
     - ``truncated`` is never high in ``D_LONG_DIST``, the only state that reads
       ``long_distance_ok``.
     - ``decoder_truncated.sby``, and ``decoder_miter.sby`` (task ``mutant``), which keeps every
       output of the decoder equal to its mutant's
   * - 103, ``dse_table_builder.sv:599`` (line 597 in top-g's RTL): the case match of ``TB_FIRST``
       stuck at 1 in ``high_write``
     - Yosys builds ``high_write`` from the ``TB_FIRST`` compare alone, so the mutant drives
       ``stage_valid && stage_index[8]`` in every state. ``stage_valid`` is high only in
       ``TB_FIRST``.
     - ``lane_front.sby`` (task ``prove``), third assertion, which allows ``TB_DIST``,
       ``TB_DIST_FILL`` and ``TB_FIRST``, and ``builder_stage.sby``, which rules out the first two
   * - 105, ``dse_token_stage.sv:228``: ``count_take`` inverted in the condition that sets
       ``count_stop``
     - ``count_stop`` is never set, and it acts only through ``count_take``. Without a stall, a
       ``drop`` or a ``count_fail``, and with bits taken on an entry other than BEGIN, the clean
       ``count_stop`` is never high.
     - ``lane_front.sby`` (task ``prove``), fourth assertion

The decoder proofs and ``builder_stage.sby`` hold from any start state after its first cycle. The
lane front proofs start from a free state and check every cycle after the first cycle of ``rst_n``
low. The proofs have controls that must fail or be reached:

- The decoder miter with ``!truncated`` also taken out of ``step_ok`` fails at step 2.
- A cover on ``dse_lane_front`` reaches ``count_stop`` with ``drop`` low at step 7 and
  ``CL_ASSIGN`` at step 15.
- The ``count_stop`` assertion without its ``count_fail`` and input-byte terms fails, at step 8 on
  commit 8014a14 and at step 7 in all-f (the PDR engine's counterexample need not be the shortest).

The script makes the mutated decoders and the rewritten lane blocks from the repository's RTL in
its work folder. Each edit names its line and the text on it, and the run fails if the RTL no longer
matches. CI runs the derivations alone (``make ci-formal-sources``, with ``FORMAL_SOURCES_ONLY=1``),
and again on a copy of the RTL with a line added to the table builder, where they must fail. A proof passes only on the verdict in its status file, so an error or a timeout fails the
run. The proofs run one at a time on one thread each. The lane front proof took 677 s on an idle
machine and 1,039 s in ``make formal`` beside other runs, and the other six take under a minute
together. ``make formal`` passed all seven on commit 8014a14, and on commit 9e6876a from an empty
build folder beside a layout run (all-f), where the lane front proof took 1,037 s.

The proofs have these limits:

- The read data of the three macros of the lane front are free inputs. The assertions therefore
  hold for any table contents, but the cover and the control may use contents that the builder
  never writes.
- The gated clocks of the input FIFO, the code-length decoder and the table builder are rewritten
  as clock enables. This matches the gates only with ``scan_en`` low, so the proof holds for
  ``scan_en`` 0 alone.
- The decoder miter starts both copies with every flop at zero, and ``rst_n`` is free after that.
  The invariant of ``decoder_truncated.sby`` has no such limit.
- For 7, 103 and 105 the proofs give the invariants on the clean RTL. That these keep the mutant's
  ports unchanged is read from the RTL, as in the table, and no miter of the lane front was run.

Not tested
----------

- The decode rate of fixed blocks on its own: the ``blocks`` bodies come with input gaps, so their
  rates are bounded by the input.
- The lane-to-east latency is taken from the RTL assertions, because the bench does not reach into
  the design.
- ``HEADER_CYCLES`` exactly, outside the paced pass of ``workload``. Elsewhere the model's figure is
  only a floor, and bodies that end in an error other than 7 or 9 have no figure.
- The interrupt's fall after a clear, and its latency for error bits and on channels 1 to 3.
- Whether the egress sends a beat as soon as the rule allows. The credit check is a bound, and the
  latency from a credit to its beat is only printed.
- The downstream model of the top unit test counts its buffer rather than the credit rule, so it
  passes with the credit spent in cycle ``t + 1`` and in ``t + 2``.
- ``rst_n`` while ``hresetn`` is already low for a long time, and resets shorter than the minimum.
- A random start state at the RTL level; the bench starts from the simulator's initial values.
- Scan shift (``scan_en`` high) and the scan chains.
- Power, IR drop and cell counts (R9, R10).
- How conservative ``in_room`` and ``in_open`` are. The bench checks what they promise and prints the
  cycles in which a body waited for ``in_open``, and the figure shows the rest.
- A ``HOLD`` write in the cycle in which ``in_open`` is shown, and two first beats in consecutive
  cycles, are met only as the traffic brings them, with no directed test.
- A workload body that compresses 4 to 1 or more. The most unequal pair in the ``workload`` set is
  3.66 against 2.53 to 1.
- ``hresetn`` during a write is swept over the phases that the drift of ``hclk`` gives in one run,
  and in the middle of a table reload at one point only.
- ``IN_BYTES`` after a failing step taken in the cycle before the token register is held, apart
  from the four bodies that ``corrupt`` starts under held credit. That test relies on the lane's
  present sizes (see Mutants).
- A full token FIFO while a gzip file name or comment is read, or as a gzip member ends (the two
  unreached branches under Coverage).
- How much of a body the lane lets out before the body's last beat arrives (see Runs).
- ``hresetn`` landing in the setup or hold window of a ``clk`` edge. Only the structural reset
  crossing check covers the bridge's reset, and it does not cover the clock gates it allows by name
  or an asynchronous reset made inside the design.
