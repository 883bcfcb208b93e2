release-1.0: make signoff and make views from a clean checkout and an empty build folder
=====================================================================================

Release 1.0 is this run: ``make signoff`` (both levels to GDS, the sign-off
of each, then the project's own checks), then ``make views``, ``make
views-checks`` and ``make views-checks-bad``, in a fresh clone of the
repository (``/var/cache/kaolin_rel1``) with ``build/`` linked to an empty
folder outside it. The thread counts were the flow's pinned ones (six for
the bank's stages, eight for routing and for every top stage, six jobs for
each sign-off); the cores were 8 to 13 for the bank's stages and 7 to 14 for
routing and the top (``FLOW_CPUS``, ``ROUTE_CPUS``, ``TOP_CPUS``), while run
top-23 used cores 0 to 7.

Commits
-------

The run started at 0e09cfa on 2026-12-25 at 21:54 UTC. The checkout was
moved forward five times, each time before any stage whose inputs the move
changed had begun:

- to 8658133 at 22:40, while the bank's ECO ran: the top's slew stage
  (``flow/top/eco_slew.tcl``) and the graded top views
  (``flow/handoff.mk``, two new scripts);
- to c135274 at 23:27, while the top's route ran: flat timing's port
  reference (``scripts/flat_timing.tcl``, read at the end);
- to 7013d59 and 3abe541 at 00:02, while the top's first ECO round ran: the
  slew stage keeps its blockage and writes nothing after the extraction
  (the fault of top-23a); the top's slew stage began at 00:42;
- to 0b21942 at 00:47: ``make views`` takes the routed bank's views by
  default (``flow/top.mk``, read by ``make views`` only);
- to ce7bfc6 at 01:06, while the top's sign-off ran: the recorded figures of
  top-23 (``runs/signoff.csv``), which the sign-off's record check read at
  its end.

Every stage therefore ran once. After the run, the content hashes in all 26
stage stamps of both levels equal the files of ce7bfc6, so ``make signoff``
at ce7bfc6 has nothing left to rebuild. The layouts equal those of bank-12
and top-23 byte for byte (the final DEF and netlist of each level and of the
top's route and ECO stages; the extraction and GDS but for their dates).

Both sign-offs found the lock check not applicable, since the clone's parent
folder holds no locked limits to compare with; CI runs that check.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bank layout (synthesis to GDS and views)
     - pass
   * - bank sign-off
     - SIGNOFF PASS, 28 checks: setup +1.3 ps at aged SS
       (``u_pipeline.result_merge_hi_reg`` to ``rsp1_data[3]_reg``), hold
       +7.8 ps at FF (``u_pipeline.exe_position[2]_reg`` to
       ``result_position[2]_reg``), power 12.87 mW, IR drop VDD 0.25% and
       VSS 0.37%, port skew 32.9 ps at aged SS
   * - top layout (to GDS against the bank's views)
     - pass
   * - top sign-off
     - SIGNOFF PASS, 29 checks: setup +0.7 ps at aged SS (``u_bank1``'s
       ``scan_out[1]`` to the port ``scan_out[13]``: the bank's
       clock-to-output 555 ps and ten repeaters to the port 430 ps), worst
       register path +8.9 ps (``u_bank0/rsp3_valid`` into
       ``pipe3_rsp_data[28]_reg``); hold +5.5 ps at FF
       (``gen_pipe[1].u_ingress.entries[363]_reg`` into the scan input of
       ``entries[457]_reg``), +13.0 ps at aged SS; data slew 119.9 ps at
       most; power 114.9 mW; IR drop VDD 1.29%, VSS 1.17%; port skew
       25.2 ps; the record check within 2% of top-23's figures
   * - four-state reset (``check-xprop``)
     - pass at both levels
   * - scan shift
     - bank 12 chains, 3,887 flops; top 113 chains, 37,428 flops (402
       ``clk_core`` and 186 ``pclk`` shifts): pass
   * - SLVT share
     - bank 0.29%, top 0.36%: pass
   * - floorplan targets
     - bank 52.6% at the start; top channels 9.954 and 10.002 um, strip
       10.044 um, spine 40.014 um, 528 west pins, longest pin wire 0.4 um:
       pass
   * - trunk layers
     - bank 4 wires and vias off M5 and M6; top 172 off M6 and M7: fail
   * - clock-pin slew
     - bank 50.4 ps at aged SS, 41.5 at TT, 41.1 at FF; top 57.8 ps at aged
       SS (``clkbuf_trunk_u_bank4/A``), 49.7 at TT, 48.2 at FF: pass
   * - summed IR drop
     - VDD 1.54%, VSS 1.54% against 2.5%: pass
   * - flat timing at aged SS
     - fail on one endpoint: setup -0.9 ps from
       ``u_bank1/u_programs.g_program[12].stored[17]_reg`` to
       ``scan_out[13]``, which the sign-off reads at +0.7 ps on the bank's
       view; hold +7.4 ps; skew 77.7 ps, insertion 584.4 ps; the bank's own
       paths +1.3 ps; port reference
       ``gen_pipe[3].u_collector.gen_buffer[7].u_buffer.entries[74]_reg``
       (506.3 ps), the sign-off's
   * - flat timing at FF
     - pass: hold +5.5 ps, skew 43.3 ps, insertion 330.9 ps
   * - ``make signoff`` as a whole
     - 14 steps passed, 3 failed (trunk layers of both levels, flat timing)
   * - ``make views``
     - done: both hand-off folders (GDS, LEF, Liberty at SS, TT and FF, netlist,
       SPEF, the SDC of each mode at aged SS); the top's Liberty views graded,
       the grade adding 16.9 to 55.7 ps to its ``clk_core`` setup arcs and
       25.9 to 73.5 ps to their hold arcs at aged SS
   * - ``make views-checks``
     - pass: abstracts and netlist read back and linked (704,455 instances),
       528 pipeline pins on the west edge in order, 85 on the north and 227
       on the south; the bank's Liberty against flat timing within +2.9 ps
       at aged SS and -4.8 ps at FF (clock-to-output arcs; setup and hold
       arcs equal); GDS top cells, outlines and instances
   * - ``make views-checks-bad``
     - pass: each of the seven bad inputs failed its check, as it must (a
       netlist with a cell missing from the LEFs, two swapped pins, a bank
       Liberty without a port, a renamed GDS top cell, a grading table
       without a port, one with a port on the wrong clock, and constraints
       with an inter-clock uncertainty)

Why the two own checks fail, and what limits them, is in the README's Open
list: the trunk layers because the detailed router has no layer bound for
one net and other nets' routes move trunk wires; the flat setup miss because
the flow's route and ECO sessions read the SDC before the extraction, so
that ``at_mean_arrival`` chose the port budget's reference from latencies
without parasitics (``gen_pipe[1].u_ingress.entries[178]_reg``); with it the
ECO reports read the path at +7.8 to +8.7 ps and repair never saw it short of
its 5 ps margin. A scratch session on the final layout with both corners
loaded read the path at +8.7 ps with the SDC first and at -0.65 ps with the
extraction first (reference ``gen_pipe[2].u_collector.after_last[0]_reg``).

Wall-clock time
---------------

From the logs' times (2026-12-25 21:54 to 2026-12-26 01:51 for ``make
signoff``):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - bank synthesis to placement
     - 3
   * - bank tree stage and slow-corner hold
     - 2
   * - bank route
     - 36
   * - bank ECO rounds one and two, slew stage
     - 24
   * - bank GDS and views (three corners)
     - 4
   * - bank sign-off, beside the top's layout
     - 8
   * - bank's own checks, beside the top's layout
     - 3
   * - top synthesis to placement
     - 6
   * - top tree stage and slow-corner hold
     - 3
   * - top route
     - 48
   * - top ECO rounds one and two
     - 42
   * - top slew stage and GDS
     - 18
   * - top sign-off (DRC 39 of it)
     - 40
   * - top's own checks, beside its sign-off
     - 5
   * - clock-pin slew of the top, summed IR drop, flat timing (two corners)
     - 11
   * - ``make signoff`` in all
     - 236
   * - ``make views``
     - 5 (then ``make views-checks`` 5 and ``make views-checks-bad`` 3)
