Lane and scan partition rebuilt on the mended RTL (route-k)
===========================================================

The build folder was empty at the start of this run, and three RTL faults had been mended since
release 1.0: the lane's copy engine checks an empty gzip member's trailer itself (commit 347dcb6),
the dispatcher counts a lane busy from the port handshake under ``in_open`` (caec678), and the bus
reset passes one ``clk`` register before it resets the bridge's core half (e197367). Only the first
touches a partition. ``make gds-dse_scan`` and ``make gds-dse_lane`` rebuilt both partitions from
committed files with eight threads each, side by side, with the flow of route-i and route-j
unchanged, and ``make views`` wrote their views.

Scan partition
--------------

The scan partition's RTL and flow are those of route-j, and it came out as route-j did, figure for
figure: 6,731 cells after repair, 1,135 of them hold buffers, setup +74.0 ps at SS and hold +8.0 ps
at FF in the flow's own timing. It took 15 minutes to GDS. ``make signoff-dse_scan`` gives
``SIGNOFF PASS`` with 29 checks passed, the record among them, so every recorded figure equals
route-j's::

   setup/func/SS  0.073983 ns, u_regs.commit_target[1]_reg/QN to g_channel[0].u_automaton.u_transition0.u_mem/addr_in[6]
   hold/func/FF   0.005763 ns, in_data[27] to g_channel[1].u_automaton.s1[23]_reg/D
   port_skew/func/SS/clk 0.017863 ns (at most 0.0625), 0 of 347 port registers over
   drop/VDD 0.30086 %, drop/VSS 0.28686 % (at most 0.5)
   SIGNOFF PASS dse_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lane
----

The copy engine's change adds one flop and ten logic cells (32,073 synthesized logic cells, 5,736
flops). The placement, tree and routes that follow are new. Stages, flow timing in ps::

   stage      setup (SS)   hold (SS)   hold (FF)   cells    hold buffers
   place         +4.1        -33.4       -45.7
   cts           +8.1        +29.7        +4.0     37,078      1,170
   grt           +5.2        +32.7        +8.0     37,634      1,280
   route         -0.2         +8.8        -3.4     37,634      1,280
   repair       +20.1        +30.9        +8.1     37,692      1,315

Global routing's hold repair added 110 buffers and did not run into setup, unlike route-i's, which
stopped short there and left its detailed route 19.5 ps short of hold at FF. Detailed routing took
47 minutes with fill and extraction and 7 passes (17,656, 3,037, 2,270, 71, 8, 8, 0 markers). The
repair's first round found 33 slew pins and buffered 31 nets, then inserted 34 hold buffers; its
second found 12 slew pins and one hold endpoint. Both rounds' routes ended with no marker, and the
repair took 47 minutes. The lane took 1 hour 48 minutes from synthesis to GDS.

Sign-off
--------

``signoff run signoff/dse_lane.toml -j 4 --record`` (about 25 minutes) gives ``SIGNOFF PASS`` with 28
checks passed and writes the lane's figures to ``runs/signoff.csv``::

   setup/func/SS  0.020127 ns, u_back.u_copy.copy_active_reg/QN to u_back.u_fifo.g_entry[0].u_gate.u_icg/ENA
   hold/func/FF   0.007049 ns, in_data[5] to u_front.u_fifo.capture_word[5]_reg/D
   port_skew/func/SS/clk 0.052194 ns (at most 0.0625), 0 of 133 port registers over
   slew/func/SS   0 pins over; worst _58308_/A1 0.3032 ns (at most 0.32)
   drop/VDD 0.26929 %, drop/VSS 0.32843 % (at most 0.5)
   SIGNOFF PASS dse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-i
     - route-k
   * - Setup at SS (sign-off)
     - +1.4 ps
     - +20.1 ps
   * - Hold at FF (sign-off)
     - +7.6 ps
     - +7.0 ps
   * - Worst slew at SS
     - 280.6 ps
     - 303.2 ps
   * - Port skew at SS
     - 52.8 ps
     - 52.2 ps
   * - Mean clock arrival, skew at SS
     - 443.5 ps, 147.9 ps
     - 481.0 ps, 145.5 ps
   * - IR drop VDD, VSS
     - 0.277%, 0.258%
     - 0.269%, 0.328%
   * - Power
     - 46.36 mW
     - 46.34 mW
   * - Cells after repair
     - 39,160
     - 37,692
   * - Hold buffers after repair
     - 2,783 (7.1%)
     - 1,315 (3.5%)

The lane now meets the plan's tree target of at most 6% hold buffers, by ``flow/hold_buffers.py``
on the repaired database (functional 909, port inputs 136, SRAM inputs 135, scan inputs 135). Its
mean clock arrival moved further from the plan's 400 ps. Both stay in the ``clock_figures`` row.
``tests/scan/flush.py dse_lane dse_scan`` on both repaired databases shifts a pattern through every
chain: the lane's 5,736 scan flops on 5 chains and the scan partition's 1,271 on 2 pass. The own
checks that need the top (flat timing, ``make measure``, the shift through the hierarchy) were not
run on route-k, because the top is not yet laid out on this RTL.
