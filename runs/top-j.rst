Top on the mended RTL and route-k's views (top-j)
=================================================

The top was built by ``make gds-dse_top`` from an empty top folder, on the RTL with the dispatcher's
port-handshake count and the bus reset register, and on route-k's partition views. Synthesis gives
11,751 logic cells and 5,095 flops, 9 of them left out of the chains as synchronizer stages (the
new ``bridge_stage_n`` register is on a chain). Floorplan, pins, grid and placement ran with top-i's
flow, and the tree stage read -15.6 ps of setup at SS (``in_valid`` to the dispatcher's
head clock gate) and +7.2 ps of hold at FF on placement estimates.

Global route
------------

The global route stage stopped::

   [INFO RSZ-0034] Found 123 slew violations.
   [INFO RSZ-0038] Inserted 218 buffers in 121 nets.
   [ERROR GRT-0116] Global routing finished with congestion.

The main route had ended with no overflow (8.87% of the resources used). On its wires 123 pins
were over the slew limit, up to 1.36 ns, on the scan enable and reset nets of the east channel
(``u_egress.g_channel[2].u_channel.credit_count[0]_reg/SE`` at 1,296.7 ps) and at the inputs of
repeaters on long nets (``wire4093/A`` at 1,239.3 ps). A copy of the stage with ``-allow_congestion`` on
the incremental route after the slew repair showed one M4 gcell over capacity (``Max H`` 1, total
overflow 1). That route has no congestion passes of its own.

The top's own step before the main route (``flow/levels/dse_top.grt.tcl``) already routes once to
balance the tree on global routes. It now also repairs slew on that first route, with an
incremental route that may end congested, before the clock balance. The main route with its 100
congestion passes then carries the new buffers. A first try that placed the repair after the
clock balance stopped with ``EST-0104`` (inconsistent parasitics state), because the balance's
delay buffers have no global route.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - first try
     - with the slew repair on the first route
   * - Slew pins on the first route, buffers
     - not repaired
     - 127, 218 buffers in 125 nets
   * - Overflow after the main route
     - 0
     - 0
   * - Slew pins after the main route, buffers
     - 123, 218
     - 18, 26
   * - Incremental route after the repair
     - 1 (GRT-0116)
     - 0
   * - Setup at SS before and after timing repair
     - -190.2 ps, not reached
     - -248.5 ps, -3.4 ps
   * - Hold at FF after repair
     - not reached
     - +8.0 ps
   * - Cells (clock tree, hold, other buffers)
     - not reached
     - 16,618 (1,522, 537, 2,803)

Detailed route
--------------

Detailed routing, with fill and extraction, took 55 minutes and ended with no marker after 8 passes
(13,137, 2,646, 1,955, 120, 16, 1, 1, 0). On the extracted wires::

   ss  setup  worst slack     -37.8 ps   total negative slack      -114.1 ps
   ss  hold   worst slack      24.2 ps   total negative slack         0.0 ps
   ff  hold   worst slack     -10.1 ps   total negative slack       -17.9 ps

top-h, on release 1.0's RTL, read -46.8 ps and -13.7 ps at the same point. The post-route repair
and the closing repair rounds follow, then the GDS, the top with the ECO lane and sign-off.
