bank-10: chains by clock gate and hold repaired as sign-off judges it
=====================================================================

Bank-4 inserted about 5,000 hold buffers, about 15% of the bank's placed
cells (5,141 of 34,038 in the final database of bank-9). Two things made most
of them. The chains were stitched by location, so neighbours in a chain hung
on different clock gates, and a shift path's two clock paths parted near the
root. And the repair session carries one set of derates, the aged one of SS,
at both corners, so the fast corner's capture clocks were 8% late there,
while sign-off judges hold at FF on fresh cells.

This run rebuilt the bank from the stitch stage in a folder of its own
(``build/bank10``), on six pinned threads, with commit 6856dbd:

- Along each chain's band the flops go by clock gate, the gates in order of
  their flops' mean x, as the top's chains already did.
- Hold repair sets the clock cells' late derate to the fresh 1.05. On the
  tree stage's database of bank-9 this gave the fast corner exactly the
  figure of a session with FF alone (+8.1 ps against 0.9 ps with the aged
  derates), and the slow corner 19 ps optimistic (+35.2 against +16.1 ps). So
  the tree stage ends with a session of the slow corner alone, which repairs
  its hold with the aged derates.

A first try put the two corners in two modes of one session (OpenSTA's
scenes, each mode with its own SDC). Register paths then timed as in the
one-corner sessions, but the port delays, which the SDC sets from the
registers' mean clock arrival, came out without the clock's latency (hold
-241.7 ps at SS on a scan input), so that approach was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - bank-9
     - bank-10
   * - chain length, wire between flops (12 chains)
     - 414 to 737 um
     - 795 to 1,595 um
   * - hold buffers, tree stage (fast corner, then slow corner)
     - 5,012
     - 1,276 + 560
   * - hold buffers, route stage
     - 129
     - 48
   * - hold at the tree stage, slow and fast
     - +10.1 ps (aged derates at both)
     - +12.1 ps (slow session), +10.0 ps
   * - cells after routing, buffers among them
     - 33,995, 9,025
     - 30,832, 5,859
   * - design area and utilization after routing
     - 6,440 um2, 63%
     - 6,215 um2, 61%
   * - wire length after routing
     - 204,213 um
     - 209,858 um
   * - setup, hold (slow, fast) after routing, extracted
     - +0.4 ps, +10.2 ps
     - -4.9 ps, +14.8 ps and +7.5 ps
   * - leakage at SS after routing
     - 1.39 mW
     - 1.37 mW
   * - ECO rounds
     - 0 markers
     - stopped, 514 markers after round 2

So the two changes take out 3,200 cells (9%) and 225 um2 of the bank's cell
area. The longer chains add 5,600 um of wire. The leakage figure is
OpenROAD's report of the routed database; the sign-off's power, which uses the
workload's activity, was not run, because the bank did not reach a clean
layout.

The ECO rounds failed
---------------------

Both ECO rounds stopped twice in the detailed route on a scan input without
an access point::

    [ERROR DRT-1231] Pin g_response\[1\].u_response.g_entry\[1\].stored\[16\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin g_port\[1\].u_queue.g_slot\[2\].stored\[9\]_reg/SI does not have access point

Each time the stage took up the wires of every net within 2 um of the cell
(186 and 221 nets) and routed again. Round one ended with 898 markers and
round two with 514, which did not fall over its last 17 passes. Nearly all are
M1 and M2 spacing between the gated clock nets of the queues and responses and
the rails. The route stage itself ended clean, and bank-9, with the same ECO
scripts, never met the error. The slew stage was stopped.

Round one was then run again with a fallback that takes up every signal wire
on the second stop and routes the whole bank along its guides. The route ran
its 20 passes from 13,649 markers and ended with 898 again, the same count as
before, so the markers do not come from the order of routing. Of the 898, 795
are M1 and M2 spacing, 664 of them between the gated clock nets below the
clock gates and the rails, 53 are shorts, and the rest end-of-line and cut
spacing. Something that the ECO session places or sizes on the clock nets
below the gates is the likely cause, and it was not found in this stop. The
fallback gained nothing and was taken out again.

The bank that the top reads and that signs off stays bank-9. The next steps are
to find why the scan inputs lose their access point after the ECO's
legalization, and to take up every wire and keep the guides when it happens,
as the sign-off tool's notes on closing suggest, before the top is rebuilt against a
new bank.
