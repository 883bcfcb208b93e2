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
round about 12. The picture is ``runs/top-15.png``.

Sign-off and the own checks
---------------------------

The first full sign-off run of the top on this layout (both modes, DRC
included, 12 jobs, about 30 minutes) ended ``SIGNOFF FAIL`` with 23 checks
passed, among them DRC, LVS, slack, corners, gatesim, equiv, power and levels.
It failed:

- crossings, because the configuration listed no crossing. The entries were
  added and crossings passed 7 of 7 in a run of its own.
- exceptions, on two flow-only exceptions on scan_en (see the SDC), now
  left out of sign-off.
- routing, on the one M2 marker above::

      fail rules/Metal_Spacing/M2: 1 ... inst:u_bank2 and net36022 at 135.925 276.867 um

- clocks and electrical, on slew::

      fail slew/func/TT: 113.54 ps (at most 60), gen_pipe[1].u_collector.gen_buffer[6].u_buffer.write_slot[1]_reg/CLK; 44 of 6332 pins over
      fail slew/func/SS: 21 pins over; worst wire47102/A 0.1529 ns (at most 0.12), wire43185/A 0.1496 ns (at most 0.12)

- ir, with the bumps as source points::

      fail drop/VDD: 2.9335 % (at most 2.5), 18.5 mV at u_bank1 (238.869, 330.045)
      fail drop/VSS: 2.6908 % (at most 2.5), 17 mV at u_bank6 (72.981, 46.173)

- record, since the top had no recorded figures.

A second full run with ``--record``, after the crossing entries and the SDC
change, passed 25 checks and failed on routing, ir, clocks and electrical
only, with the figures above (setup +5.96 ps at aged SS, hold +5.25 ps, power
114.1 mW, 2,668 s with 7 jobs). Its verdict is ``SIGNOFF FAIL``, because
the pending rows for those four were written while it ran.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, aged SS
     - pass: skew 66.1 ps late, insertion 543.5 ps, setup +0.5 ps (a
       bank-to-collector path), hold +2.6 ps
   * - flat timing, FF
     - pass: skew 47.1 ps, insertion 318.8 ps, hold +12.5 ps
   * - clock-pin slew
     - fail: 145 pins over 60 ps at aged SS (worst 126.9 ps), 69 at TT, 47 at FF
   * - trunk layers
     - fail: 74 wires and vias off M6 and M7 on 10 of 327 trunk nets, among
       them a 42 um M5 run of the root trunk at the north end
   * - scan shift
     - pass: 113 chains, 402 clk_core and 186 pclk shifts
   * - SLVT share
     - pass: 0.74% (247 of 33,377 cells)
   * - top floorplan
     - pass: channels 9.954 and 10.002 um, 528 west pins in order
   * - summed IR drop
     - fail: VDD 20.01 mV (3.18%), VSS 19.23 mV (3.05%) against 2.5%

The clock slew and the IR drop are the next work. Reading the drivers of
the worst clock pins on the final database (aged SS) shows three causes. The
root trunk buffer drives the whole segment down to the centre buffer alone
(123 ps at ``clkbuf_trunk_centre/A``). The builder's upper level of the hub's
register tree, a BUFx12 (``clkbuf_1_0_0_clk_core_regs``), drives the inputs
of 13 delay chains spread over the hub. And one leaf BUFx8 drives 21 flops
as far apart as a collector buffer and the dispatch registers. The IR map of the sign-off run (VDD, worst drop in mV over 50 um squares,
north at the top, west at the left) puts the worst top cells in the north
margin::

    10.7  15.4  12.0   8.8  15.4  14.2   8.7
     5.3  11.0   7.3   3.5  10.7   8.9   3.3
     5.5  10.0   7.0   3.8  10.3   8.8   3.4
     4.8   9.3   6.6   3.1   9.1   7.7   2.7
     3.3   9.6   6.0   3.0   9.5   7.5   2.1

(bands where only the spine holds cells are left out). The last VDD bump row
is at y = 318.5 um, 57 um below the die's north edge. The plan's figure of
35 um at most from a bump holds inside the bump grid only, and the north
margin lies outside it. Each 18 um pad covers only one M9 strap of
its rail, since the straps of a rail are 21.6 um apart. The bump model and
the M9 pitch are the next changes to look at.
