bank-12: the macro gates' tap buffers placed in the tree stage
================================================================

Bank-12 is bank-11 with one change (commit f68714e): each macro gate's tap
buffer stands halfway between its trunk tap and its gate from the tree
stage on, and the ECO no longer moves it. In bank-11 the ECO's first round
made that move on the routed bank, and the five trunk nets that it touched
took 40 wires and vias off M5 and M6 among the wires already there.

It was built in a scratch folder (``build/bank12``, the committed scripts
with ``BANK=build/bank12``) from bank-11's placement, whose inputs are
unchanged, on the pinned thread counts (six, eight for routing) on cores 8
to 14. Its sign-off ran with a copy of ``signoff/smu_bank.toml`` whose three
file paths name that folder (``--only logic,timing,layout,decks``, folder
``build/signoff/smu_bank-12``), and then in full with ``--record``
(folder ``build/signoff/smu_bank-12full``): SIGNOFF PASS, 28 checks, its
figures recorded in runs/signoff.csv.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bank-11
     - bank-12
   * - sign-off
     - PASS, 28 checks
     - PASS, 28 checks
   * - setup at aged SS
     - +5.9 ps
     - +1.3 ps
   * - hold (worst of SS and FF)
     - +8.4 ps
     - +7.8 ps (FF; SS +15.3 ps)
   * - trunk wires and vias off M5 and M6, route stage
     - 3
     - 4
   * - the same after the ECO rounds
     - 43
     - 4
   * - cells, of them hold buffers
     - 30,884, 1,884
     - 30,849, 1,826
   * - SLVT share
     - 0.2%
     - 0.3%
   * - wire
     - 208,385 um
     - 207,352 um
   * - power (sign-off)
     - 12.87 mW
     - 12.87 mW
   * - clock arrival at the flops, late at aged SS (mean, min, max)
     - 300.1, 266.8, 333.9 ps
     - 302.1, 270.3, 338.1 ps
   * - clock pin slew, worst of both modes and three corners
     - 50.2 ps
     - 50.4 ps (SS, a macro gate's clock buffer)

The trunk check (``make check-trunk-bank`` on the final database) still
fails: 4 wires and vias on one net, ``delaynet_12_clk_core`` (the tree
builder's delay net), an M4 step and its two VIA45 cuts about 10 um from the
nearest pin, which the route stage left and the ECO rounds did not touch.

Worst paths at sign-off
-----------------------

- Setup, aged SS, +1.3 ps: ``u_pipeline.result_merge_hi_reg`` to
  ``rsp1_data[3]_reg``, 23 stages of the result merge and the response
  select; the logic depth limits it.
- Hold, FF, +7.8 ps: ``u_pipeline.exe_position[2]_reg`` to
  ``u_pipeline.result_position[2]_reg``, a direct register to register
  path held by the repair margin.

Own checks on bank-12: clock-pin slew passes in both modes at every corner
(worst 50.4 ps at aged SS), SLVT share 0.29% (82 of 28,329 cells), and its
graded views pass the Liberty check against flat timing of the routed bank
(largest difference +2.9 ps at aged SS and -4.8 ps at FF, clock to output).
Scan shift and the floorplan targets read the placed bank, which is
bank-11's. The layout picture is ``runs/bank-12.png``.
