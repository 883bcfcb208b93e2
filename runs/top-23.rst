top-23: the top against bank-12, with keep-outs along the banks' edges
=====================================================================

Top-23 is the top rebuilt against bank-12 in the build folder (``build/bank``
= bank-12, ``build/top`` started from a copy of top-22, whose stamps matched
the committed files up to the tree stage), eight pinned threads on cores 0
to 7. Its route stage ran at commit 0e09cfa, which blocks the M2 to M6
tracks within 60 nm outside each bank's edge (84 keep-outs), and its ECO
stages at c6a0a0b (round two repairs FF hold to 3 ps). Its slew stage ran
twice:

- top-23a (c6a0a0b): the slew stage blocked the layer of the one router
  marker at a bank's edge for its route, then removed the blockage and wrote
  the database and DEF again after the extraction. The extraction drops the
  wires' patches, so that layout lost 18,625 minimum-area patches on M2 and
  more on M3 to M6. Its sign-off failed routing (minimum area and corner
  spacing on M2 to M7) and LVS (7 wires missing from the GDS); the other
  checks that ended passed, and its DRC and mutant checks stopped unfinished
  when its output folder was moved away while they ran.
- top-23b (3abe541): the blockage stays in the database and nothing is
  written after the extraction. This is the layout recorded here.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (aged SS)
     - hold slow, fast
     - router markers
   * - route (extracted)
     - -34.6 ps, TNS -178.9 ps
     - +2.4 ps, +3.3 ps
     - 1: M6 spacing, a via pad of ``net41670`` 71 nm from ``u_bank4``'s
       obstruction (72 nm needed at that width)
   * - ECO round one (slow hold to 14 ps)
     - +7.8 ps
     - +7.9 ps, +23.8 ps
     - 1 (the same, moved 0.2 um)
   * - ECO round two (FF hold to 3 ps)
     - +8.7 ps
     - +13.0 ps, +5.5 ps
     - 1 (M6 at ``u_bank4``, ``net43399``)
   * - slew stage (final)
     - +8.7 ps
     - +13.0 ps, +5.5 ps
     - 0

The route stage's global route ended without overflow (823,323 um, against
817,467 um in top-22 without the keep-outs). The slew stage sized three
drivers (``wire45866`` from 169.0 to 129.5 ps, then an L-corner repeater on
its net), gave one bank output (``u_bank1/cfg_rdata[8]``) a buffer, and
routed the 56 nets near the marker again with M6 blocked 0.2 um around it.
Cells at the end: 39,365 (539 hold buffers, 1,359 clock buffers, 6,664
taps). On the final layout the hub's flops come 11.6 ps after the banks'
at aged SS (skew 72.5 ps, insertion 584.4 ps on the stage's own estimate).

Sign-off
--------

``signoff run signoff/kaolin_smu.toml`` on top-23b (cores 0 to 6, six jobs,
folder ``build/signoff/kaolin_smu``): SIGNOFF FAIL on the record alone
(cell area 5,115.9 um2 against the 5,222.7 um2 recorded from top-18); every
other check passed, 29 in all, DRC, LVS and routing among them. Its figures
are now the recorded ones (``runs/signoff.csv``, commit ce7bfc6).

- setup at aged SS +0.7 ps, on the output path from ``u_bank1/scan_out[1]``
  to the port ``scan_out[13]`` in function mode (470 ps output budget): the
  bank's clock-to-output arc gives 555 ps and ten repeaters along the spine
  to the port 430 ps; the worst register-to-register path is +8.9 ps, from
  ``u_bank0/rsp3_valid`` into ``pipe3_rsp_data[28]_reg`` (not read further);
- hold at FF +5.5 ps, from ``gen_pipe[1].u_ingress.entries[363]_reg`` into
  the scan input of ``entries[457]_reg`` (a shift path, the repair's 3 ps
  margin plus the route after it); at aged SS +13.0 ps;
- data slew 119.9 ps at most (limit 120), clock slew 41.7 ps at TT, port
  skew 25.2 ps at aged SS (limit 58.8);
- IR drop VDD 1.29%, VSS 1.17%; power 114.9 mW at aged SS on the sustained
  workload, the banks included; 32,693 placed cells, utilization 79.6%.

Own checks on top-23b
---------------------

- Trunk layers (``make check-trunk-top``): 172 wires and vias off M6 and
  M7 after the route stage, 172 after each ECO round and the slew stage
  (top-21: 54; top-22: 117 and 793). Fails, as before.
- Flat timing (``make check-flat-timing``, the sign-off's netlist and
  extraction of top-23b and bank-12, the port reference now the
  sign-off's): see the release record, where the same layout was timed.
- Hand-off views (``make views`` and ``make views-checks`` in the build
  folder, and ``make views-checks-bad``): every check passed, and each bad
  input failed as it must, the graded top views' two new ones included. The
  grade adds 16.9 to 55.7 ps to the top's ``clk_core`` setup arcs and 25.9 to
  73.5 ps to its hold arcs at aged SS.

The release run release-1.0 rebuilt this layout from an empty build folder
byte for byte (final DEF and netlist, and the extraction but for its date).
