Top on the route-f and route-e views (top-c)
=============================================

The top was built by ``make`` in the project's build folder from its floorplan to its detailed
route, with eight threads, on the views of the lane (route-f) and the scan partition (route-e) that
the same folder holds. Its flow is that of top-b with the partitions' views read from their SPEF
and balanced on their mean register arrival (``LEVEL_corner.clock``). Make first ran the scan
partition's power stage again, since the power stage had changed since route-e; its database came
out the same, so nothing after it was rebuilt. The tree stage stopped once on a setting that the
SRAM clock code reads before it finds that the top has no SRAM (``sram_stage_length``), which the
top's settings now give.

The post-route repair was not run: the detailed route took 3 hours 30 minutes on a machine shared
with two other runs, and the repair's own detailed route would not have ended in this session. The
sign-off figures below therefore come from a diagnostic run on the routed database before repair.

.. image:: dse_top-route.png
   :width: 600

Stages, slack in ps::

   floorplan  645.456 x 322.752 um
   place      egress bands: 2148 registers and 2834 other cells in 4 bands
              ss setup 37.7, ff hold -36.9 (ideal clock)
   cts        cells 16,248 (clock tree 1,544, hold 368), ss setup 3.5, ss hold 7.0, ff hold 7.7
              clock balance: clk, 160 groups, target 736.6 ps at ss, 697 delay buffers
              partitions at ss within +1.7 to +16.8 ps of the registers' 850.8 ps
              partitions at ff +33.1 (scan) to +50.5 ps (lanes 1 and 3) after the registers' 435.9 ps
   grt        no overflow (9.37% of the resources), cells 16,643 (hold 500)
              ss setup -28.4 (credits[10]_reg to credits[11]_reg, one endpoint), ff hold 8.0
   final      0 markers after 10 passes (14,394, 3,459, 2,756, 326, 73, 30, 13, 13, 10, 0)
              ss setup -143.9 (TNS -2,973.8), ff hold -16.3 (TNS -337.3) on the extracted wires

Timing after the route
----------------------

Three groups miss, each in the egress at the east edge:

- The credit counter of channel 2 (``credits[10]_reg`` to ``credits[11]_reg``, -143.9 ps). Both
  registers and the counter's next-state gates sit together at the east edge (x 638.7 um), but the
  counter also feeds the register file's ``CREDITS`` readback near the die's middle, and the wire
  buffers of that long net put the counter's own ``OR4`` at the far end of the chain: six buffers,
  input slews of 114 to 266 ps, out and back. Setting the near load apart from the long net (a
  split load in the repair, or a readback copy registered at the register file) removes it.
- The core reset into the egress registers (``top_rst_n_reg`` to ``eg_data[24]_reg``, -105.4 ps).
  Its tree reaches 2,148 registers spread along the 322 um east edge. In top-a the reset missed by
  51.4 ps into the register file.
- Hold at the east outputs at FF (``eg_match[22]``, -16.3 ps), against the output budget counted
  from the top's mean register arrival.

All three are what the post-route repair is for. The first comes from buffering, the second from
the placement of the reset tree along the east edge. At
FF the partitions' clock pins arrive 33 to 51 ps after the top's registers, though they are
balanced at SS, so the top's tree and the lanes' trees do not scale alike between the corners.

Sign-off before repair
----------------------

The GDS was streamed from the routed database with the partitions' GDS by ``flow/gds.py``, and
``signoff run signoff/dse_top.toml`` read both in a scratch folder whose top database is the routed
one (six jobs, 16 minutes). DRC, LVS, equivalence and the bench checks were left out, so the run
says ``SIGNOFF FAIL`` with those not run. Placement, parasitics, power (252.3 mW), grid, routing,
corners, SDC, constraints, exceptions and structure pass. From its report::

   slack        setup/func/SS -0.1439 ns, credits[10]_reg/QN to credits[11]_reg/D; 99 of 10613 endpoints
                output_setup/func/SS -0.08759 ns, u_lane2/scan_out[4] to scan_out[14]
                hold/func/FF -0.031789 ns, in_last to u_dispatch.head_last_reg/D; 61 of 10613 endpoints
   electrical   slew/func/SS: 107 pins over; worst wire5039/A 0.4795 ns (at most 0.32)
   clocks       port_skew/func/SS/clk 0.080356 ns (at most 0.0625), 12 of 497 port registers over
                slew/func/TT 30.587 ps (at most 60), 0 of 5070 pins over
   ir           drop/VDD 2.526 % (at most 2.5), 17.7 mV at u_lane1 (408.189, 236.853)
                drop/VSS 3.0099 % (at most 2.5), 21.1 mV at u_lane2 (140.061, 83.583)
   goals        die_area_um2 2.0832e+05 (at most 2.084e+05)

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - top-a (before repair)
     - top-c (before repair)
   * - setup (SS), hold (FF)
     - -53.2, -8.5 ps
     - -143.9, -31.8 ps
   * - pins over the slew limit (SS)
     - 100
     - 107
   * - clock slew (TT), port skew (SS)
     - 117.9, 76.4 ps
     - 30.6, 80.4 ps
   * - IR drop VDD, VSS
     - passes, 16.8%
     - 2.526%, 3.010%
   * - die
     - 210,906 um2
     - 208,320 um2

``make measure`` on the same reports puts every channel at 12.000 um and the summed drops of the
lane's supply path at 2.805% (VDD) and 3.270% (VSS), and of the scan partition's at 3.039% and
3.520%. Flat timing on top-c, route-f and route-e finds the top's own misses and nothing new across
the boundaries but the lanes' late chain-end register: hold into the lanes is at least +77.1 ps
at FF, where top-a read -32.8 ps.

The scan shift simulation (``tests/scan/flush.py``, run directly on the lane's and scan partition's
repaired databases and the top's routed one) passed every chain: 26 at the top with 29,272 flops
through the hierarchy, 5 in the lane (5,735) and 2 in the scan partition (1,271).

Post-route repair and sign-off
------------------------------

The post-route repair then ran in the same folder (``make repair-dse_top gds-dse_top
dse_top_THREADS=8``, one round, the repair stage of e2903b7). Before it the flow read setup
-143.9 ps at SS, hold -16.3 ps at FF and 111 slew misses. It resized 12 cells and inserted 124
buffers for slew, met setup by its own estimate with 24 cells resized (+1.1 ps), and inserted 71
hold buffers. The detailed route took 2 hours 57 minutes::

   [INFO DRT-0199]   Number of violations = 7354.
   [INFO DRT-0199]   Number of violations = 1154.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   drc violations 0

On the extracted wires the flow read setup -128.4 ps at SS and hold -1.9 ps at FF. A full
``signoff run`` on the repaired database and its GDS gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Before repair
     - After repair
   * - Setup at SS
     - -143.9 ps, 99 endpoints
     - -128.4 ps, 16 endpoints (credits[10]_reg to credits[11]_reg)
   * - Output setup at SS
     - -87.6 ps
     - -83.8 ps (lane 2's chain end to ``scan_out[14]``)
   * - Hold at FF
     - -31.8 ps, 61 endpoints
     - -35.8 ps, 65 endpoints (``in_last`` to the dispatcher's head register)
   * - Slew at SS
     - 107 pins
     - 2 pins (worst 362.3 ps)
   * - Port skew at SS
     - 80.4 ps
     - 84.6 ps
   * - DRC, LVS, routing, equivalence, gate simulation
     - not run
     - pass

The setup miss is the credit counter's own next-state path. Its bits drive the register file's
read-back across the die, and the buffer chain of that wire runs from the east edge down to the
south channel and back before it reaches the counter's OR4 at x 638.7 um, beside the counter::

   credits[10]_reg/QN    861.3
   wire5587/A (634.7, 30.8 um)   1038.2
   wire4992/A (546.6, 155.0 um)  1248.6
   wire5494/A (619.3, 10.3 um)   1629.3
   _16096_/A (OR4, 638.7, 146.9 um)  1748.6
   credits[11]_reg/D     2053.4   slack -128.4

The read-back now comes from a registered copy of the counter (be206da), so the long wire hangs on
a flop of its own. The hold miss is a port path: sign-off places the input budget against a register
near the mean arrival (422.6 ps at FF), and the head register's branch, behind the head clock gate
and a 90 ps buffer stage, arrives about 130 ps later. The flow chooses its reference with both
corners loaded and read -1.9 ps on the same path, so the repair did not see the miss.

Flat timing on the repaired top (``make flat-timing``) agrees: setup -128.4 ps at SS at 19
endpoints and hold -35.8 ps at FF at 68, the same paths. Across the boundaries the worst setup is
lane 2's chain end to ``scan_out[14]`` (-67.1 ps), and hold is at least +80.8 ps into the lanes and
+1.7 ps into the scan partition at FF.

The scan shift simulation passed all 26 of the top's chains through the hierarchy on the repaired
database, with route-f's and route-e's.

The run ends ``SIGNOFF OPEN`` with 23 checks passed, DRC among them (6,218 s; the deck ran on 429
of the die's 2,145 windows), and ir, slack, clocks, electrical, levels, goals and record open, each
on its pending row.

Not run: the top with the ECO lane.
