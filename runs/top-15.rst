top-15: the top routed against the signed-off bank, with two ECO rounds
========================================================================

This run rebuilt the top from synthesis against the views of the signed-off
bank (bank-8, written from its final database), on eight pinned threads.
Synthesis gave the same netlist as before, so floorplan, grid and scan
insertion were kept. Two changes came from top-14.

The route stage now repairs to margins. In top-14 the repair on global-route
parasitics ended at -10.0 ps and no slew misses, but the extracted layout read
-41.9 ps and 427 slew misses. Repair at 20 ps of setup margin and 20% of slew
and capacitance margin left 152 slew misses after extraction, and the same
collector path as the worst one (-30.8 ps).

Two ECO rounds (``flow/top/eco.tcl``) then repair on the extracted parasitics
and route incrementally. Each round also takes up the wires of every net that
the router's markers name, and of every net on a cell within 3 um of a
marker, because the route stage again stopped on shorts where a wire to a
west-column bank pin ran into the bank's obstruction (6 markers, all on one
net from ``u_bank4``). Round one cleared them (241 nets routed again).

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction, aged SS and FF)
     - setup WNS
     - TNS
     - hold WNS
     - slew misses
     - markers
   * - route, global-route parasitics before repair
     - -672.4 ps
     - -10,543.9 ps
     - 2.3 ps
     - 211
     -
   * - route, after repair (global-route parasitics)
     - 4.6 ps
     - 0
     - 10.7 ps
     -
     -
   * - route, extracted
     - -30.8 ps
     - -313.4 ps
     - 3.7 ps
     - 151
     - 6
   * - ECO round 1
     - -4.2 ps
     - -4.8 ps
     - 3.6 ps
     - 24
     - 0
   * - ECO round 2
     - 6.0 ps
     - 0
     - 3.6 ps
     - 20
     - 1

Round two ends with one M2 spacing marker between a spine net and the
obstruction of ``u_bank2`` at its pin edge (x = 135.918 um), of the kind that
top-14 also left there, and 20 pins over the flow's 120 ps limit. Among them
are clock pins of the hub at 121 to 127 ps (delay-chain buffers, the trunk
centre buffer and collector registers), which are also over the 60 ps clock
limit. The tree report of round two reads, late at aged SS::

    slow   hub flops (clk_core)      515.3    491.5    535.0     43.5
    slow   bank flops                514.0    480.3    545.3     65.0
    slow   skew across the hierarchy 65.0 ps, insertion 545.3 ps, hub less bank flops 1.3 ps

The route stage took 74 minutes (global route about 30 of them), and each ECO
round about 12. The own trunk check fails on this layout: 74 trunk segments
leave M6 and M7, 29 of them as V5 vias, on the tree's root, row and north and
south trunk nets. The picture is ``runs/top-15.png``.
