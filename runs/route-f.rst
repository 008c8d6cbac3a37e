Lane with the partitions' new tree and grid (route-f)
======================================================

The lane was rebuilt from its synthesis in the project's build folder by ``make`` from committed
files, with ten threads: RTL of commit dafe7ec (13 internal credits, so the credit counter is one
flop narrower) and the stages of commit ffdbcfd, with the changes of this round that run tree-a
judged on route-d's placement: chains by clock gate, the register trunk balance, SRAM clock
buffers beside a register leaf, M5 straps at 2.7 um, 20% slew and 10% capacitance margins, 8 ps of
hold after routing and a 50 ps early hold budget on the reset and link inputs. Its databases,
GDS and one-corner views are the frozen lane that the top and the ECO start from, and its sign-off
ran from the same build folder (``make signoff-dse_lane``, four jobs, 75 minutes).

Stages, slack in ps::

   synth   32,063 logic cells (32,103 in route-d)
   place   52%, ss setup 2.1, ff hold -37.3 (ideal clock)
   cts     cells 37,393 (clock tree 953, hold 1,479), ss setup 1.7, ff hold -2.5
           clock balance: ungated 456.2 and gated 431.3 ps, one trunk delay buffer removed, then both 431.3 ps
   grt     cells 38,539 (hold 2,224), ss setup 2.7, ff hold -1.0
   final   0 markers after 8 passes (18,337, 3,049, 2,377, 108, 9, 1, 1, 0) in about 130 minutes on a
           loaded machine; ss setup -13.7 (TNS -53.0), ff hold -3.8 on the extracted wires
   repair  82 hold buffers, 246 nets routed again, 0 markers; ss setup 8.9, ff hold -1.5
           cells 38,645 (clock tree 953, hold 2,306, other buffers 3,305)
   views   mean register clock arrival 472.7 ps (SS), 340.6 (TT), 264.5 (FF)

.. list-table::
   :header-rows: 1

   * - Figure
     - route-d
     - route-f
   * - hold buffers after the tree
     - 3,919
     - 1,479
   * - hold buffers after global route
     - 4,401
     - 2,224
   * - cells after global route
     - 40,466
     - 38,539
   * - extracted, before repair: ss setup, ff hold
     - -13.4, -8.3 ps
     - -13.7, -3.8 ps

Hold buffers by the endpoint they serve, on the tree database (``flow/hold_buffers.py``): 1,041
functional, 187 from input ports, 175 SRAM inputs and 76 shift paths, against 1,097, 171, 312 and
2,339 in route-d.

Sign-off
--------

``SIGNOFF FAIL dse_lane``: 24 checks pass, ``slack`` and ``ir`` fail, and ``clocks``,
``electrical`` and ``record`` are open. The ``ir`` failure is only the pending row, since the drop
now passes. Figures from the run's report::

   drop/VDD   0.27914 % (at most 0.5), 1.95 mV at wire7142 (223.884, 137.43)
   drop/VSS   0.26 % (at most 0.5), 1.82 mV at wire7142 (223.884, 137.16)
   hold/func/FF: -0.001476 ns, ...g_byte[2].value[0]_reg/QN to ...g_bank[5].u_sram.u_mem/wd_in[16]
   port_skew/func/SS/clk: 0.12573 ns (at most 0.0625), ...g_byte[15].value[7]_reg/CLK at 0.5754, mean 0.4497
   slew/func/SS: 3 pins over; worst _58185_/A2 0.4044 ns (at most 0.32)
   port_buffers: scan_in[3]
   slew/func/TT (clock): 33.085 ps (at most 60); 0 of 5735 pins over

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - route-d
     - route-f
   * - setup (SS), hold (FF)
     - +0.3, +2.1 ps
     - +4.0, -1.5 ps
   * - IR drop VDD, VSS
     - 0.534%, 0.525%
     - 0.279%, 0.260%
   * - port skew (SS), registers over
     - 69.8 ps, 12 of 133
     - 125.7 ps, 1 of 133
   * - data pins over the slew limit
     - 23 (worst 378 ps)
     - 3 (worst 404 ps)
   * - power
     - 47.6 mW
     - 46.4 mW

The drop fell by half with the M5 straps at 2.7 um. Each remaining miss has one cause, each found on
the routed database:

- Port skew. The only register over is chain 4's last flop, which drives ``scan_out[4]``. The
  long-wire clock repair of the tree stage put a BUFx2 (``wire7178``) on the branch to its leaf. That
  buffer drives 36.6 fF at 210 ps slew, and the wire after it adds 68.8 ps. The repair should use the
  tree's own buffers.
- Slew. A BUFx2 placement buffer (``place5961``) drives 8 loads, two of them 56 um away over 36.9 fF
  of wire. The post-route repair found it but did not resize it.
- Port buffer. The chains are stitched after the ports are buffered, so ``scan_in[3]`` meets its
  first flop directly. In route-d a hold buffer stood on every scan input by chance.
- Hold. The post-route repair aims at 8 ps, but after its second route its own report read -1.5 ps at
  one SRAM write-data pin, and it stops after one round.

These are fixes to the lane's stages that need a rebuild of the lane and then of the top on its
views, so route-f stays the frozen lane with them listed in ``signoff/pending``.
