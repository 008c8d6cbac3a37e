Top with its far east loads split and its tree balanced on global routes (top-e)
================================================================================

The fixes found in top-d were tried by ``make`` in a second build folder, which holds the same lane
(route-h) and scan partition (route-g) as the project's build folder, with eight threads from
placement to global route. Commit 0c849a4 holds exactly the flow that ran. The top's folder was
then copied into the project's build folder (same relative paths, so its stamps held) and routed
there by ``make route-dse_top`` with twelve threads.

Stages, slack in ps::

   place   far loads: 12 east register outputs split (eg_valid, eg_last and eg_error of each
           channel, one far load each, 0 to 2 placer buffers removed)
           ss setup 26.6, ff hold -37.3 (ideal clock)
   cts     clock balance: clk, 182 groups, target 725.1 ps at ss, 705 delay buffers
           register spread at ss 712.3 to 753.8 ps by estimate; ss setup 10.3, ff hold 7.8
   grt     first global route: register spread 860.6 to 908.1 ps, 54 delay buffers to 895.2 ps,
           then 877.2 to 919.3 ps; the lanes' pins 2 delay buffers each, the scan partition's 1
           no overflow (9.42%); ss setup 7.2, ss hold 29.5, ff hold 8.0
   final   0 markers after 13 passes (14,433, 3,480, 2,764, 372, 124, 60, 48, 31, 5, 5, 3, 3,
           0) in 2 h 28 min; wire 343,622 um
           ss setup -50.4 (TNS -1,191.7), ss hold 23.4, ff hold -2.6 (TNS -7.9) on the
           extracted wires

.. list-table::
   :header-rows: 1

   * - Figure after global route
     - top-c
     - top-d
     - top-e
   * - ss setup (ps)
     - -28.4
     - -128.1
     - +7.2
   * - worst east output
     - +2.0 (``eg_valid[0]``)
     - -128.1 (``eg_valid[1]``)
     - met
   * - worst west input
     - -1.6 (``in_valid``)
     - -79.6 (``in_tag[3]``)
     - met
   * - ff hold (ps)
     - 8.0
     - 6.5
     - 8.0

Between the two global-route runs of the fixes, one with the far-load split on the net's direct
loads only missed by 191.9 ps at ``eg_valid[1]``: the placer's buffers already stood between the
register and its loads, so the split found nothing, and the next version removes them first. Its
other ports were within -18.7 ps, which the balance on global routes had brought from -79.6.

After the route
---------------

Every setup miss starts at the core reset register and ends at the east output registers::

   top_rst_n_reg/QN   eg_match[24]_reg/D   -50.44
   top_rst_n_reg/QN   eg_match[25]_reg/D   -48.78
   top_rst_n_reg/QN   eg_match[12]_reg/D   -44.69

This is top-c's second group (-105.4 ps there before repair): the reset tree reaches the 2,164
east registers along the 322 um east edge. The hold misses at FF are the top's last registers
ahead of the scan partition's inputs (``hop_data[23]_reg`` to ``u_scan/in_data[23]``, -2.6 ps).
The east ports, the west inputs and the credit counter, which missed in top-c and top-d, meet.
The post-route repair has not run.

.. list-table::
   :header-rows: 1

   * - Figure after detailed route
     - top-c
     - top-e
   * - ss setup (ps)
     - -143.9
     - -50.4
   * - ss setup TNS (ps)
     - -2,973.8
     - -1,191.7
   * - ff hold (ps)
     - -16.3
     - -2.6
   * - detailed route
     - 3 h 30 min, 8 threads, 10 passes
     - 2 h 28 min, 12 threads, 13 passes

Sign-off checks before repair
-----------------------------

``signoff run signoff/dse_top.toml --only clocks`` and ``--only ir`` were run on the routed
database in a scratch folder whose top database is ``final.odb`` (with the build folder's lane,
scan partition and top netlist). No other check was run on it::

   port_skew/func/FF/clk pass 0.052241 ns (at most 0.0625), u_dispatch.head_last_reg/CLK at 0.5071,
                              mean 0.4549; 0 of 497 port registers over
   slew/func/TT          pass 30.057 ps (at most 60)
   drop/VDD              pass 0.65629 % (at most 2.5), 4.59 mV at clkbuf_skew_12435_0 (635.283, 35.37)
   drop/VSS              pass 0.61 % (at most 2.5), 4.27 mV at clkbuf_route_skew_12438_0 (635.391, 35.64)

Both runs also failed their pending rows (``dse_top:clocks`` and ``dse_top:ir``), since nothing
failed under them, and the rows were removed. The head register that set top-c's port skew
(84.6 ps after repair) is now the latest port register at 52.2 ps. The drop is the one that
top-ir-a measured on top-c with divided supply straps (0.67% and 0.59%), now on a top built with
them.

