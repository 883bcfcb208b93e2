hub-1: the hub's delay chains shortened by their routed lateness
================================================================

Top-20's hub is clocked 33 ps after the banks' flops on its routed layout
(run top-20). This scratch session (``build/exp-hub``, eight threads on cores
0 to 7, not part of the flow) read top-20's final database and the
extracted parasitics of its slow and fast corners, took the target of the
tree stage (the bank pins' late arrival, 242.6 ps, plus bank-11's mean of
300.1 ps: 542.7 ps), and for each of the hub's 177 groups removed
round((group mean - target) / 27 ps) buffers of its delay chain, nearest the
group first. That removed 207 buffers on 170 groups. It then ran the ECO
round's repair (slew, setup, hold on the fast corner's view, and hold once
more on the aged derates of both corners) and the ECO route of
``flow/bank/eco_route.tcl``.

.. list-table::
   :header-rows: 1

   * - late at aged SS
     - top-20 final
     - after the chains were shortened
   * - hub flops: mean, min, max
     - 575.8, 549.9, 629.2 ps
     - 539.4, 487.1, 587.2 ps
   * - bank flops: mean
     - 542.7 ps
     - 542.8 ps
   * - skew, insertion across the hierarchy
     - 121.6 ps, 629.2 ps
     - 100.2 ps, 587.2 ps
   * - setup at aged SS
     - +9.0 ps
     - -25.3 ps
   * - hold slow, fast
     - -17.5 ps, +0.3 ps
     - -14.5 ps, -3.2 ps
   * - markers after the route
     - 2
     - 91 (one stop on DRT-1231 at ``dispatch_opb[116]_reg/D``)
   * - hold buffers
     - 756
     - 933

Shortening the chains by the routed lateness brings the insertion within the
limit of 595 ps and the hub's mean onto the banks'. The hub's own spread grew
from 79 to 100 ps, because a group that was late by more than half a buffer
lost a whole one, so the skew stays at the limit. The hold misses that are
left lie inside the ingress queues (``input_request`` to ``entries``), between
groups of the hub, and the layout is not clean. So this is a measure of the
cause, not a fix: the hub's delay chains should be set in the tree stage
against the arrival that the routed layout gives, which this run puts about
30 ps under the placement estimate, and with a finer step than one BUFx4.
