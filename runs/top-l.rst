The top's closing steps made by make, with the split of long nets (top-l)
==========================================================================

top-l is the top of top-j with its closing steps (``flow/reroute.tcl``, the split of long nets in
``flow/split_long_nets.tcl`` and the flavour swaps in ``flow/vt_swap.tcl``) made again by ``make
gds-dse_top`` in one session, and signed off.

Stages
------

The top's post-route repair and its closing steps are now two make stages (commit c653a45): the
repair writes ``postroute.odb`` with its SPEF and keeps its marker report as ``postroute_drc.rpt``,
and the closing steps read them and write ``repair.odb``, each stage under a stamp of its own. The
repair's inputs (its scripts, the level's settings sections, the SDC, route-k's views and the route
stage's database and SPEF) are the same as in top-j, so top-j's repair output, kept in the build
folder (-4.1 ps at SS, +9.2 ps at FF, 780 markers), was installed as the ``postroute`` stage with
the stamp of those inputs, and make ran the closing steps alone.

The first start read the marker report that top-j's own full route had overwritten (0 markers),
went to the closing rounds without the full route, and was stopped in its first round. The closing
stage has since copied the repair's report from ``postroute_drc.rpt`` before it starts. The second
start (1 hour 25 minutes, 8 threads) routed every net again after the repair's 780 markers, and the
router's passes went 12,779, 2,691, 2,039, 116, 5, 2, 2, 0. The first closing round then split two
nets on their routed paths::

   closing repair round 1: hold 4.4 ps at FF, 3 slew and 0 capacitance violations
   split: credits[6]_reg/SE at 330.2 ps, 136.7 um routed from wire5896/Y; a BUFx12f_ASAP7_75t_L at 634.83 95.04 um
   split: wire4791/A at 710.6 ps, 298.4 um routed from wire5959/Y; a BUFx12f_ASAP7_75t_L at 631.97 12.91 um
   closing repair round 1: 40 nets routed again

and left six loads of ``wire5956/Y`` (300.5 to 301.1 ps, no routed path found from the driver) to
the round's closing fixes, which sized that driver up. The round's route of 40 nets went 1,338, 49,
30, 0 markers, in the session of the full route. The second round found nothing to mend::

   closing repair round 2: hold 8.4 ps at FF, 0 slew and 0 capacitance violations
   threshold voltage: 14 cells one flavour faster, 0 swaps undone for hold
   port skew: 0 clock buffers one flavour faster, worst 52.7 ps at SS
   drc violations 0
   cells 16949 (clock tree 1522, hold 591, other buffers 3080), taps 10269, fill 891800
   ss  setup  worst slack      -8.0 ps   total negative slack        -8.0 ps
   ff  hold   worst slack       8.5 ps   total negative slack         0.0 ps

The GDS merges route-k's partitions, and the top with the ECO lane takes eco-g's views and GDS
(``make build/dse_top_eco/final.gds``).

Sign-off
--------

``signoff run --record`` of the top and of the top with the ECO lane, five cores each, side by side
(58 minutes each, most of it DRC: 3,451 s at the top), with the two pending slew rows removed::

   PASS  electrical   13 of 13 items passed, 701 s
   PASS  slack        36 of 36 items passed, 703 s
   PASS  clocks       16 of 16 items passed, 957 s
   PASS  drc          3 of 3 items passed, 3451 s
   OPEN  goals        1 of 2 items passed, 0 s
   figures: ... power_mw=252.03 period_ns=1.25 setup_slack_ns=0.004667 hold_slack_ns=0.001367 ...
   SIGNOFF OPEN dse_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN dse_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Both are open on the throughput goal alone (``bench_bytes_per_cycle`` 7.905 against 8.0, in
``signoff/pending``). Setup is +4.7 ps at SS (``in_valid`` to ``u_dispatch.u_head_gate.u_icg``),
hold +1.4 ps at FF (``in_last`` into ``u_dispatch.head_last_reg``; the flow read +8.5 ps), the
worst slew 291.1 ps at SS (``output421/Y``), port skew 47.4 ps at SS, clock slew 31.4 ps at TT, IR
drop 0.651% on VDD and 0.552% on VSS, power 252.0 mW (252.35 mW with the ECO lane). The mutant
check's survivors at the top are 7, 11, 103 and 105, the four that the formal proofs cover
(verification notes, "Equivalent survivors at the top"); CI's runs on this RTL show the same four.
The ECO top passes its frozen check. The figures are in ``runs/signoff.csv``.

Own checks
----------

On the same databases, with the sign-off outputs of route-k, eco-g and this run:

- ``make flat-timing`` and ``make flat-timing-eco``: every mode and corner passes with either lane,
  setup +4.7 ps at SS and hold +1.4 ps at FF; across a partition boundary the tightest hold is
  +12.9 ps at FF (``hop_tag[9]_reg`` into the scan partition);
- ``make measure``: 30 passed, 0 failed; IR sum per supply path 0.839% to 0.951%, SLVT share 2.3%
  at the top (16,949 cells), top clock skew 94.8 ps and mean arrival 807.8 ps at SS;
- ``make scan-flush SCAN_STAGE=repair``: 26 chains and 29,301 flops at the top through the
  hierarchy, all passing, with the lane's 5 chains and the scan partition's 2.
