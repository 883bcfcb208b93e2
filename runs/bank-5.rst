bank-5: first route of the bank, stopped in detailed routing
============================================================

This run took the clock-tree database of bank-4 through global routing,
repair and detailed routing. Global routing (M2 to M6, adjustment 0.25,
clock nets on M5 and M6) had no overflow::

    M2   208386   92612   44.44%   0 / 0 / 0
    M5   236495   33682   14.24%   0 / 0 / 0
    M6   171474   34870   20.34%   0 / 0 / 0
    Total 1126174 346436  30.76%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 254209 um

The router takes one layer range for every clock net. We tried to route
only the trunk on M5 and M6 by routing the trunk again after narrowing the
clock range (incremental global route), but the trunk kept its first route,
and marking the leaf nets as signals made no difference either. All clock
nets therefore use M5 and M6, which matches the M5 resistance with which the
tree was built. Only the trunk nets carry the double-width rule.

With global-route parasitics, setup at aged SS read much worse than the
placement estimate of bank-4, and repair on those parasitics recovered it::

    after global route   worst slack max -126.4   tns max -15264.0   worst slack min -9.8
    [INFO RSZ-0094] Found 699 endpoints with setup violations.
    [INFO RSZ-0046] Found 345 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The repair ended with the worst setup slack just above zero and hold at
+9 ps against the 12 ps margin. ASAP7's LEF has no antenna rules, and
check_antennas found no violation.

Detailed routing did not converge in the time we had. After pin access and
track assignment (about 10 minutes), the passes went as follows:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 8
     - 12
   * - markers
     - 12,815
     - 2,844
     - 2,282
     - 564
     - 396
     - 285
     - 243
   * - minutes
     - 7.9
     - 11.0
     - 8.9
     - 5.7
     - 2.5
     - 2.0
     - 2.5

From the 7th pass on the markers fell by only 3 to 7% a pass, so we stopped
the run after an hour, in its 14th pass, and bounded the router's passes in
the next run (bank-6) so that the stage ends with a database and a list of
what is left. The markers' rules and places were not written, because the
router writes its report only at the end. Not checked: the detailed route,
extracted timing, the GDS and sign-off.

bank-6: bounded detailed route, stopped at fill
-----------------------------------------------

The same stage with the router bounded to 10 passes repeated bank-5's
markers exactly (12,815, 2,844, 2,282, 564, 396, ... 267, 260), so the
router is deterministic at 6 threads. It ended with 260 markers and
check_antennas found nothing (ANT-0001, ANT-0002: 0 violations). Fill then
stopped the stage before the database was written::

    [ERROR DPL-0050] No fillers found for SLVTN.

Repair had placed a few SLVT cells, and their rows need SLVT fill. The fill
list now holds the SLVT fillers too, and the stage writes the routed
database before fill (build/bank/route/smu_bank.odb), so a fill failure no
longer costs the route. Neither change has been run yet. Not checked: the
detailed-route markers' rules, extracted timing, GDS, views and sign-off.
