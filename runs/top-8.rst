top-8: placed top with the committed constraints
================================================

.. image:: top-8.png

The die is 302.724 x 376.110 um, set by the bank's own views
(125.82 x 84.51 um): a west strip of 10.044 um, two bank columns, a spine of
40.014 um and an east margin of 1.026 um across, and margins of 4.05 um with
three channels of 9.99 um along. The picture shows the placement density.
The logic (14,963 cells in top-6) stays in the spine, and only repeaters
stand in the channels and margins. The 528 pipeline pins are spread over the
west edge at 0.712 um in the pipelines' order, the clocks, resets and APB
pins sit on the north edge above the spine and the scan pins on its south
edge. The grid passes check_power_grid on VDD and VSS.

The constraints as committed give scan_en 470 ps of the period, as the
configuration's port entry asks. Every failing path then starts at scan_en,
and the function keeps 292 ps::

    scan       -355.3 ps   11 levels     485.2 ps  scan_en -> u_bank2/scan_en
    scan       -234.5 ps   21 levels     854.1 ps  scan_en -> gen_pipe[1].u_ingress.entries[393]_reg/SE
    scan        -89.4 ps   18 levels     743.7 ps  scan_en -> u_apb_slave.entry_hi[10]_reg/SE
    function    292.2 ps   17 levels     767.8 ps  gen_pipe[3].u_collector.gen_buffer[3].u_buffer.fill[0]_reg/QN -> pipe3_rsp_data[24]_reg/D
    function    312.8 ps   11 levels     536.7 ps  dispatch_prog[1]_reg/QN -> u_bank0/req3_prog[1]

The bank's view needs scan_en about 540 ps before the clock at its pin, and
the top's tree takes 375 to 505 ps to reach the banks, so 470 ps outside
cannot close at 850 MHz (top-5 and top-6 show the same tree with a budget of
zero passing by 95 ps). Either the tester's share becomes zero, or scan_en
gets a register stage in front of each bank and of the hub.

A global route (M2 to M7, adjustment 0.25) ends without overflow after 11
extra iterations, at 26% of the resources and 764,615 um of wire::

    M3             1092259        367551           33.65%             0 /  0 /  0
    M5              798470        250431           31.36%             0 /  0 /  0
    M7              514076        115186           22.41%             0 /  0 /  0
    Total          4617915       1214608           26.30%             0 /  0 /  0

Our count of wires against usable tracks (after straps and the 0.25
adjustment) confirms the 40 um spine:

.. list-table::
   :header-rows: 1

   * - cut
     - wires
     - tracks
     - share
   * - spine just north of the hub (y = 193.1 um)
     - 1,525
     - 1,809
     - 84%
   * - spine just south of the hub (y = 183.1 um)
     - 1,499
     - 1,830
     - 82%
   * - spine at the north channel (y = 282.6 um)
     - 1,362
     - 1,830
     - 74%
   * - spine at the south channel (y = 93.6 um)
     - 1,239
     - 1,830
     - 68%
   * - channels 1, 2, 3 of the west column (M4 and M6)
     - 131, 132, 133
     - 258, 254, 258
     - 51 to 52%

.. list-table::
   :header-rows: 1

   * - figure
     - top-7 (scan_en 0 ps)
     - top-8 (scan_en 470 ps)
   * - WNS / TNS (ns)
     - +0.095 / 0.0
     - -0.355 / -129.4
   * - worst path of the function (ns)
     - +0.290
     - +0.292
   * - hold WNS (ns)
     - 0.040
     - 0.047
   * - slew misses
     - 0
     - 0
   * - cells (6,332 scan flops, 103 clock gates, 4,088 taps, 6,373 ties)
     - 39,843
     - 39,705
   * - cell area (um2)
     - 5,075
     - 5,062
   * - global route overflow
     - 0
     - 0

``signoff run --early`` on this database passed lock, placement (taps),
constrained, exceptions and sdc, with the port entries of the configuration
and the bank's views named under build/bank. Not checked: FF and TT, hold
with a real clock tree, detailed routing, IR drop (bumps not yet modelled)
and the scan chains, which are not stitched yet.
