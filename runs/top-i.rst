Top with closing repair rounds and port skew swaps (top-i)
==========================================================

``make gds-dse_top`` with eight threads, in a copy of the build folder of top-h, from the repair
stage on (flow of 841905e; the repair stage's stamp holds ``flow/reroute.tcl``). Placement, tree,
global route and route are top-h's, byte for byte. Against top-h, ``flow/reroute.tcl`` now:

- repeats the closing repair up to three times while FF hold is under half the repair margin or any
  pin is over its slew or capacitance limit, each round on the wires that the previous round
  extracted;
- sets placement as the source of parasitic estimates before each round, so that a net the round
  changes gets a placement estimate while every other net keeps its extracted wire. In top-h the
  round had sized new nets for no wire (``EST-0027``);
- after the threshold-voltage swaps for setup, swaps the delay and leaf buffers ahead of a port
  register that is later than the port registers' mean by more than 57.5 ps (5% of the period less
  5 ps) one flavour faster (``flow/vt_swap.tcl``).

The placement estimate was first tried on a copy of the lane's repaired database: with
``repair_design`` at a 60% slew margin, 2,073 buffers came in without any ``EST-0027`` line and the
number of slew violations found at the start stayed that of the extracted wires (1,273 against
1,281 with the wire load model), so the extracted nets kept their parasitics.

Stages, slack in ps::

   repair   as top-h, with the same figures (rounds 1 and 2, 0 markers); ss setup -7.1, ff hold 10.0
   closing  round 1: 3 slew pins; 23 drivers sized, 10 nets routed again (492, 285, 284, 1, 0
            markers); round 2: 2 slew pins (rst_n_reg/D of egress channel 2 at 355.4 ps, wire3986/A
            at 349.2 ps); the BUFx2 ahead of the first to BUFx24, 3 nets routed again (150, 1, 0
            markers); round 3: 0 slew and 0 capacitance violations, ff hold 10.0
   swaps    7 cells one flavour faster, ss setup -7.0 (flow)
   port     500 port registers, worst 62.0 ps at u_dispatch.skid[145]_reg/CLK;
            clkbuf_1_0__f_clknet_channel_u_dispatch_skid_clk_4_0 to BUFx12 SL (58.3 ps),
            clkbuf_route_skew_24564_1 to BUFx4 L (52.1 ps)
   gds      0 markers; 16,807 cells (clock tree 1,484, hold 575, other buffers 2,992)

The repair took 91 minutes and the closing steps 68, about half of it each round's route of a few
nets, since the router still reads the whole block. The reroute ran beside the partitions'
release runs, so its times are longer than top-h's.

The two late port registers, ``skid[144]`` and ``skid[145]``, hang on the fifth branch of the skid
gate, 120 um east of the gate along the central channel. The balance on the global routes gave that
branch two delay buffers, and after routing it came about 27 ps after the gate's other branches.
A flavour swap keeps the outline and the pins, so the clock wires stay as they are.

Sign-off of this database is in ``signoff-all.rst`` (all-b).
