top-7: second repair on the legal placement
===========================================

The placement stage now runs repair_design a second time after legalization,
followed by incremental legalization. The second round found the nine
strip wires of top-6 and fixed them with nine buffers::

    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 9 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - top-6
     - top-7
   * - WNS / TNS (ns)
     - +0.095 / 0.0
     - +0.095 / 0.0
   * - hold WNS (ns)
     - 0.040
     - 0.040
   * - slew misses
     - 9, worst 16 ps
     - 0
   * - cells (with taps and ties)
     - 39,834
     - 39,843
   * - cell area (um2)
     - 5,074
     - 5,075
   * - global route overflow
     - 0
     - 0

This run still gave scan_en no tester budget. Not checked: corners other
than SS, the clock tree and detailed routing.
