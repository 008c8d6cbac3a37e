Both partitions rebuilt with the mended distance-set check (route-l)
===================================================================

The lane's table builder took an over-subscribed distance set whose Kraft sum is even as a set with
no codes, because its 17-bit first-code register drops the carry and reads zero for such a set. The
empty-set term now also needs the over-subscribed flag clear (commit 61925a8), and the corrupt
stream set and the lane front unit bench carry bodies that fail on the previous RTL. The change
touches the lane alone. The build folder was empty at the start, so ``make gds-dse_scan`` and
``make gds-dse_lane``, with their views, rebuilt both partitions from committed files with eight
threads each, side by side, with the flow of route-k unchanged.

Scan partition
--------------

The scan partition came out as route-k, figure for figure (6,731 cells, 1,135 hold buffers, +74.0 ps
setup at SS and +8.0 ps hold at FF in the flow), in 20 minutes to GDS and views. ``signoff run
signoff/dse_scan.toml -j 4 --record`` gives ``SIGNOFF PASS`` with 28 checks passed::

   setup/func/SS  0.073983 ns, u_regs.commit_target[1]_reg/QN to g_channel[0].u_automaton.u_transition0.u_mem/addr_in[6]
   hold/func/FF   0.005763 ns, in_data[27] to g_channel[1].u_automaton.s1[23]_reg/D
   port_skew/func/SS/clk 0.017863 ns (at most 0.0625), 0 of 347 port registers over
   drop/VDD 0.30086 %, drop/VSS 0.28686 % (at most 0.5)
   SIGNOFF PASS dse_scan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows of ``runs/signoff.csv`` had held an earlier scan run's figures (+72.8 ps and +5.9 ps), which
this record replaced.

Lane
----

The mend adds one term to the check and leaves 32,096 synthesized logic cells (34,460 with buffers
and ties) and 5,736 flops. The placement, tree and routes are new. Stages, flow timing in ps::

   stage      setup (SS)   hold (SS)   hold (FF)   cells    hold buffers
   place         +7.7        -20.4       -39.7
   cts           +6.3        +24.1        -2.6     38,093      2,064
   grt           +3.0        +28.6        +3.6     38,998      2,380
   route        -47.8         +4.5        -3.7     38,998      2,380
   repair        +2.7        +33.0        +8.1     39,096      2,446

Detailed routing took 59 minutes with fill and extraction and ended with no marker after 8 passes
(18,346, 3,461, 2,694, 185, 68, 15, 15, 0). On the extracted wires setup fell to -47.8 ps, on a
history write path through a routed wire of 52.6 ps behind ``wire9559``, and 102 pins were over the
slew limit, against route-k's 33. The repair's first round cleared every slew pin and setup
(+2.7 ps) and routed 176 nets again; its second inserted hold buffers for -9.3 ps at FF and routed
82 nets; the third found nothing to mend. The repair took 1 hour 16 minutes and the lane 2 hours 36
minutes from synthesis to GDS.

Sign-off
--------

``signoff run signoff/dse_lane.toml -j 3 --record`` (43 minutes, beside the top's first stages and
the ECO) gives ``SIGNOFF PASS`` with 28 checks passed and writes the lane's figures to
``runs/signoff.csv``::

   setup/func/SS  0.002699 ns, u_back.send_pair[2]_reg/QN to u_back.send_line[7]_reg/D
   hold/func/FF   0.008079 ns, u_back.u_rob.g_line[2].g_byte[6].value[0]_reg/QN to u_back.u_history.g_bank[3].u_sram.u_mem/wd_in[48]
   port_skew/func/SS/clk 0.0318 ns (at most 0.0625), mean 0.432; 0 of 133 port registers over
   slew/func/SS   0 pins over; worst hold8017/A 0.2876 ns (at most 0.32)
   drop/VDD 0.277 %, drop/VSS 0.29471 % (at most 0.5)
   SIGNOFF PASS dse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant survivors are route-k's two (24 and 109 in the table builder).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-k
     - route-l
   * - Setup at SS (sign-off)
     - +20.1 ps
     - +2.7 ps
   * - Hold at FF (sign-off)
     - +7.0 ps
     - +8.1 ps
   * - Worst slew at SS
     - 303.2 ps
     - 287.6 ps
   * - Port skew at SS
     - 52.2 ps
     - 31.8 ps
   * - Mean clock arrival, skew at SS (sign-off)
     - 481.0 ps, 145.5 ps
     - 432.0 ps, 133.0 ps
   * - IR drop VDD, VSS
     - 0.269%, 0.328%
     - 0.277%, 0.295%
   * - Power
     - 46.34 mW
     - 46.42 mW
   * - Cells after repair
     - 37,692
     - 39,096
   * - Hold buffers after repair
     - 1,315 (3.5%)
     - 2,446 (6.3%)

The lane's setup margin is thin, and its hold buffers (``flow/hold_buffers.py`` on the repaired
database: functional 1,702, SRAM inputs 407, scan inputs 169, port inputs 168) are now over the
plan's tree target of 6% of the cells. The tree and global route inserted more hold buffers than
route-k's did, and the cause was not looked into. The share stays in the ``clock_figures`` row.

``tests/scan/flush.py dse_lane dse_scan`` on both repaired databases shifts a pattern through every
chain: the lane's 5,736 scan flops on 5 chains and the scan partition's 1,271 on 2 pass. The checks
that need the top (flat timing, ``make measure``, the shift through the hierarchy) were not run on
route-l when this record was written.
