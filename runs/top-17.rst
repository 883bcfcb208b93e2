top-17: the mended tree routed, and a slew stage after the ECO rounds
=====================================================================

This run took both levels from a clean build folder to GDS on a new build
machine, at commit 43c32c6 and then with the slew stage below. The bank's tree
and ECO reports read as in bank-8, and its sign-off run (recorded again, 27
checks, SIGNOFF PASS) gave the same figures as the recorded ones, so the top
read the same bank views. The top ran with the tree of top-16's fixes (midway buffers on the trunk
branches, the trunk's buffers left out of the ECO's resizing, a delay buffer
of its own in every group) on eight pinned threads.

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction, aged SS and FF)
     - setup WNS
     - TNS
     - hold WNS
     - slew misses
     - markers
   * - tree (placement estimates)
     - 12.7 ps
     - 0
     - 10.7 ps
     -
     -
   * - route, extracted
     - -46.1 ps
     - -673.8 ps
     - 0.4 ps
     - 107
     - 6
   * - ECO round 1
     - 5.9 ps
     - 0
     - 0.3 ps
     - 12
     - 6
   * - ECO round 2
     - 7.2 ps
     - 0
     - 2.5 ps
     - 4
     - 6
   * - slew stage, first try (repeaters)
     - -8.5 ps
     - -8.5 ps
     - 2.5 ps
     - 2
     - 0
   * - slew stage (final)
     - 7.2 ps
     - 0
     - 2.5 ps
     - 2
     - 0

The tree held through the route. Its report after round two reads, late at
aged SS::

    slow   hub flops (clk_core)      543.0    521.2    574.1     52.9
    slow   bank flops                536.5    504.4    565.3     60.8
    slow   skew across the hierarchy 69.7 ps, insertion 574.1 ps, hub less bank flops 6.6 ps

The own clock-pin slew check at aged SS in function mode read 16 pins over
60 ps on the routed database (worst 89.5 ps, below the clock gates of the
ingress entries), and none on the database of round two (worst 54.1 ps at
``clkbuf_3_3__f_gen_pipe[1].u_ingress.gen_entry[4].entry_clk/A``), after
round one had raised three gated drivers to BUFx24. A sign-off run of the
layout and timing groups on round two's database passed the clocks and the IR
drop (VDD 1.29%, VSS 1.17%) and read setup +7.2 ps and hold +11.9 ps. It
failed on the six markers and on four data pins over 120 ps.

Markers
-------

All six markers were shorts of one net, the ``u_bank2`` output
``rsp2_data[22]``, into the bank's obstruction. The wires around its pin
show why. A neighbour's M4 jog (``bank_data[16]``, between two pin tracks)
sat in the pin's M4 exit, so the router went up from the pin through M5 and
M6 inside the bank's edge, ran 13 um of M7 and came down on the pin of
``rsp3_tag[6]``::

    bank_data[22] M7 135.744 208.512 135.776 221.792
    bank_data[16] M4 136.149 221.712 136.200 221.736

Both ECO rounds had routed again the nets with a pin within 3 um of a marker
(179 and 167 nets), which missed the neighbour, since its pins are far away.
The slew stage takes up every net with a wire within 1 um of a marker (101
nets), and its route ended with no marker.

Slew
----

Three of the four data pins over the limit lay on two nets that round two's
``repair_design`` had made. It had put BUFx2 repeaters in the channel above
``u_bank6``, and the router took each of their nets 88 um down the west strip
on M3 to the south margin (233 and 170 ps). The ECO rounds raise a driver by
one step a round, which is too slow for that. The slew stage sizes each
driver to the weakest cell that brings its extracted loads under 108 ps, or
else the strongest. Even a BUFx24 leaves 160 and 122 ps there, because the
M3 wire is the cause. A first try put a repeater in the middle of the
longest segment instead, but the strip has no rows, so the legalizer moved
both repeaters back into the channel beside their drivers. That left 162 ps
and cost 16 ps of setup on the path, so the stage keeps only the sizing. The
fourth pin, on a bank output at 120.0 ps, is mended by making its buffer load one
step weaker (119.0 ps).

The route stage took 62 minutes, each ECO round about 20 and the slew stage
18. The picture is ``runs/top-17.png``.

Sign-off and the own checks
---------------------------

The recorded sign-off run on the final layout (both modes, DRC included, 13
jobs, about 21 minutes, nearly all of it DRC) ended::

    SIGNOFF OPEN kaolin_smu (not signed off): 28 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - top-15
     - top-17
   * - setup at aged SS, hold at FF (sign-off)
     - +6.0 ps, +5.3 ps
     - +7.2 ps, +11.9 ps
   * - routing markers
     - 1
     - 0
   * - data pins over 120 ps at aged SS
     - 21
     - 2
   * - clock pins over 60 ps (own check, aged SS)
     - 145
     - 0 (worst 54.1 ps)
   * - IR drop at the top, VDD and VSS
     - 2.93%, 2.69%
     - 1.29%, 1.17%
   * - both levels summed, VDD and VSS
     - 3.18%, 3.05%
     - 1.53%, 1.54%
   * - flat timing at aged SS: setup, skew, insertion
     - +0.5 ps, 66.1 ps, 543.5 ps
     - +1.8 ps, 71.8 ps, 574.1 ps
   * - flat timing at FF: hold
     - +12.5 ps
     - +11.9 ps
   * - trunk wires and vias off M6 and M7
     - 74 on 10 nets
     - 253 on 53 of 499 nets
   * - power at aged SS, sustained workload
     - 114.1 mW
     - 115.0 mW

The own checks ran on the sign-off's layout and parasitics. The clock-pin
slew check passed in both modes at SS, TT and FF (worst 54.1, 46.2 and
45.2 ps). Scan shift passed through all 113 chains, and the SLVT share is
0.54%. The trunk check counts more trunk nets than in top-15 (499 against
327), because the split and group buffers of the mended tree are trunk
levels too. Most of its failures are M2 to M5 steps of the four spine row
trunks, 2 to 8 um past a pin, between group buffers that stand a few um
apart, and 12 are M5 runs of the south branch near the centre.

Left open: the two data pins over 120 ps (``signoff/pending``) and the trunk
layers at both levels. Not tried: routing those two inputs of ``pipe3``
through the channel and the spine instead of the strip and the south margin,
which would move their repeaters, and a per-net layer bound for the trunk.

In this run the bank's trunk check, given its bad input, failed only on the
known M4 steps and not on the bad input. The bad input copied the clock
pin's net onto M3, and since bank-8 that net is only the 1.1 um to the port
buffer, all within pin access. It now copies the net below the root buffer to its
farthest load, and fails there with a 35.4 um M3 segment.
