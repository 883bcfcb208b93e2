top-1: first placement of the top
=================================

This was the first pass of the top's own flow through detailed placement, on
the synthesized top RTL and estimate views of the bank (121.18 x 81.00 um,
631 pins on the west edge). Each pipeline's 132 pins sat in a block at the
west end of one inner channel, with pipelines 1 and 2 sharing the middle one,
and the channels, margins and strip carried soft blockages. Timing is read at
aged SS with ideal clocks.

Setup closed to a few picoseconds, but the port nets were never repaired::

    worst slack max -8.2
    tns max -31.7
    pipe3_rsp_valid      120.0  265.4 -145.4 (VIOLATED)
    pipe2_req_credit     120.0  265.3 -145.3 (VIOLATED)

Each output register stands in the hub and drives its port 120 to 150 um
away, and repair_design does not buffer a net whose load is a port. We now
run buffer_ports before repair_design, so every port has a buffer at its pin.
The pin blocks also put 264 wires into the middle channel, above its 255
usable tracks in the wires table of the plan, so the next run follows the
plan's layout instead: the outline is 293.004 x 362.07 um and the 528 pins
are spread evenly over the west edge, pipe0 at the north end.

.. list-table::
   :header-rows: 1

   * - figure
     - top-1
   * - WNS / TNS (ns)
     - -0.008 / -0.032
   * - hold WNS (ns)
     - 0.008
   * - slew misses
     - 8 ports up to 265 ps, about 30 pins up to 145 ps

Not checked: cell counts (the report script stopped on a property name),
global route, and every corner other than SS.
