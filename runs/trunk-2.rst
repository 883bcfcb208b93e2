trunk-2: the top's trunk routed on its own layers
=================================================

Top-18 left 264 trunk wires and vias off M6 and M7 on 62 of its 499 trunk
nets. These were scratch sessions on top-18's route database
(``build/top/route/kaolin_smu.odb``, before fill), eight threads on cores 8
to 14, each ending with the check of ``make check-trunk-top`` on its result.
Each session took up every wire and routed only the trunk nets, along their
guides, with every other net's guides cleared, as the bank's route stage
does since trunk-1.

.. list-table::
   :header-rows: 1

   * - attempt
     - trunk wires and vias off M6 and M7
   * - top-18 as routed, all nets in one route
     - 264 on 62 nets, 156 of them on the four row nets to the bank pins
   * - trunk nets with the trunk rule routed alone
     - 31, and the four row nets unrouted: the tree stage gave them no trunk
       rule, because their loads are bank pins and not buffers
   * - the same with the row nets given the rule
     - 199, of which 168 on the row nets (54 on three of them)
   * - a buffer beside each bank pin in place of the row buffers, global
       route of every net, trunk routed alone
     - 33, no marker

The row nets' global guides were on M4 (from the row buffer on the spine's
centre line to the two bank pins 20 um either side, at the height of the
pins), not on the clock layers. The global router applies the clock layers
only to clock nets that reach no register clock pin, and a bank's clock pin
is a register clock pin in its timing model, so it routed the row nets as
leaves, on M4 beside the M6 supply straps at that height. With a buffer beside
each bank pin, across the bank's 1.08 um halo, the north and south nets carry
the trunk on M6 and M7 to the eight buffers, and the hop from a buffer to its
pin stays within the pin access. The tree keeps its depth: each bank buffer
takes the place of a row buffer.

Of the 33 left, 15 are 0.15 um steps between M6 tracks through M5 (with their
vias) on the centre, south and root nets, 10 to 15 um from a pin, and 18 are
M3 stubs 2.0 to 3.1 um from a buffer's pin, just past the check's 2.0 um pin
access allowance, which stays as it is. The tree stage (commit 9f63ac7) now
builds the bank buffers and gives every trunk net, the bank pins' nets
included, the trunk rule, and the route stage (commit 7798ced) routes the
trunk first. Timing and the full route after the trunk come with the next
top build.
