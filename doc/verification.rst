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

- The source offers the west beats of a set as the set interleaves them, with the set's idle gaps,
  and can also send them body by body, add random gaps, flip every tag to replay a set, pause
  before a given beat or inject single crafted beats. It keeps its own model of the open bodies and
  of ``HOLD``, so it knows the lane that each body must open on.
- Four sinks model the downstream of the east channels. Each holds a buffer of ``EG_CREDITS`` beats
  and returns credits at once, at random or not at all. A sink checks every byte and its flags,
  ``eg_keep``, the tag, exactly one terminal beat per body with its error code, the order of bodies
  on its channel, zero fields while ``eg_valid`` is low, and that no beat leaves without credit.
  A bench model of each automaton gives the expected flags from the tables that the bench loaded.
- The AHB-Lite master posts transfers back to back and monitors the slave: the two-cycle ERROR,
  ``hrdata`` zero outside a read's data phase, at most 16 wait states, and ``irq`` low while
  ``hresetn`` is low.
- Port checks in every run: ``in_ready`` low in every cycle of ``rst_n`` low and in the first four
  ``clk`` edges after its release and high by the eighth, ``eg_valid`` low from the fifth cycle of a
  core reset, and a watchdog.

The RTL assertions run in every run. Those of ``dse_top`` check on every channel that each lane
beat reaches the egress exactly 7 cycles after the lane's output register and, with an empty FIFO
and a credit, the east register in cycle 9. The others guard the FIFOs, credits, the reorder
buffer and the automaton table writes.

Runs
----

All nine runs take about 17 s of Verilator time together.

.. list-table::
   :header-rows: 1
   :widths: 12 30 38 10

   * - Run
     - Drives
     - Checks
     - Findings
   * - ``workload``
     - four text bodies of about 17 KB (HTML raw, JSON zlib, headers gzip, mixed zlib), interleaved
       beat by beat; credits returned at once
     - bytes and terminal beats; ``FIGURE bytes_per_cycle`` with its window, warm-up and header
       cost; east credits never short; one block per body; ``CREDIT_WAIT`` zero on every lane; end
       registers
     - R1, R2, R3, R12
   * - ``blocks``
     - 27 bodies: zlib levels 1, 6 and 9 in all formats, gzip optional fields, fixed, stored and
       dynamic blocks, the deepest legal code sets, distance-1, 258-byte and 32768-distance copies,
       multi-block bodies, incomplete sets that zlib accepts
     - every byte and terminal beat, lane counters; then the deepest code set cut at eight points,
       each ending in code 8 after a prefix of its bytes
     - R1, R8, R11
   * - ``corrupt``
     - 63 bodies with every error code, bad trailers, the empty and one-byte bodies, ``in_format``
       3, long bad bodies beside good ones, one beat of an unknown tag; then two fixed blocks made by
       the bench that end right after distance code 30 or 31
     - error codes, a prefix or all of the bytes as the code requires, exactly one terminal beat
       per body, the west stream never waits 2,000 cycles, ``DROPPED``
     - R6, R8
   * - ``automata``
     - all four automata loaded through the scan window; text dense in rule matches, odd lengths;
       the set again on random tables over 16 states whose numbers use every state bit
     - flags of every byte against the bench's automata and ``expect.hex``, ``MATCH_COUNT``
     - R7
   * - ``backpressure``
     - random credits on three channels, channel 2 withheld for more than 2,000 cycles, random west gaps
     - no beat without credit, ``CREDITS`` of channel 2 at zero, lane 2 waiting on internal credit
       and busy, every byte after the release
     - R3, R12
   * - ``ahb``
     - register map with the core in reset and out of it; sizes, alignment, read-only and unmapped
       addresses, IDLE, BUSY and unselected transfers, stretched address phases, back-to-back
       transfers; commits refused and taken; ``irq``; ``LANE_CTRL``; ``DROPPED``; credit saturation
     - every answer and read value, ERROR with nothing changed, staging words cleared by
       ``rst_n``, a refused commit to a busy
       automaton with no flag changed on the rest of the body and on a whole body after it, a
       commit after draining under ``HOLD`` that changes the flags of the lane's next body
     - R7
   * - ``reset_core``
     - ``rst_n`` with all four channels in mid-body, credits sent during reset, a core read in
       flight; the workload again; ``rst_n`` of minimum length in mid-traffic
     - ERROR for the read in flight, core transfers refused while the core is in reset and taken
       from the fifth ``hclk`` cycle after release, what ``rst_n`` clears and keeps, the replay as
       fast as before, a west beat waiting from the first cycle after the minimum-length reset
     - R5
   * - ``reset_bus``
     - ``hresetn`` with a core read and a core write in flight, in mid-traffic
     - a write and a read in the first ``hclk`` cycle after ``hresetn``, ``SCRATCH`` cleared,
       ``IRQ_ENABLE`` kept, ``irq`` back, traffic undisturbed
     - R4
   * - ``reset_min``
     - 33 resets at their minimum length from random traffic and random credits: ``rst_n`` alone in
       every ``clk`` cycle of a core transfer, ``hresetn`` alone in every ``hclk`` cycle of it, both
       together at three points
     - the transfer in flight, core transfers across the release, ``SCRATCH`` in the first cycle
       after ``hresetn``, ``CREDITS`` and ``STATUS`` after ``rst_n``, a clean set afterwards
     - R4, R5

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

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - window
     - east cycles 2,177 to 10,054 (lane cycles 2,168 to 10,045), 7,878 cycles
   * - ``bytes_per_cycle``
     - 5.920 (channels 1.285, 1.392, 1.988, 1.255), against the goal of 8.0
   * - warm-up, bytes 1 to 1,024
     - 888, 743, 742 and 745 cycles (1.15 to 1.38 bytes per cycle)
   * - header cycles
     - 1,262, 1,264, 1,272 and 1,261

With the window of the failing case in the review (opened when the last lane sends its first byte)
the same run gave 5.865 against 5.922 on the decoder half before its pipelining, because the
warm-up falls inside it.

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
     - none needed: the lanes make 1.25 to 1.99 bytes per cycle
     - the goal fails at 5.920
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

Icarus 13 does not elaborate three lane files as written:

- ``dse_block_parser.sv``, ``dse_symbol_decoder.sv`` and ``dse_table_builder.sv`` assign a
  conditional expression of enum values to an enum variable
  (``state_next = final_block ? P_END_ALIGN : P_BLOCK``), which Icarus accepts only with a cast;
- ``dse_table_builder.sv`` selects an element of the packed array ``sort_buffer [15:1][2:0][8:0]``
  with variable indices in two dimensions.

The script therefore fails on the tree as it stands. With those lines rewritten in a scratch copy
(casts, and ``sort_buffer`` flattened to one vector) it passes on the committed RTL: 1,206 cycles,
4,841 bytes, about 6 s. With the reset of the east credit counter taken out of a copy of
``dse_egress_channel.sv`` it fails, first on a ``CREDITS`` read of ``0000xxxx`` and then on
``eg_valid`` and the lanes' credit returns as the traffic starts.

Mutants
-------

The sign-off mutant check was run at each level on the committed RTL, with the decoder half
pipelined, by ``signoff run signoff/LEVEL.toml --only mutants --out build/tb/mut_LEVEL -j 3``.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Bar
   * - ``dse_scan``
     - 30 of 30
     - 20 of 20
     - 26 / 14
   * - ``dse_lane``
     - 28 of 30
     - 18 of 20
     - 26 / 14
   * - ``dse_top``
     - 27 of 30
     - 17 of 20
     - 26 / 14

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

The two others, at the top level, are open. Both concern a decoder step that reads past the body's
end: the truncation flag of the symbol decoder held off a long distance step, and the decoder's
truncation bit of a step on its way to the token stage. The ``blocks`` run cuts the deepest code set
at eight points for them, and neither shows there, so a cut that ends inside a long distance code
or a step that reads past the end is still to be found.

Not tested
----------

- The decode rate of fixed blocks on its own: the ``blocks`` bodies come with input gaps, so their
  rates are bounded by the input.
- The lane-to-east latency is taken from the RTL assertions, because the bench does not reach into
  the design.
- ``HEADER_CYCLES`` against the block-header cost of the lane decoder notes; the bench only prints it
  and requires it to be above zero.
- A decoder step that reads past the body's end (the two open mutants).
- ``rst_n`` while ``hresetn`` is already low for a long time, and resets shorter than the minimum.
- A random start state at the RTL level; the bench starts from the simulator's initial values.
- Scan shift (``scan_en`` high) and the scan chains.
- Power, IR drop and cell counts (R9, R10).
