Scan partition with the class maps' straps narrowed, and views with an input slew limit (route-j)
=================================================================================================

Top-g's sign-off found rule M4.W.3 (an M4 shape's vertical width may not be an even multiple of the
minimum) 564 times inside the scan partition's layout, all at the class maps' grid vias::

   M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width
   ['dse_scan', 'VIA_via4_5_216_96_2_1_250_58'] (630.451,113.76;630.667,113.856)

Where a 0.216 um M5 strap crosses a map's 96 nm M4 rail, pdngen builds a via of two rows of bar
cuts whose M4 is the rail's whole 96 nm, four times the 24 nm minimum. The scan partition's own run
drew no window over a map and passed. One row of cuts (``-max_rows 1``) and the kit's fixed via
(``-fixed_vias VIA45``) were tried on the power stage alone, and both still gave 96 nm of M4. A
0.12 um strap gives the via that the lane's grid already has (one row of two cuts, 104 x 24 nm of
M4). The straps are now 0.12 um every 0.54 um, 27 pairs centred on each map, which keeps the M5
conductance of 0.216 um every 1.08 um (commit 39e763a).

The same run found that the partition views carry no slew limit on their inputs, so neither the
top's repair nor its checks saw one. On top-g's repaired database, with a copy of the views that
gives each input the kit's 320 ps, 98 pins were over, 97 of them partition inputs::

   u_scan/cfg_wdata[27]                  320.00  825.91 -505.91 (VIOLATED)
   u_scan/cfg_wdata[23]                  320.00  755.21 -435.21 (VIOLATED)

``flow/abstract.tcl`` now writes ``max_transition`` on every input (commit c031a90). The lane's
views were written again from route-i's database and differ from route-i's in those lines only
(the LEF is byte for byte the same); the ECO lane's views were written again from eco-e's.

``make`` rebuilt the scan partition from its power stage with eight threads in route-i's build
folder. Stages, slack in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (SS)
     - Hold (FF)
     - Cells (hold buffers)
     - Markers
   * - route
     - +74.2
     - +19.0
     - +4.4
     - 6,717 (1,121)
     - 0
   * - repair
     - +74.0
     - +21.0
     - +8.0
     - 6,731 (1,135)
     - 0

The GDS has no ``via4_5`` grid via left; the class maps take 29,347 ``VIA45_1_2`` vias instead.
``make signoff-dse_scan`` gives ``SIGNOFF PASS`` with 29 checks::

   setup_slack_ns=0.073983 hold_slack_ns=0.005763 wire_length_um=1.189e+05 power_mw=61.903
   drop/VDD pass 0.30086 % (at most 0.5), 2.11 mV at clkbuf_sram_19 (62.694, 85.05)
   drop/VSS pass 0.28686 % (at most 0.5), 2.01 mV at g_channel[2].u_automaton.u_byte1_map.u_mem
   SIGNOFF PASS dse_scan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - route-i
     - route-j
   * - Sign-off setup (SS)
     - +72.8 ps
     - +74.0 ps
   * - Sign-off hold (FF)
     - +5.9 ps
     - +5.8 ps
   * - IR drop VDD, VSS
     - 0.301%, 0.261%
     - 0.301%, 0.287% (VSS now at a class map)
   * - M4.W.3 markers under the top
     - 564
     - none in the GDS's vias (the top's run decides)

The check draws 54 of the partition's 270 windows. It was run five more times with
``--only drc --seed N`` (N 2 to 6), each on other windows, and passed each time with no M4.W.3
marker.

The worst VSS node moved to a class map, since its rails now meet vias of two small cuts where they
met bar cuts before; 0.287% is within the 0.5% share.
