Sign-off of every level in one make (all-a to all-g), the record runs (rec-a) and the release runs (rel-a, rel-b)
=================================================================================================================

``make signoff`` used to make its parts one after the other: the five level runs, the scan shift
simulation, flat timing twice, the four-state simulations, the formal proofs, the kept-instance
count and ``make measure``. Their run times in the last sign-off of each level add up to about six
hours at four cores a run (lane 24,111 s of checks, top 17,157 s, ECO lane 18,153 s, ECO top
13,336 s, scan partition 9,400 s). From commit 7c65340 the target first makes every database, view
and GDS in one make, so that no two parts make the same file, and then runs the parts side by side,
three at a time.

all-a
-----

``make signoff`` on a clean clone of 7c65340, with ``build`` linked to the build folder of route-i,
route-j, top-h and eco-e. Synthesis ran again, since the clone's sources are newer than the
netlists, and wrote the same netlists, so no stage ran again. The parts::

   signoff: signoff-dse_lane ended at 23:06 with status 0
   SIGNOFF PASS dse_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dse_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dse_scan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dse_top (not signed off): 22 passed; failed: power, ir, levels; open: clocks,
   electrical, goals, record; not applicable: lock, frozen, antenna, rebuilt, faults
   FORMAL PASS: 7 proofs
   dse_top: 26 chains passed, 0 failed
   XPROP PASS (top and ECO top)
   kept instances: 43312 of 43874 frozen instances keep master and place (98.72%, bar 97%)
   flat func SS: PASS (setup +1.4 ps)
   measure: 26 passed, 4 failed

The top's run started beside the lane's. A run empties its output folder first, and the top's
power, IR and levels checks read the partitions' sign-off reports for their macro power and
figures::

   power  error  run error macro.report: there is no file build/dse_lane/signoff/report.json

``make measure`` then found no drop items in the top's IR check and failed the four IR sums. The
ECO top's run, started beside the scan partition's, failed its power and IR checks the same way, and
the make was stopped during its flat timing with the ECO lane. Since commit aed86db each top run
waits for its partitions' runs. The partitions' verdicts and the own checks above stand; the
top's do not.

rel-a
-----

``signoff run --release`` on a clean clone of aed86db, on the same build folder, each level with
three cores, side by side with the top's run top-i:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Port skew (ps)
     - IR drop
   * - lane (route-i)
     - ``SIGNOFF PASS``, 28 passed, release bars applied
     - +1.4
     - +7.6
     - 52.8
     - 0.277%
   * - scan partition (route-j)
     - ``SIGNOFF PASS``, 28 passed, release bars applied
     - +74.0
     - +5.8
     - 17.9
     - 0.301%
   * - ECO lane (eco-e)
     - ``SIGNOFF PASS``, 29 passed, release bars applied
     - +1.5
     - +7.6
     - 53.8
     - 0.277%

The figures equal those of each level's recorded run, and the record check passes at each level.
The release runs came before all-b, on the same commit and the same partition databases, and all-b
then gave the same verdicts for these levels.

all-b
-----

``make signoff`` on the clean clone of aed86db, after top-i's repair stage and GDS were taken into
the build folder from the copy it was built in (the stamps of aed86db's flow match them, so
``make`` made no stage again; only synthesis ran, with the same netlists, and the ECO top's GDS,
whose input is the top's database). It ran from 01:32 to 03:22 and ended with ``signoff: 2 of 13
parts failed``, the top's and the ECO top's runs::

   SIGNOFF PASS dse_scan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dse_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dse_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   XPROP PASS (top and ECO top)
   kept instances: 43312 of 43874 frozen instances keep master and place (98.72%, bar 97%)
   dse_top: 26 chains passed, 0 failed
   SIGNOFF FAIL dse_top (not signed off): 25 passed; failed: clocks, electrical; open: goals,
   record; not applicable: lock, frozen, antenna, rebuilt, faults
   FORMAL PASS: 7 proofs
   measure: 30 passed, 0 failed
   flat func SS, func FF, shift SS, shift FF: PASS (frozen lane and ECO lane)
   SIGNOFF FAIL dse_top_eco (not signed off): 26 passed; failed: clocks, electrical; open: goals,
   record; not applicable: lock, antenna, rebuilt, faults

The clocks and electrical checks of the top and of the ECO top failed only on their pending rows::

   fail pending/*: nothing fails under the pending row dse_top:electrical: remove the row
   fail pending/*: nothing fails under the pending row dse_top:clocks: remove the row

Top-i's figures in this run, against top-h's:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-h
     - top-i
   * - Setup at SS (ps)
     - +10.6
     - +10.5
   * - Hold at FF (ps)
     - +9.3
     - +9.3
   * - Port skew at SS, TT, FF (ps), bar 62.5
     - 63.9, 56.0, 51.4
     - 52.7, 49.9, 47.9
   * - Worst slew at SS (ps), bar 320
     - 463.2 (2 pins over)
     - 291.7 (``output420/Y``)
   * - IR drop VDD, VSS
     - 0.618%, 0.551%
     - 0.618%, 0.551%
   * - DRC, LVS, routing
     - pass
     - pass

The two rows were removed in commit 5cbd228. Runs of the top and the ECO top with ``--record`` were
started there and stopped before their end, for time, so the record rows stay in the pending list.

rec-a
-----

The top's and the ECO top's figures written into ``runs/signoff.csv``, on a clean clone of 2346008
with ``build`` linked to all-b's build folder. Each ran ``signoff run --record --only`` with the
checks that give the recorded figures (size, bench, placement, routing, power, slack, exceptions,
constrained, sdc and record), side by side, in about nine minutes::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dse_top:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared

Both runs wrote 16 figures, equal to those of all-b. The rows and the removal of the two pending
rows were committed as edfd8d4. The full runs below then compare them.

all-c
-----

``make signoff`` on a clean clone of edfd8d4, on the build folder of all-b. Synthesis ran again
and wrote the same netlists, so no stage ran again. It ran from 04:04 to 06:01 and ended with
``signoff: 0 of 13 parts failed``::

   SIGNOFF PASS dse_scan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FORMAL PASS: 7 proofs
   SIGNOFF PASS dse_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   XPROP PASS (top and ECO top)
   SIGNOFF PASS dse_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   dse_top: 26 chains passed, 0 failed
   kept instances: 43312 of 43874 frozen instances keep master and place (98.72%, bar 97%)
   SIGNOFF OPEN dse_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen,
   antenna, rebuilt, faults
   measure: 30 passed, 0 failed
   SIGNOFF OPEN dse_top_eco (not signed off): 29 passed; open: goals; not applicable: lock,
   antenna, rebuilt, faults
   flat func SS, func FF, shift SS, shift FF: PASS (frozen lane and ECO lane)

The top and the ECO top are open on one item, the throughput goal::

   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_bytes_per_cycle: 7.905 (at least 8) [open: 7.905 against 8.0 ...]
   PASS  record       18 of 18 items passed, 0 s

Every figure equals all-b's: top setup +10.5 ps at SS, hold +9.3 ps at FF, power 252.06 mW (252.35
mW with the ECO lane), flat timing setup +1.4 ps (+1.5 ps with the ECO lane) and hold +7.6 ps, IR
sum per supply path 0.809% to 0.918%, kept instances 98.72%. The top's DRC took 4,031 s of its
68-minute run.

rel-b
-----

``signoff run --release`` on the clean clone of edfd8d4 after all-c, on the same build folder, each
level with three cores, side by side (lane 47 minutes). Each report has ``"release": true``::

   SIGNOFF PASS dse_scan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dse_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dse_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The figures are rel-a's: setup +1.4, +74.0 and +1.5 ps, hold at FF +7.6, +5.8 and +7.6 ps, for the
lane, the scan partition and the ECO lane. The top and the ECO top were not run with the release
bars, since their throughput goal is open and a release run allows nothing open.

all-d
-----

``make signoff`` on commit 830a382, on the build folder of route-k, eco-g and top-l (no stage ran
again), from 07:53 to 10:09, side by side with CI for its first 25 minutes::

   SIGNOFF PASS dse_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dse_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   kept instances: 41903 of 42406 frozen instances keep master and place (98.81%, bar 97%)
   SIGNOFF OPEN dse_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   measure: 30 passed, 0 failed
   SIGNOFF OPEN dse_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
   signoff: 0 of 14 parts failed

formal, scan-flush, xprop, eco-xprop, reset-check, flat-timing and flat-timing-eco ended with status
0. The top and the ECO top are open on the throughput goal alone, and their record check passes
(18 of 18 items at the top) against the figures that top-l's ``signoff run --record`` wrote.

all-e
-----

``make signoff`` on commit 43207ce in an empty build folder, started at 07:05 (eight threads per
level, three jobs at a time), the first run of the target with the ECO's stamps ordered after the
frozen lane and top. CI ran on a clean clone of the same commit beside it for its first 22 minutes
(``ci: 13 passed, 0 failed``).

- Scan partition: GDS and views by 08:00; setup +74.0 ps at SS and hold +8.0 ps at FF in the flow,
  as route-l.
- Lane: placement 07:05 to 07:14, clock tree to 07:22, global route to 07:44, detailed route 07:44
  to 10:35 (passes 18,346, 3,461, 2,694, 185, 68, 15, 15, 0), then -47.8 ps setup at SS and -3.7
  ps hold at FF on the extracted wires, as route-l; its post-route repair started at 10:35 and was
  still running, in its second round, at 13:13.
- ECO lane and top: waiting for the lane, as ordered (the ECO's cones stage for the lane's
  repair.odb, the top for the lane's views). Neither had started when the session ended.

The run ended with the session, so no part of the sign-off ran and no level's verdict comes from
it. Run again on this build folder, make remakes only the stages whose inputs' digests differ.

all-f
-----

``make signoff`` in an empty build folder on a new machine, started at 14:08 on commit ac1b1f4
(eight threads per level, three jobs at a time). The later commits 9e6876a and the documents after
it change ``tests/formal/run.sh``, a CI target and documents, none of the files that a stage's
stamp digests.

- Scan partition: GDS and views by 14:54, as route-l (6,731 cells, 1,135 hold buffers, setup
  +74.0 ps at SS and hold +8.0 ps at FF in the flow). ``signoff run signoff/dse_scan.toml -j 4``
  on these files, with an output folder of its own, beside the lane's route (1,895 s): ``SIGNOFF
  PASS dse_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, its record
  check passing on route-l's figures (setup 0.073983 ns, hold 0.005763 ns).
- Lane: placement 14:10 to 14:18, clock tree to 14:24, global route to 14:46, detailed route with
  fill and extraction 14:46 to 17:51 (passes 18,346, 3,461, 2,694, 185, 68, 15, 15, 0), then
  -47.8 ps setup at SS and -3.7 ps hold at FF on the extracted wires, as route-l and all-e; its
  post-route repair started at 17:51, and at 19:15 it was routing again the 176 nets of its first
  round, as route-l's first round did. The detailed route took 59 minutes in route-l's session and
  about three hours in all-e's and in this one, on the same flow and thread count.
- ECO lane and top: waiting for the lane's repair, as ordered.

The parts of ``make signoff`` that need no layout were run from an empty build folder of their own
beside it, on the tree of commit 9e6876a: ``make eco-source``, then ``make xprop`` (``XPROP
PASS``), ``make eco-xprop`` (``XPROP PASS``), ``make reset-check`` (``0 flagged: PASS``) and ``make
formal``. On ac1b1f4, ``make formal`` stopped before any proof, since its derivation of the table
builder's clock-gate rewrite named lines that the RTL no longer holds; on 9e6876a it gives
``FORMAL PASS: 7 proofs`` in 1,173 s, the lane front proof 1,037 s. CI on a clean clone of
commit 18ee8b1: ``ci: 14 passed, 0 failed`` in 24 minutes beside the lane's route.

all-g
-----

``make signoff`` on commit 9ce6ff9, in a clean clone of its own with ``build`` linked to an empty
folder, on a new machine (15 cores), started at 06:46 (eight threads per level, three jobs at a
time). The build folder of all-f was gone.

- Scan partition: floorplan to repair 06:47 to 07:29, GDS and views by 07:30; 6,731 cells (1,135
  hold buffers), setup +74.0 ps at SS and hold +8.0 ps at FF in the flow, as route-l.
- Lane: placement 06:48 to 06:57, clock tree to 07:02, global route to 07:22, detailed route with
  fill and extraction 07:23 to 09:51 (passes 18,346, 3,461, 2,694, 185, 68, 15, 15, 0), then -47.8
  ps setup at SS (-182.8 ps total) and -3.7 ps hold at FF on the extracted wires, as route-l, all-e
  and all-f. Its post-route repair started at 09:52 (102 slew pins, 176 nets routed again in the
  first round); its first round ended at 11:54 with setup +2.7 ps at SS and hold -9.3 ps at FF on
  the extracted wires and no slew or capacitance pin over, and at 12:20 its second round was routing
  again 82 nets, as route-l's second round did.
- ECO lane and top: waiting for the lane's repair, as ordered; neither had started.

The run ended with the session, before any sign-off part. Where all-e and all-f record a figure of
the same stage, all-g's is the same. The detailed route took 2 hours 28 minutes (59 minutes in route-l's session,
about three hours in all-e's and all-f's).

Beside it, ``signoff run signoff/dse_lane.toml -j 2 --only mutants`` on a clean clone of 9ce6ff9
(873 s): ``PASS mutants``, 2 of 2 items, survivors 24 (``dse_table_builder.sv:186``) and 109
(``dse_table_builder.sv:457``), as the verification notes say.
