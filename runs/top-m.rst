The top on route-l's views (top-m)
==================================

top-m is the top laid out again by ``make gds-dse_top`` (eight threads) on route-l's lane and scan
partition views, with the flow of top-l, in the build folder of route-l. It ran from synthesis to
GDS in 2 hours 50 minutes. Stages, flow timing in ps::

   stage      setup (SS)   hold (SS)   hold (FF)   cells    hold buffers
   place         +9.5        +15.5       -11.5
   cts           -2.9        +18.3        +7.1     16,000        348
   grt          -64.3        +22.1        +8.1     16,482        442
   route        -27.0        -24.1        -6.5     16,482        442
   repair       -30.1        +31.2       +10.1     16,788        493
   closing      -30.1        +31.2       +10.1     16,789        493

Global route ended 64.3 ps short, on the scan path from ``eg_data[0]_reg`` at the east edge to the
dispatcher's ``skid[125]_reg/SI`` in the west, which the post-route repair cleared. Detailed routing
took 53 minutes and ended with no marker after 7 passes (12,780, 2,585, 1,910, 112, 14, 8, 0). The
repair's first round buffered 22 slew pins, repaired hold (-24.1 ps at SS from ``scan_in[20]`` into
the scan partition) and routed 622 nets again, and its route left no marker, so the closing steps
went straight to their rounds: one net split (``wire4717/A``, 334.4 ps, 156.9 um from its driver),
27 cells one flavour faster, and no port skew swap (worst 46.5 ps at SS).

Setup stayed at -30.1 ps from ``in_valid`` to the dispatcher's head clock gate::

   560.00 1293.88 v input external delay
           1373.60 v in_valid (in)
           1416.87 v input213/Y (BUFx12f_ASAP7_75t_SL)
           ...     four wire buffers, wire4788 to wire4785 (BUFx6f and BUFx12f, SLVT)
           1616.63 v u_dispatch.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    428.48 1678.48   clock network delay (propagated), at the gate
   -51.91 1586.57   library setup time
                -30.06   slack (VIOLATED)

The port's clock reference is 733.9 ps and the gate's clock arrives at 428.5 ps, so the gate gives
up 305 ps of its cycle to the early clock, and every cell on the path is already SLVT. In top-l the
same path passed at +4.7 ps in sign-off.

Sign-off
--------

``signoff run signoff/dse_top.toml -j 4 --record`` was started on top-m's GDS. Its slack check fails
on this path, and the rest of the checks that had finished when this record was written pass::

   FAIL  slack        35 of 36 items passed, 574 s
           fail setup/func/SS: -0.026402 ns (at least 0), in_valid to u_dispatch.u_head_gate.u_icg/ENA; 2 of 10663 endpoints miss, by 0.0316 ns in all
   PASS  electrical   13 of 13 items passed, 573 s
   PASS  lvs          7 of 7 items passed, 730 s
   PASS  power        4 of 4 items passed, 951 s
   PASS  clocks       16 of 16 items passed, 970 s
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  routing      6 of 6 items passed, 1419 s
   PASS  gatesim      20 of 20 items passed, 1542 s
   PASS  mutants      2 of 2 items passed, 3078 s

The run was stopped before DRC ended, so it wrote no figures. The
miss stands in ``signoff/pending``. The top with the ECO lane (GDS made by ``make
build/dse_top_eco/final.gds``), flat timing, ``make measure`` and the scan shift through the
hierarchy were not run on top-m. Moving the head clock gate's clock later, or the gate and its
enable logic nearer to ``in_valid``, is the next step, and was not tried here.
