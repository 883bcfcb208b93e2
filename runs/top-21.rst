top-21: the hub's delay chains set against the routed drift
==============================================================

Top-21 is the top rebuilt from synthesis in ``build/top`` against bank-11,
whose views now carry the long-life grade in their setup and hold arcs
(commit cdf39bd), on eight pinned threads on cores 0 to 7. Synthesis to the
route stage ran at commit cec3369, the ECO stages at 6c10956. Its changes
against top-20:

- the hub's delay chains are set against the drift that the routed layout
  adds to the tree stage's placement estimates. Top-20's hub flops came
  29.6 ps later on the routed layout than on those estimates (15 to 61 ps).
  A scratch session (``build/exp-gr2``) read the tree database, its global
  route and the routed database of top-20, flop by flop: the drift falls
  with the delay buffers on a flop's path, 44.2 ps less 3.9 ps for each
  (7.1 ps rms left), since the groups that the builder reaches late carry
  long builder and leaf nets, which route on the signal layers but are
  estimated at the trunk layer's resistance. Estimates from a global route
  took half of the drift away (15.9 ps left, 7.0 ps rms). The chains now aim
  each group at the estimate that this drift takes to the banks' flops
  (``TOP_HUB_DRIFT``);
- the first ECO round repairs hold at aged SS in a session of that corner
  alone, to no margin;
- the slow-corner hold session of the tree stage estimates the clock wires
  at the trunk layer;
- the slew stage puts a buffer beside a bank output that stays over the
  limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (aged SS)
     - hold slow, fast
     - markers
     - hub flops late at aged SS (mean, max)
     - skew, insertion at aged SS
   * - tree (placement estimates)
     - 0.0 ps
     - +12.2 ps after the slow session, +8.9 ps
     -
     - 517.5, 550.1 ps
     - 110.1 ps, 577.6 ps (estimate; the hub 25 ps early by design)
   * - route (extracted)
     - -14.8 ps (scan enable), -8.4 ps otherwise
     - -1.4 ps, +2.8 ps
     - 10
     - 552.2, 587.1 ps
     - 78.4 ps, 587.1 ps
   * - ECO, final (extracted)
     - +6.7 ps
     - +1.0 ps, +2.8 ps
     - 0
     - 551.4, 586.7 ps
     - 78.4 ps, 586.7 ps

The hub's flops came 6.0 ps after the banks' flops on the routed layout
(top-20: 33.1 ps), so the hierarchy's skew and insertion are within their
limits of 100 and 595 ps. Cells at the end: 39,410 (530 hold buffers, 1,472
clock buffers, 631 of them the hub's delay chains, 6,664 taps), wire
750,350 um.

Sign-off
--------

``signoff run signoff/kaolin_smu.toml -j 6`` on the final layout (cores 0 to
7): SIGNOFF FAIL, 27 checks passed (DRC, routing, LVS, IR, clocks and the
function checks among them) and three failed:

- electrical: one pin over the slew limit in every mode and corner,
  ``wire31489/A`` at 129.8 ps at aged SS. Its driver, taken to a BUFx24 by
  the slew stage, drives 100 um from the channel below ``u_bank4`` up the
  spine;
- slack: hold at aged SS, -2.2 ps from ``scan_in[108]`` to
  ``gen_pipe[3].u_collector.gen_buffer[2].u_buffer.entries[47]_reg/SI``, one
  of 16,019 endpoints (the ECO's own figure was +1.0 ps). Setup +6.7 ps from
  ``u_bank0/rsp3_valid`` to the response registers of pipeline 3, whose
  select logic (about 18 stages after the bank's clock to output) limits it;
- record: the new layout's figures are not in runs/signoff.csv.

Flat timing across the hierarchy (``make check-flat-timing``, the two
sign-off netlists and extractions): FF passes (hold +2.8 ps, skew 52.0 ps);
SS fails hold only, -13.3 ps on the same ``scan_in[108]`` path and -10.5 ps
from ``u_bank3/rsp0_data[19]_reg`` into a collector, 8 of 81,022 endpoints.
At SS skew is 83.5 ps, insertion 586.7 ps, setup +3.0 ps. On the port path
the input delay counts from a clock latency 11 ps lower in flat timing
(439.6 ps) than in the sign-off (450.6 ps, the latency of
``dispatch_opb[117]_reg``); why the two differ was not traced in this run.

Trunk layers (``make check-trunk-top``): 54 wires and vias off M6 and M7 on
27 nets after the route stage and 54 after the ECO stages (top-20: 108 and
170).

What followed
-------------

The slew stage now puts a repeater at the corner of the L from a driver to
its farthest load where the strongest driver leaves the net over its target
(commit 0fbe5e3; on top-21's second-round database it placed one at
(140.6, 97.3) um on this net), and the first ECO round repairs hold at aged
SS to a margin of 14 ps, for the two readings above (commit 8f4600e). A run
of the ECO stages with a 5 ps margin was stopped for that change. The next
top (top-22) is built against bank-12.
