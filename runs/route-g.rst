Scan partition rebuilt with the closing fixes (route-g)
======================================================

The scan partition was rebuilt by ``make gds-dse_scan views signoff-dse_scan`` in a build folder of
its own, filled from committed files of the closing branch (commits 6603baf to 9ec754b), with 8
threads. Against route-e four things changed:

- the class maps' own M5 straps of scan-ir-a are in the power stage;
- the scan inputs get their port buffer after the chains are stitched (``flow/port_buffers.tcl``);
- the post-route repair runs the closing fixes and up to two rounds, each on the extracted wires of
  the one before;
- the views write each supply strap as one rectangle per M5 strap pitch (see top-ir-a).

It gives ``SIGNOFF PASS`` with 28 checks passed, and its figures are recorded in
``runs/signoff.csv`` by ``signoff run signoff/dse_scan.toml --record``.

Two failed attempts
-------------------

The first repair stopped in OpenSTA::

   Signal 11 received
    2# sta::Properties::getProperty(sta::Pin const*, std::basic_string_view<char, ...>)

The closing fixes had filtered every input pin on ``is_clock``, which crashed on the routed
database. They now tell clock nets by their net type. The second repair finished, but sign-off
failed routing and LVS::

   fail rules/Min_Area/M2: 4671 in .../routing/violations.txt
   fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The rounds extracted each round's wires in the repair's own session and wrote the database after
that, so the router's patches were gone. Each round now writes its database and extracts it in a
session of its own (``flow/extract.tcl``).

Result
------

One round was enough: FF hold was 8.3 ps after it, against the repair's 8 ps margin, and no slew or
capacitance miss was left.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-e
     - route-g
   * - Setup at SS (sign-off)
     - +44.0 ps
     - +72.8 ps
   * - Hold at FF (sign-off)
     - +5.7 ps
     - +5.9 ps
   * - IR drop VDD, VSS
     - 0.513%, 0.510%
     - 0.301%, 0.261%
   * - Port skew at SS
     - 17.4 ps
     - 17.7 ps
   * - Clock slew at TT
     - not read
     - 52.9 ps
   * - Placed cells
     - 6,748
     - 6,733
   * - Power
     - not read
     - 61.9 mW
   * - Verdict
     - OPEN (ir, record)
     - PASS

Flat timing and the top were not run on these views yet.
