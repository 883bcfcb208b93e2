trunk-4: the bank with the trunk held, patches included
=======================================================

Run trunk-3's held layout failed the bank's sign-off routing and DRC
checks on M4, because the hold's copies lacked the router's patch
rectangles. This run repeats the bank with the copies taking the patches
(``flow/common/trunk_hold.tcl`` as at 9a53d68), to see whether the hold
itself is sound. It is a scratch build: a clone of 9a53d68 with the route
stages and ECO rounds of b0a4433 (both route stages in two sessions, the
second holding the trunk; each ECO round holding the untouched trunk),
``build/`` in an empty folder, cores 0 to 6, seven routing threads and six
for the other stages (``make bank-signoff``, then ``make
check-trunk-bank``). The released flow does not hold the trunk.

Flow
----

- Route stage: 29 trunk nets held and released with their wires as the
  trunk route drew them; no router marker. Setup -20.3 ps after the route
  (release 1.1: -1.0 ps at eight threads, without the hold), hold +9.6 ps
  at FF.
- ECO rounds one, two and the slew stage: 29 trunk nets held and released
  in each; no trunk net changed. After round two: setup +4.2 ps, hold
  +9.6 ps at FF.

Sign-off
--------

``signoff run signoff/smu_bank.toml --only logic,timing,layout,decks``:
every group run passed (21 groups; the function groups and the lock check
were not run, so the verdict reads ``SIGNOFF PARTIAL``). Routing 6 of 6
items (no marker), DRC 3 of 3 (0 violations; 14,416 stock markers that the
sign-off does not judge), LVS 7 of 7. Setup +4.1 ps at aged SS
(``u_pipeline.result_merge_hi_reg`` to ``rsp2_data[3]_reg``, the merge
fold's carry chain, as in release 1.1), hold +9.6 ps at FF
(``g_response[0].u_response.g_entry[2].stored[27]_reg`` to
``stored[28]_reg``, a scan hop); power 12.87 mW; IR drop VSS 0.37%.

Trunk layers
------------

``make check-trunk-bank`` fails on the same 4 lines as release 1.1:

::

  FAIL clknet_leaf_11_clk_core: M4 at (68.469 69.456) to (79.581 69.480), 10.48 um past the nearest pin
  FAIL delaynet_12_clk_core: M4 at (19.296 27.360) to (19.416 27.384), 9.99 um past the nearest pin
  FAIL delaynet_12_clk_core: VIA45 at (19.381 27.349) to (19.427 27.395), 9.90 um past the nearest pin
  FAIL delaynet_12_clk_core: VIA45 at (19.285 27.349) to (19.331 27.395), 10.00 um past the nearest pin

So the hold, with the patches, gives a bank that passes every layout and
timing check that was run, and it keeps the trunk as the trunk route drew
it; it does not mend what that route drew. A trunk drawn by script would
need it.

The top on these views
----------------------

The same scratch clone then built the top (``make top-gds
TOP_BANK_VIEWS=routed``, cores 0 to 6, seven threads) on this bank's views.
Its tree differs from release 1.1's (576 trunk nets against 531, from the
bank's new insertion figures).

- Route stage: 576 trunk nets held and released as drawn. The trunk check
  on its database: 54 wires and vias off M6 and M7 (17 M5, 17 M3, 1 M4, 18
  VIA56, 1 VIA45), on ``net43866`` 11, ``clkbuf_trunk_spine_clock`` 8,
  ``clknet_0_pclk`` 4 and smaller counts on others: on this tree the trunk
  route left a third of release 1.1's 172, as top-21 did (54). Setup
  -34.0 ps and 11 router markers after the route stage.
- ECO round one took up the wires of 468 nets near the 11 markers, three
  bank-trunk nets among them (``clkbuf_trunk_north_clock``,
  ``clkbuf_trunk_u_bank2_clock``, ``clkbuf_trunk_u_bank3_clock``), held the
  other 573 and routed; the three stayed without wires to the end, so the
  final layout has 54 misses and 3 unrouted trunk nets. The cause: the
  hold clears a held net's guides (the router stops on them otherwise) and
  the release does not put them back, so the route stage wrote the trunk
  nets without guides, and a trunk net whose wire an ECO round takes up
  near a marker is not one whose cells changed, so no global route gives
  it guides again. Release 1.1's flow keeps the guides. A release that
  restores the guides is not built.
- After the slew stage the flow's own figures read setup +5.8 ps and hold
  -2.7 ps at aged SS, with the three nets unrouted. Its sign-off (groups
  logic, timing, layout and decks) read ``SIGNOFF FAIL kaolin_smu (not
  signed off): 16 passed; failed: routing, lvs, parasitics, slack,
  electrical``, setup +5.8 ps and hold -2.7 ps: the three open trunk nets
  and what follows from them.

