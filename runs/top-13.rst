top-13: new bank views, the builder's own delays, stopped in detailed route
==========================================================================

The bank's views changed twice during top-11 and top-12, after its route
and two ECO rounds, and the bank's own insertion fell from 305 to 299 ps
(late at aged SS, from the tree report of the database that wrote the
views). This run took the views and GDS of 06:55 and rebuilt the top from
synthesis. The bank pins now come 207 ps after the clock pin.

The tree of top-11 no longer met the target so well. The builder had
delayed its register tree by its own estimate, and some leaves of the
ungated flops now came up to 65 ps after the banks' flops, where no delay
chain of ours can help::

    slow   hub flops (clk_core)      514.0    488.0    574.4     86.5
    slow   bank flops                505.4    474.9    532.6     57.6
    slow   skew across the hierarchy 99.5 ps, insertion 574.4 ps

That is within the limits of 100 and 595 ps, but with no margin. The route
stage then ran with top-12's two changes. It moved 12 stranded repeaters and
the global router ended without overflow after 10 extra passes. Repair on
its parasitics found 99 slew misses (one of 451 ps on a wire whose repeater
had been moved) and 97 setup endpoints::

    after global route   worst slack max -50.0   tns max -3151.2   worst slack min -1.9
    after repair         worst slack max   3.0   tns max     0.0   worst slack min 11.2

A trial with the builder's delay buffers removed, and our delay chains
balancing every group, gave a hub spread of 30 ps, a skew across the
hierarchy of 58 ps and an insertion of 533 ps on the same placement, for 434
delay buffers in place of 47. We stopped this run three minutes into
detailed routing and took that tree into the next run.

.. list-table::
   :header-rows: 1

   * - figure (aged SS, late)
     - builder's delays kept (this run)
     - builder's delays removed (trial)
   * - hub flops, min to max (ps)
     - 488 to 574
     - 489 to 519
   * - skew across the hierarchy (ps)
     - 99.5
     - 57.6
   * - insertion (ps)
     - 574.4
     - 532.5
   * - delay buffers of ours
     - 47
     - 434

Not checked: detailed routing of this tree.
