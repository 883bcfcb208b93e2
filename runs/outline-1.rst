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
2026-12-27 at 15:42 UTC.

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
   * - ECO round one (from 21:48)
     - running when this record was written

The top's route stage repeats trunk-6's session by session and ends on
the same figures, as it would for the same inputs at the same thread
counts: the bank's sign-off figures equal the first start's, and the top's
floorplan is the one the scripts before the change write. So the top's later stages can be expected to follow
trunk-6 to its sign-off, which fails electrical (two data pins over the
slew limit) and routing (a short at ``u_bank4``'s pin edge); this run did
not get there, and that expectation is not a result.

Time
----

This machine is slower than the one that ran the first start of release
1.3: the bank's layout and views took 150 minutes (15:42 to 18:12) against
85, its route stage 87 minutes against about 50, and the top's trunk route
19 minutes against 11. The detailed router kept its eight threads busy (its first signal
iteration in the bank used 2 hours of processor time in 16 minutes), so the
cores themselves are slower. At that
ratio the top's layout and sign-off, about 4.5 hours in trunk-6, take about
8 hours here, so ``make signoff`` at the pinned threads needs about ten
hours, longer than a session. The run was in the top's ECO round one when
this record was written, and the session's end stops it.
