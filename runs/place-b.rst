Lane placement without timing repair (lane-a, place-b)
=======================================================

The first lane placement (lane-a, at ``ROB_DEPTH`` 8, on RTL 522172c) was 61% utilized against
52% and missed setup by 491 ps. We read its paths at the time. The worst were the long-code compare
in the symbol decoder, which ran through about 45 levels into the first-level and third table
addresses, and wide compares and counters in the code-length decoder, block parser, table builder,
token stage and bit window. Its reports were not kept.

``ROB_DEPTH`` was set to 4 from the cell count (see ``cells.rst``), and the lane was placed again
(place-b, ca61e07) with the same flow, which had no timing repair yet::

   Design area 18634 um^2 60% utilization.
   wns max -187.18
   tns max -118087.52

The worst 16 endpoints were all reorder-buffer bytes, and every one started at the ``rst_n`` port::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_back.u_rob.g_line[2].g_byte[15].value[6]_reg
     500   input external delay
     548 .. 1061   ten BUFx16f in a chain (load_slew*, wire*)
    1242   OA21x2
    1333   data arrival, required 1146, slack -187

The lane took the top's reset on its pin and fanned it out to 5,400 flops with a 500 ps input
budget already spent. Next came the table builder's ``build_table_data`` and ``next_position`` at
-165 to -140 ps.

What followed:

- the lane registers ``rst_n`` at its port, one register for each half (0d05fc9), so the reset tree
  starts inside the lane; the minimum reset length of 16 cycles covers the extra stage;
- the decoder half moved its wide compares and counters onto registered stages (1b5bf0e);
- the placement stage gained electrical and setup repair at SS and FF, and the lane and scan
  partition were resized to their utilization targets (place-c).

The scan partition of the same run met setup by 226 ps, at 43% utilization against 54%.
