trunk-3: the trunk held through every later route
==================================================

Release 1.1 leaves 4 trunk wires and vias off M5 and M6 in the bank and 172
off M6 and M7 at the top (``make check-trunk-bank``, ``make
check-trunk-top``). This run holds the trunk nets' wires, once routed,
through every later route of the route stage and the ECO rounds
(``flow/common/trunk_hold.tcl``), and counts the misses after each route.
The flow changes were f20b0d8, 46ae98d and b0a4433, and 5f91cc4 took them
out of the flow again (below); the scratch sessions were on cores 0 to 6,
beside the starts of run release-1.2 on cores 7 to 14.

How the hold works
------------------

The detailed router reads a special net's special wiring as fixed shapes of
that net, routes the other nets around them and routes nothing of the net
itself; the global router skips a special net. After the trunk route, each
trunk net (every net with one of the tree stages' trunk rules: 29 in the
bank, 531 at the top) gets a copy of its wire as special wiring, rectangle
for rectangle and via for via, with truncated ends so that the router reads
exactly the drawn metal, and is marked special. At the end of the route the
copies are taken off, the mark cleared, and each net's own wire comes back;
the release stops with an error if a net's wire differs from the one held
or if the net was given another wire meanwhile. Extraction, the written
databases, the sign-off's routing check, LVS and the hand-off views see
ordinary clock nets. ``make check-trunk-hold`` (a landing step) holds and
releases a drawn wire on the placed bank and feeds the release a net that
was given a wire while held, which must stop it.

What did not work, and why the flow is as it is
-----------------------------------------------

Scratch sessions on the route database of release 1.1's bank
(``bank/route/smu_bank.odb``: the trunk held, the wires of 3,000, 400 or 40
nets near the trunk taken up, a global route and a detailed route of 1 to 8
passes; scripts kept outside the repository):

.. list-table::
   :header-rows: 1

   * - session
     - what it showed
     - what the flow does for it
   * - net marked special, its wire left on it
     - the router reads no regular wire of a special net, so the trunk
       would not be an obstacle at all (the router's reading of special
       nets, from its source)
     - the wire is copied into special wiring
   * - 3,000 nets taken up
     - the router stopped at DRT-0218, "Guide is not connected to design
       for net clk_core": a held net keeps the guides of its own earlier
       global route, and the router reads them but not the net's pins
     - the hold clears the held nets' guides
   * - 400 nets, three passes
     - after the route every held net had lost its own wire: the router's
       write-back takes a special net's regular wire away (the session
       stopped in the check, on a net without a wire)
     - the wire is detached from the net while it is held and attached
       back at release
   * - 40 nets, one pass, the flow's procedures
     - 29 nets held, the route ended, no held net was given a wire, 29
       released with their wires equal to those held; the router's 432
       markers lie on gated clock roots against the rails (their tree rule,
       which the ECO rounds take off and the session did not), none on a
       trunk net
     - (the procedures as committed at 46ae98d)
   * - the route stage of a release-1.2 start at 46ae98d
     - stopped at the release: "clock_port_net11605 was given a wire while
       it was held". The router reads the design once a session and keeps
       it; the trunk route was the session's first, so the second route
       took the held nets for the regular nets it had routed, routed them
       again and wrote their wires
     - the route stages run in two sessions (b0a4433): the first routes the
       trunk and writes its database, the second holds the trunk before its
       own first detailed route. An ECO round holds the untouched trunk
       nets before its first route; a trunk net that the round changes is
       routed alone first and cannot be held after that within the
       session (in release 1.1 no ECO round changed a trunk net)

Where the misses come from
--------------------------

The check on each database in turn (``scripts/check_trunk_layers.tcl``,
allowance 2.0 um past a pin, unchanged):

.. list-table::
   :header-rows: 1

   * - database
     - bank (M5, M6)
     - top (M6, M7)
   * - release 1.1, after the route stage (``route/``, before fill)
     - 4
     - 172
   * - release 1.1, final
     - 4
     - 172
   * - the trunk route alone, flow at b0a4433 (bank: release-1.2's
       ``route_trunk/``; top: a scratch route stage on release 1.1's tree
       database at seven threads)
     - 4
     - 169

So in the release layouts the later routes did not move the trunk: the
misses are the trunk route's own. (Top-22's 117 after the route stage and
793 after its ECO rounds came from an older flow, in which the ECO rounds
routed the trunk again.) The hold keeps the trunk as the trunk route drew
it, but it cannot mend what that route drew.

By kind, the trunk route alone at the top: 45 M5 wires, 22 M4, 28 M3, 33
VIA56, 31 VIA45, 10 VIA34, on 42 of the 531 trunk nets; 95 of them on five
nets of the hub's tree (``clknet_1_1_0_clk_core`` 27,
``clknet_1_0_0_clk_core_regs`` 26, ``net43783`` 17,
``clkbuf_trunk_south_clock`` 13, ``net43784`` 12). The check's lines for
the worst of them:

::

  FAIL clknet_1_1_0_clk_core: M5 at (158.544 238.464) to (158.568 242.232), 8.07 um past the nearest pin
  FAIL clknet_1_1_0_clk_core: M4 at (158.448 238.464) to (158.568 238.488), 6.32 um past the nearest pin
  FAIL clkbuf_trunk_south_clock: M4 at (159.504 145.920) to (160.344 145.944), 14.07 um past the nearest pin
  FAIL clkbuf_trunk_south_clock: VIA56 at (159.493 145.909) to (159.539 145.963), 14.08 um past the nearest pin

The hub's upper nets run down the spine on M5, stepping between M5 tracks
through M4, next to the bank trunk, which holds M7 in the middle of the gap
between two M7 supply straps; the rest are M3 stubs 2.0 to 6.9 um from a
buffer's pin and M5 steps between M6 tracks. In the bank the four are the
trunk route's too: an 11.1 um M4 run on ``clknet_leaf_11_clk_core`` and an
M4 step with its two VIA45 on ``delaynet_12_clk_core``, about 10 um from
a pin (two nets, where the README and the pending row had said one).

The generated names ``net43783`` and ``net43784`` are the outputs of two
of the tree stage's split buffers (``clkbuf_split_56`` and
``clkbuf_split_57``, ``flow/top/cts.tcl``, which brings clock pins over the
slew target under a buffer of their own; ``insert_buffer`` names the new
nets). The split and the hub's delay chains run in the tree stage before
the trunk rules are given, so these nets carry the hub trunk rule. A
scratch session on release 1.1's final top found all 531 trunk nets with a
trunk rule and every one but the two clock ports' nets driven by a
tree-stage buffer (16 ``clkbuf_trunk_*``, 8 of them beside the bank pins;
61 split buffers; 415 group delay buffers; 27 leaf buffers; 10 other
buffers of the builder and the hub's delay), so no repair step adds
buffers to trunk nets. The split buffers should stay: they hold the clock
pins' slew.

Guides
------

A scratch session on the trunk route's database took up the 42 failing
nets, held the other 489, and deleted their guides below M6 outside the
gcells of their pins (47 of 1,040 guides); the router stopped at DRT-0218
on five of them: without those guides the pieces no longer reach the pins.
Guides alone cannot keep a net on two layers.

The sign-off of the held layout
-------------------------------

Run release-1.2 was started at b0a4433 (both route stages in two sessions,
the ECO rounds holding the trunk). The bank's route stage held 29 nets and
released them with their wires as the trunk route drew them, and its ECO
rounds held 29 nets each (no trunk net changed); the bank's layout reached
setup +3.3 ps and hold +9.4 ps at FF after round two (release 1.1: +1.3 ps
and +7.9 ps). After the route stage, before the ECO rounds, setup read
-22.3 ps against release 1.1's -1.0 ps, and a scratch route stage of the
top on release 1.1's tree database read -54.3 ps against -34.6 ps
(``u_bank1/rsp3_valid`` to the ``pipe3_rsp_*`` registers; the router
counted 430,479 vias against 410,398). That scratch route stage left the
same 169 trunk misses after its second session as after the trunk route,
line for line. The run's trunk check on the bank's final layout failed; its
log went with the run's build folder, so its count is not recorded.

The bank's sign-off failed: ``SIGNOFF FAIL smu_bank (not signed off): 27
passed; failed: routing, drc``. Its routing check found 32 markers on M4,
all between a trunk net and a neighbour (9 corner spacing, 18 end-of-line
keep-out, 5 end-of-line spacing; for example ``Lef58SpacingEndOfLine/M4:
delaynet_5_clk_core and u_programs.g_program[4].selected at 56.959 73.644
um``), and the deck 8 of rule M4.S.2. The router's own report after each
route had none. The cause, found afterwards: the hold copied each wire
through the database's path iterator, which skips the router's patch
rectangles (its source says so), and the bank's 29 trunk wires of release
1.1's route database hold 209 such patches, most of them short M4 pieces at
the pin stacks. The router therefore routed the neighbours against a trunk
without its patches, and the patches came back with the wires at release.
A copy that takes the patches from the wire decoder is not built or tested.
The same iterator serves the trunk check, which therefore does not see
patches either (listed as a weakness; their count by layer and reach was
not measured).

The run was stopped there, and the route stages and ECO rounds went back
to release 1.1's (5f91cc4; flow files as at 0c3ca78), for release 1.2.

Not built
---------

Drawing the pieces that the trunk route draws wrong (a via stack over each
buffer pin and the run on the trunk's two layers, with the trunk buffers
placed on free tracks) is not built; the hold is what a drawn trunk will
need, since the later routes then leave it as drawn. The rows stay pending.
