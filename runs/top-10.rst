top-10: the tree builder alone, stopped in repair
================================================

This was the first clock tree of the top, built by clock_tree_synthesis over
the whole of clk_core on the stitched placement, with the placed bank's views
(TOP_BANK_VIEWS=placed). The builder sees each bank's clock pin as a macro
sink with the view's clock tree path as its insertion. It put the eight
bank pins and the hub's 103 clock gates on one macro tree, rooted in the
middle of the die, and hung the 495 ungated flops on a register tree below
it. Its latency balancer then inserted 312 delay buffers, up to 52 in a row,
to bring every leaf to the latest bank. Before repair the tree read::

    slow   hub flops (clk_core)     1691.6   1394.8   1731.1    336.3
    slow   bank clock pins          1117.7    911.9   1185.9    274.1
    worst slack max -1321.5
    tns max -282655.5
    worst slack min -743.7

We stopped the stage four minutes into setup repair, at -668 ps. Two faults
of the input explain the size of it. The placed bank has no clock tree, so
its view gives clk_core 306 fF of pin capacitance, and its clock tree path
(447 ps rise, 344 ps fall, 0 ps minimum) describes no real tree. The routed
views, which arrived during this run, give 9.1 fF and 158 to 281 ps.

To judge the structure apart from the views, we ran the builder on a
scratch copy of the placed view with the pin at 2 fF and clock tree paths
of 240 and 353 ps. The banks then came 343 to 366 ps after the pin at aged
SS, so with the bank's own 336 ps their latest flops would be clocked at
about 700 ps, against the limit of 595 ps. About 130 ps of that is the wire
from the north pin to the root in the middle, driven by the weak buffers
that repair_clock_nets puts on it, and the rest is three levels of H-tree
out to the banks. The hub's flops spread over 94 ps, because the clock
gates' groups reach their flops at different times.

The next run therefore takes the banks off the builder's tree and gives
them a trunk of their own down the spine, and the hub's groups are
balanced to the banks by delay chains of our own. Trials on the same copy
settled the details:

.. list-table::
   :header-rows: 1

   * - trial
     - bank pins, late at aged SS (ps)
     - hub spread (ps)
   * - builder alone
     - 343 to 366
     - 94
   * - own trunk, BUFx24, a repeater and row buffers
     - 244
     - 105
   * - the same, gates clustered by 8 within 40 um
     - 244
     - 68
   * - BUFx12f, no repeater
     - 208
     - 68

Not checked: anything after the tree. This run's database was not kept.
