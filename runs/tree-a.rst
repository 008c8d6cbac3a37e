Lane clock tree trials on the route-d placement (tree-a)
=========================================================

Run route-d reported a clock skew of 168.1 ps and a mean insertion delay of 451 ps at SS, port skew
69.8 ps against 62.5 ps, and 4,477 hold buffers, 11% of the lane's cells. We read the tree of that
run sink by sink (clock arrival at SS on its extracted parasitics) and then tried the clock tree
stage alone on route-d's placement, with six threads, judged on the tree stage's own figures
(placement parasitics). The RTL is that of bbfa70b.

What the tree looked like
-------------------------

Registers grouped by the clock gate above them, mean arrival at SS in route-d after routing:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Arrival (ps)
   * - ungated registers
     - 2,626
     - 479 to 549, mean 505
   * - behind ``u_builder`` sort gate
     - 929
     - 401 to 455, mean 430
   * - behind the input FIFO entry gates
     - 736
     - 429 to 538, mean 463
   * - behind the reorder-buffer byte gates
     - 483
     - 408 to 579, mean 515
   * - SRAM clock pins
     - 11
     - 343 to 583

- The builder puts the clock gates on a tree of their own and delays the trunk of the register tree
  to meet their subtrees. It overshot: two delay buffers (about 110 ps with their wire) sat ahead of
  the register tree's root, and the ungated registers came out 46 ps behind the gated ones already
  at the tree stage (404 against 358 ps).
- The SRAM buffer was put beside the nearest leaf of any kind, and for history banks 5 to 7 that was
  a leaf of the clock gates' tree, 130 to 160 ps early.
- Hold buffers by the endpoint they serve (``flow/hold_buffers.py`` on the tree database):
  2,339 shift paths (``SI`` pins), 1,097 functional, 312 SRAM inputs, 171 from input ports. The
  chains were stitched in a snake by location across clock gates, so most shift paths joined two
  flops of different groups and carried the groups' skew.

Trials
------

- tree-a1: the tree builder's ``-delay_buffer_derate 0.5``, to halve the balancing delay, and SRAM
  buffers only beside leaves that drive registers alone. The derate changed nothing (the register
  tree's mean stayed 404 ps). The SRAMs came to 432 to 463 ps, but banks 6 and 7 had no register
  leaf within 100 um, and hold buffers rose to 4,393. Not kept.
- tree-a2, kept: three changes, each from the reading above.

  - The chains keep the flops of one clock gate together and take the gates in snake order
    (``flow/scan_stitch.tcl``).
  - After the tree, delay buffers on the register trunk are removed while the gap between ungated
    and gated registers exceeds half of the buffer's delay (``flow/cts.tcl``). One was removed:
    455.4 and 415.7 ps before, 430.5 and 415.7 ps after.
  - Each SRAM gets a ``BUFx12`` on the ungated tree net within two wire lengths whose arrival, plus
    one buffer stage for each 30 um to the SRAM, comes nearest the registers' mean.

Results at the tree stage, after timing repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-d
     - tree-a2
   * - hold buffers
     - 3,919
     - 2,426
   * - on shift paths
     - 2,339
     - 98
   * - functional
     - 1,097
     - 1,695
   * - SRAM inputs
     - 312
     - 400
   * - from input ports
     - 171
     - 233
   * - ungated register mean
     - 404 ps
     - 375 ps
   * - register groups' means
     - 339 to 404 ps
     - 338 to 395 ps
   * - SRAM clock pins
     - 268 to 460 ps
     - 323 to 479 ps
   * - cells
     - 39,744
     - 38,275
   * - SS setup, FF hold
     - +9.2, +6.2 ps
     - +6.5, +5.5 ps

After tree-a2 the sort gate's 930 registers still sat 37 ps ahead of the ungated ones, and the SRAM
pins spread over 156 ps, because the taps were chosen by an estimate of their arrival that was off by
up to 140 ps (in the scan partition a tap 176 um away was estimated at 307 ps and came to 169 ps).
On the scan partition's placement the same rule gave 1,649 hold buffers against 841 in route-b.

- tree-a3, kept: each SRAM's buffer goes beside the nearest leaf that drives registers alone, fed
  from the same net, when one lies within 60 um, and only otherwise on a tap chosen by the estimate
  (history banks 5 to 7). The scan partition has no long-wire repair, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane tree-a2
     - lane tree-a3
     - scan partition, estimate only
     - scan partition tree-a3
   * - hold buffers
     - 2,426
     - 2,211
     - 1,649
     - 771
   * - functional
     - 1,695
     - 1,457
     - 817
     - 417
   * - SRAM inputs
     - 400
     - 430
     - 365
     - 114
   * - from input ports
     - 233
     - 231
     - 359
     - 218
   * - on shift paths
     - 98
     - 93
     - 108
     - 22
   * - cells
     - 38,275
     - 38,091
     - 7,296
     - 6,362

tree-a3's lane trial ran on tree-a2's placement with this commit's repair margins, and its scan
trial is the scan partition's build with this commit's settings. Functional hold buffers in the lane (1,457, up
from 1,097 in route-d) were not traced. The routed figures come from the levels' next runs.
