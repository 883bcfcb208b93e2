top-18: rows in the west strip, a buffer at every pipeline pin, and sign-off
=============================================================================

In top-17 the last sign-off miss was data slew on two ``pipe3`` inputs. Their
pins stand in the middle of the west edge of ``u_bank6``, and the strip beside
the banks had no rows, so their first repeaters stood in the nearest channel
and a chain of them ran 88 um of M3 down the strip to the south margin (159.9
and 124.4 ps at aged SS). No driver size could mend that, because the wire
was the cause. This run moves the fix into the floorplan and rebuilds the top
from the floorplan against the same routed bank views (bank-9), on eight
pinned threads, with the scripts of commit 193f782.

Floorplan and placement
-----------------------

Two changes:

- The strip keeps its rows. They are 8.96 um long between the die edge and
  the banks' halo, with an endcap tap at each end (``TOP_ROW_MIN_WIDTH`` is 8
  in place of 14). A first try also put a soft blockage over the strip, and
  global placement then counted it against the spine's region and stopped
  (GPL-0301, 209% utilization), so the strip has none. The spine region of
  global placement keeps the logic out of it.
- Every pipeline pin whose nearest cell is more than 5 um away gets a
  ``BUFx4f`` beside it, after ``buffer_ports``. ``buffer_ports`` leaves an
  input alone when synthesis already gave it a buffer, and global placement
  had put that buffer in the spine. 360 pins got one.

The floorplan check now measures the wire from each pipeline pin to its first
cell and fails over 10 um:

.. list-table::
   :header-rows: 1

   * - database
     - longest pin wire
     - pin and first cell
   * - top-17, placed
     - 80.1 um (fails)
     - ``pipe1_req_opb[15]`` to ``wire43883``
   * - top-18, placed, rows only
     - 60.4 um (fails)
     - ``pipe2_req_opa[21]`` to ``wire43673``
   * - top-18, placed
     - 0.4 um
     - ``pipe3_rsp_tag[7]`` to ``output42507``
   * - top-18, final
     - 0.5 um
     - the same

Repair then put 475 repeaters in the strip. The cells of the top are 40,394
with 6,664 taps (top-17: 38,049 with 4,088), and the placed timing is the same
as in top-17 (setup +77.2 ps, hold +33.6 ps on placement estimates).

Route and ECO
-------------

.. list-table::
   :header-rows: 1

   * - stage (flow's extraction)
     - setup WNS
     - TNS
     - hold WNS (slow, fast)
     - slew misses
     - markers
   * - tree (placement estimates)
     - 12.7 ps
     - 0
     - 10.7 ps
     -
     -
   * - route, extracted
     - -45.6 ps
     - -810.6 ps
     - -2.6 ps (aged derates at both)
     - 99
     - 6
   * - ECO round 1
     - 1.2 ps
     - 0
     - 7.6 ps, 12.4 ps
     - 5
     - 0
   * - ECO round 2
     - 6.7 ps
     - 0
     - 10.0 ps, 12.4 ps
     - 0
     - 0
   * - slew stage
     - 6.7 ps
     - 0
     - 10.0 ps, 12.4 ps
     - 0
     - 0

From round one on, the reports give each corner's hold under its own
sign-off derates. Round two left no slew miss, so the slew stage changed
nothing.

One fault of our own: the route stage's script was edited while the stage ran.
OpenROAD reads its command file as it goes, so the stage stopped in its last
reports (``STA-0341 incomplete command at end of file``) after it had written
the database, DEF, netlist and SPEF. The ECO rounds started from that
database, with the edited files put back to their state at the start of the
stage and the stage stamps restored, so that the flow did not build the tree
again. The stage's trunk report is the one missing output. Scripts in use are
no longer edited.

Sign-off
--------

The sign-off run on the final layout (both modes, DRC included, 8 jobs, 36
minutes, most of it DRC) ended::

    SIGNOFF PASS kaolin_smu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - top-17
     - top-18
   * - sign-off
     - OPEN (2 data pins)
     - PASS
   * - setup at aged SS, hold (sign-off)
     - +7.2 ps, +11.9 ps
     - +6.7 ps, +12.4 ps
   * - data pins over 120 ps at aged SS
     - 2
     - 0
   * - clock pins over 60 ps (own check)
     - 0 (worst 54.1 ps)
     - 0 (worst 56.4 ps at SS, 51.8 at TT, 50.7 at FF)
   * - IR drop at the top, VDD and VSS
     - 1.29%, 1.17%
     - 1.29%, 1.17%
   * - both levels summed, VDD and VSS
     - 1.53%, 1.54%
     - 1.53%, 1.54%
   * - flat timing at aged SS: setup, hold, skew, insertion
     - +1.8 ps, +7.4 ps, 71.8 ps, 574.1 ps
     - 0.0 ps, +10.6 ps, 76.0 ps, 576.9 ps
   * - flat timing at FF: hold, skew, insertion
     - +11.9 ps, 35.4 ps, 322.2 ps
     - +12.4 ps, 37.4 ps, 322.9 ps
   * - hold buffers
     - 1,320
     - 1,256
   * - power at aged SS, sustained workload
     - 115.0 mW
     - 115.1 mW
   * - SLVT share
     - 0.54%
     - 0.49%
   * - trunk wires and vias off M6 and M7
     - 253 on 53 of 499 nets
     - 264 on 62 of 499 nets

The worst setup path at aged SS runs from ``u_bank0`` (``rsp3_valid``, a
clock-to-output of 508 ps in the bank's view) through five repeaters and the
collector's select of pipe 3 to ``pipe3_rsp_data[28]_reg/D`` (+6.7 ps). The
bank's output and the 1.5 bank rows of wire to the hub take 720 ps of it, so
the bank's output budget is what limits it. The worst hold path at FF is a
shift path inside the collector of pipe 0
(``gen_pipe[0].u_collector.gen_buffer[1].u_buffer.entries[74]_reg/QN`` to
``entries[66]_reg/SI``, +12.4 ps), the hold margin of repair.

Flat timing reads the same setup path at 0.0 ps, 6.7 ps less than sign-off,
which times the banks by their views. The view check of the hand-off
(``make views-checks``) finds the bank's timing views optimistic against flat
timing of the routed bank, up to 69 ps at aged SS on the input checks, because
``write_timing_model`` leaves out the derates of the long-life grade. The top's
grade derates the bank's clock-to-output arcs as cell delays, which matches
flat timing within 0.2 ps, but not its setup and hold checks. Flat timing
passes, so the layout stands, and the views are an open item of the hand-off.

The own checks ran on the final layout and the sign-off's parasitics: clock-pin
slew in both modes at every corner, the summed IR drop, flat timing at SS and
FF, scan shift through all 113 chains (37,428 flops), the SLVT share and the
floorplan targets pass. The trunk-layer check fails as before, on the three
spine row trunks above all. The picture is ``runs/top-18.png``.
