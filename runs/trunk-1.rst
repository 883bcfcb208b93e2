trunk-1: the bank's trunk nets routed on their own layers
==========================================================

The trunk-layer check fails at both levels because the detailed router has no
layer bound for one net. In bank-9 the bank's 26 trunk nets left M5 and M6 in
16 short steps on M4 (48 wires and vias), 3.2 to 10.8 um from any pin, where a
run on M5 moved over by a few tracks. These were scratch sessions on bank-9's
tree (``build/bank-9/cts``), on the global route of the bank's route stage
(clock nets on M5 and M6, adjustment 0.25), with the check of
``make check-trunk-bank`` on each result.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the routed bank-9, all nets in one route
     - 48 wires and vias off M5 and M6 on 7 nets
   * - the trunk nets' wires taken up and routed again with the router's
       layers set to M5 and M6
     - stopped: the trunk's M1 pins can't be reached
       (``DRT-0255 Maze Route cannot find path of net delaynet_14_clk_core``)
   * - the trunk nets routed alone (every other net's guides cleared), one
       thread
     - 9 wires and vias on 3 nets, no marker, 9.6 minutes of routing
   * - then a global route and a detailed route of every net, 8 threads
     - the trunk's wires kept as they were (the same 9), no marker after the
       route's passes

The three steps that stay are 0.12 um moves between M5 tracks, 2.9 to 3.6 um
from a pin (``delaynet_9_clk_core``, ``delaynet_1_clk_core`` and
``clknet_2_0_0_clk_core_regs``), so the check's pin-access allowance of 2.0 um
still fails them. The bank's route stage now routes the trunk first in this
way. It has not run in a full build, and the ECO rounds, whose router can take
up a trunk net's wires near a change, have not been tried on such a layout.
At the top most misses lie on the spine row trunks, whose buffers stand a few
um apart, and routing them first has not been tried.
