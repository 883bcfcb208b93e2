clean-1: make signoff from a clean checkout and an empty build folder
=====================================================================

This is the closing run of the flow as it stands: ``make signoff`` (both
levels to GDS, the sign-off of each, then the project's own checks), then
``make views``, in a fresh clone of the repository with ``build/`` linked to
an empty folder outside it, on cores 8 to 14 with the thread counts pinned
(six for the flow, eight for routing and for the top, six for the sign-off).
It shared the machine with the runs of bank-11 and top-20 on cores 0 to 7.

The checkout did not stay at one commit. The run started at aa8ad12. It was
moved forward three times, each time before the stage whose inputs the move
changed had begun:

- to ff78e9e while the bank's route stage ran (the ECO route's trunk-first
  step, read by the ECO rounds that followed);
- to 5989900 and ceefa5f before the bank's sign-off (bank-11's recorded
  sign-off figures and the pending list);
- to a42366e, after which the run was stopped in the top's route stage and
  started again (its tree stage had used the trunk rule that stopped the
  global router, run top-20). The second start found every bank stage and the
  top's stages up to placement done, and went on from the top's tree stage.

Every stage that made the layouts therefore ran once, at the commit named
above for it, and the results equal those of bank-11 and top-20 byte for byte
(the final DEF and netlist of each level, and the bank's SS view, compared by
checksum).

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - bank layout (synthesis to GDS and views)
     - pass
   * - bank sign-off
     - SIGNOFF PASS, 28 checks, figures equal to those recorded for bank-11
   * - top layout (to GDS against the bank's views)
     - pass
   * - top sign-off
     - SIGNOFF FAIL, 24 checks passed; failed: slack (hold at aged SS
       -17.5 ps, 21 endpoints), electrical (6 data pins up to 129.1 ps),
       routing and LVS (one short at ``u_bank4``'s edge), record (the hold
       figure against top-18's)
   * - four-state reset (``check-xprop``)
     - pass at both levels
   * - scan shift
     - bank 12 chains, 3,887 flops; top 113 chains, 37,428 flops: pass
   * - SLVT share
     - bank 0.26%, top 0.34%: pass
   * - floorplan targets
     - bank 52.6% at the start; top channels, strip, spine, pins, longest
       pin wire 0.4 um: pass
   * - trunk layers
     - bank 43 wires and vias off M5 and M6; top 170 off M6 and M7: fail
   * - clock-pin slew
     - bank pass (50.2 ps at aged SS); top fails at aged SS, 4 split buffers'
       inputs at 60.4 to 67.0 ps, passes at TT and FF
   * - summed IR drop
     - VDD 1.51%, VSS 1.48% against 2.5%: pass
   * - flat timing at aged SS
     - fail: skew 126.8 ps, insertion 629.2 ps, setup -6.7 ps (a bank output
       to ``scan_out[8]``), hold -29.9 ps (``u_bank3`` response data into a
       collector); the bank's own paths pass (setup +5.9 ps, hold +13.7 ps)
   * - flat timing at FF
     - pass: hold +0.3 ps (inside an ingress queue), skew 63.1 ps,
       insertion 350.9 ps
   * - ``make signoff`` as a whole
     - 12 steps passed, 5 failed (top sign-off, trunk layers of both levels,
       the top's clock-pin slew, flat timing)
   * - ``make views``
     - done: both hand-off folders (GDS, LEF, Liberty at SS, TT and FF,
       netlist, SPEF, the SDC of each mode at aged SS), 15:14 UTC
   * - ``make views-checks`` (run after, on core 3)
     - read-back of abstracts and netlist, and pin sides and order, pass;
       the bank's Liberty against flat timing fails (up to 66.8 ps at SS and
       19.1 ps at FF, the derates left out); ``check-views-gds`` (run on its
       own after that stop) passes at both levels

Flat timing reads the hold miss from the banks into the collectors 12 ps worse
than sign-off, which times the banks by their views: that is the views'
optimism on their input checks (``make check-views-liberty``).

Wall-clock time of each stage, from the logs' times: bank synthesis to the
tree stage 6 minutes, bank route 41, bank ECO rounds 43, bank views 2, bank
sign-off about 8; top synthesis to placement 6, top tree stage 11, top route
69, top ECO rounds 66, top sign-off 42 (of which the DRC deck 41); the own
checks about 25, flat timing about 9 at each corner, ``make views`` about 5
(it ended at 15:14 UTC, the run having started at 09:31).

So the flow rebuilds a signed-off bank from committed files, and the top it
builds against that bank is not signed off, for the causes given in run
top-20.
