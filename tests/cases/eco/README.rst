Expansion guard cases
=====================

The vector sets under ``vectors/`` drive the ``guard`` run of the ECO testbench. Every file under
``vectors/`` is made by ``generate.py`` in this folder from the reference model in ``model/``, in the
formats of the project's own sets (see the README of ``tests/cases``). Both sets hold the same 19
bodies in five rounds. In a round every body opens before any closes, so body ``c`` of a round lands
on lane ``c``. The lane-window writes at the head of ``tables.hex`` set each lane's ``RATIO_LIMIT``,
and the automaton tables follow so that the model's flags can be checked.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``python3 -m tests.cases.eco.generate``
     - rewrites both sets under ``tests/cases/eco/vectors``
   * - ``python3 -m model.selfcheck --vectors tests/cases/eco/vectors``
     - checks both sets against the model and zlib

.. list-table::
   :header-rows: 1

   * - Set
     - ``RATIO_LIMIT`` of lanes 0 to 3
     - Bodies that trip
     - Output bytes
   * - ``guard_off``
     - 0, 0, 0, 0
     - none
     - 50,058
   * - ``guard``
     - 1, 3, 6, 8 (2, 8, 64 and 256 bytes per input byte)
     - 11 of 19
     - 34,967

The bodies:

- zlib compressions of runs of one byte in each format (``bomb-raw``, ``bomb-zlib``, ``bomb-gzip``),
  which trip at 64 and 256;
- text in zlib, gzip and raw form, which trips only at 2;
- three pairs built from text and runs copied at distance 1 in fixed blocks, raw at 2, zlib at 8 and
  gzip at 64. In ``equal-*`` the output reaches the limit times the input exactly at the last copy,
  and in ``past-*`` it passes it there by one byte. The generator finds them from the model's counts
  after each step;
- a dynamic block of literals in 1-bit codes, which trips at 2 on a lookup of literals and not on a
  match;
- gzip bodies of two members: a stored member and then a member that expands 50 times, which passes
  at 8 because the counts run on across members while the second member alone (``second-member-alone``)
  trips; and a short text member followed by a run, which trips at 64 in the second member;
- a raw body of four fixed blocks that trips at 64 in the first, so that the lane must read none of
  the other three block headers;
- a stored block and a fixed block of runs that stay under their lanes' limits.

zlib compresses the runs and the text, so a zlib other than 1.3.1 can give other bytes. The
generator then still requires every body to end with the code listed for it.

``bodies.txt`` lists each body with the model's code and its ``IN_BYTES`` and ``OUT_BYTES`` after the
body. The zlib note of a body that trips is ``differs``, since zlib has no limit, and the generator
checks instead that the model's bytes begin zlib's output and that the counts pass the limit.
