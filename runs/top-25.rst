top-25: the top's ECO rounds with a setup margin at the bank inputs
===================================================================

The flow at 0c3ca78 (``make top-gds TOP_BANK_VIEWS=routed``, cores 0 to 6,
eight threads) in ``build/top``: stages up to the route as in top-23 and
top-24, then ECO rounds one and two and the slew stage with 20 ps of extra
setup uncertainty at the banks' clock pins (``TOP_ECO_BANK_INPUT_MARGIN``;
the cause is in run top-24: the bank view's setup figures are taken at an
ideal pin transition, and flat timing read the bank inputs 5 to 22.7 ps
below them).

Flow
----

- Round one: uncertainty at the eight bank clock pins 55 ps setup, 8 ps
  hold; 219 new or resized cells, 428 nets routed
  again. After the repair, the worst path that sign-off also times read
  +5.1 ps with the margin (``scan_in[13]`` into ``u_bank1/scan_in[1]``);
  the flow-only ``scan_en`` bound to the ``pclk`` scan enables -28.2 ps, as
  in top-24. Hold at aged SS +7.9 ps.
- Round two: 24 slew drivers up a step, 42 new or resized cells; the worst
  sign-off path +6.0 ps (``u_bank1/scan_out[5]`` to ``scan_out[17]``);
  hold +13.0 ps slow and +5.5 ps fast.
- Slew stage: the same three drivers, bank-output buffer and corner
  repeater as top-24; no marker; 39,372 cells, 543 hold buffers, 124 SLVT.

Sign-off, timing group only
---------------------------

``signoff run signoff/kaolin_smu.toml --only timing -j 4`` (folder
``build/signoff/kaolin_smu-25t``): electrical, parasitics, slack, corners,
clocks, constrained, exceptions and SDC pass. Setup +7.4 ps at aged SS on
the output path ``u_bank1/scan_out[5]`` to ``scan_out[17]``, the worst
register path +10.6 ps (``u_bank0/rsp3_valid`` into
``pipe3_rsp_tag[6]_reg``); hold +5.5 ps at FF. The bank inputs now read
+26.5 ps at the worst (``scan_in[13]`` into ``u_bank1/scan_in[1]``) and
+32.3 ps at ``scan_in[7]`` into ``u_bank0`` (top-24: +7.4 ps). The layout,
deck and function groups were not run.

Flat timing
-----------

``make check-flat-timing`` with this run's sign-off netlist and extraction
and bank-12's sign-off files:

- aged SS: pass. Setup +1.3 ps (inside ``u_bank0``, the bank's own path),
  +6.8 ps across the hierarchy (``u_bank1`` to ``scan_out[17]``), 206.3 ps
  at the top alone; hold +7.5 ps; skew 77.7 ps, insertion 584.4 ps.
- FF: pass. Hold +5.5 ps (top), +7.8 ps (bank), +21.2 ps across; skew
  43.4 ps, insertion 330.9 ps.

The layout was not streamed for sign-off's deck checks here; the clean
``make signoff`` of release 1.1 builds the same flow.
