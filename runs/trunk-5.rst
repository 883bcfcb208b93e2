trunk-5: the trunk routed again inside a layer fence
====================================================

Release 1.2 leaves 4 trunk wires and vias off M5 and M6 in the bank and 178
shapes off M6 and M7 at the top (172 wires and vias and 6 patches, counted
by the trunk check as it reads patches since 13e8621). Run trunk-3 showed
that the trunk route itself draws them, since it routes the trunk nets
alone first. This run finds why the router leaves the trunk layers, and
tries a fix at that route: each net that the trunk check fails is routed
again alone, with the layers below the trunk's blocked around it except at
its own pins and at the wires that other nets already have there.

Scratch sessions
----------------

These sessions took release 1.2's route databases (``route/*.odb``, the
placement after the route stage's repair), took up every wire, ran the
global route with the route stage's settings, cleared every guide but the
trunk nets', and routed the trunk alone (eight threads at the top, seven in
the bank), as the route stage does.

.. list-table::
   :header-rows: 1

   * - session
     - bank (off M5, M6)
     - top (off M6, M7)
   * - trunk alone, as the route stage
     - 3 on 1 net (``delaynet_6_clk_core``, an M4 step)
     - 62 on 29 nets
   * - one fence over M3 and M4 (bank) or M3 to M5 (top), open at every
       trunk pin 1.6 um around it
     - 3 (the step moved 0.7 um)
     - 100 on 26 nets
   * - the failed nets again, fence open at their own pins and at the other
       trunk nets' wires (0.2 um around them)
     - 0
     - 48

The top's 62 have three causes. The bank trunk's branch nets
(``clkbuf_trunk_*``, with double spacing on M6 and M7) change M6 tracks
through M5 beside their branch points (20 shapes on three nets). The hub's
delay chains and leaf buffers reach their pins over M3 runs 2.0 to 3.6 um
long, just past the check's 2.0 um allowance (17 nets, one shape each). And
three upper hub nets run on M4 and M5 along the spine: ``net43784`` (behind
``clkbuf_split_57``) had its global guides on M4 and M5 and none on M6 or
M7, while ``net43728`` and ``net43774`` left guides that lay on M7. No net
lacks a track: the M7 supply pairs stand every 10.8 um and leave 9.2 um
gaps (about 140 tracks), and in the trunk's global route at most 19 trunk
nets cross the spine on M7 at any of nine rows from y = 30 to 340 um.

The fence open at every trunk pin failed because the hub's delay chains
stand in columns, so their openings joined into corridors on M3 to M5 that
other nets ran along (``net43784`` ran 12 um on M5 through the openings of
``clkbuf_group_delay_*`` buffers). With only the failed nets' own pins open,
openings at other nets' wires of 0.2 um let a wire pass beside them, and
two pins of one net 2.0 to 2.7 um apart shared their openings, so the
router joined them on M3. What came out of this:

- Each session routes a group of failed nets whose regions (their pins' box
  grown by 3 um) hold no opening of another member, largest first.
- A pin's opening reaches 1.0 um past it, 0.2 um less for each earlier
  session of that net (down to 0.4 um).
- The opening at another net's wire is 80 nm on M4 and M5, where the fence
  counts as wide metal (72 nm to a narrow wire), and 34 nm on M3 (end of
  line 31 nm). At 50 nm on M4 the bank's session kept 30 spacing markers
  against the fence through 20 passes.
- The fence stands only inside the group's regions, in bands (10,000
  blockages on three layers at the top, against 33,000 for a fence per
  region).

The bank's trunk of release 1.2 had no structural cause either:
``clknet_leaf_11_clk_core`` ran 11.1 um on M4 at y = 69.5 um across two M5
straps, where M6 is free between the strap pairs at 66.2 to 66.9 um and
71.6 to 72.3 um, and ``delaynet_12_clk_core`` stepped between two M5
tracks at (19.3, 27.4) um, where no strap, macro pin or trunk wire lies. The
scratch trunk route of the same placement drew neither step, and stepped on
``delaynet_6_clk_core`` instead.

The bank, route stage to sign-off
---------------------------------

A clone of a27d84e with ``build/`` in its own folder, seeded with release
1.2's bank stages up to the tree (their stamps unchanged, so make started at
the route stage), ran ``make bank-eco bank-views`` on cores 0 to 6 (seven
routing threads, six for the other stages, against eight and six in a
release), then ``signoff run signoff/smu_bank.toml`` and ``make
check-trunk-bank``. A first pass at eac2a9a lost the bank's sign-off on
electrical: its slew stage sized the two drivers over the limit, and its
own route then moved two other pins just over it (``rsp1_data[12]`` 120.6
ps, ``_31868_/Y`` 120.2 ps at aged SS). The slew stage now also takes the
drivers within 3 ps of the limit (seven of them in the second pass).

.. list-table::
   :header-rows: 1

   * - step
     - trunk-5
     - release 1.2
   * - trunk route alone
     - 4 off M5 and M6 on 2 nets, the release's
     - 4
   * - trunk rounds
     - 1 session (2 nets), 0 left; 5 minutes
     - not in the flow
   * - after the signal route, each ECO round, the slew stage
     - 0
     - 4
   * - route stage, in all
     - 41 minutes (trunk 5, rounds 5, signal route 31)
     - 35 minutes
   * - setup at the route stage, after ECO round two, after the slew stage
       (flow's figures)
     - -4.7, +1.6, +0.3 ps
     - -1.0, +1.3, +1.3 ps
   * - sign-off
     - SIGNOFF PASS, 29 checks (lock, DRC, LVS, routing, electrical)
     - SIGNOFF PASS, 29 checks
   * - setup at aged SS
     - +0.3 ps, ``u_pipeline.result_merge_hi_reg`` to ``rsp1_data[3]_reg``
     - +1.3 ps, the same path
   * - hold at FF
     - +8.6 ps, ``u_pipeline.result_old[2]_reg`` to the scan input of
       ``result_data[26]_reg``
     - +7.8 ps
   * - worst data slew at aged SS, power, IR drop VSS
     - 116.4 ps, 12.87 mW, 0.37%
     - 12.87 mW, 0.37%
   * - trunk check on the final layout
     - pass, 898 wires, vias and patches below M5, all pin access (at most
       1.60 um past a pin)
     - 4 off M5 and M6

The bank's setup margin is thin at +0.3 ps (the merge fold's carry chain,
the bank's longest logic path, as in every release), and a release at
eight routing threads will draw other wires.

The top, route stage onward
---------------------------

A clone of the commit after the last fix (the pass limit, see below) with
``build/`` in its own folder, seeded with release 1.2's top stages up to
the tree and its bank (views and layout), ran ``make top-gds
TOP_BANK_VIEWS=routed`` on cores 7 to 14 at eight threads, then the top's
sign-off and ``make check-trunk-top``. Two earlier starts were stopped: the
first in its fourth trunk session, on a net without guides (the router had
moved it beside a routed net while it had passed, and the session had
cleared its guides), and the second in its second session, whose 35
markers against the fence cost about 90 s a pass over 20 passes. Every
other net now keeps its guides through a session, and a session stops at
six passes.

.. list-table::
   :header-rows: 1

   * - step
     - trunk shapes off M6 and M7
     - nets
     - minutes
   * - trunk route alone
     - 175
     - 42
     - 9 (with the global route and repair)
   * - trunk session 1 (10 nets)
     - 143
     - 36
     - 8
   * - session 2 (13 nets)
     - 72
     - 25
     - 9
   * - sessions 3 to 5
     - 40, 16, 3
     - 17, 9, 3
     - 21
   * - sessions 6 and 7
     - 1, then 0
     - 1, then 0
     - 10
   * - signal route
     - 1 (``net44095``, an M3 run 2.54 um past its pin)
     - 1
     - 42

The route stage took 99 minutes, against 50 in release 1.2, most of it in
the seven trunk sessions: each runs the router's passes over the whole die
for a few nets. After the signal route the flow's timing read setup -13.5
ps and hold -14.8 ps at aged SS and +4.5 ps at FF (release 1.2: -34.6 ps,
+2.4 ps and +3.3 ps), with 7 router markers, all shorts into a bank's
obstruction at its edge, which the first ECO round takes up.

The signal route moved one trunk net, which had passed the check, off its
layers. A trunk session on that database in a scratch session (all nets
routed, openings at every other net's wires inside the net's region) put it
back on M6 and M7 in 18 minutes, and the router's 30 markers at the end were
all against the fence or the seven bank-edge shorts that were there before.
The flow does not yet run a trunk session after the signal route.

ECO round one then sized five clock drivers up one step for the clock-pin
slew, among them ``clkbuf_1_0_0_clk_core_regs`` on the hub's trunk, and
routed their nets again with the other changed nets. The top's ECO rounds
route only the bank trunk's rule (``clock_trunk``) alone first, not the
hub's (``clock_trunk_hub``), so those nets were routed with every other
net, as in top-22's ECO rounds. Release 1.2's first round had sized three
other clock drivers and no trunk buffer.

.. list-table::
   :header-rows: 1

   * - after
     - trunk shapes off M6 and M7
     - flow's setup, TNS, hold at aged SS, hold at FF
   * - trunk sessions
     - 0
     -
   * - signal route
     - 1 (``net44095``)
     - -13.5 ps, -64.9 ps, -14.8 ps, +4.5 ps
   * - ECO round one
     - 122: ``clknet_0_clk_core_regs`` 81, ``clknet_1_0_0_clk_core_regs``
       40, ``net44095`` 1
     - -30.6 ps, -1,651.8 ps, +6.2 ps, +29.4 ps (release 1.2: -28.2 ps,
       -1,414.0 ps, +7.9 ps, +23.8 ps)
   * - ECO round two
     - 122
     - +6.1 ps, 0, +8.5 ps, +6.8 ps

ECO round two took up the 6,489 nets near round one's 111 markers (release
1.2's first round left none) and kept the 63 trunk nets among them in
place. It left 1 marker, a short into ``u_bank4``'s obstruction at its
edge, and the same 122 trunk shapes. The flow's figures were then setup
+6.1 ps, hold +8.5 ps at aged SS and +6.8 ps at FF. The run was stopped in
the slew stage, so the top's sign-off and its final trunk check were not
reached in this session.

What this leaves for the flow: a trunk session after every route that can
move the trunk (the signal route, each ECO round and the slew stage), on
the database before fill, and the ECO rounds routing a changed trunk net of
either rule alone first. Each of those sessions must then be split where
the router runs, as the route stage was, because the router reads the
design once in a session.

Since then the ECO rounds route a changed trunk net of either rule alone
first (f2bc6f0). A scratch ECO round one with that change, on this run's
route database (seven threads), routed the two changed hub trunk nets alone
first, with no marker left by that route, and was still in its route of the
other nets when the run's time ended, so its trunk check was not read.

Not run or not reached: the top's slew stage and sign-off, the own checks
other than the trunk check (clock-pin slew, flat timing, summed IR drop),
and any build at eight routing threads from an empty build folder.
