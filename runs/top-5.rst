top-5: the placed bank's views, scan enable budget
==================================================

This run reads the bank's own abstract and Liberty views, written from the
placed bank, in place of the estimate. The bank is 125.82 x 84.51 um, larger
than the plan's 120.96 x 81.00 um, so the outline grew with it to
302.724 x 376.110 um (the floorplan script takes the bank's size from its
view). The power grid check still passes with the bank's own M6 pins.

Setup now misses by 355 ps, and every one of the worst paths starts at
scan_en::

    -355.3 ps   11 levels     485.2 ps  scan_en -> u_bank2/scan_en
    -234.5 ps   21 levels     854.1 ps  scan_en -> gen_pipe[1].u_ingress.entries[393]_reg/SE

The bank's view asks for scan_en about 540 ps before the clock, since its
own tree reaches some 4,000 flops, and the top's tree to the banks and its
6,332 scan flops adds 485 to 854 ps after the 470 ps that the SDC gave the
tester. No placement meets that at 850 MHz. scan_en changes only between
shift and capture, with slow or stopped clocks, so the SDC now gives the
tester no share of the period (input delay 0, in both modes), and top-6
measures the result.

.. list-table::
   :header-rows: 1

   * - figure
     - top-4 (estimate views)
     - top-5 (bank views)
   * - die (um)
     - 293.004 x 362.070
     - 302.724 x 376.110
   * - WNS / TNS (ns)
     - +0.002 / 0.0
     - -0.355 / -129.6
   * - hold WNS (ns)
     - 0.032
     - 0.047
   * - cells (with taps and ties)
     - 38,443
     - 39,698
   * - global route overflow
     - 0
     - 0

Not checked: corners other than SS, the clock tree and detailed routing.
The bank's SDC gives its scan_en pin 300 ps from the clock, and the top
delivers it at about 485 ps, so the two budgets do not agree yet.
