release-1.2: make signoff and make views from a clean checkout and an empty build folder
=====================================================================================

Release 1.2 is this run: ``make signoff`` (both levels to GDS, the sign-off
of each, then the project's own checks), then ``make views``, ``make
views-checks`` and ``make views-checks-bad``, in a fresh clone of the
repository (``/var/cache/kaolin_rel12/repo``) with ``build/`` linked to an
empty folder outside it, and the locked limits beside the clone as CI has
them, so that both sign-offs ran their lock check. The thread counts were
the flow's pinned ones (six for the bank's stages, eight for routing and
for every top stage, six jobs for each sign-off); the cores were 8 to 13
for the bank's stages and 7 to 14 for routing and the top (``FLOW_CPUS``,
``ROUTE_CPUS``, ``TOP_CPUS``), while runs trunk-3 and trunk-4 used cores 0
to 6.

Commits
-------

The run started at 5f91cc4 on 2026-12-26 at 16:10 UTC and ran without a
stop. Its flow files are release 1.1's (those of 0c3ca78; the one flow
file added since, ``flow/common/trunk_hold.tcl``, is read by no stage),
and the layouts equal release 1.1's byte for byte: the final DEF and
netlist of the bank and of the top. After the run, the content hashes in
all 26 stage stamps of both levels equal the clone's files. The commits
after 5f91cc4 up to this record change the unused hold procedures and
their self-test, the wording of the two trunk rows in ``signoff/pending``
(which the sign-off lists as pending), records and documents; no stage
reads any of them.

Four earlier starts of this run used the trunk hold of run trunk-3 and were
stopped: at f20b0d8 (13:39, stopped by hand in the bank's route stage when
a scratch session showed that the router's write-back takes a held net's
wire away), at 46ae98d (14:17, the bank's route stage stopped itself: a
held net was given a wire in the same session), at b0a4433 (15:00, stopped
within seconds because a sign-off process of the start before was still
writing into the build folder, then started again from an empty folder at
15:00) and that start, whose bank sign-off failed its routing and DRC
checks (16:04; run trunk-3). Their build folders were emptied before each
new start.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bank layout (synthesis to GDS and views)
     - pass
   * - bank sign-off
     - SIGNOFF PASS, 29 checks, lock and DRC and LVS among them: setup
       +1.3 ps at aged SS (``u_pipeline.result_merge_hi_reg`` to
       ``rsp1_data[3]_reg``, the merge fold's carry chain, the bank's
       longest logic path), hold +7.8 ps at FF
       (``u_pipeline.exe_position[2]_reg`` to ``result_position[2]_reg``, a
       short register hop that the hold repair's margin sets); power
       12.87 mW, IR drop VDD 0.25% and VSS 0.37%
   * - top layout (to GDS against the bank's views)
     - pass
   * - top sign-off
     - SIGNOFF PASS, 30 checks, lock, DRC, LVS and routing among them:
       setup +7.4 ps at aged SS on the output path ``u_bank1/scan_out[5]``
       to ``scan_out[17]`` (the bank's clock-to-output 488 ps from its
       clock pin, then eleven repeaters and buffers over the spine and
       the margin to the port, 491 ps, against the port's 470 ps budget);
       the worst register path +10.6 ps (``u_bank0/rsp3_valid`` into
       ``pipe3_rsp_tag[6]_reg``); the bank inputs +26.5 ps at the worst
       (``scan_in[13]`` into ``u_bank1/scan_in[1]``); hold +5.5 ps at FF
       (``gen_pipe[1].u_ingress.entries[363]_reg`` into the scan input of
       ``entries[457]_reg``, a chain hop held at the last ECO round's 3 ps
       margin), +13.0 ps at aged SS; data slew 119.9 ps at most
       (``place38116/A``); power 114.9 mW; IR drop VDD 1.29%, VSS 1.17%;
       port skew 25.2 ps; the record check within 2% of top-23's figures
   * - four-state reset (``check-xprop``)
     - pass at both levels
   * - scan shift
     - bank 12 chains, 3,887 flops; top 113 chains, 37,428 flops (402
       ``clk_core`` and 186 ``pclk`` shifts): pass
   * - SLVT share
     - bank 0.29%, top 0.38%: pass
   * - floorplan targets
     - bank 52.6% at the start; top channels 9.954 and 10.002 um, strip
       10.044 um, spine 40.014 um, 528 west pins, longest pin wire 0.4 um:
       pass
   * - trunk layers
     - bank 4 wires and vias off M5 and M6 (``clknet_leaf_11_clk_core`` 1,
       ``delaynet_12_clk_core`` 3); top 172 off M6 and M7 (46 M5, 28 M3,
       22 M4, 35 VIA56, 31 VIA45, 10 VIA34; ``clknet_1_1_0_clk_core`` 27,
       ``clknet_1_0_0_clk_core_regs`` 26, ``net43783`` 17,
       ``clkbuf_trunk_south_clock`` 13, ``net43784`` 12 and 37 other nets
       fewer): fail, the same lines as release 1.1
   * - clock-pin slew
     - bank 50.4 ps at aged SS, 41.5 at TT, 41.1 at FF; top 57.8 ps at aged
       SS (``clkbuf_trunk_u_bank4/A``), 49.7 at TT, 48.2 at FF: pass
   * - summed IR drop
     - VDD 1.54%, VSS 1.54% against 2.5%: pass
   * - flat timing at aged SS
     - pass: setup +1.3 ps (inside ``u_bank0``, the bank's own path),
       +6.8 ps across the hierarchy (``u_bank1`` to ``scan_out[17]``);
       hold +7.5 ps; skew 77.7 ps, insertion 584.4 ps; port reference
       ``gen_pipe[3].u_collector.gen_buffer[7].u_buffer.entries[74]_reg``
       (506.3 ps), the sign-off's
   * - flat timing at FF
     - pass: hold +5.5 ps, skew 43.4 ps, insertion 330.9 ps
   * - ``make signoff`` as a whole
     - 15 steps passed, 2 failed (the trunk layers of both levels)
   * - ``make views``
     - done: both hand-off folders (GDS, LEF, Liberty at SS, TT and FF,
       netlist, SPEF, the SDC of each mode at aged SS); the top's Liberty
       views graded, the grade adding 16.9 to 55.7 ps to its ``clk_core``
       setup arcs and 25.9 to 73.5 ps to their hold arcs at aged SS
   * - ``make views-checks``
     - pass: abstracts and netlist read back and linked (704,439 instances),
       528 pipeline pins on the west edge in order, 85 on the north and 227
       on the south; the bank's Liberty against flat timing within +2.9 ps
       at aged SS and -4.8 ps at FF (clock-to-output arcs; setup and hold
       arcs equal); GDS top cells, outlines and instances
   * - ``make views-checks-bad``
     - pass: each of the seven bad inputs failed its check, as it must

The one own check that fails, and what limits it, is in the README's
Open list and runs trunk-3 and trunk-4: the misses are drawn by the trunk
route itself, which routes the trunk nets alone, and the detailed router
has no layer bound for one net. The setup and hold arcs of both levels'
Liberty views are timed at an ideal pin transition (run top-24); the top's
ECO rounds keep a margin for it at the bank inputs, and the integration
notes give its size at the top's inputs.

Every figure above equals release 1.1's: the two sign-off reports differ
only in the RTL simulation's seconds, and the own checks print the same
lines. Of the hand-off files, the Liberty views, abstracts and netlists
equal release 1.1's byte for byte; the SPEF and SDC files differ from them
in their date lines only, and the GDS files differ and were not compared
further.

Wall-clock time
---------------

From the logs' times (2026-12-26 16:10 to 19:57 for ``make signoff``, then
19:57 to 20:09 for the views and their checks):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - bank synthesis to placement
     - 3
   * - bank tree stage and slow-corner hold
     - 2
   * - bank route
     - 35
   * - bank ECO rounds one and two, slew stage
     - 24
   * - bank GDS and views (three corners)
     - 4
   * - bank sign-off, beside the top's layout
     - 8
   * - bank's own checks, beside the top's layout
     - 2
   * - top synthesis to placement
     - 6
   * - top tree stage and slow-corner hold
     - 2
   * - top route
     - 50
   * - top ECO rounds one and two
     - 37
   * - top slew stage and GDS
     - 16
   * - top's own checks
     - 4
   * - top sign-off
     - 34
   * - clock-pin slew of the top, summed IR drop
     - 3
   * - flat timing (two corners)
     - 7
   * - ``make signoff`` in all
     - 227
   * - ``make views``
     - 4 (then ``make views-checks`` 5 and ``make views-checks-bad`` 2)
