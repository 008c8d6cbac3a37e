Lane with the partitions' new tree and grid (route-f)
======================================================

The lane was rebuilt from its synthesis in the project's build folder by ``make`` from committed
files, with ten threads: RTL of commit dafe7ec (13 internal credits, so the credit counter is one
flop narrower) and the stages of commit ffdbcfd, with the changes of this round that run tree-a
judged on route-d's placement: chains by clock gate, the register trunk balance, SRAM clock
buffers beside a register leaf, M5 straps at 2.7 um, 20% slew and 10% capacitance margins, 8 ps of
hold after routing and a 50 ps early hold budget on the reset and link inputs. The run was still in
its post-route repair when this record was written, so there is no GDS, view or sign-off run of it
yet.

Stages, slack in ps::

   synth   32,063 logic cells (32,103 in route-d)
   place   52%, ss setup 2.1, ff hold -37.3 (ideal clock)
   cts     cells 37,393 (clock tree 953, hold 1,479), ss setup 1.7, ff hold -2.5
           clock balance: ungated 456.2 and gated 431.3 ps, one trunk delay buffer removed, then both 431.3 ps
   grt     cells 38,539 (hold 2,224), ss setup 2.7, ff hold -1.0
   final   0 markers after 8 passes (18,337, 3,049, 2,377, 108, 9, 1, 1, 0) in about 130 minutes on a
           loaded machine; ss setup -13.7 (TNS -53.0), ff hold -3.8 on the extracted wires
   repair  82 hold buffers, 246 nets routed again (running)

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
2,339 in route-d. Not yet known: the routed clock figures, port skew, slew, IR drop and every
sign-off item, which come with the run's repair, views and sign-off.
