top-9: scan_en held only by the sign-off's func mode
===================================================

.. image:: top-8.png

top-8 placed the top with the committed constraints, which gave scan_en a
470 ps tester budget at the functional clock. Every miss started at scan_en
(-355 ps), because its tree to the banks takes 375 to 505 ps and each bank's
view asks for scan_en about 540 ps before the clock. scan_en switches only
between shift and capture, with the clocks slow, so the sign-off's func mode
now holds it low as in mission mode and its shift mode holds it high. The flow
reads the same file with FLOW_RUN set and gives the tester no share, so that
repair still builds and buffers the scan_en tree and repairs hold on the shift
paths.

A first try used a setup false path from scan_en in the flow. Repair then left
the net unbuffered, with a slew of 121 ns at 6,400 scan enables, so it was
replaced by the zero budget before this run.

The worst remaining paths are still scan_en into the banks, now with margin,
and the best functional path has 290 ps::

     95.0 ps   13 levels   504.8 ps  scan_en -> u_bank2/scan_en
    289.8 ps   15 levels   738.4 ps  gen_pipe[0].u_collector.gen_buffer[0].u_buffer.fill[0]_reg/QN -> pipe0_rsp_data[17]_reg/D

.. list-table::
   :header-rows: 1

   * - figure
     - top-8
     - top-9
   * - WNS / TNS at aged SS (ns)
     - -0.355 / -129.4
     - +0.095 / 0.0
   * - hold WNS (ns)
     - 0.047
     - 0.040
   * - slew misses
     - 0
     - 0
   * - cells (with 4,088 taps and 6,373 ties)
     - 39,705
     - 39,843
   * - global route overflow (M2 to M7)
     - 0
     - 0

Clocks are ideal and the bank is seen through its placed views (ideal clocks,
typical-only macros), so these figures are estimates. Not run: FF and TT, the
clock tree, detailed routing, and the shift mode in the flow.
