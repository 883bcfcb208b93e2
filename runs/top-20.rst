top-20: the top rebuilt against bank-11, its trunk restructured and routed first
===============================================================================

Top-20 is the top rebuilt from synthesis against bank-11's views
(``make top-gds TOP_BANK_VIEWS=routed``, eight pinned threads on cores 0 to
7), with the changes since top-18:

- hold repaired on each corner's own derates (fast corner with the fresh
  clock derate in the tree stage, then a session of the slow corner alone);
- a trunk buffer beside each bank pin in place of the row buffers (run
  trunk-2), and the trunk nets routed alone before the other nets;
- the bank's insertion figures read from bank-11's tree report
  (300.1, 266.8, 333.9 ps late at aged SS; 143.1, 127.1, 159.9 ps early at FF).

A first try (commit ceefa5f) gave every one of the 599 trunk nets double
spacing on M6 and M7, as top-18 did for its 495. Its global route did not end:
after its 50 overflow passes it began to drop the rule net by net
(``GRT-0273 Disabled NDR (to reduce congestion) for net:
clkbuf_trunk_spine_clock``) and to start the passes again, so it was stopped
about 45 minutes in. In scratch global routes of its tree database (three
threads, 30 passes at most) the overflow ended after 3 passes with no rule on
any net, and after 4 with double spacing on the 16 nets of the bank trunk
(``clkbuf_trunk_*``) alone. The tree stage now gives those 16 double spacing,
and the hub's other 583 trunk nets a rule of normal spacing that marks them
for the trunk-first route (commit a42366e), and the run went on from the
tree stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (aged SS)
     - hold slow, fast
     - markers
     - hub flops, late at aged SS (mean, max)
     - skew, insertion across the hierarchy at aged SS
   * - tree (placement estimates)
     - -0.3 ps
     - -12.1 ps, +11.3 ps
     -
     - 546.3, 577.7 ps
     - 73.8 ps, 577.7 ps
   * - route (extracted)
     - -13.4 ps
     - -17.9 ps, +0.8 ps
     - 20
     - 575.9, 636.8 ps
     - 129.1 ps, 636.8 ps
   * - ECO round two (extracted)
     - +9.0 ps
     - -17.5 ps, +0.3 ps
     - 2
     - 575.8, 629.2 ps
     - 121.6 ps, 629.2 ps

Cells after round two: 39,631 (15,474 buffers, 756 of them for hold, 1,448
clock buffers, 6,664 taps), against 40,394 with 1,256 hold buffers in top-18.
Wire: 752,220 um.

What went wrong
---------------

The hub's flops were clocked 30 ps later on the routed layout than on the
tree stage's estimates (mean 546.3 to 575.9 ps, the latest 577.7 to 636.8 ps),
while the banks' flops moved by 5 ps. In top-17 the same step added 13 ps.
Two things differ. The hub carries 590 delay buffers against 499, because the
bank pins arrive 13 ps later behind their own buffers and every hub group is
delayed to match (target 542.5 ps against 528.4). And the hub's trunk nets
lost their double spacing, so their coupling to the crossbar's wires on M6
and M7 loads them more. Which of the two gives most of the 30 ps was not
measured. The hub is then 33 ps after the banks' flops, which puts skew across
the hierarchy at 121.6 ps against the limit of 100 and insertion at 629.2 ps
against 595, and leaves hold misses at aged SS of up to 17.5 ps from the banks'
response outputs into the collectors and inside the ingress queues, where the
hub's own spread (79 ps) lands.

The ECO rounds repair hold on the fast corner's view (fresh clock derate),
on which the slow corner reads up to 19 ps optimistic, so they did not take
up the slow corner's misses. The slow-corner session of the tree stage
(``flow/common/hold_slow.tcl``) estimates clock wires at the platform's
resistance, not at the trunk layer's as the tree and route stages do, so at
the top it read setup -70.4 ps after its repair; the route stage's own
figures (-17.2 ps at global route, +20.6 ps after repair) show that this was
the session's estimate, not the layout. Both are listed as open.

Sign-off
--------

Top-20 itself was not signed off in ``build/``. The release run (record
``runs/clean-1.rst``) built the same layout byte for byte (the same DEF and
netlist) from an empty build folder, and its sign-off of the top failed on:

- hold at aged SS in both modes, -17.5 ps from ``u_bank3/rsp0_data[19]`` to
  ``gen_pipe[0].u_collector.gen_buffer[3].u_buffer.entries[27]_reg/D``, 21 of
  16,019 endpoints;
- data slew at aged SS, 6 pins over 120 ps (worst ``place37436/A``,
  129.1 ps);
- one short on M5 and M6 between ``net41907`` and the obstruction of
  ``u_bank4`` at (135.76, 111.77) um (the ECO rounds ended with 2 markers),
  which the LVS check also reports.

Clocks, IR, power, placement, macros, the power grid, crossings, constraints
and the function checks passed.

Trunk layers
------------

The trunk-layer check on the route stage's database read 108 wires and vias
off M6 and M7 (against 264 in top-18), most of them on the hub's delay-chain
nets (``net43961``, ``net43955``) and on ``clkbuf_trunk_north_clock``. The
trunk alone had routed with no marker; the route of every other net then took
up and moved trunk wires while it cleared its 14,463 first markers.

Next steps, in order: give the hub's long trunk nets their double spacing
back and keep normal spacing on the short delay-chain hops only; measure the
hub's arrival on the routed layout and set the delay chains one buffer
shorter where it runs late; repair the slow corner's hold in the ECO rounds
with its own derates; and give the slow-corner hold session the trunk
layer's wire resistance.
