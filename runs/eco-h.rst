Lane ECO on route-l (eco-h)
===========================

eco-h is the bomb-guard ECO made by ``make eco`` (four threads) on route-l's repaired lane, the lane
with the mended distance-set check. The ECO's scripts and patches are those of eco-g. The patch
applies to the mended RTL unchanged, and the ECO netlist has 32,373 synthesized logic cells and
5,780 flops. Stages::

   eco cones: 4247 sinks kept by proof, 8655 by structure
   eco cones: 198 sinks changed, 88 sinks of 44 new cells, 0 cells removed
   ss before repair: setup -537.7 ps, hold -52.0 ps          (resize, on the first route)
   eco repair: 98 cells added, 0 removed, 83 resized, 1128 nets to route again
   ss before repair: setup -15.2 ps, hold 33.9 ps            (resize_second, on the reroute)
   eco repair: 1 cells added, 0 removed, 4 resized, 281 nets to route again
   threshold voltage pass 1: ss setup 11.7 ps, ff hold 8.1 ps, 50 cells faster in all
   cells 39763 (clock tree 960, hold 2463, other buffers 3651), taps 4703

Each of the three routes ended with no marker and took 54 to 56 minutes, since the router reads the
whole lane for each, so the ECO took 2 hours 50 minutes, beside the top's layout. The final stage's
flavour swaps took 50 cells one flavour faster, where eco-g needed 16.

Sign-off
--------

SIGNOFF_LINES
