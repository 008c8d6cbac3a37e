Lane and scan partition rebuilt from an empty build folder (route-i)
===================================================================

The build folder was empty at the start of this run, so ``make`` rebuilt both partitions from
committed files with eight threads each, side by side: the lane by ``make gds-dse_lane`` and its
views, the scan partition by ``make gds-dse_scan`` and its views. The flow is that of route-h and
route-g except one change to the post-route repair's closing fixes (commit 490bfcc): a net whose
driver is a logic gate or a flop, not a buffer, and whose load is over the slew limit less the
level's margin gets a BUFx4f beside its driver, which takes the wire. In route-h two such pins
were left over the 320 ps limit, each the one load of an AO21x2 or AO22x2 44 to 72 um away.

Scan partition
--------------

The scan partition came out as route-g did, figure for figure. The new step found no net to
buffer. ``make signoff-dse_scan`` gives ``SIGNOFF PASS`` with 29 checks passed, and its figures
match the row that route-g recorded::

   setup_slack_ns=0.072811 hold_slack_ns=0.00593 synth_cells=4385 wire_length_um=1.1868e+05
   SIGNOFF PASS dse_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lane
----

Synthesis, placement and the clock tree gave route-h's figures. Global routing did not. The
stage's inputs are those of route-h by their digests, but its hold repair ran into setup and stopped
short (``RSZ-0064``, 13 buffers), so the lane left global routing with a 35.1 ps hold miss at FF on
two scan inputs (``u_back.u_rob.g_line[0].g_byte[5].value[3]_reg/SI``). This run was made on
another machine than route-h, and we did not find what else differs.

Stages, slack in ps::

   stage      setup (SS)   hold (SS)   hold (FF)   cells    hold buffers
   cts           +1.7        +28.1        -2.5     37,394      1,473
   grt           +3.1        +23.9       -35.1     39,006      2,644
   route        -10.2         -5.7       -19.5     39,006      2,644
   repair 1     -82.8        +31.9        -8.0
   repair 2      +1.4        +31.9        +7.6     39,160      2,783

Detailed routing took 48 minutes and 7 passes (17,997, 3,066, 2,411, 88, 13, 13, 0 markers). The
repair's first round found 13 slew pins, sized 4 clock buffers and 3 drivers and buffered 7 nets
beside their drivers (two flops' QN, AO21x1, AO221x2, OA21x2 and OA211x2 outputs), then inserted 84
hold buffers. On its extracted wires setup read -82.8 ps at a history bank's ``ce_in``. The second
round resized 20 cells and added 55 hold buffers, and its extraction held. Both rounds ended with no
router marker. Repair took 60 minutes.

Sign-off
--------

``make signoff-dse_lane`` passed every check that judges the layout, electrical included, and
failed only on the pending row of route-h's two slew pins, which had nothing left under it::

   fail pending/*: nothing fails under the pending row dse_lane:electrical: remove the row
   setup_slack_ns=0.00142 hold_slack_ns=0.007608 synth_cells=34403 wire_length_um=3.9927e+05

The rows ``dse_lane:electrical`` and ``dse_lane:record`` were removed and the run repeated with
``--record`` (3 jobs, 36 minutes). The lane gives ``SIGNOFF PASS``, its first, and its figures are
recorded in ``runs/signoff.csv``::

   slack setup/func/SS pass 0.00142 ns, u_back.u_rob.history_slot[0]_reg/QN to u_back.u_history.g_bank[5].u_sram.u_mem/wd_in[80]
   slack hold/func/FF pass 0.007608 ns, u_back.u_rob.g_line[0].g_byte[3].value[0]_reg/QN to u_back.u_history.g_bank[4].u_sram.u_mem/wd_in[24]
   clocks port_skew/func/SS/clk pass 0.052798 ns (at most 0.0625), 0 of 133 port registers over
   electrical slew/func/SS pass 0 pins over; worst _58387_/A1 0.2806 ns (at most 0.32)
   ir drop/VDD pass 0.27714 %, drop/VSS pass 0.258 %
   SIGNOFF PASS dse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-h
     - route-i
   * - Setup at SS (sign-off)
     - +0.9 ps
     - +1.4 ps
   * - Hold at FF (sign-off)
     - +7.8 ps
     - +7.6 ps
   * - Slew pins over 320 ps at SS
     - 2
     - 0 (worst 280.6 ps)
   * - Port skew at SS
     - 53.2 ps
     - 52.8 ps
   * - IR drop VDD, VSS
     - 0.278%, 0.259%
     - 0.277%, 0.258%
   * - Cells after repair
     - 38,626
     - 39,160
   * - Hold buffers after repair
     - 2,271
     - 2,783
