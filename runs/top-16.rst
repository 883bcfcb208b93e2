top-16: a denser upper mesh, the tree mended for slew, upsizing in the ECO
=========================================================================

This run took the top from its power grid to GDS again (commits fac9784 and
37cc214), with three changes that came from top-15's sign-off.

The IR drop of top-15 lay mostly along the M9 straps. The sign-off counts M8
and M9 at M7's sheet resistance (0.401 ohm a square, from the ``ir`` check's
own script), not at the low values that the flow's grid check had assumed.
Before changing the flow we replaced the mesh of top-15's final database by
variants (an exploration script, not kept) and ran the sign-off's ``ir``
check alone on each, with bump points regenerated for each mesh:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - VDD
     - VSS
   * - 1.6 um, a pair every 21.6 um (top-15)
     - 2.93%
     - 2.69%
   * - 2.0 um, a pair every 10.8 um
     - 1.51%
     - 1.21%
   * - 1.9 um, a pair every 7.2 um, V8 at 0.3 um pitch (kept)
     - 1.29%
     - 1.17%
   * - 2.0 um, a pair every 6.0 um
     - 1.10%
     - 0.99%

The deck allows at most 2 um of width on M8 and M9. We kept 1.9 um at 7.2 um,
which stays clear of that limit and keeps the number of V8 cuts near the
first mesh's.

The clock tree gained a spine buffer between the root and the centre, and
the trunk moved 3.9 um east into the gap between two M7 supply pairs, away
from the strap beside which the router had taken 42 um of it down M5. Leaf
nets with flops over 45 ps on placement estimates are split by location, and
the hub's delay chains now stand along the line from their driver to their
group, so that they repeat the wire too. On placement estimates the pins over
45 ps went from 245 to 13.

The ECO rounds first give the driver of every data net over the slew limit
on extracted wires the next drive strength, and the clock tree's drivers
where a load is over 55 ps. A first try kept the route stage's 20% slew
margin in the ECO's ``repair_design`` as well; on top-15's layout that
changed 1,184 cells and sent 2,292 nets back to the router, whose first pass
ended with 28,273 markers, so the ECO repairs without a margin (127 cells and
232 nets on the same layout).

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction)
     - setup WNS
     - hold WNS
     - slew misses
     - markers
   * - route
     - -36.0 ps
     - -2.2 ps
     - 104
     - 1
   * - ECO round 2
     - 3.5 ps
     - 0.8 ps
     - 10
     - 0

The route stage took 40 minutes. The own clock-pin slew check at aged SS
(function mode) found 14 pins over 60 ps on the routed database, worst
80.5 ps, against 145 in top-15. Five remained on the final database::

    143.0 ps  clkbuf_trunk_south/A
    101.5 ps  clkbuf_trunk_north/A
     73.1 ps  clkbuf_split_10744475/A
     71.9 ps  clkbuf_split_10944477/A
     67.6 ps  clkbuf_split_10844476/A

Two causes were read from the database. The centre buffer had gone up a
step in round one, and every net of a resized cell is routed again. Its net
came back with 88 um on M5 and 77 um on M6 (188 um on M7 after the route
stage), and the tree report of round two shows the bank pins 25 ps apart and
the insertion at 590.2 ps. Even before that, the two 95 um branches from the
centre to the north and south buffers read 72 ps at aged SS, and 62 ps with
a BUFx24 as the centre (a trial on the route stage's database), so the wire
itself is too long. The split buffers on the long leaf took their delay from
a chain shared at the root of their tree, so they kept no buffer of their own
between the leaf and them, 82 um away.

Top-17 therefore adds a buffer midway on each branch, leaves the trunk's
buffers out of the ECO's resizing, and keeps one delay buffer in every
group's own chain. No sign-off was run on this layout.
