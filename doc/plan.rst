Kaolin-SMU plan
===============

Kaolin-SMU is the stateful memory unit of the switch. Four ingress pipelines
send it read-modify-write requests over credit links, and it holds 8,192
entries of 64 bits in eight identical banks. The top level (``kaolin_smu``)
takes the requests, steers each one to its bank by ``index[2:0]`` and collects
the responses. The bank (``smu_bank``) is hardened once and placed eight times
as ``u_bank0`` to ``u_bank7``, with its number on tie pins. Each bank retires
one read-modify-write a cycle, so the unit keeps up with four requests a cycle
when the indices spread across banks.

What is seen at the ports and registers is specified in the Kaolin-SMU
interface specification. This document says how the unit is built to meet it on
ASAP7 with clk_core at 850 MHz (1.176 ns). Setup is judged at aged SS (SS, 0.63
V, 100 C, cell delays 1.134 times and nets 1.05 times late), and hold also at
fresh FF.

Every figure in this document is planned. We derived it from the platform's
technology LEF, cell LEF and Liberty files and from the estimates in the
requirements, and the arithmetic is shown. Measured figures are added next to
the planned ones as the runs give them. The SRAM macro ``fakeregfile_128x64``
has a typical Liberty view only, so every figure that rests on its timing or
energy is an estimate.

Pipeline and latency
--------------------

A request takes eight register stages, two at the top, five in its bank and one
at the top again. Each top-to-bank crossing starts and ends at a register, so
no handshake needs a round trip within a cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - register at the end of the cycle
     - end of cycle
   * - I
     - top
     - input register
     - 0
   * - D
     - top
     - dispatch register (payload and one valid for each bank)
     - 1
   * - P
     - bank
     - port register
     - 2
   * - A
     - bank
     - issue register
     - 3
   * - R
     - bank
     - macro read address, decoded program, folded merge operand
     - 4
   * - E
     - bank
     - result register
     - 5
   * - W
     - bank
     - response queue head (the bank's output register)
     - 6
   * - O
     - top
     - output register
     - 7

For example, a request that pipe 1 presents to bank 3 in cycle 0 is in bank 3's
port register at the end of cycle 2 and is granted in cycle 3. Its response is
on ``pipe1_rsp_valid`` in cycle 8. The specification's limit is 12 cycles, so
four are spare. We keep them for a read-data register after the macro and for
register stages on the top's longest wires, should placed timing need them.
Note that a register stage between the hub and a bank adds two cycles to the
dispatch loop and to the response-credit loop below (one each way), so the
depths of those loops must grow with it.

Flow control
------------

Every loop is a credit loop. A counter or buffer keeps one transfer a cycle
going when its depth is at least the loop's round trip in cycles.

.. list-table::
   :header-rows: 1

   * - loop
     - counter or buffer
     - round trip (cycles)
     - planned depth
   * - pipeline to ingress queue
     - the pipeline's credits (``INGRESS_DEPTH``)
     - 3, plus the pipeline's own registers
     - 6
   * - dispatch to bank port
     - top counter for each pipeline and bank (``QUEUE_DEPTH``)
     - 4
     - 4
   * - bank output to response buffer
     - bank counter for each port (``RSP_BUFFER_DEPTH``)
     - 2
     - 2
   * - grant to response queue
     - response slots for each port (``RSP_QUEUE_DEPTH``)
     - 5
     - 5

The ingress loop starts when a pipeline spends a credit in cycle 0. The request
leaves the ingress queue in cycle 1, the credit pulse is high in cycle 2 and
the pipeline may spend the credit again in cycle 3. Six credits therefore leave
three cycles for registers on the pipeline's side of the link.

In the dispatch loop the top takes a count when the request enters the dispatch
register in cycle 1. The bank captures it at the end of cycle 2, grants it in
cycle 3 and pulses ``req{p}_deq`` in cycle 4. The top adds the count back at
the end of cycle 4, so the same queue place serves a new dispatch in cycle 5.
One pipeline streaming into one bank gets ``QUEUE_DEPTH`` / 4 requests a cycle,
which is 0.5 at a depth of 2 and 0.75 at 3. This is why the sizing uses depths
of 4 to 6 only. Each extra entry of depth costs a bank about 360 flops (four
ports of about 90 bits).

In the response-credit loop the bank presents a response in cycle 7 and takes a
count. The collector takes it in the same cycle through the buffer's bypass,
the credit pulse comes in cycle 8, and the bank can use the count again in
cycle 9.

A response slot is reserved at the grant in cycle 3 and freed when the response
leaves the output register at the end of cycle 7. The next grant on that slot
is in cycle 8, so a port needs five slots to be granted every cycle.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - cells (planned)
     - flops (planned)
     - cell area in um2 (planned)
     - macro area in um2
   * - ``smu_bank``
     - 24,000
     - about 4,000
     - about 2,900
     - 2,247 (8 x 8.36 x 33.6)
   * - ``kaolin_smu``
     - 15,000
     - about 6,000
     - about 3,300, before repeaters and the clock tree
     -
   * - unit (8 banks and the top)
     - 207,000
     - about 38,000
     - about 26,500
     - 17,977

The flop counts follow from the register widths. An ``SDFHx1`` scan flop is
0.3645 um2, so flops take 1,458 um2 of a bank's cells and 2,187 um2 of the
top's.

The first synthesis of the whole bank set ``QUEUE_DEPTH``. We synthesized the
bank at each depth that the dispatch loop allows (the flow's own script, runs
bank-3 and its sweep) and kept 4, which comes nearest 24,000 cells. The top
synthesizes to 18,453 cells (1,232 of them buffers) and 6,332 flops (run
top-9), so the unit has about 8 x 24,206 + 18,453 = 212,000 cells against the
plan's 207,000.

Repair and the clock trees took that to about 310,000 placed cells (8 x
34,038 in bank-9 and 40,394 in top-18, taps included). In the bank the
difference was mostly buffers: 9,067 of its 34,038 cells, 5,141 of them for
hold, and 2,000 taps. Hold repair on each corner's sign-off view and chains
ordered by clock gate bring the bank to 30,849 cells (5,876 buffers, 1,826 of
them for hold, run bank-12) and the top to 39,372 (543 hold buffers, run
top-25 and release 1.1), so the unit has 8 x 30,849 + 39,372 = 286,164
placed cells. Beyond
the plan's 207,000 that is the bank's buffers and taps (about 6,500 a bank,
52,000 in all), and at the top the slew repair of the long wires between the
hub and the banks, the hub's delay chains (about 630 buffers), the taps of the
top's channels and strip (6,664) and the clock trees.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - bank cells
     - without buffers and ties
     - flops
     - area with macros in um2
   * - 4 (chosen)
     - 24,206
     - 22,080
     - 3,887
     - 5,357
   * - 5
     - 26,196
     - 23,716
     - 4,239
     - 5,599
   * - 6
     - 27,612
     - 25,004
     - 4,591
     - 5,819


.. list-table::
   :header-rows: 1

   * - level
     - registers
     - flops (planned)
   * - bank
     - port queues, 4 ports x 4 entries x about 90 bits
     - 1,440
   * - bank
     - response queues, 4 ports x 5 slots x 40 bits
     - 800
   * - bank
     - program table and loaded mask, 16 x 32 + 16
     - 528
   * - bank
     - stage registers A, R, E and W, forwarding, output registers, counters
       and age matrix
     - about 1,200
   * - top
     - response buffers, 4 pipelines x 8 banks x 2 entries x 41 bits
     - 2,624
   * - top
     - ingress queues, 4 x 6 entries x 89 bits
     - 2,136
   * - top
     - input, dispatch and output registers
     - 900
   * - top
     - counters, configuration core side, reset and credit sequencing
     - about 250
   * - top
     - APB slave and the pclk side of the handshake
     - about 170

Bank floorplan
--------------

The bank's outline holds its cells and macros at a starting utilization of 53%.
The plan's estimate needed (2,900 + 2,247) / 0.53 = 9,712 um2, which at 3:2 is
120.70 x 80.46 um. The same rule applied to the synthesized area (5,408 um2 of
cells and macros in run bank-3), rounded to whole sites and rows, gave a core
of 123.714 x 82.350 um (53.1%, aspect 1.50) inside a 1.08 um margin, and a die
of 125.874 x 84.510 um (10,637.6 um2). This outline is fixed at RTL freeze,
and the routed bank signs off in it (run bank-8). The floorplan script sets
this die and core, and the floorplan check fails on any other; the
synthesized area is held to the starting utilization within 1%.

Data flows eastward from the port edge, which is the bank's west edge in its
own frame. Port registers and queues lie along that edge, the arbiter and the
conflict unit behind them, and the ALU next to the macros. The eight macros
stand at the east end in two rows of four, the south row at y = 1.10 to 34.70
and the north row at y = 49.82 to 83.42, which leaves a 15.1 um strip between
them for the read data to run west. Both rows use the same columns (run bank-3,
floorplan report).

.. list-table::
   :header-rows: 1

   * - column
     - x in um
     - orientation
     - pins face
   * - A1
     - 58.91 to 67.27
     - MY
     - east, into channel A
   * - channel A
     - 67.27 to 83.48
     -
     -
   * - A2
     - 83.48 to 91.84
     - R0
     - west, into channel A
   * - B1
     - 91.85 to 100.21
     - MY
     - east, into channel B
   * - channel B
     - 100.21 to 116.42
     -
     -
   * - B2
     - 116.42 to 124.78
     - R0
     - west, into channel B

The macro has all its pins on one edge (west in R0, on M4), so we mirror every
other column and let each pair face a shared logic channel of 16.2 um: 14 um of
rows, the least that gets taps, between two 1.08 um halos. The channel holds
the read select of its macros and their hold buffers. The backs of A2 and B1
abut, and B2's back is on the core's east edge, so no row narrower than 14 um
is left beside a macro. The logic region west of the macros is about 58 um wide.

The port edge carries 631 pins, an average of one every 0.128 um over 81 um. We
split them between M4 and M6, which gives about one pin every 0.256 um on each
layer. The ``clk_core`` pin is at the middle of the edge, where the top's M6
branch arrives.

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - request inputs, 4 ports x 87
     - 348
   * - ``req{p}_deq`` and ``rsp{p}_credit``
     - 8
   * - responses, 4 ports x 41
     - 164
   * - configuration bus in (48) and return out (33)
     - 81
   * - ``clk_core``, ``rst_n``, ``bank_id``
     - 5
   * - ``scan_en``, 12 scan inputs, 12 scan outputs
     - 25
   * - total
     - 631

Top floorplan
-------------

The banks stand in two columns of four with the top logic in a vertical spine
between them. Each bank's port edge faces the spine, so the west column is
mirrored about the y axis. A west strip takes the pipeline pins to the channels
between bank rows, and small margins at the north and south edges take the APB,
clock and scan pins.

.. list-table::
   :header-rows: 1

   * - across (x)
     - um
     - along (y)
     - um
   * - west strip, 186 sites
     - 10.044
     - south margin, 15 rows
     - 4.05
   * - west bank column
     - 125.874
     - four bank rows, 4 x 84.51
     - 338.04
   * - spine, 741 sites
     - 40.014
     - three channels, 37 rows each
     - 3 x 9.99
   * - east bank column
     - 125.874
     - north margin, 15 rows
     - 4.05
   * - east margin, 19 sites
     - 1.026
     -
     -
   * - die width
     - 302.832
     - die height
     - 376.11

The bank is the routed bank's die of 125.874 x 84.510 um, a little larger than
the plan's first estimate of 120.96 x 81.00 um, which gave a die of 293.00 x
362.07 um. The die is 302.832 x 376.110 um (113,898.1 um2), fixed at RTL
freeze (run top-13; runs top-5 to top-9 used the placed bank's 125.82 um).
The floorplan script sets this die, the edge and east margins take what the
banks, strip, spine and channels leave, and the floorplan check fails on any
other die or bank outline. The channels are 9.99 um, inside the specification's limit of
12 um. Bank origins are the lower left corners in the top's frame.

.. list-table::
   :header-rows: 1

   * - row
     - west column (MY), x = 10.044
     - east column (R0), x = 175.932
     - y in um
   * - 0 (north)
     - ``u_bank0``
     - ``u_bank1``
     - 287.568
   * - 1
     - ``u_bank2``
     - ``u_bank3``
     - 193.056
   * - 2
     - ``u_bank4``
     - ``u_bank5``
     - 98.592
   * - 3 (south)
     - ``u_bank6``
     - ``u_bank7``
     - 4.080

The spine runs from x = 135.918 to 175.932 over the full height. The APB slave
and the pclk domain are at its north end and the hub (ingress queues, dispatch,
counters, response buffers, collectors and the port registers) is at its
middle, about 40 x 150 um beside rows 1 and 2. The top's 3,300 um2 fill 23% of
the spine's 14,488 um2 before repeaters and the clock tree, and most of it sits
in the hub at about 50%. Dispatch broadcasts each pipeline's payload north and
south along the spine with a valid bit for each bank, so no top-to-bank path is
longer than about 1.5 rows (about 140 um).

Only repeaters, the clock tree's buffers, taps and fill may stand outside the
spine. Global placement holds every cell in a region over the spine, which is
removed afterwards, because the legalizer treats a region as a fence and
would keep the later repeaters out of the spine. Every legalization at the
top therefore ends by moving any cell of logic that it left outside back onto
the nearest free sites inside the edge, holding it there while the others
are legalized again. In run outline-1 the legalizer had put ``prdata[22]_reg``
three sites over the east edge.

The 528 pipeline pins are spread over the west edge at 0.712 um. Each pin
runs in the west strip to the nearest inner channel. Channel 1 (y = 277.57 to
287.57) takes pipe 0 and the north half of pipe 1, which is 198 wires. Channel
2 (y = 183.10 to 193.06) takes 132 and channel 3 (y = 88.59 to 98.59) the other
198. The busiest cut of the west strip is just north of channel 1, with 124
wires.

The strip also has rows, 8.96 um long between the die edge and the banks'
halo, with an endcap tap at each end. Each pipeline pin gets a buffer beside
it there, and repair puts the repeaters of the pipeline wires along the strip.
Without those rows (run top-17) a pin's first cell stood in the nearest channel
up to 80 um away, and two inputs ran 88 um of M3 down the strip at up to
160 ps of slew. The floorplan check holds the wire from each pipeline pin to
its first cell to 10 um.

Wires and tracks
----------------

Across the spine the wires run north and south, so the vertical layers count.
Across a channel they run east and west on the horizontal layers. M1 stays
inside the cells, and M2 is left to the cells' pins and rails.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch in um (technology LEF)
   * - M3
     - vertical
     - 0.036
   * - M4
     - horizontal
     - 0.048
   * - M5
     - vertical
     - 0.048
   * - M6
     - horizontal
     - 0.064
   * - M7
     - vertical
     - 0.064

The top's straps follow the bank's pattern. An M5 pair (two 0.12 um straps,
0.072 um apart) every 5.4 um blocks 8 tracks, and an M6 pair (0.288 um, 0.096
um apart) blocks 12. The clk_core trunk takes 8 tracks of M7 down the spine
with its spacing. Usable tracks are what remains after a routing adjustment of
0.25, which is the platform's global-route setting.

.. list-table::
   :header-rows: 1

   * - cut
     - raw tracks
     - straps and trunk
     - usable
   * - spine, 40.014 um (M3 1,111, M5 833, M7 625)
     - 2,569
     - 56 on M5, 8 on M7
     - 1,879
   * - channel, 9.99 um (M4 208, M6 156)
     - 364
     - 24 on M6
     - 255
   * - west strip, 10.044 um (M3 279, M5 209, M7 156)
     - 644
     - 8 on M5
     - 477

The banks' abstracts obstruct M1 to M6 up to their outlines, and a via on the
first track outside an edge reaches across that edge's spacing with its
enclosure on the layer beside it (an M2 pad 13 nm from ``u_bank4`` in top-22,
an M6 pad 71 nm from it, where 72 nm are needed, in top-23). The route stage
therefore blocks each layer's tracks that run within 60 nm outside a bank's
edge (84 keep-outs, one track at each edge and layer, about one track of the
1,111 on M3 in the spine at each of its two edges), and the slew stage blocks
the layer of any marker left at a bank's edge, 0.2 um around it, before its
route.

We count the spine at its middle as if every hub register were on the far side.
That bounds the crossing just north and just south of the hub, where each cut
carries everything between the hub and the four banks of its half. For example,
the response bus of port 2 of ``u_bank1`` (41 wires) crosses the north cut.

.. list-table::
   :header-rows: 1

   * - wires
     - width
     - north cut
     - south cut
   * - request payload broadcast (index, program, operands, tag)
     - 86 a pipeline
     - 344
     - 344
   * - request valids
     - 1 a pipeline and bank
     - 16
     - 16
   * - ``req{p}_deq``
     - 1 a port and bank
     - 16
     - 16
   * - ``rsp{p}_credit``
     - 1 a port and bank
     - 16
     - 16
   * - responses
     - 41 a port and bank
     - 656
     - 656
   * - configuration bus
     - 48
     - 48
     - 48
   * - configuration return, ORed along the spine
     - 33
     - 33
     - 33
   * - scan of the four north banks and ``scan_en``
     - 24 a bank
     - 97
     - 97
   * - scan of the top's 17 chains
     - 2 a chain
     -
     - 34
   * - bank resets and the core reset
     - 1 each
     - 5
     - 4
   * - pipeline wires from channel 1 or channel 3
     -
     - 198
     - 198
   * - total
     -
     - 1,429
     - 1,462
   * - share of the 1,879 usable tracks
     -
     - 76%
     - 78%

.. list-table::
   :header-rows: 1

   * - channel
     - wires
     - usable tracks
     - share
   * - 1, west column
     - 198
     - 255
     - 78%
   * - 2, west column
     - 132
     - 255
     - 52%
   * - 3, west column
     - 198
     - 255
     - 78%
   * - 1 to 3, east column
     - 0
     - 255
     - 0%

M7 over the banks is free, because the banks route on M1 to M6, but it can be
reached only from the channels and the spine. Its 1,890 tracks over each bank
column are the reserve for long north-south nets such as the banks' scan
chains. The spine width is confirmed from these tables and from top global
route before the outline is frozen.

The placed top (runs top-4 to top-8) counts the wires that actually cross each
cut, from the netlist and the cells' places, against the tracks that its power
grid leaves (flow target ``top-wires``). The hub's cuts carry a little more
than the estimate, because repeaters split some nets, and the channels a little
less, because the pins spread over all three. A global route over M2 to M7 at an
adjustment of 0.25 had no overflow.

.. list-table::
   :header-rows: 1

   * - cut (placed top)
     - wires
     - usable tracks
     - share
   * - spine just north of the hub
     - 1,525
     - 1,809
     - 84%
   * - spine just south of the hub
     - 1,499
     - 1,830
     - 82%
   * - spine at the north and south channels
     - 1,362 and 1,239
     - 1,830
     - 74% and 68%
   * - west channels 1, 2 and 3
     - 131, 132 and 133
     - 258, 254 and 258
     - about 52%

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - reaches
   * - ``clk_core``, function
     - 1.176 ns
     - north edge, on the spine's centre line
     - banks and the top's core logic
   * - ``clk_core``, scan shift
     - 10 ns
     - the same
     - every clk_core chain
   * - ``pclk``
     - 10 ns, asynchronous to clk_core
     - north edge, next to the APB pins
     - APB slave and the pclk side of the handshake

At the top, a trunk on M7 runs down the spine with M6 branches to each bank's
clock pin and to the hub's clusters. In the bank, a trunk on M5 and M6 runs
from the clock pin to the last buffer level, and the leaves are routed on lower
layers. The hub's leaves are balanced to the banks' registers, so every
clk_core flop sees about the same insertion.

The specification's limits of 595 ps insertion and 100 ps skew across the
hierarchy hold at aged SS. There a delay grows by 1.134 c + 1.05 (1 - c), where
c is the share of cell delay in it. With c = 0.7 the factor is 1.109, and we
build the tree to about 530 ps as the tree builder reports it.

.. list-table::
   :header-rows: 1

   * - part
     - built (tree builder)
     - at aged SS
   * - top trunk, pin to the bank's clock pin
     - 230 ps
     - 255 ps
   * - bank, clock pin to flop
     - 300 ps
     - 333 ps
   * - insertion
     - 530 ps
     - 588 ps
   * - skew inside a bank
     - 35 ps
     - 40 ps
   * - skew between banks and the hub
     - 45 ps
     - 51 ps
   * - skew across the hierarchy
     - 80 ps
     - 91 ps

The insertion rows use c = 0.7, and the skew rows the cell factor alone, which
bounds them. Skew is the spread of the arrival times at the flops' clock pins
with the late derate throughout.

Note that the margin on insertion is thin. The 530 ps build reaches 595 ps when
c is 0.865, and a tree of cells alone must stay at 525 ps. We therefore read
the wire share from the first clock tree run, and if c is above 0.85 we build
to 525 ps.

The bank's macros are clocked about 60 ps ahead of its flops. Their leaves end
at about 240 ps inside the bank, and they are left out of the skew figure. At
aged SS the macro's clock-to-output of 0.218 ns counts 1.188 times (1.10 for a
typical-only view with the aging on top), so read data appear about 199 ps
after the flops' edge. The address and enables must arrive 50 + 60 = 110 ps
before that edge. The offset covers the macro's 50 ps hold at SS with 10 ps to
spare. At FF it shrinks to about 35 ps, so about 15 ps of hold buffers are
planned in the macros' channels. These figures are estimates.

As built (run bank-8), the bank's tree starts at a buffer on the clock pin,
and each macro gate hangs on its trunk tap through a buffer of its own that
stands halfway to the gate, because a gate on a long tap saw 85 ps of clock
slew at aged SS. The flops are clocked at 299 ps mean (269 to 326 ps) at aged
SS and the macros 52 ps ahead. The trunk nets carry double spacing on M5 and
M6 but normal width, since those layers allow rectangles only and the wide
wires left markers at their vias that the router could not clear. The
global router keeps only the trunk nets, which drive no register, on M5 and
M6, so the leaves use every layer. The detailed router has no layer bound for
one net, so at both levels the route stage routes the trunk nets alone first,
along their guides on the trunk layers (runs trunk-1 and trunk-2). That route
still leaves the trunk layers in a few places, and the later routes keep the
trunk as it drew it (run trunk-3). The steps are the router's choice and not
the floorplan's. The bank's two nets of release 1.2 (an M4 run at y = 69.5 um
and an M4 step at (19.3, 27.4) um) lie where M6 is free and no strap, macro
pin or other trunk net is near, and a trunk-only route of the same placement
in a scratch session stepped off on another net instead (run trunk-5).

So the route stage checks the trunk after that first route with the trunk
check, and routes each net that fails again alone, with the layers below the
trunk's blocked around it except within 1.0 um of its own pins and at the
wires that other nets already have there. Nets whose pins lie near each
other are taken in different sessions, so that one cannot pass through the
other's openings, and the sessions go on until the check passes (at most 12,
or the stage stops). The router reads the design once in a session, so the
blockages are made before it runs and removed before the database is
written, and the other nets are routed around the checked trunk in a session
of their own. A later route can move a trunk net again: in run trunk-5 the
top's signal route moved one, and ECO round one, which resized a hub trunk
buffer and routed its two nets with the others, left 122 shapes off M6 and
M7. So every later route (the signal route, each ECO round and the slew
stage) writes its database before fill, the trunk check and, where it
fails, the same trunk sessions follow, and fill, extraction and the stage's
reports come last in a session of their own. An ECO round routes the trunk
nets that it changed alone first, at both levels and for both trunk rules.
Holding the trunk nets as special wiring through the later routes was tried
in run trunk-3 and is not used: it changed none of the steps.

At the top the banks hang on a trunk of our own. It runs from a root buffer
under the pin through a spine buffer to a centre buffer midway between the
north and south pairs of bank rows, and branches as an H to a buffer beside
each bank pin, across the bank's halo, so every bank is the same wire and the
same buffers from the pin. A single buffer on the centre line for each pair
of pins made a net that the global router took for a leaf (a bank's clock
pin is a register clock pin in its timing model), and it ran along M4 (run
trunk-2). The trunk stands in the middle of the gap between two M7 supply
pairs nearest the spine's centre line. The hub hangs on the centre buffer
through a tap buffer, and below it the tree builder's tree reaches the hub's
flops and clock gates.

The spine has room for all of these nets on M7. The M7 supply pairs stand
every 10.8 um, which leaves gaps of 9.2 um (about 140 tracks) between them,
three of them in the spine. In the trunk's global route at most 19 trunk
nets cross the spine on M7 at any of nine rows 30 to 340 um up (19 at y =
230 um, north of the hub), the bank trunk's nets with double spacing among
them, and the trunk is routed
before any other net takes a track. The trunk route's steps off M6 and M7
at the top have three causes, from a trunk-only route of release 1.2's
placement in a scratch session (62 shapes on 29 nets, run trunk-5). The
bank trunk's branches change M6 tracks through M5 beside their branch
points (20 shapes on three nets), likely because the trunk rule's double
spacing covers M6 and M7 and not M5, which we have not tested. The hub's
delay chains and leaf buffers reach their pins with M3 runs 2.0 to 3.6 um
long, just past the pin access allowance (17 nets). And a few upper hub
nets run on M4 and M5 along the spine: one (``net43784``, behind a split
buffer) got global guides on M4 and M5 and none on the clock layers, and
two left their M7 guides. None of them lacks a track, so the trunk rounds
above, and not a wider corridor, are the fix.

The builder's tree is then mended in two ways. A leaf whose flops see more
than 45 ps at the slow corner on placement estimates is split by location
into groups of at most 40 um (width plus height), each behind its own
buffer. An upper net with a load over 45 ps is split the same way, each
group behind a buffer midway from the driver, and its near loads are grouped
as well, so that every flop below the net gains exactly one buffer. A delay
chain sits at a clock gate and cannot balance the gate's own flops, so a
split that buffered only some of them would stay as skew (run outline-1).
Then each group of flops, behind its clock gate or its leaf, gets a
chain of delay buffers that brings its mean arrival to the banks' flops (the
bank pins' arrival plus the bank's own 299 ps). The chain's buffers stand
evenly along the line from the driver to the group, so they also repeat that
wire. In run top-15, with the chains at the groups, one buffer drove 13
chains up to 120 um apart and clock pins reached 127 ps at aged SS.

Hold is repaired as sign-off judges it. Sign-off times hold at FF on fresh
cells (a late cell derate of 1.05) and at SS on aged ones (1.134), but a
repair session has one set of derates for both corners. We therefore set the
clock cells' late derate to 1.05 for each hold repair, which gives the fast
corner exactly its sign-off view, and the tree stage ends with a session of
the slow corner alone that repairs its hold with the aged derates. With the
aged derates at both corners, bank-9 carried 5,141 hold buffers. With this
and the chains ordered by clock gate, bank-11 carries 1,884 and 30,884 cells
in all, 3,150 fewer, and signs off with hold +8.4 ps at FF (run bank-11).

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

The pipeline ports' budget of 470 ps in and out counts from the mean clock
arrival at the unit's port registers (the input, credit and output registers in
the hub), not from the ``clk_core`` pin. The chip must therefore clock its
pipelines' link registers balanced to that arrival. The sign-off times the
ports so, and the port registers are kept within 30 ps of their mean.

.. list-table::
   :header-rows: 1

   * - path
     - outside the unit
     - inside the unit
   * - pipeline register to the unit's input register
     - 470 ps
     - 1,176 - 470 - 35 = 671 ps, including setup
   * - the unit's output register to the pipeline register
     - 470 ps
     - 671 ps, including clock-to-output

Counted from the pin instead, an output register would launch 595 ps late at
aged SS and leave 671 - 595 = 76 ps for its clock-to-output and about 200 um of
wire to the west edge, which cannot be met. The APB budgets of 5 ns on pclk
count from the mean arrival at the APB registers in the same way.

Bank port budgets
~~~~~~~~~~~~~~~~~

Every path between the top and a bank runs register to register in one
cycle, and the top's dispatch registers and collectors stand at most about 1.5
bank rows (120 to 150 um of repeated wire) from a bank's port edge. We measured
the pieces at aged SS on the placed bank (run bank-3): a flop's clock-to-output
of 105 ps, and 116 ps for 150 um of wire in two BUFx3 stages, so data reaches
the far end 221 ps after the edge. The bank's budgets follow from that.

.. list-table::
   :header-rows: 1

   * - bank ports
     - input delay (min, max)
     - output delay (min, max)
     - reason
   * - requests, response credits, configuration in
     - 30 ps, 300 ps
     -
     - 221 ps of launch and wire plus a detour; about 790 ps stay inside
   * - ``req{p}_deq``, responses
     -
     - 0 ps, 350 ps
     - wire (116 ps), the collector's bypass select (about 100 ps), setup
       (46 ps) and a detour
   * - ``cfg_rvalid``, ``cfg_rdata``
     -
     - 0 ps, 500 ps
     - the top ORs the eight banks' returns on the way to the hub

The minimum input delay of 30 ps covers a top register 20 um away at FF, whose
data arrives after 35 ps. Every port is driven by a ``BUFx2_ASAP7_75t_L`` and
loaded with 4 fF.

The bank's views for the top are written without that driving cell, so
each input's setup figure is taken at an ideal transition on the pin. In
the top the pins see 20 to 90 ps, and flat timing of the release 1.0 layout
read the bank inputs 5 to 22.7 ps below the top's sign-off on the views
(run top-24). The top's ECO rounds therefore keep 20 ps of extra setup
uncertainty at the banks' clock pins (``TOP_ECO_BANK_INPUT_MARGIN``), which
left the bank inputs at +26.5 ps in the sign-off and the crossings at
+6.8 ps in flat timing (run top-25, release 1.1).

Clock gating
------------

Clock gates are ``ICGx1`` cells behind ``smu_clock_gate``, with the test enable
on ``scan_en``. They gate the ingress queue entries, the port queue entries,
the program table, the response buffers and response queues, and the payload of
the stage registers. Valid bits, counters, pointers, the loaded mask, the reset
and credit sequencers and the synchronizers are never gated. A register that
reset must clear either has no gate or has reset ORed into its gate enable.

Each macro's ``rclk`` and ``wclk`` are gated by its own read and write enable.
The Liberty gives 1.345 pJ on each clock edge, rising and falling, which is
2.29 mW for one clock pin at 850 MHz.

.. list-table::
   :header-rows: 1

   * - case
     - clock pins toggling
     - macro clock power
   * - no gating, every cycle
     - 128 (``rclk`` and ``wclk`` of 64 macros)
     - 292.7 mW
   * - gated, one bank retiring one update a cycle
     - 2 of that bank's 16
     - 4.57 mW
   * - gated, the unit at four updates a cycle
     - 8
     - 18.3 mW
   * - scan shift at 100 MHz, every gate open
     - 128
     - 34.4 mW

A gate's output cannot drive the macro's 25 fF clock pin within the 60 ps clock
slew limit of the specification. From the SS Liberty at 30 fF (pin and wire),
``ICGx1`` gives 348 ps and ``BUFx12f`` gives 37 ps, so a ``BUFx12f`` is placed
after each macro gate, next to the macro. Note that the gates sit on the
macros' early branch, ahead of the macro pins, so their enables lose at least
the same 110 ps of the cycle as the macro's address.

In scan shift every gate is open and the macros' write enables follow the
shifted state. The entries' contents are therefore lost across a scan test.

Power and IR drop
-----------------

In the bank, M1 and M2 carry the followpin rails and M5 and M6 the straps at
5.4 um, with M5 straps over the macros onto their M4 pins and the supply pins
on M6. At the top, rails and M5 and M6 straps run in the spine, the strip and
the channels, an M7 to M9 mesh covers the die, and vias from M7 land on each
bank's M6 pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width
     - pair pitch
     - share of the layer, each rail
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - 5%
   * - M8
     - horizontal
     - 1.9 um
     - 7.2 um
     - 26%
   * - M9
     - vertical
     - 1.9 um
     - 7.2 um
     - 26%

M7 also carries signals, so its straps are kept sparse. M8 and M9 carry power
alone. The sign-off counts them at M7's sheet resistance (0.401 ohm a square),
so they are not the thick layers that their names suggest, and the mesh is
made dense instead. A first mesh with a pair every 21.6 um on M8 and M9 read
2.93% at the top (run top-15), most of it along the M9 straps between the
bumps and the north banks. The deck allows at most 2 um of width on M8 and
M9 and asks 1 um of space beside wide metal, so the straps are 1.9 um wide
and a pair every 7.2 um, which read 1.29% on the same layout and again on
the layout of run top-17. V8 uses a 0.3 um cut pitch, about 36 cuts at each
of 2,200 crossings a rail, so the mesh has about 80,000 V8 cuts a rail
against 47,000 in the first one.

The static drop of 2.5% on each rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - drop at 0.63 V
     - fed at
   * - ``smu_bank``
     - 0.5%
     - 3.15 mV
     - its supply pins on M6
   * - ``kaolin_smu``
     - 2.0%
     - 12.6 mV
     - the bump sites on M9
   * - sum
     - 2.5%
     - 15.75 mV
     -

The IR runs add 1.0 mW to each macro, as the specification assumes, on top of
the gated macro clock power from the workload. That is about 12.6 mW of macro
power in a bank retiring one update a cycle and about 82 mW in the unit at four
updates a cycle. The standard cells' power comes from the top testbench's
sustained workload. A script adds the worst bank drop to the top's worst drop
on each rail, which is pessimistic where the two do not coincide.

The block is fed at the chip's bump sites on M9. We model each rail's bumps on
a 50 um square grid, and the VSS grid is offset from the VDD grid by half a
pitch in both directions.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres in um (i = 0 to 5, j = 0 to 6)
     - bumps
   * - VDD
     - x = 9 + 50i, y = 18.5 + 50j
     - 42
   * - VSS
     - x = 34 + 50i, y = 43.5 + 50j
     - 42

Each bump is a set of source points on its net's M9 straps under its 18 um pad
rather than one point. One point would push the bump's whole current through
one via stack and overstate the drop beside it.

We chose 50 um because it keeps the top's current paths short while each bump
still serves a useful area. Inside the grid no point is more than 35 um from a
bump of each rail, and no point of a bank more than 49 um. Every bank has at
least two bumps of each rail above it (two to six), so no bank is fed only
through its neighbours' part of the mesh. The chip's own bump map replaces the
model when it is known.

Threshold voltage
-----------------

Cells are LVT. SLVT is used on the two one-cycle loops (grant, same-entry order
and merge select in stage A, and the ALU with its forwarding in stage E) and on
the macro read path through the 8:1 select. We plan at most 30% of cells as
SLVT at each level, which is 7,200 in a bank and 4,500 at the top, against the
specification's limit of 32% (7,680 and 4,800). A script counts the share on
the final netlist of each level.

Scan
----

Every flop becomes an ``SDFH`` scan flop after floorplan, and the chains are
stitched after global placement. Each clock's flops are cut into bands by
height, one band a chain, and along a band the flops go by clock gate, so
that neighbours in a chain share their clock path down to the gate. A chain
holds flops of one clock only, so no lockup latch is needed. Chains are planned at most 450 flops long,
which leaves room for ECO flops under the 500 allowed.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - flops (planned)
     - chains
     - flops a chain
   * - ``smu_bank``, ``QUEUE_DEPTH`` 4
     - clk_core
     - 4,000
     - 12
     - 334
   * - ``smu_bank``, ``QUEUE_DEPTH`` 6
     - clk_core
     - 4,720
     - 12
     - 394
   * - ``kaolin_smu``
     - clk_core
     - 5,900
     - 16
     - 369
   * - ``kaolin_smu``
     - pclk
     - about 170
     - 1
     - about 170

No chain ends on a synchronizer's first stage. A metastable capture there then
passes at least one more flop before it reaches a ``scan_out`` pin. Shift runs
at 100 MHz on both clocks. The flow's constraints leave ``scan_en`` free so
that the shift paths get hold repair, and the sign-off holds it by case
analysis, at 0 in function and at 1 in shift.
