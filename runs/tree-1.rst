tree-1: every flop of a clock gate one buffer deep, and the top's logic kept in the spine
=========================================================================================

Run outline-1 (3a6e8a2) missed two targets that release 1.2 had met: flat
timing at aged SS (skew across the hierarchy 107.6 ps against 100 ps,
insertion 615.2 ps against 595 ps, one crossing path at -1.5 ps) and the top
floorplan check (``prdata[22]_reg`` three sites over the spine's east edge).
Commit a2d5a9c mends both causes. This record gives the diagnosis, the
checks made on outline-1's databases before the run, and run tree-1, which
is ``make signoff`` at 3625d71 from a clean checkout.

Flat timing: the tree stage's slew split
----------------------------------------

A scratch session read the clock arrival (late, aged SS) at each of the
hub's 6,162 ``clk_core`` flops on outline-1's tree-stage database (placement
estimates) and on its routed database (extracted), with the delay buffers on
each flop's path. The routed drift follows the flow's model of 44.2 ps less
3.9 ps for each delay buffer, with 2.1 ps mean and 5.5 ps rms left, so the
route stage did not add the spread. The tree stage had already put it
there. Of the 171 groups (one for each clock gate and one for each leaf of
ungated flops), four had a wide spread inside the group, all four clock
gates of pipeline 1's ingress:

.. list-table::
   :header-rows: 1

   * - clock gate in ``gen_pipe[1].u_ingress``
     - flops
     - tree stage, estimated (ps)
     - routed (ps)
   * - ``gen_entry[4]``
     - 89
     - 527.3 to 558.8
     - 574.2 to 611.1
   * - ``gen_entry[5]``
     - 89
     - 481.5 to 523.2
     - 522.0 to 571.1
   * - ``gen_entry[3]``
     - 89
     - 481.8 to 523.2
     - 519.6 to 567.5
   * - ``u_dispatch_gate``
     - 86
     - 471.2 to 513.9
     - 507.8 to 555.7
   * - the widest other group
     - 89
     - 520.1 to 523.3
     - 554.1 to 567.0

These entries are spread along 110 um of the spine (y = 211 to 322 um), so
the builder's BUFx12 below each gate drives eight leaves up to 60 um away.
The tree stage splits a clock net whose loads exceed 45 ps at the slow
corner, and on an upper net it put only the loads over 45 ps behind a buffer
midway from the driver. Below ``gen_entry[4]`` one leaf
(``clknet_3_3__leaf``) went behind ``net43863``'s BUFx8 while two leaves at
the same distance stayed on the gate's net, so its flops came 25 ps after
the others. The delay chains sit at the gate and set the group's mean, so
they cannot take such a difference back. The latest flop of the design
(``entries[110]_reg``, 615.2 ps at the end) and the earliest
(``dispatch_opa[71]_reg``, 507.8 ps) are in these groups.

Commit a2d5a9c splits such an upper net in groups of all its loads, the near
ones too, so every flop below it gains exactly one buffer. The plan's clock
section says so.

Top floorplan: the legalizer
----------------------------

Global placement holds the top's cells in a region over the spine and
removes the region before writing its database, since the legalizer would
treat it as a fence and keep the later repeaters out. The place stage's
legalizer then moved ``prdata[22]_reg`` 1.045 um east, from inside the spine
to three sites over its edge (outline-1's record). Nothing kept logic out of
the plain areas after global placement. Commit a2d5a9c ends each
legalization at the top (place, tree and route stages) with
``legalize_in_spine`` (``flow/top/spine.tcl``): any cell of logic that it
left outside the spine is put on the nearest free sites inside the edge and
held there while the others are legalized again, for up to four rounds, and
the stage fails if one is still outside. The ECO rounds legalize only the
cells they change, around locked neighbours, and do not call it.

Before the run
--------------

On copies of outline-1's stage databases, at 3625d71's flow files (the bank
views and the top's stages up to scan stitching kept, eight threads on cores
0 to 7):

.. list-table::
   :header-rows: 1

   * - figure
     - outline-1
     - a2d5a9c
   * - place stage: logic outside the spine
     - ``prdata[22]_reg``, check fails
     - none; ``prdata[22]_reg`` moved to 173.286 um, the check passes
   * - place stage: setup, hold (ideal clocks)
     - +44.6 ps, +34.1 ps
     - +44.6 ps, +34.1 ps
   * - tree stage: split buffers, delay buffers
     - 127, 521
     - 131, 518
   * - tree stage: hub flops at aged SS, estimated
     - 471.2 to 558.8 ps
     - 501.4 to 550.1 ps
   * - tree stage: skew across the hierarchy, insertion (estimated)
     - 110.0 ps, 581.1 ps
     - 79.8 ps, 581.1 ps
   * - tree stage: widest group, predicted routed with the drift model
     - 49.1 ps (routed)
     - 6.7 ps
   * - tree stage: hub flops predicted routed with the drift model
     - 507.8 to 611.1 ps (routed)
     - 537.0 to 570.9 ps
   * - tree stage: setup after repair, hold after the slow session
     - +3.7 ps, +12.0 ps
     - +25.2 ps, +12.2 ps

The bank's own flops span 513 to 584 ps on the routed top, so with the hub
inside them the flat skew and insertion are set by the bank, as in release
1.2 (77.7 ps and 584.4 ps).

The run
-------

``make signoff`` at 3625d71 in a fresh clone
(``/var/cache/kaolin_tree1/repo``), with ``build/`` linked to an empty
folder outside it and the locked limits beside the clone, at the flow's
pinned threads and cores (six for the bank's stages on cores 8 to 13, eight
for routing and for the top on cores 7 to 14, six jobs for each sign-off).
It started on 2026-12-28 at 04:46 UTC. A scratch copy of outline-1's top
stages (above) ran beside it on cores 0 to 6 with the same eight threads,
from the tree stage on, to read the route stage early.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bank layout (04:46 to 07:36)
     - pass; the final DEF and netlist and the bank's SS view and abstract
       equal outline-1's byte for byte
   * - bank sign-off (07:36 to 07:55)
     - SIGNOFF PASS, 29 checks (5 not applicable: frozen, antenna,
       rebuilt, levels, faults): setup +0.1 ps at aged SS, hold +8.8 ps at
       FF, power 12.87 mW, IR drop 0.37%, clock skew 60.4 ps
   * - four-state reset, bank scan shift, SLVT, trunk check, clock-pin slew
     - pass (07:55 to 08:00)
   * - top synthesis to the tree stage (07:36 to 08:02)
     - the placed top's report and the tree stage's tree report equal the
       scratch session's, and the tree stage's database equals it byte for
       byte; ``spine: prdata\[22\]_reg moved to 173.286 um`` in the place
       stage, none in the tree stage
   * - top floorplan check on copies of the placed and tree-stage databases
     - passes on both: ``check_top_floorplan passed: die 302.832 x 376.110
       um, ... bank at 53.1%``
   * - top route stage (from 08:02)
     - the trunk route left 130 shapes off M6 and M7 on 42 nets (outline-1:
       130 on 34), and the sessions took them to 79 on 28 nets, as in the
       scratch copy, whose sessions went on to 32 on 16, 11 on 9, 2 on 2 and
       none: the trunk check passed there after five sessions (05:00 to
       07:30 on the shared cores)

The scratch copy was stopped at 09:28 in its signal route (1,226 markers
after the router's third pass), before any routed tree figure, to free its
cores for the landing checks. The session that started the run stopped it
in the top's route stage, during its trunk sessions.

The run resumed
---------------

On 2026-12-28 at 14:20 UTC the same ``make signoff`` was started again in
the same clone and build folder, with the same cores and threads. The
stamps hash their inputs' content, so the bank's layout and views and the
top's stages through the tree stage were kept; the step script ran the
bank's sign-off and its checks again, and the top's route stage began again
from its tree-stage database.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bank sign-off and the bank's checks (14:20 to 14:40)
     - SIGNOFF PASS, 29 checks, the same figures as above; four-state
       reset, bank scan shift, SLVT, trunk check and clock-pin slew pass
   * - trunk route (14:20 to 14:43)
     - its database equals the scratch copy's byte for byte
   * - trunk sessions (14:43 to 16:21)
     - 130 shapes off M6 and M7 on 42 nets, then 79 on 28, 32 on 16, 11
       on 9, 2 on 2 and none: the check passes on all 533 trunk nets after
       five sessions, as in the scratch copy
   * - signal route (16:21 to 17:47)
     - 4 markers, all shorts at bank pin edges on M5 and M6:
       ``gen_pipe[2].u_collector.gen_buffer[0].u_buffer.bank_tag[2]`` at
       ``u_bank0`` (3) and ``net41672`` at ``u_bank4`` (1), the kind of
       marker that the top's routing row in ``signoff/pending`` lists
   * - trunk check after it (17:47 to 18:46)
     - 2 shapes off on 1 net, then none after one session
   * - finishing session (to 18:51)
     - flow setup -26.5 ps (TNS -122.5 ps; the ten worst paths all from
       ``u_bank7/rsp0_valid`` but one, whose pin slew is 120.7 ps), hold
       -2.5 ps at aged SS and +4.5 ps at FF, before the ECO rounds
       (outline-1: -12.5 ps, -8.3 ps, +3.9 ps)
   * - top floorplan check on a copy of the route stage's database
     - passes (``check_top_floorplan passed: ... longest pin wire 0.5 um
       ..., bank at 53.1%``); the route stage's legalizations moved no
       cell into the spine
   * - ECO round one (18:51 to 20:00)
     - 4 markers, 354 nets near them routed again, 112 slew drivers and 4
       clock drivers of pipeline 1's ingress (BUFx24) up one step, 70 hold
       buffers, 223 new or resized cells; the trunk check passes; flow
       setup +6.6 ps, hold +12.3 ps at aged SS and +4.5 ps at FF; 1
       marker (M6 spacing of ``net41666`` at ``u_bank4``'s edge); the
       flow's slew report still lists 30 pins over 120 ps (worst
       ``wire43008/A`` 173.0 ps), which the slew stage is there for; tree
       report at aged SS: skew across the hierarchy 72.4 ps, insertion
       585.3 ps (FF 37.9 ps, 292.8 ps)
   * - ECO round two (from 20:00)
     - running when this record was written

The route stage's tree report, at aged SS on the extracted top, against
outline-1's after the same stage:

.. list-table::
   :header-rows: 1

   * - figure
     - outline-1
     - tree-1
   * - hub flops (``clk_core``)
     - 507.8 to 611.1 ps
     - 524.4 to 575.5 ps (51.1 ps)
   * - bank flops
     - 513 to 584 ps
     - 512.9 to 585.7 ps
   * - skew across the hierarchy, insertion
     - 103.3 ps, 611.1 ps
     - 72.9 ps, 585.7 ps
   * - the same at FF
     -
     - 38.1 ps, 293.0 ps

The hub's flops land inside the span that the drift model gave at the tree
stage (537.0 to 570.9 ps predicted) to within 13 ps at the early end and
5 ps at the late end, and inside the bank's own span, so the bank sets the
skew and insertion as in release 1.2.

The project's flat-timing script (``make check-flat-timing`` with the
route stage's netlist and parasitics named on the command line, and the
bank's sign-off netlist and extraction; output outside the run's build
folder, on cores 5 and 6) was run by hand on this route-stage database
before the ECO rounds. It is a reading of an intermediate layout, not the
run's flat-timing step:

.. list-table::
   :header-rows: 1

   * - corner
     - clock (late skew, early skew, insertion)
     - setup
     - hold
     - verdict
   * - aged SS
     - 73.1 ps, 61.0 ps, 580.7 ps
     - -28.0 ps, ``u_bank7/rsp0_valid_reg`` to ``pipe0_rsp_data[24]_reg``
       (15 endpoints below zero)
     - -0.3 ps, ``pipe0_req_index[2]`` to
       ``gen_pipe[0].u_ingress.input_request[78]_reg``
     - FAIL (setup, hold)
   * - FF
     - 43.1 ps, 36.9 ps, 333.1 ps
     - +301.6 ps
     - +4.5 ps
     - PASS

The clock figures meet the targets (100 ps and 595 ps) at the route stage,
where outline-1's did not. The setup and hold misses are those of the
flow's own report before the ECO rounds, which repair them; whether the
final layout meets flat timing is judged only by the run's flat-timing
step, which had not been reached. Beyond the route stage only ECO round
one's flow figures (above) are read here: ECO round two, the slew stage,
the top's sign-off and the own checks on the final layouts were not reached
when this record was written, and the run goes on from the last stage it
finished, in the same clone and build folder.
