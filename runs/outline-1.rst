outline-1: both levels from a clean checkout with the outlines held by the flow
==============================================================================

Commit 3a6e8a2 sets the frozen outlines in the floorplan scripts (the bank's
die of 125.874 x 84.510 um with its core 1.08 um inside, the top's die of
302.832 x 376.110 um), makes both floorplan checks fail on any other
outline, and corrects two comments (the top module's pipeline pins, the
shift mode's constraints). This run is ``make signoff`` at that commit in
a fresh clone (``/var/cache/kaolin_rel/repo``), with ``build/`` linked to
an empty folder outside it and the locked limits beside the clone. Threads
and cores were the flow's pinned counts, as in the first start of release
1.3: six for the bank's stages on cores 8 to 13, eight for routing and for
the top on cores 7 to 14, six jobs for each sign-off. It started on
2026-12-27 at 15:42 UTC, was stopped by the session's end at about 21:58,
started again at 22:11 from its stage databases (below), and ended on
2026-12-28 at 03:04 UTC.

Before the run
--------------

On the same synthesized netlists (bank, and top against the estimate
bank view with its size set to the frozen 125.874 x 84.510 um), the
floorplan scripts before and after the change wrote identical floorplan
DEFs at both levels, and the same bank floorplan report. Each floorplan
check was run on a good database and on one whose die is one site wider
(bank) or narrower (top): the good ones raise no outline line, and the bad
ones fail on ``FAIL outline: the die is 125.928 x 84.510 um ...`` and
``FAIL outline: the die is 302.778 x 376.110 um ...``. CI's steps at
3a6e8a2 on a clean clone: 12 passed, 0 failed (the new step is the bank's
bad twin).

Outlines built
--------------

.. list-table::
   :header-rows: 1

   * - level
     - built
     - check
   * - ``smu_bank``
     - die 125.874 x 84.510 um (final DEF ``DIEAREA ( 0 0 ) ( 125874
       84510 )``, abstract ``SIZE 125.874 BY 84.51``), core 123.714 x
       82.350 um at 1.08 um; 5,408.1 um2 of cells and macros, 53.1% at the
       start in the floorplan report and 52.6% on the synthesized area
     - ``check_floorplan`` on a copy of the placed bank passes: ``52.6% at
       the start, die 125.874 x 84.510 um, core 123.714 x 82.350 um, 3887
       flops in 12 chains``; its bad twin on that copy fails on the outline
   * - ``kaolin_smu``
     - die 302.832 x 376.110 um; strip 10.044, spine 40.014, channels
       9.990, edge margins 4.050 and east margin 1.026 um; banks at x =
       10.044 and 175.932 um, rows at y = 287.568, 193.056, 98.592 and
       4.080 um
     - ``check_top_floorplan`` on a copy of the placed top raises no
       outline line, and its bad twin fails on the outline; the check
       itself fails on one other target (below)

The sign-off's own figures for the bank agree: ``die_width_um`` 125.874,
``die_height_um`` 84.51, ``core_width_um`` 123.714, ``core_height_um``
82.35.

The bank
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bank layout (15:42 to 18:12)
     - pass; the trunk check passed after the route stage's trunk route,
       its signal route, ECO rounds one and two and the slew stage
   * - bank sign-off (18:12 to about 18:25)
     - SIGNOFF PASS, 29 checks (and 5 not applicable: frozen, antenna,
       rebuilt, levels, faults): setup +0.1 ps at aged SS
       (``u_pipeline.result_merge_hi_reg`` to ``rsp1_data[3]_reg``), hold
       +8.8 ps at FF; data slew 117 ps at most (``cfg_rdata[0]``); power
       12.87 mW; IR drop 0.37% (2.36 mV); clock skew 60.4 ps; 0 DRC
       violations; 24,403 cells after synthesis, 28,835 placed
   * - four-state reset, scan shift, SLVT share
     - pass: ``XPROP PASS``, 12 chains of 3,887 flops, SLVT 0.27% (77 of
       28,323 cells)
   * - trunk check on the final bank
     - pass: every trunk wire, via and patch of 29 nets is on M5 or M6 or
       is pin access
   * - clock-pin slew
     - pass: 50.2 ps at aged SS (a macro write gate's clock buffer), 42.1
       ps at TT, 41.5 ps at FF

``outline-1-bank.png`` beside this record is the final bank, drawn by
``flow/common/layout_image.tcl`` (the ``bank-route-image`` settings) from
a copy of the run's final database.

Every figure above equals the bank's in the first start of release 1.3
and in trunk-6 (60a7ade and 78ae305, whose bank layouts were equal byte
for byte); those builds were on an earlier machine and are gone, so the
layouts were not compared file by file.

The top
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to the tree stage (18:12 to 18:25)
     - 18,453 cells after synthesis, 6,332 flops; floorplan as above
   * - top floorplan check on the placed top
     - fails on one target: ``plain areas: prdata[22]_reg
       (SDFHx1_ASAP7_75t_L) at 174.744, 373.410 um is logic outside the
       spine``. The register (174.744 to 176.094 um, y = 373.41 um) stands
       in the north margin with its last 0.162 um, three sites, over the
       spine's east edge at 175.932 um, above ``u_bank1``. Global placement
       had put it at 173.699 to 175.049 um, inside the spine region that
       it works in; the place stage, after that region is removed, moved
       it 1.045 um east (read from copies of the global placement, scan
       stitch and place databases). The floorplan is the one the
       scripts before 3a6e8a2 write for the same inputs, so the placement
       is not from the outline change; no top placement after 60a7ade,
       whose bank is the one here, had been checked before
   * - trunk route (18:25 to 18:44)
     - 130 shapes off M6 and M7 on 34 nets, as in trunk-6
   * - trunk sessions (18:44 to 20:16)
     - 130 on 34 nets, 65 on 22, 33 on 12, 13 on 7, 2 on 2, then none:
       the check passes on all 533 trunk nets after five sessions, with
       the same counts as trunk-6 (41 minutes there) and 15 nets in the
       first session
   * - signal route (20:16 to 21:43), trunk check after it
     - passes on all 533 trunk nets; no session needed
   * - finishing session (to 21:48)
     - flow setup -12.5 ps, hold -8.3 ps at aged SS and +3.9 ps at FF,
       before the ECO rounds, as in trunk-6; the route stage took 203
       minutes (109 in trunk-6)
   * - ECO round one (22:11 to 23:37, after the restart below)
     - 2 markers, 100 nets near them routed again, 104 data and 5 clock
       drivers up one step, 24 hold buffers; one route attempt stopped on
       a pin without access (``dispatch_opa[81]_reg``) and its 5 nets
       were routed again; the trunk check passes; flow setup -0.4 ps,
       hold +11.5 ps at aged SS and +6.1 ps at FF
   * - ECO round two (23:37 to 00:40)
     - 90 markers of round one, 6,450 nets near them routed again with
       127 trunk nets kept in place, 17 data drivers up one step; the
       trunk check passes; flow setup +1.6 ps, hold +9.9 ps at aged SS and
       +6.5 ps at FF
   * - slew stage (00:40 to 01:24)
     - 12 drivers sized (``wire46141`` BUFx2 to BUFx4, estimated 106.3 ps
       for ``wire31421/A``; ``_16665_`` INVx4 to INVx6, estimated 104.8
       ps), 2 bank outputs given a buffer, 2 corner repeaters, and
       ``net46141`` left over the target with no corner outside the banks;
       the two markers of round two at ``u_bank4``'s edge (the short of
       ``gen_pipe[3].u_collector.gen_buffer[4].u_buffer.bank_data[15]``
       on M5 and M6 at 135.74, 115.48 um) were blocked for the stage's
       route, which ended with 4 markers there; the trunk check passes;
       flow setup +1.5 ps, hold +10.2 ps at aged SS and +6.5 ps at FF;
       ``wire31421/A`` 139.0 ps and ``place36850/A`` 121.2 ps at aged SS
   * - GDS (to 01:25)
     - written
   * - trunk check on the final top
     - pass: every trunk wire, via and patch of 533 nets is on M6 or M7
       or is pin access (10,778 pin access shapes, at most 1.97 um past a
       pin)
   * - scan shift, SLVT share
     - pass: 113 chains, 37,428 flops; SLVT 0.53% (173 of 32,763 cells)
   * - top floorplan check
     - fails, as on the placed top above (``prdata[22]_reg``)
   * - top sign-off (01:25 to 02:43)
     - ``SIGNOFF FAIL kaolin_smu (not signed off): 28 passed; failed:
       routing, electrical`` (and 4 not applicable: frozen, antenna,
       rebuilt, faults); ``slack`` (30 items), ``drc``, ``lvs``,
       ``grid``, ``ir``, ``clocks``, ``power`` and ``mutants`` among those
       that pass. Setup +1.5 ps, hold +6.5 ps; power 114.9 mW with the
       banks; IR drop 1.29% (8.11 mV); port skew 31.4 ps

Every count and figure of the top's ECO rounds and slew stage that
trunk-6's record gives is the same here, and the top's sign-off fails on
the same two things as trunk-6's:

* ``electrical``: data slew over the 120 ps limit on ``wire31421/A``
  (139.0 ps at aged SS, 127.4 ps at TT, 122.1 ps at FF, in function and
  shift modes) and ``place36850/A`` (121.2 ps at aged SS).
* ``routing``: two shorts on M5 and two on M6 of
  ``gen_pipe[3].u_collector.gen_buffer[4].u_buffer.bank_data[15]`` with
  ``u_bank4`` and its obstruction at (135.756, 115.520) and (135.767,
  115.536) um, beside that bank's pin ``rsp3_data[15]``.

Neither comes from the outlines, which are the ones the scripts before
3a6e8a2 build for the same netlists; trunk-6's record reads both from its
final database. They are not mended here, and the top is no release.

The checks that read both levels' sign-off runs, after the top's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock-pin slew of the top (02:43 to 02:48)
     - pass: 57.0 ps at aged SS (``clkbuf_trunk_u_bank4/A``), 48.1 ps at
       TT and 46.6 ps at FF (``clkbuf_trunk_centre/A``), in both modes
   * - summed IR drop (02:48)
     - pass: VDD 1.539% (bank 0.251%, top 1.288%), VSS 1.545% (bank
       0.374%, top 1.171%), against 2.5%
   * - flat timing at aged SS (02:48 to about 02:57)
     - fails on three targets: clock skew across the hierarchy 107.6 ps
       late and 90.8 ps early against 100 ps; insertion delay 615.2 ps at
       ``gen_pipe[1].u_ingress.entries[110]_reg/CLK`` against 595 ps;
       setup -1.5 ps on one of 81,141 endpoints, from
       ``u_bank0/rsp3_valid_reg`` to the top's
       ``pipe3_rsp_data[10]_reg``. The top's own flops reach 507.6 to
       615.2 ps and the banks' 507.8 to 578.6 ps. Hold +5.3 ps
   * - flat timing at FF (to 03:04)
     - pass: setup +306.9 ps, hold +6.5 ps, skew 62.6 ps, insertion
       344.9 ps

Release 1.2's layout passed flat timing at aged SS with skew 77.7 ps and
insertion 584.4 ps. The flow's own tree report of this top (the stages'
``*_tree.txt``) already reads over the limits after the route stage:
across the hierarchy 110.0 ps and 581.1 ps at the tree stage on estimated
wires, 103.3 ps and 611.1 ps after the route stage, 106.5 ps and 613.8 ps
after ECO round one and 107.6 ps and 615.2 ps at the end, the latest sinks
being the top's own flops. So the ECO rounds did not make the miss; which
part of the route stage lengthened the top's tree (the trunk sessions
route the failed trunk nets again inside layer fences) was not read. trunk-6 did
not reach this check, so this miss is new to this run.
``make signoff`` ended at 03:04 with 14 steps passed and 3 failed
(``flat-timing``, ``floorplan-top``, ``top-signoff``).

``make views`` then wrote the hand-off views (03:04 to 03:14), and ``make
views-checks`` passed on them (03:14 to 03:23): the top's netlist read back
against its abstract, its 528 pipeline pins in order on the west edge, its
Liberty views within 2.9 ps of flat timing at aged SS and passing at FF,
and both GDS files. The hand-off abstracts carry the frozen outlines:
``SIZE 125.874 BY 84.51`` for ``smu_bank`` and ``SIZE 302.832 BY 376.11``
for ``kaolin_smu``, whose final DEF has ``DIEAREA ( 0 0 ) ( 302832 376110
)``.

The restart
-----------

The session's end stopped the run at about 21:58, in the top's ECO round
one. At 22:11 ``make signoff`` was started again in the same clone and
build folder, with the same commit, threads and cores. The stages' stamps
hash their inputs' content, so every stage through the top's route stage
was found up to date and kept, and the top began again at ECO round one
from the route stage's database. The step script runs the bank's sign-off
and the bank's own checks on every start, so they ran again beside the
top: SIGNOFF PASS with 29 checks and the same figures (22:11 to 22:27),
and the same results for the four-state reset, scan, SLVT, trunk and
clock-pin slew checks. Both parts ran the flow's pinned thread counts, and
every count and figure that trunk-6's record gives for the stages after
the restart (which trunk-6 ran without a stop) is the same here.

``outline-1-top.png`` beside this record is the final top, drawn by
``flow/top/layout_image.tcl`` (the ``top-route-image`` settings) from a
copy of the run's final database.

Time
----

This machine is slower than the one that ran the first start of release
1.3: the bank's layout and views took 150 minutes (15:42 to 18:12) against
85, its route stage 87 minutes against about 50, and the top's trunk route
19 minutes against 11. The detailed router kept its eight threads busy
(its first signal iteration in the bank used 2 hours of processor time in
16 minutes), so the cores themselves are slower. The top's route stage
took 203 minutes, its two ECO rounds 149 minutes (to 00:40), the slew
stage and GDS 45 minutes, its sign-off 78 minutes, and the checks after
it 21 minutes. Leaving out the ten minutes of ECO round one that the stop
lost and the gap before the restart, ``make signoff`` took 659 minutes,
about eleven hours, at the pinned threads, longer than a session.
