Kaolin-SMU integration notes
============================

Kaolin-SMU (``kaolin_smu``) is a hardened block of 302.832 x 376.110 um that
contains eight placed copies of the hardened bank ``smu_bank``. The chip
carries four units, and each one is shared by four ingress pipelines. The ports
and their behaviour are given in the Kaolin-SMU interface specification, and
the sizes, clocks and power in the Kaolin-SMU plan. These notes say what the
chip team receives and what the chip must provide.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - view
     - ``smu_bank``
     - ``kaolin_smu``
   * - GDS
     - the bank
     - the top, with the banks placed by reference, so both are streamed
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model
     - aged SS, TT and fresh FF, each written in a session of its own
     - aged SS, TT and fresh FF, each written in a session of its own
   * - gate-level netlist, scan inserted
     - yes
     - yes, with the banks as instances
   * - SPEF
     - yes
     - yes
   * - SDC with the aging derates
     - function and shift modes
     - function and shift modes

``make views`` builds them into ``build/handoff/smu_bank/`` and
``build/handoff/kaolin_smu/``. The SDC of each mode is written as the slow
corner reads the committed constraints, with the long-life derates and the
port budgets resolved against the built tree, so it needs neither the kit's
grade script nor the sign-off's helpers. The timing models are written without
a driving cell on the ports, so the chip's own drivers count once.

The SRAM macro has a typical Liberty view only. Every timing figure in the
Liberty models that passes through a macro is therefore an estimate.

``write_timing_model`` leaves the long-life derates out of every arc. A
reader that applies the grade derates the models' delay arcs (clock to
output, clock tree paths) as it derates any cell, early and late, but no
derate reaches a setup or hold arc. Both levels' models therefore take each
setup and hold arc from flat timing of the routed level at the grade of the
model's corner, and keep the delay arcs as written: read either level as a
cell under the grade, with no extra derate on its checks.

- The bank's arcs come from a path search from each input port. Against flat
  timing of the routed bank, bank-12's models so built differ by +2.9 ps at
  most at aged SS and -4.8 ps at FF, both on clock-to-output arcs read at the
  grade's late derate (``make check-views-liberty``; the setup and hold arcs
  are that flat timing's own figures).
- The top's arcs come from one timing update of the routed top, with the
  banks as their graded views: each input port's required time, less the
  clock's period, launch edge and uncertainty, gives its constraint
  (``scripts/views_top_timing.tcl``). A port whose paths meet an exception,
  another clock, a falling edge or a check other than a register's (the
  pipelines' request valids reach clock-gate enables) is timed by a path
  search instead, as in the bank. On top-22's layout the two methods agree
  within 0.004 ps on every input at aged SS and FF, and the grade adds 17 to
  56 ps to the ``clk_core`` setup arcs and 26 to 73 ps to their hold arcs at
  aged SS.

Each setup and hold arc of either level is one figure, timed with an ideal
transition at the input pin. A driver that delivers a slower transition
makes the level's first cell slower, so the setup arc reads optimistic by
that cell's extra delay and the hold arc pessimistic. At the bank this is
measured: on the release 1.0 layout, flat timing read all 3,304 bank input
endpoints but one 5 to 22.7 ps below the top's sign-off on the bank's model
(13.7 ps on average; run top-24). The top's ECO rounds therefore carry 20 ps
of extra setup uncertainty at the banks' clock pins, and the flat timing
check (``make check-flat-timing``) times those paths through the bank's own
netlist. At the top's input ports the same holds: on the release 1.0
layout, timed as the top's models are written (no driving cell) and then
with every input at 40 ps and at 80 ps of transition, the 522 inputs that
reach a register lost 12.9 ps of setup on average (14.0 ps at most) at
40 ps and 21.4 ps (26.6 ps) at 80 ps (run top-24, a scratch session at aged
SS). Keep that margin on the unit's inputs for the transition that the
chip's drivers give.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``clk_core``
     - 850 MHz in function, 100 MHz in scan shift
     - the pipelines' clock
   * - ``pclk``
     - 100 MHz
     - asynchronous to clk_core

The unit makes no clock of its own. Both clocks must run while their reset is
low.

The pipeline ports' budget of 470 ps counts from the mean clock arrival at the
unit's port registers, not from its ``clk_core`` pin. The chip's clock tree
must therefore reach the pipelines' link registers at the same time as the
unit's port registers, which means driving the unit's ``clk_core`` pin earlier
by the unit's mean insertion. That insertion is planned at about 588 ps at aged
SS. It is smaller at FF, and the Liberty view of each corner carries its own
figure. For example, if the chip's tree reaches the pipelines' link registers
900 ps after its root, it must reach the unit's ``clk_core`` pin about 312 ps
after the root. The APB ports' 5 ns budget counts from the mean ``pclk``
arrival at the APB registers in the same way.

Each input is assumed to be driven by a ``BUFx2_ASAP7_75t_L`` or a stronger
cell, and each output to see at most 4 fF, so the chip's buffers must sit at
the unit's pins.

Pipeline link
-------------

The pipelines must keep these rules on the credit link:

- A pipeline presents a request only while it holds a credit, and each request
  spends one. It never holds more than the six credits that it was granted.
- A credit pulse seen in cycle t can be spent in cycle t+1 at the earliest.
- The registers on the pipeline's side of the loop (on the request out and the
  credit in together) may add at most three cycles if the pipeline must keep
  one request a cycle. More registers cost throughput, never correctness.
- Responses cannot be refused. The pipeline matches them by tag, because
  responses from different banks come in any order.

At reset the pipelines must follow the unit:

- While ``rst_n`` is low, each pipeline clears its credit counter and its
  outstanding tags. The unit ignores ``pipe{p}_req_valid`` and drops every
  request in flight without a response.
- After ``rst_n`` rises, each pipeline waits for its six initial credit pulses
  and sends nothing before the first. Their timing is given in the interface
  specification, section Credits.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clock that must run
     - clears
   * - ``rst_n``
     - 48 clk_core cycles
     - ``clk_core``
     - the clk_core domain and the pipeline links
   * - ``presetn``
     - 4 pclk cycles
     - ``pclk``
     - the APB slave

Both resets may be asserted asynchronously and alone. Their release is
synchronized inside the unit. An APB core operation that starts once
``STATUS`` bit 0 reads 0 ends with ``pslverr``, and one taken before that is
completed after the reset.

Scan
----

The unit has 113 scan chains on ``scan_in[112:0]`` and ``scan_out[112:0]``,
with ``scan_en`` shared by all of them. Bits 0 to 95 are the banks' chains,
bits 96 to 111 the top's clk_core chains and bit 112 its pclk chain. Chains are
planned at most 450 flops long and never exceed 500, so one load takes at most
500 shift cycles. Both clocks shift at 100 MHz, and ``scan_en`` is held low in
function. The entries' contents are lost across a scan test, because every
clock gate opens in shift.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order and layers
   * - west
     - 528
     - pipe 0 at the north end to pipe 3 at the south end, each pipeline's
       132 pins together and in that pipeline's own pin order. They are spread
       over the whole edge, one every 0.712 um, on M4. Each pin has a buffer
       within 1 um of it inside the unit.
   * - north
     - 85
     - the APB ports, both clocks and both resets, over the spine, on M5.
       ``rst_n``, ``clk_core``, ``presetn`` and ``pclk`` come first from the
       west, with ``clk_core`` at x = 148.128 um (floorplan of run top-13).
   * - south
     - 227
     - ``scan_en``, ``scan_in`` and ``scan_out``, over the spine, on M5
   * - east
     - 0
     -

The unit routes signals on M1 to M7 and power on M8 and M9, so its area is
closed to chip routing on every layer.

Supplies and IR drop
--------------------

The unit has one supply pair, ``VDD`` and ``VSS``. Its supply pins are on M9,
where it is fed at the chip's bump sites. The banks' supply pins are on M6 and
are connected inside the unit.

The unit keeps the static drop on each rail within 2.5% of 0.63 V, counted from
the bumps down, with 0.5% in the banks and 2.0% at the top. That figure assumes
bumps on a 50 um grid for each rail directly above the unit, as the plan sets
out, and 1.0 mW for each of the 64 SRAM macros. The drop in the bumps, the
package and the chip's supply above them is the chip's. If the chip's bump
sites over the unit are sparser than the model, the top's share must be
computed again with the chip's bump map.

The current layout meets both shares. Its sign-off run (run top-18) read
1.29% on VDD and 1.17% on VSS at the top alone, and the bank 0.36%, with the
bumps modelled as source points under each pad on the M9 straps
(``signoff/kaolin_smu.sources.toml``, written by ``make top-bump-sources``).

Power
-----

At aged SS with the sustained workload of the testbench, the unit draws
115.1 mW, of which each bank draws 12.9 mW and its SRAM macros 10.3 mW (runs
top-18 and bank-9). The macro figure rests on the macros' typical view with
1.0 mW each, so it is an estimate.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - clock trunk layers
     - the trunks leave their assigned layers (M5 and M6 in the bank, M6 and
       M7 at the top) in short steps: 4 wires and vias on two of the bank's
       trunk nets (bank-12), and 172 at the top (release 1.1; 54 in top-21,
       793 in top-22 after its ECO stages). In the release layouts these
       are the trunk route's own (run trunk-3). Timing and clock slew are
       judged on the layout as it is.
   * - Liberty models
     - the top's setup and hold arcs without the long-life derates, as
       described under Deliverables; the bank's carry them

