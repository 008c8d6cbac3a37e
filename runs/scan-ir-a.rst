Scan partition with the class maps' own straps (scan-ir-a)
===========================================================

The scan partition was rebuilt from synthesis to GDS in a build folder of its own by ``make`` from
commit 4dbe7e4 (``make repair-dse_scan gds-dse_scan dse_scan_THREADS=3``), with the RTL of route-e.
Against route-e only the power stage changed: each class map (``fakeram7_64x28``) has M5 straps of
its own. The IR drop, grid, DRC and routing checks were run on it
(``signoff run signoff/dse_scan.toml --only ir,grid,drc,routing -j 3``).

Cause
-----

In route-e all twelve class maps are the worst nodes of both nets, and nothing else comes close::

   g_channel[2].u_automaton.u_byte0_map.u_mem  VDD  (8.395, 92.208)  0.696408 V   3.59 mV
   g_channel[3].u_automaton.u_byte0_map.u_mem  VDD  (76.759, 92.208) 0.696637 V   3.36 mV
   clkbuf_sram_18                              VDD  (62.694, 85.050) 0.697893 V   2.11 mV

A map draws its Liberty 2.28 mW, 3.26 mA on each net, on 88 um2. That is 26 uW/um2, nine times the
density of a transition table (4 mW on 1,404 um2). The solver puts a macro's current on the middle
of each of its eight M4 supply rails (96 nm wide, 5.07 ohm/um), and the rails meet M5 only where a
core strap crosses them, every 2.7 um, through a V4 via of two cuts (5.9 ohm). The partition is fed
at its M6 pins, which cross every map, so nothing above M6 counts here.

The current report gives each segment's current. With the kit's resistances, the drop along the
worst path of channel 2's byte map (VDD, the rail at y 94.128 um) splits as follows. The V5 figure
is the remainder, and it comes to the same 0.74 ohm on every path of the map, so the other
resistances hold:

.. list-table::
   :header-rows: 1

   * - Segment
     - Current
     - Drop
   * - M4 rail, 1.28 um from the middle to the strap
     - 0.263 mA
     - 1.70 mV
   * - V4, two cuts
     - 0.176 mA
     - 1.04 mV
   * - M5 strap, 0.35 um to the M6 pin
     - 0.277 mA
     - 0.38 mV
   * - V5 to the M6 pin (0.74 ohm)
     - 0.647 mA
     - 0.48 mV

Summed as I\ :sup:`2`\ R over the map's own grid, which accounts for 99% of its current times its drop
on VDD, the M4 rails take 55% (VSS 61%), M5 21% (15%), V4 16% (17%) and V5 8% (7%). So the
macro's own pin shape and the distance from its middle to the nearest strap set the drop.

The maps by the west edge are worse than those by the east edge (3.49 to 3.59 mV against 3.25 to
3.36 mV on VDD, 3.47 to 3.57 against 2.91 to 3.02 mV on VSS) only through the phase of the core's
straps. The west maps' middle lies 1.28 and 1.42 um from the two nearest VDD straps (1.09 and
1.62 um for VSS), the east maps' 0.41 um from one (0.22 um for VSS). The distance to the supply pins
is the same for every map, since the M6 pins span the width. Neighbours matter little: the three
maps of a stack differ by 0.005 mV, and channels 0 and 2 by up to 0.1 mV through the phase of the
M6 pins.

Fix
---

A resistor model of one map (its eight rails, the straps, V4 at 5.9 ohm, V5 at 0.74 ohm and ideal
M6 pins) gives 3.578 and 3.347 mV for route-e's west and east maps, against 3.592 and 3.363 mV in
sign-off. We used it to size the grid and ran the level once.

- Each map has M5 straps of its own, 13 pairs at 1.08 um pitch, centred on the map. No point of a
  rail is then more than 0.54 um from a strap of its net (1.35 um before), and each rail has 13 V4
  vias in place of five or six.
- The straps are 0.216 um wide, the next width the kit allows, because pdngen stops a macro grid's
  straps at the macro's edge. A map then reaches only the one M6 pin of each net that crosses it,
  over up to 5 um of M5, and the wider strap has 56% of the resistance. Its V5 has four cuts.
- The core's straps give way over the maps only (no halo). With the 2 um placement halo pdngen also
  cuts the core strap nearest the rows beside a map, where route-b's trial found its worst nodes,
  and in a trial of the power stage it removed the VSS vias of the first row above each stack.

The model gives 1.7 to 2.4 mV for the maps with this grid, and at most 2.63 mV for any phase of the
straps against the M6 pins.

Results
-------

Stages, slack in ps, from the stage logs::

   place   54%, ss setup 139.7, ss hold 8.0, ff hold 1.0 (ideal clock), as in route-e
   cts     cells 6,362 (clock tree 204, hold 771), ss setup 133.8
   grt     cells 6,722 (hold 1,128), overflow 0, ss setup 43.4
   final   0 markers after 6 passes (52 minutes), ss setup 73.2, ss hold 21.1, ff hold 1.9
   repair  11 hold buffers and 5 slew buffers, 28 nets routed again, 0 markers,
           ss setup 72.8, ss hold 21.1, ff hold 8.0

The ir check cannot run on the placed database (``extraction found no routed net``), so it was first
run on the detailed route before repair, with the same figures as on the repaired database. On the
repaired database and its GDS::

   PASS  grid         7 of 7 items passed, 187 s
   PASS  routing      6 of 6 items passed, 322 s
   PASS  drc          3 of 3 items passed, 1135 s
   ir    drop/VDD pass 0.30086 % (at most 0.5), 2.11 mV at clkbuf_sram_19 (62.694, 85.05)
         drop/VSS pass 0.26071 % (at most 0.5), 1.82 mV at clkbuf_sram_18 (62.694, 84.78)

That run read the pending list before the ``dse_scan:ir`` row was removed, so its ir check failed
only on the row itself. Run again with the row removed
(``--only ir``), the check passes with the same figures::

   PASS  ir           2 of 2 items passed, 415 s

The class maps now read 1.12 to 1.51 mV on VDD and 1.11 to 1.54 mV on VSS, below the model's 1.7 to
2.4 mV. The worst nodes are the SRAM clock buffers at the north end of the channel between channel 3's
transition tables, which read the same in route-e.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-e
     - scan-ir-a
   * - IR drop VDD
     - 0.513%, 3.59 mV at channel 2's byte map
     - 0.301%, 2.11 mV at ``clkbuf_sram_19``
   * - IR drop VSS
     - 0.510%, 3.57 mV at channel 2's byte map
     - 0.261%, 1.82 mV at ``clkbuf_sram_18``
   * - class maps, VDD and VSS
     - 3.25 to 3.59 mV, 2.91 to 3.57 mV
     - 1.12 to 1.51 mV, 1.11 to 1.54 mV
   * - grid, routing, drc
     - pass, pass, pass
     - pass, pass, pass
   * - router markers
     - 0
     - 0
   * - wire length
     - 118,343 um
     - 118,351 um
   * - worst setup (SS), hold (FF), repair stage
     - +44.0, +8.1 ps
     - +72.8, +8.0 ps
   * - hold buffers (flow's count), placed cells
     - 1,154, 6,748
     - 1,139, 6,738

Not checked
-----------

- Only ir, grid, drc and routing were run. Slack, lvs, clocks, electrical, power, antenna and the
  other checks were not, so the timing figures above are the stages' own, and the partition's
  views were not built again. The top has not seen this layout.
- The drc deck ran on 54 of the 270 windows, as in route-e.
- pdngen chose two V4 cuts for each crossing of a 0.216 um strap, as for the 0.12 um core straps.
  More cuts were not tried.
- The resistor model was used to size the grid only. It is not part of the flow or of sign-off.
