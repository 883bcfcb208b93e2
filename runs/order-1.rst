order-1: the top's ECO sessions read the extraction before the SDC
==================================================================

A scratch run (folder ``build/exp-order``, cores 0 to 7, eight threads) of
the top's ECO round two and slew stage with ``flow/top/eco.tcl`` and
``flow/top/eco_slew.tcl`` reading the extraction before the SDC, from the
database of top-23's ECO round one (the release layout's), with the commands
and settings that ``make top-gds`` gives those stages. Round one was not run
again.

Why: in release-1.0 flat timing at aged SS failed one endpoint (setup -0.9 ps
from ``u_bank1``'s ``scan_out[1]`` to the port ``scan_out[13]``), which the
sign-off read at +0.7 ps and the flow's ECO reports at +7.8 to +8.7 ps.
``at_mean_arrival`` picks the port budgets' reference register from the
latencies that the session has when the SDC is read, and the ECO sessions
read the SDC before the extraction. Two scratch sessions on the release
layout, both corners loaded, read that path at +8.7 ps with the SDC first
(reference ``gen_pipe[1].u_ingress.entries[178]_reg``) and at -0.65 ps with
the extraction first (``gen_pipe[2].u_collector.after_last[0]_reg``).

Results
-------

- ECO round two's session read setup at -0.5 ps before its repair (top-23's
  round two: +7.8 ps) and +5.7 ps after it; hold +13.0 ps slow, +5.5 ps
  fast; its route left no marker.
- Slew stage: the same three drivers sized, one bank output buffered, one
  L-corner repeater; no marker; setup +5.7 ps, hold +5.5 ps.
- Sign-off, timing group only (``--only timing``, a copy of the top's
  sign-off file naming this database, folder
  ``build/signoff/kaolin_smu-order``): parasitics, electrical, slack,
  corners, clocks, constrained, exceptions and SDC pass; setup +7.1 ps (the
  output path ``u_bank0/scan_out[1]`` to ``scan_out[1]``; the worst register
  path +8.9 ps), hold +5.5 ps at FF, worst data slew 119.9 ps. The layout,
  deck and function groups were not run, and the layout was not streamed.
- Flat timing at aged SS (``make check-flat-timing`` with this run's own
  netlist and extraction and bank-12's sign-off files): pass, setup +1.3 ps
  (inside ``u_bank0``), +5.6 ps across the hierarchy, hold +7.4 ps, skew
  77.7 ps, insertion 584.4 ps. FF was not run.

The change is in the flow (commit after release 1.0); no full run has built
it yet.
