top-4: spine region during global placement, estimate bank views
================================================================

The region over the spine now holds only for global placement. The logic
stays in the spine, and repair_design puts its repeaters where the wires
need them, in the channels too. The banks are still the estimate views
(120.96 x 81.00 um, 150 ps setup and 200 ps clock to output at SS).

All but four pins meet the transition limit, the worst by 13 ps, and setup
and hold are met at aged SS with ideal clocks::

    worst slack max 2.1
    tns max 0.0
    worst slack min 32.2
    _17333_/B2           120.0  133.0  -13.0 (VIOLATED)

The worst paths are the north-east bank's scan outputs, which cross the whole
die to the scan pins at the south edge (431 ps, 11 levels). The worst path
of the function runs from a response valid of ``u_bank0`` to the output
register of pipeline 2, through the collector (834 ps, 17 levels, 54 ps of
slack).

A global route of this database (M2 to M7, adjustment 0.25) ended without
overflow after 20 extra iterations, at 30% of the resources and 799,120 um
of wire. Our own count from the placed pins gives 1,550 wires against 1,824
usable tracks (85%) across the spine just north of the hub, and 121 to 140
wires against 253 to 259 tracks in the channels::

    M3              961432        376799           39.19%             0 /  0 /  0
    M5              702160        264326           37.64%             0 /  0 /  0
    M7              615017        115111           18.72%             0 /  0 /  0
    Total          4202034       1260201           29.99%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - top-2
     - top-4
   * - WNS / TNS (ns)
     - +0.008 / 0.0
     - +0.002 / 0.0
   * - hold WNS (ns)
     - 0.027
     - 0.032
   * - slew misses
     - 263, worst 118 ps
     - 4, worst 13 ps
   * - cells (with 3,906 taps and 6,373 ties)
     - 37,671
     - 38,443
   * - cell area (um2)
     - 4,800
     - 4,962
   * - global route overflow
     -
     - 0

Not checked: the real bank views (next run), corners other than SS, the
clock tree and detailed routing.
