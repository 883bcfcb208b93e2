top-22: the top against bank-12
================================

Top-22 is the top rebuilt from synthesis against bank-12 and its graded
views, in a scratch folder (``build/top22``, the committed scripts with
``TOP=build/top22`` and the bank paths of ``build/bank12``), eight pinned
threads. Synthesis to the route stage ran on cores 8 to 14 at commit
2024c6f, the ECO stages on cores 0 to 7 at 8f4600e (slow-corner hold margin
14 ps, the L-corner repeater of the slew stage). A first try of its ECO
stages stopped at the end of round one (``invalid command name
rite_tree_figures``): ``flow/top/eco.tcl`` had been edited while that session
read it. The stages ran again from the route stage's database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (aged SS)
     - hold slow, fast
     - skew, insertion at aged SS
   * - route (extracted)
     - -24.6 ps (``u_bank7/rsp0_valid`` into the response registers)
     - -4.0 ps, -0.8 ps
     - 73.3 ps, 581.6 ps
   * - ECO round one (slow hold to 14 ps)
     - +6.2 ps (scan enable paths into pclk registers, which the sign-off
       holds by case analysis, -36.6 ps)
     - +3.2 ps, (slow corner's session)
     -
   * - ECO round two, slew stage (final)
     - +4.2 ps
     - +3.5 ps, -1.6 ps
     - 84.1 ps, 592.8 ps

The hub's flops came 8.1 ps after the banks' flops. Cells at the end: 39,311
(613 hold buffers, 1,359 clock buffers, 6,664 taps).

Sign-off
--------

``signoff run`` with a copy of ``signoff/kaolin_smu.toml`` whose paths name
the two scratch folders (cores 0 to 7, six jobs, folder
``build/signoff/kaolin_smu-22``): SIGNOFF FAIL on three items, each a single
pin or endpoint:

- electrical: ``wire43414/A`` at 121.4 ps at aged SS (limit 120);
- slack: hold at FF, -1.6 ps from
  ``gen_pipe[1].u_collector.gen_buffer[2].u_buffer.write_slot[1]_reg`` to
  ``gen_pipe[0].u_collector.after_last[4]_reg/SI``, 1 of 16,019 endpoints
  (the ECO's own figure, -1.6 ps, is the same); setup and the slow corner's
  hold pass;
- routing: one M2 spacing between ``net41670`` and the edge of ``u_bank4``
  at (135.925, 164.475) um.

Flat timing across the hierarchy (``make check-flat-timing`` on top-22's
own netlist and extraction with bank-12's sign-off netlist and extraction):
at aged SS skew 84.1 ps, insertion 592.8 ps, setup +1.0 ps (bank-12's own
path into ``rsp1_data[3]``, and ``u_bank0/rsp3_valid`` into the pipeline 3
response registers), hold -4.2 ps on one port path (``scan_in[109]`` into
an ingress queue, the port reference that reads 11 ps lower in flat timing
than in the sign-off, run top-21), bank-to-hub crossings +7.6 ps; at FF hold
-1.6 ps on the same endpoint as the sign-off.

Trunk layers (``make check-trunk-top``): 117 wires and vias off M6 and M7
after the route stage and 793 after the ECO stages. The first ECO round
stopped once on DRT-1231 at ``dispatch_opb[108]_reg`` and routed again,
which moved trunk wires widely; not traced further in this run.

The layout picture is ``runs/top-22.png``.

A third ECO round (top-22e)
---------------------------

A scratch third round ran on top-22's final database (``build/exp-fix22``,
cores 8 to 14, eight threads): ``flow/top/eco.tcl`` as round three with
``ECO_HOLD_MARGIN=3`` (FF hold on fresh cells to 3 ps; commit 4cd0ac7 added
the variable), then ``flow/top/eco_slew.tcl`` on its result with the round's
marker file, then the GDS stream of the top's GDS rule. It is not a stage of
``make``; the flow now gives round two that margin instead
(``TOP_ECO_FAST_HOLD_MARGIN``), which no run has built yet.

- After the round: setup +2.9 ps, hold +4.2 ps at aged SS and +2.5 ps at FF
  (ECO figures), no pin over the slew limit, one router marker: the same M2
  spacing between ``net41670`` and the edge of ``u_bank4``, which the router
  kept through both sessions although every net within 1 um of it was routed
  again.
- Sign-off, timing group only (``--only timing``, copy of the top's sign-off
  file naming this layout, folder ``build/signoff/kaolin_smu-22fix``):
  parasitics, electrical (19 of 19), slack (30 of 30), corners, clocks,
  constrained, exceptions and SDC pass; setup +2.9 ps, hold +2.5 ps. The
  layout, deck and function groups were not run on this layout.
- Routing check alone (``--only routing``, folder
  ``build/signoff/kaolin_smu-22route``): fails on that one M2 spacing, at
  (135.925, 165.123) um.
- Flat timing (``make check-flat-timing`` on this layout's netlist and
  extraction with bank-12's sign-off netlist and extraction): FF passes (hold
  +2.5 ps, skew 52.3 ps). At aged SS skew is 84.0 ps, insertion 592.7 ps and
  hold +2.5 ps, but setup reads -0.3 ps on one endpoint, from
  ``u_bank1/rsp3_valid_reg`` into ``pipe3_rsp_data[18]_reg``, where the
  sign-off, on the bank's view, read +2.9 ps or more.
