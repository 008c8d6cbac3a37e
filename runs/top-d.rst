Top on the route-h and route-g views, stopped after global route (top-d)
========================================================================

The top was built by ``make`` in the project's build folder from its synthesis to global route, with
twelve threads, on the views of the lane (route-h) and the scan partition (route-g), both copied
into that folder from the folder that built them (same relative paths, so their stamps held and
nothing of theirs ran again). It was the first top on views whose supply straps are divided at the
M5 strap pitch, and the first with the ``CREDITS`` read-back copy (be206da). The tree stage grouped
registers by their clock gate's channel branch (e820e74). Detailed routing was started and then
stopped after three passes, since global route missed by 128 ps and the causes below needed a new
placement and tree.

Stages, slack in ps::

   place   ss setup 26.6, ff hold -37.3 (ideal clock)
   cts     clock balance: clk, 182 groups, target 725.1 ps at ss, 705 delay buffers
           register spread at ss 713.3 to 753.8 ps by estimate (top-c: 683.8 to 775.8)
           ss setup 9.9, ss hold 34.1, ff hold 7.8
   grt     no overflow (9.38% of the resources); ss setup -128.1 (TNS -690.1), ff hold 6.5
   route   stopped in its fourth pass (14,332, 3,782, 2,957 markers)

What global route showed
------------------------

The worst paths, read with ``report_checks`` on the global routes::

   u_egress.g_channel[1].u_channel.eg_valid_reg/QN  eg_valid[1] (output)          -128.12
   in_tag[3] (input)   u_dispatch.g_lane[0].u_buffer.beat[149]_reg/D              -79.59
   u_egress.g_channel[3].u_channel.eg_last_reg/QN   eg_last[3] (output)            -61.01
   in_last (input)     u_dispatch.head_last_reg/D                                  -51.40

- The east valid register also feeds ``body_done`` for the status registers west of the scan
  partition. Its net was one chain of wire buffers from (638.7, 164.7) um up to the north edge
  channel at y 311.9 um, west to x 545.8 um and back, with the east port's inverter last. The
  chain was built at global placement: the timing-driven placer keeps its buffers, placed while the
  loads stood elsewhere. The same pattern put the credit counter's own logic at the end of the
  read-back chain in top-c.
- The dispatcher's skid and head registers read up to 132 ps after the registers' median on the
  global routes (skid[156] at 1,030.0 ps against 898.5 ps). The skid gate's branch got its delay
  buffer, a BUFx4, at the far end of a 133 um wire, where the wire's slow edge made it take
  97.5 ps against about 35 ps by estimate. Hold repair then put four HB4xp67 cells (110 ps each at
  SS) on ``in_tag[3]``'s stem, which is shared with the beat register, and that path missed setup.
- In top-c the head branch read +30.6 ps against the mean by estimate, +75.0 ps on the global
  routes and +88.7 ps once routed. Over all registers the global routes came within 27.7 ps of the
  routed arrivals, the estimate within 58.2 ps (``groups.tcl``-style comparison of cts, grt and
  repaired databases of top-c, run by hand).

Fixes, tried in a second build folder as run top-e:

- East registers with loads outside the east channel lose the buffers below them after global
  placement and get one buffer beside them for the far loads (``split_far_loads`` in
  ``flow/levels/dse_top.place.tcl``).
- A channel branch's delay buffers go after its buffer, where the edge is restored.
- The tree is balanced a second time on a first global route (``clock_balance route`` in
  ``flow/levels/dse_top.grt.tcl``), with buffers of its own, before the global route that repair
  and the detailed router use.
