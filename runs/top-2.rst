top-2: plan outline, port buffers, logic in the channels
========================================================

The top now has the plan's outline (293.004 x 362.07 um, channels of
9.99 um) and port buffers. Setup and hold are met at aged SS with ideal
clocks, but 263 pins still miss the 120 ps transition limit, the worst by
118 ps::

    worst slack max 7.8
    tns max 0.0
    worst slack min 27.4
    place30057/A         120.0  238.4 -118.4 (VIOLATED)

The driver of that net is ``gen_pipe[2].u_ingress.input_request[24]_reg`` at
x = 27.4 um, y = 177.1 um, which is inside the middle channel of the west
column and 100 um from the spine. Global placement had pulled the input
registers towards their pins at the west edge, through the soft blockages,
and the legalizer, which ignores soft blockages, left them there. The
channels are meant for repeaters only, and a register there drives a long
wire into the hub with a weak flop. A hard copy of each blockage during
global placement changed nothing (the placer already counts the soft ones
as filled area), so we tried a region over the spine next.

.. list-table::
   :header-rows: 1

   * - figure
     - top-1
     - top-2
   * - WNS / TNS (ns)
     - -0.008 / -0.032
     - +0.008 / 0.0
   * - hold WNS (ns)
     - 0.008
     - 0.027
   * - slew misses
     - about 40
     - 263, worst 118 ps
   * - cells (with 3,906 taps and 6,373 ties)
     -
     - 37,671
   * - cell area (um2)
     -
     - 4,800

Not checked: global route, corners other than SS.
