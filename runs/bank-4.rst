bank-4: scan chains and clock tree
==================================

The bank now stitches its scan chains after global placement and builds its
clock tree before routing. The 3,887 scan flops (one clock, clk_core) are cut
into 12 chains of 323 or 324 flops by height, and each chain runs east along
the lower half of its band and back west along the upper half, so that both
ends lie near the scan pins. The stitch replaced the scan-input ties, so the
tie count fell from 4,411 to 512. The chain order is written to
build/bank/scan/chains.txt for the shift simulation. With a limit of 300
flops the stitch stage stops with "chain 0 holds 323 flops, more than 300",
as it should.

The tree is built with M5's wire resistance, BUFx12 at the root and BUFx4 to
BUFx12 below it. The tree builder treats each macro's clock gate as a sink
and would clock the macros a gate and a buffer after the flops, so the 16
macro gates are taken off the tree before it is built. Afterwards each gate
is hung on a trunk buffer and a BUFx8 drives its macro pin.

Our first attempt chose each gate's tap by arrival within 40 um and failed
(no trunk buffer near macro 2's write gate). With 60 um and any tree buffer as
a candidate, some macro gates landed on buffers below other clock gates,
which would have gated the macro clock with a foreign enable, and the macros
came out anywhere from 194 to 416 ps. We then found that the builder removes
buffers that it finds on clock nets, so the macro buffers inserted before it
had vanished and each ICGx1 drove its 25 fF pin with 312 ps of slew. The
script now inserts the buffers after the tree, taps only the trunk (from the
clock pin through tree buffers), and makes the choice three times because
the delay from tap to pin depends on the tap. Taps are looked for within
80 um of the gate.

Tree figures (late arrivals at aged SS, early at FF, long-life derates in,
from ``reports/cts_tree.txt``)::

    corner  arrival  flops: mean  min  max  spread (ps)  macros: mean  min  max  offset (ps)
    slow    late      320.2  287.9  352.8   64.9    259.3  235.1  288.8   60.9
    fast    early     147.2  132.7  162.0   29.3    121.9  110.1  135.5   25.3

The mean insertion of 320 ps is with cells at 1.134 and nets at 1.05, so the
builder's own figure is about 285 ps. The macro offset is 61 ps at SS and
25 ps at FF, as planned. Repair then ran at SS and FF in one session with a
hold margin of 12 ps::

    before repair   worst slack max -17.3   tns max -598.6   worst slack min -49.7
    after repair    worst slack max   4.5   tns max    0.0   worst slack min   8.1
    [INFO RSZ-0046] Found 2960 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4788 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (stitched)
     - after tree and repair
   * - WNS / TNS (ns), SS, estimated wires
     - +0.029 / 0.0
     - +0.005 / 0.0
   * - hold WNS (ns)
     - 0.020 (ideal clocks)
     - 0.008
   * - cells
     - 28,013
     - 33,569
   * - design area (um2, with macros)
     - 5,902 (58%)
     - 6,405 (63%)
   * - SLVT cells
     - 0
     - 3

We did not count where the 4,788 hold buffers went in this run. In a probe of
an earlier, unrepaired tree of the same floorplan, 764 of the 1,313 endpoints
that failed hold were SI pins (QN of one flop to SI of the next), and the
rest D pins. At the
input ports the budget counts from the mean clock arrival, while the capture
flop may be 35 ps later. The chains are ordered by location only, so
neighbours in a chain often hang on different clock gates. Ordering each
band by clock gate first should remove many of them. The session holds one
set of derates (aged SS), so the fast corner's hold is judged with a late
clock derate of 1.134 where sign-off uses 1.05. That is pessimistic and adds
buffers. Not checked here: the trunk's routed layers and the fast corner with
its own derates, which the route stage and sign-off cover.
