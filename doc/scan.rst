Scan partition
==============

The scan partition ``dse_scan`` holds four stride-2 automata, one per east channel, and the
registers of the scan window. Every beat of channel ``c`` passes automaton ``c`` in exactly six
register stages, without backpressure, and leaves with the match flags of its two bytes. The
automata share one register block (``dse_scan_regs``) that stages table words and commits them
into an idle automaton. The ports, the table lookup and the register map are given in the
interface specification (sections "Automata", "Scan window" and "dse_scan"). This note describes
how the partition implements them.

Each automaton (``dse_automaton``) owns five macros, all read in every cycle with ``ce`` tied high:

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Address in normal operation
   * - ``u_byte0_map``
     - ``fakeram7_64x28``
     - ``b0[7:2]`` from the input register
   * - ``u_byte1_map``
     - ``fakeram7_64x28``
     - ``b1[7:2]`` from the input register
   * - ``u_pair_map``
     - ``fakeram7_64x28``
     - ``{class0, class1[3:2]}``
   * - ``u_transition0``, ``u_transition1``
     - ``fakeram_256x128``
     - the next state, computed in the state loop

Keeping ``ce`` high avoids the unknown read data that a fakeram gives after an idle cycle, at the
cost of one read per macro and cycle (20 reads per cycle for the partition).

Pipeline
--------

A beat is at the ``in_*`` ports in cycle 0. The table gives what each register holds at the start
of a cycle and the logic that works on it during that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register stage
     - Work in the cycle
   * - 1
     - S1, input register (the whole beat)
     - ``b0[7:2]`` and ``b1[7:2]`` drive the byte-class map addresses
   * - 2
     - S2, byte-class words at the macro outputs, beat copy
     - field select by ``b0[1:0]`` and ``b1[1:0]``, class 15 when ``keep[1]`` is low, pair-class
       address ``{class0, class1[3:2]}`` to the macro
   * - 3
     - S3, pair-class word at the macro output, ``class1[1:0]``, beat copy
     - field select by ``class1[1:0]``, decode to a one-hot pair class, qualify with ``keep`` and
       ``last``
   * - 4
     - S4, two one-hot pair-class selects and a hold bit, beat copy, transition row at the macro
       outputs
     - state loop: 16-way AND-OR select of the entry, next-state merge, next state to the
       transition macros' address pins and the state register
   * - 5
     - S5, flags of both bytes, beat copy
     - match-count increment
   * - 6
     - S6, output register
     - the beat and its flags are at ``out_*``

The side-band fields (``data``, ``keep``, ``last``, ``error``, ``tag``) are copied from stage to
stage without logic, so the beat and its flags leave together.

State loop
~~~~~~~~~~

The state loop is one cycle. In cycle 4 the row at the current state is at the outputs of both
transition macros, because the state computed in cycle 3 was latched into their address registers.
The S4 register holds the pair class twice in one-hot form:

- ``s4_flag_select`` is the pair class for a data beat (``keep[0]`` high), else zero.
- ``s4_next_select`` is the pair class for a data beat without ``last``, else zero.
- ``s4_hold`` is high when the state must not change, that is in an idle cycle or on a beat with
  ``keep`` 00 and without ``last``.

The next state is the OR of the selected entry bits and, when ``s4_hold`` is high, the current
state. A beat with ``last`` has both a zero select and a low hold bit, so the next state is 0 with
no extra gate in the loop. The selects are built from registers, so the loop path is the macro's
clock-to-output time, one AND-OR tree of 16 inputs per bit, the merge OR and the address setup of
two macros. In an idle cycle the row at the current state is read again.

Table formats
-------------

Table words are written whole, as the macros require. Software prepares a word in ``STAGE0`` to
``STAGE3`` and commits it.

.. list-table::
   :header-rows: 1

   * - Target
     - Word
     - Address
     - Contents
   * - 0, byte-class map 0
     - ``STAGE0[27:0]``
     - ``b0[7:2]`` (0 to 63)
     - field ``f`` in bits ``[7f+6:7f]`` is the class of byte ``{address, f}`` in its low four bits
   * - 1, byte-class map 1
     - ``STAGE0[27:0]``
     - ``b1[7:2]`` (0 to 63)
     - as map 0, for the second byte of a pair
   * - 2, pair-class map
     - ``STAGE0[27:0]``
     - ``{class0, class1[3:2]}`` (0 to 63)
     - field ``class1[1:0]`` is the pair class in its low four bits
   * - 3, transition macro 0
     - ``STAGE0`` to ``STAGE3``
     - state (0 to 255)
     - entry ``e`` (0 to 7) in bits ``[16e+15:16e]``
   * - 4, transition macro 1
     - ``STAGE0`` to ``STAGE3``
     - state (0 to 255)
     - entry ``e`` (8 to 15) in bits ``[16(e-8)+15:16(e-8)]``

A transition entry holds the next state in ``[7:0]``, the flags of byte 0 in ``[11:8]`` and the
flags of byte 1 in ``[15:12]``. Field bits ``[7f+6:7f+4]`` of a map word and ``STAGE0[31:28]`` are
not used by the lookup. Software writes them as zero. Class 15 stands for an absent second byte,
so the pair-class map must give a meaning to the addresses with ``class1`` 15.

The outcome of each kind of beat:

.. list-table::
   :header-rows: 1

   * - Beat
     - Flags of byte 0
     - Flags of byte 1
     - Next state
   * - ``keep`` 11, no ``last``
     - entry ``[11:8]``
     - entry ``[15:12]``
     - entry ``[7:0]``
   * - ``keep`` 01, no ``last``
     - entry ``[11:8]``, with ``class1`` 15
     - zero
     - entry ``[7:0]``
   * - ``keep`` 00, no ``last``
     - zero
     - zero
     - unchanged
   * - any ``keep``, with ``last``
     - as above
     - as above
     - 0

Scan window
-----------

Requests on ``cfg_*`` are registered at the edge and decoded in the next cycle. ``sts_ack`` is
high exactly two cycles after ``cfg_req``, with ``sts_err`` and, for a read without error,
``sts_rdata``. A new request can be taken in every cycle, although the top sends one at a time.

.. list-table::
   :header-rows: 1

   * - Word
     - Offset
     - Name
     - Read
     - Write
   * - 0 to 3
     - 0x00 to 0x0C
     - ``STAGE0`` to ``STAGE3``
     - the staging word
     - loads the staging word, reset to zero
   * - 4
     - 0x10
     - ``COMMIT``
     - zero
     - commits, or answers ``sts_err`` when refused
   * - 5
     - 0x14
     - ``SCAN_STATUS``
     - ``[3:0]`` busy bits
     - ``sts_err``
   * - 6 to 9
     - 0x18 to 0x24
     - ``MATCH_COUNT0`` to ``MATCH_COUNT3``
     - 32-bit count, wraps, reset to zero
     - ``sts_err``
   * - 10 to 63
     - 0x28 to 0xFC
     - free
     - ``sts_err``
     - ``sts_err``

A match count goes up by one for every data beat of its automaton with any of its eight flags set.
It is counted when the flags are in S5, so a read sees a beat from the fifth cycle after the beat
was at the ports.

Commits and busy
----------------

A commit is decoded in the cycle after ``cfg_req`` (the decode cycle). When accepted, it writes in
that same cycle, with ``we`` high and the commit address switched onto the target macro's address
pins. It is refused, and nothing is written, when:

- the target is above 4,
- the address is 64 or more for a map (targets 0 to 2),
- the automaton is busy in the decode cycle.

An automaton is busy when a body is open on it or a beat is in any of its six stages. Counted at
the ports, a commit in cycle ``m`` is refused when a beat for that automaton arrived in any cycle
from ``m - 5`` to ``m``, or when a beat without ``last`` arrived before and its ``last`` has not.
A beat in the commit's own cycle is in S1 during the decode cycle, so it makes the automaton busy
and sees the old table. ``SCAN_STATUS`` reads the same busy bits, taken in the decode cycle.

The busy rule is what keeps a write from corrupting a lookup. With the write in cycle ``m + 1``:

- S1 is empty, so the byte-class maps are free for the write.
- S2 is empty, so the pair-class map is free.
- S3 and S4 are empty, so the transition row read in cycle ``m + 2`` (which returns the old word
  at the commit address) feeds no beat. The selected entry is zero during the write, so the commit
  address reaches the transition macros through the hold term of the loop and no mux follows the
  macro outputs.
- The state register keeps its value, and the row at the state is read again in cycle ``m + 3``.
- A beat in cycle ``m + 1`` reads the byte-class maps in cycle ``m + 2`` and the transition row
  in cycle ``m + 5``, so it sees the new table whatever the target.

An automaton that is not busy is always in state 0, because every body ends with ``last``.

Reset
-----

``rst_n`` from the top is synchronous. It clears the input flops (S1 valid and the request flag)
directly, so a beat or request in the first cycle after ``rst_n`` rises at the port is taken. The
rest of the partition is reset from registered copies of ``rst_n``, one per automaton and one for
the registers, and so leaves reset one cycle after the port. The valid bits of every stage, the
states, the open-body flags, the answer registers, the staging words and the match counts are
cleared. The tables keep their contents.

The data fields of the pipeline have no reset. They are zero whenever ``in_valid[c]`` is low,
which the lanes and the top guarantee (each link carries zero fields without a beat), so a
pipeline that has seen six idle cycles holds zeros. An assertion checks this at the ports.

Clock gating and scan
---------------------

Each staging word has its own ``dse_clock_gate``, enabled by a write to that word and during reset,
with ``scan_en`` as the test enable. The pipeline stages and counters load too often to gain from
gating. ``scan_out`` is tied low until the flow stitches the two chains.

Assertions
----------

The RTL asserts that a table write never meets a busy automaton, that at most one target is
written at a time, that ``keep`` is a prefix (never 10) on a beat, and that the fields of a channel
are zero while its ``in_valid`` is low. They are simple boolean properties, so Yosys and Verilator
both parse them.

Size and timing
---------------

Synthesis with the project's Yosys script at the SS corner gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - logic cells (buffers and ties aside)
     - 4,268
   * - flops
     - 1,267
   * - clock gates
     - 4
   * - ``fakeram_256x128`` / ``fakeram7_64x28``
     - 8 / 12
   * - standard-cell area
     - 640 um2
   * - macro area
     - 12,289 um2
   * - SLVT share
     - 4.9%

About 234 flops are in each automaton (six stages of about 29 bits, the two one-hot selects and
the state) and about 330 in the register block (request, staging, counters and answer). The partition is
far below the 22,000 cells first estimated for it and is bound by its macros. Scan, hold buffers
and the clock tree will add to the placed count.

A pre-layout OpenSTA run on the synthesized netlist (ideal clock, no wires, fakeram delays with
10% derate, 40 ps uncertainty) gives these paths. They are estimates, since the fakeram view is
typical only.

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival
     - Required
   * - state loop, transition ``rd_out`` to transition ``addr_in``
     - 524 ps
     - 1,160 ps
   * - commit decode to pair-class map ``addr_in``
     - 559 ps
     - 1,160 ps

The state loop is 240 ps of macro clock-to-output and five gate levels (AO222, AO21, two OR3 and
the AO21 that merges the hold term).
The main risk after placement is wire length between the two transition macros of an automaton
and its loop logic, which the floorplan places between them. The unbuffered reset copies (about
107 loads each) are the longest paths before repair and are left to the flow's buffering.

Verification
------------

The unit testbench in ``tests/unit/scan`` drives all four channels against a cycle model of the
automata and the scan window. It loads random tables through ``cfg_*``, checks every output beat
at exactly six cycles with its flags, and checks that nothing else leaves. It covers ``keep`` 11,
01 and 00, bodies that end on a data beat or a terminal beat, state 0 after ``last``, refused
commits (busy, a beat in the same cycle, bad target, bad address), a beat in the cycle after an
accepted commit for each target, register answers and their latency, the match counts, and a
reset in mid-traffic followed by a beat and a request in the first cycle after reset.
