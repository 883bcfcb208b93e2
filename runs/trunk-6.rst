trunk-6: the first start of release 1.3, and the trunk sessions after it
========================================================================

Commit 60a7ade put the trunk check, and trunk sessions where it fails,
after every route at both levels: the trunk route, the signal route, each
ECO round and the slew stage, each writing its database before fill, with
fill, extraction and the stage's reports in a session of their own
(``flow/bank/finish.tcl``, ``flow/top/finish.tcl``). This record covers
three things: scratch sessions on run trunk-5's databases that tried the
new stage ends before any release, the first start of release 1.3 at
60a7ade, which was stopped in the top's route stage, and a scratch run of
the top with the fixes that followed (78ae305 and 43e0b15), from that
start's tree stage.

Scratch sessions on trunk-5's databases
---------------------------------------

Copies of trunk-5's build folders, seven threads on cores 0 to 6, and the
top on release 1.2's bank views as in trunk-5:

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - bank and top finishing sessions on the route stage's databases
     - the route reports' area, setup, hold and slew lines equal trunk-5's
       (which ran fill and extraction in the route session), and the top's
       trunk length report is equal
   * - bank ECO round one, its trunk check and finishing session
     - 0 changed trunk nets; the check passes; the report's first lines
       equal trunk-5's
   * - top trunk session after the signal route
     - 1 shape on 1 net (``net44095``, M3 2.54 um past its pin) to none in
       one session
   * - top ECO round one at 60a7ade
     - resized the hub trunk buffer ``clkbuf_1_0_0_clk_core_regs`` (its
       loads, clock buffer inputs, at 55.9 ps at aged SS on the route
       stage's extraction, over the rounds' 55 ps target and under the
       60 ps limit) and routed its two nets alone first: that route left no
       marker, but 125 shapes off M6 and M7 on ``clknet_0_clk_core_regs``
       (85) and ``clknet_1_0_0_clk_core_regs`` (40)
   * - the trunk session after it
     - took ``clknet_1_0_0_clk_core_regs`` alone in a fence that, in the
       routed design, had 40,661 openings at other nets' wires on M3,
       14,012 on M4 and 5,784 on M5, and left 140 shapes (55 on that net);
       stopped in the next session

Once the signal route has filled M6 and M7 beside the hub's trunk nets,
a trunk net routed again has no room on its layers near its pins, and the
fence is open wherever another net's wire lies. So the ECO rounds now leave
the drivers of the hub's trunk nets at their size (43e0b15), as they
already left the bank trunk's buffers; the trunk session after a later
route stays as the check's net for a net that a route moves.

First start of release 1.3
--------------------------

A fresh clone at 60a7ade (``/var/cache/kaolin_rel13/repo``), ``build/``
linked to an empty folder, the locked limits beside the clone, and the
release's pinned threads and cores (six for the bank's stages on cores 8 to
13, eight for routing and the top on cores 7 to 14). ``make signoff``
started on 2026-12-27 at 02:35 UTC and was stopped by hand at 04:57 in the
top's route stage, in its sixth trunk session, for the reason below.

The bank ran to its end:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - trunk route, then trunk sessions
     - 4 shapes on 2 nets (``delaynet_12_clk_core``,
       ``clknet_leaf_11_clk_core``) to none in one session
   * - trunk check after the signal route, ECO rounds one and two and the
       slew stage
     - passes each time; no ECO round changed a trunk net
   * - bank layout and views
     - pass (02:35 to 04:00; the route stage about 50 minutes)
   * - bank sign-off
     - SIGNOFF PASS, 29 checks (and 5 not applicable): setup +0.1 ps at aged SS
       (``u_pipeline.result_merge_hi_reg`` to ``rsp1_data[3]_reg``, the
       merge fold's carry chain, as in release 1.2), hold +8.8 ps at FF
       (``u_pipeline.exe_position[2]_reg`` to
       ``u_pipeline.result_position[2]_reg``); power 12.87 mW; IR drop
       0.37%; clock skew 60.4 ps
   * - four-state reset, scan shift, SLVT share
     - pass (SLVT 0.27%)
   * - trunk check on the final bank
     - pass: every trunk wire, via and patch of 29 nets is on M5 or M6 or
       is pin access (898 pin access shapes, at most 1.60 um past a pin)
   * - clock-pin slew
     - pass: 50.2 ps at aged SS (a macro write gate's clock buffer), 42.1
       ps at TT, 41.5 ps at FF

At the top, the trunk route left 130 shapes off M6 and M7 on 34 nets.
The sessions took them to 95 on 21 nets, 90 on 18, 86 on 14 and 84 on
12, and the fifth session took the same two nets as the four before it.
The order put the largest region first, and two nets failed in every
session: ``clknet_1_1_0_clk_core_regs`` with one M2 run of 6.8 um under the
fence (M2 was not fenced), and ``net43937`` with an M5 run of 27.8 um at
x = 147.66 um, which lay outside its region, the box of its pins grown by
3 um. Their regions met those of eight other failed nets, which no session
ever took: ``clknet_0_clk_core`` (39 shapes), ``net43787`` (14),
``net43737`` (8), ``clknet_leaf_0_clk_core`` (7) and four others. The
stage would have stopped at its twelfth session with the check failing,
so the start was stopped. Commit 78ae305 grows each net's region over its
global route guides and its failed shapes, puts the nets with the fewest
earlier sessions first, and fences M2 at the top.

Scratch top at 78ae305
----------------------

The top's stages through the tree stage of the first start (their stamps
equal), the bank and its views of that start, and the fixed flow from the
route stage on, at the release's threads and cores; started at 04:58.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - trunk route (04:58 to 05:09)
     - 130 shapes off M6 and M7 on 34 nets, as in the first start
   * - trunk sessions (05:09 to 05:50)
     - 130 on 34 nets, 65 on 22, 33 on 12, 13 on 7, 2 on 2, then none: the
       check passes after five sessions. The first session took 15 nets,
       ``clknet_0_clk_core``, ``net43937``, ``net43737``, ``net43739`` and
       ``net43784`` among them, and none of these failed again
   * - signal route (05:50 to 06:43), trunk check after it
     - passes; no session needed
   * - finishing session (to 06:47)
     - flow setup -12.5 ps, hold -8.3 ps at aged SS and +3.9 ps at FF,
       before the ECO rounds; the route stage took 109 minutes in all
   * - ECO round one
     - 2 markers, 100 nets near them routed again, 104 data and 5 clock
       drivers up one step (none of them on a trunk net), 0 changed trunk
       nets; one route attempt stopped on a pin without access
       (``dispatch_opa[81]_reg``) and its 5 nets were routed again; the
       trunk check passes; flow setup -0.4 ps, hold +11.5 ps at aged SS and
       +6.1 ps at FF

   * - ECO round two
     - 90 markers of round one, 6,450 nets near them routed again with
       127 trunk nets kept in place, 17 data drivers up one step; the trunk
       check passes; flow setup +1.6 ps, hold +9.9 ps at aged SS and
       +6.5 ps at FF
   * - slew stage
     - 12 drivers sized, 2 bank outputs given a buffer, 2 corner
       repeaters; the two markers that round two left (a short of
       ``gen_pipe[3].u_collector.gen_buffer[4].u_buffer.bank_data[15]``
       into ``u_bank4``'s obstruction on M5 and M6 at (135.74, 115.48) um,
       beside that bank's pin edge) were blocked for the stage's route as
       the stage does for markers at a bank's edge, and the route left
       them, with two more against the new blockages; the trunk check
       passes; flow setup +1.5 ps, hold +10.2 ps at aged SS and +6.5 ps at
       FF; ``wire31421/A`` at 139.0 ps and ``place36850/A`` at 121.2 ps
       against the 120 ps limit (the slew stage sized ``wire46141`` from
       BUFx2 to BUFx4 for the first, which its estimate put at 106.3 ps,
       and found no place for a repeater outside the banks)
   * - GDS (to 08:28)
     - written
   * - top sign-off (from 08:29)
     - not passed: ``electrical`` fails on those two pins (139.0 and
       121.2 ps at aged SS, 127.4 ps at TT, 122.1 ps at FF on
       ``wire31421/A``), and ``routing`` on the four shorts above; every
       other group that had ended when this record was written passes,
       ``slack`` (30 items), ``lvs``, ``grid``, ``ir``, ``clocks`` and
       ``power`` among them

The two slew pins, read from the final database: ``wire46141`` (BUFx4 in
SLVT after the slew stage) stands in a channel at (80.7, 185.5) um and
drives ``wire31421`` at (137.1, 141.5) um, about 100 um away; the stage put
the sized cell at 106.3 ps on round two's extraction, and after its own
route the pin read 139.0 ps. ``_16665_`` (INVx4 to INVx6) at (139.3, 91.5)
um drives ``dispatch_valid[2]`` 83 um up the spine to ``place36850``; the
stage put it at 104.8 ps, and it read 121.2 ps. Both estimates kept the old
wire's parasitics, and the sized cells' nets were routed again.

The short, read from the final database: ``u_bank4`` (mirrored) has its M4
pin ``rsp3_data[15]`` at its east edge, (135.678, 115.488) to (135.918,
115.512) um, inside the bank's outline, which ends at x = 135.918 um. The
net leaves the pin upward, with a via stack from M4 to M7 on the pin
itself, and runs 17.6 um south on M7; its M5 and M6 via pads lie on the
bank's M5 and M6 obstruction. Its M4 exit eastward, outside the bank, was
not taken; which wire held that track was not read. The slew stage's
blockage over the marker stands on the pin's via stack and could not move
it.

So the trunk of this layout is on its layers from the route stage to the
end, and the top's sign-off is lost on two things that the trunk check
does not see and release 1.2's layout did not have: one long data net over
the slew limit that the slew stage could not mend, and a short at a bank's
pin edge that the slew stage's blockage made worse. Neither is mended here;
both are in the README's Open list.

The bank, again, at 78ae305
---------------------------

The bank from the first start's tree stage, with the route stage on of
78ae305, at the release's thread counts (six for the flow's stages, eight
for routing) on cores 0 to 6, beside the scratch top. The trunk sessions'
databases differ from the first start's in their bytes, but the final DEF
and netlist equal the first start's byte for byte, and the sign-off gives
the same figures: SIGNOFF PASS, 29 checks, setup +0.1 ps, hold +8.8 ps,
12.87 mW, IR drop 0.37%; the trunk check on the final bank passes.
