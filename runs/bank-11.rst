bank-11: the bank rebuilt with the new hold repair, its trunk routed first
==========================================================================

Bank-11 is the bank that the top now reads. It carries the two changes of
bank-10 (chains ordered by clock gate, hold repaired on each corner's own
derates), the trunk routed first in the route stage (trunk-1), and an ECO
route that ends clean. It was built in ``build/bank`` on the pinned threads
(six, eight for routing). Synthesis to placement were bank-10's databases,
made by the same scripts, and the stamps of their inputs were unchanged. The
tree stage ran again because the report script had changed. The route stage
ran at commit 7798ced, and the ECO rounds at ff78e9e.

Why bank-10's ECO rounds failed
-------------------------------

A router session that reads the routed database sees markers that the route
stage never saw. On bank-10's clean route database, unchanged, one detailed
route in a new session found 401 markers and kept all 401 through its pass.
All of them were M1 and M2 spacing between the rails and the vias at the M1
pins of the gated clock nets below the clock gates. The tree builder gives
each gated root net and its first level a rule of double spacing
(``CTS_NDR_*``, 138 nets), and the new session judges those vias by that
rule. The kit's rules hold there: the route stage left no marker, and the
sign-off deck passes bank-9, which has the same vias. In bank-9 the router had
mended them in its ECO passes, but in bank-10 it stopped first on a scan input
without an access point (DRT-1231). The stage then took up the wires of
every net within 2 um, among them the gated clock nets, and those ended in 898
markers that stayed.

The ECO route (``flow/bank/eco_route.tcl``, commit a2d5052) now:

- takes the tree builder's rule off those nets before the detailed route, so
  they are routed and judged by the kit's rules. The trunk's own rule
  (``clock_trunk``) stays;
- on DRT-1231, takes up only the wires of the nets on that cell, as the
  sign-off tool's notes on closing advise;
- keeps the cells that were locked before the ECO (taps, end caps) locked.

Bank-10's first ECO round, run again with this change (scratch folder, seven
threads), ended with no marker (654, 29, 29, 0), and no DRT-1231.

The trunk
---------

With the trunk routed first, the route stage left 3 trunk wires and vias off
M5 and M6 (one 0.17 um step on M4 with its two vias, 5.7 um from a pin, on
``clknet_0_clk_core_regs``), against 48 in bank-9. The ECO's first round
moves the 16 macro gates' tap buffers halfway to their gates, and so routes
five trunk nets again. Routed with the rest, they took 47 wires and vias
off the trunk layers. With the changed trunk nets routed alone first (commit
ff78e9e), 43 remain (on ``delaynet_1_clk_core``, ``clknet_leaf_7_clk_core``,
``clknet_leaf_11_clk_core``, ``clknet_1_0__leaf_clk_core`` and the route
stage's one), 3.9 to 7.1 um from a pin. In the ECO the other nets' wires
already hold the M5 and M6 tracks around those buffers, so even routed
first the changed trunk nets step down to M4. Moving the tap buffers in the
tree stage, before the trunk is routed, would avoid it; that needs the bank
and the top rebuilt from the tree stage and was not done in this stop.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bank-9 (signed off before)
     - bank-11
   * - hold buffers
     - 5,141
     - 1,884
   * - cells in the final database, buffers among them
     - 34,038, 9,067
     - 30,884, 5,911
   * - design area and utilization
     - 6,443 um2, 63%
     - 6,220 um2, 61%
   * - wire length (sign-off)
     - 203,690 um
     - 208,390 um
   * - route stage: setup, hold slow and fast (extracted)
     - +0.4 ps, +10.2 ps
     - -15.7 ps, +15.0 ps and +5.2 ps; 104 slew misses up to 183.6 ps
   * - after the ECO rounds (markers, setup, hold)
     - 0, +5.4 ps, +5.4 ps (both corners on aged derates)
     - 0, +5.9 ps, +13.7 ps and +8.4 ps
   * - sign-off
     - PASS, 28 checks
     - PASS, 28 checks
   * - sign-off setup at aged SS, hold at FF
     - +5.4 ps, +12.7 ps
     - +5.9 ps, +8.4 ps
   * - power at aged SS, sustained workload
     - 12.89 mW
     - 12.87 mW
   * - clock at the flops, late at aged SS (mean, min, max)
     - 298.9, 268.7, 326.3 ps
     - 300.1, 266.8, 333.9 ps
   * - clock-pin slew, worst of every corner and mode
     - 49.8 ps
     - 50.2 ps at SS (a macro gate's clock buffer), 40.4 ps at TT, 39.7 ps at FF
   * - trunk wires and vias off M5 and M6
     - 48 on 7 nets
     - 43 on 5 nets (3 after the route stage)
   * - SLVT share, scan shift, floorplan
     - pass
     - 0.26%; 12 chains, 3,887 flops; 52.6% at the start

The worst setup path at aged SS runs from
``u_pipeline.g_issue_lane[2].at[0]_reg`` through the issue compare and the
operand select to ``u_pipeline.exe_opa[0]_reg/D`` (+5.9 ps): 27 cells of
logic, the operand mux at the end of the one-cycle issue loop, which is what
limits the bank. The worst hold path at FF is a scan shift path,
``u_pipeline.g_issue_lane[0].value[11]_reg/QN`` to
``u_programs.loaded[4]_reg/SI`` through two hold buffers (+8.4 ps), where the
two flops hang on different clock gates.

Sign-off ran with ``--record`` on the final database (``build/signoff/smu_bank``),
so its figures are now those of ``runs/signoff.csv``. The own checks above
(``check-trunk-bank``, ``check-clock-slew-bank``, ``check-slvt-bank``,
``check-scan-bank``, ``bank-check-floorplan``) ran on the same database and
the sign-off's parasitics.
