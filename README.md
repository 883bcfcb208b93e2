# Kaolin-SMU

Kaolin-SMU is the stateful memory unit of a programmable switch: four ingress
pipelines send read-modify-write requests over credit links to 8,192 entries
of 64 bits, held in eight identical bank partitions (`smu_bank`, eight
`fakeregfile_128x64` macros each) under the top level `kaolin_smu`. Sixteen
programs, loaded over APB, say what a request does to its entry. It is built
on ASAP7 for `clk_core` at 850 MHz (1.176 ns) under a long-life grade (cell
delays 1.134 times late at SS).

![routed top](runs/top-22.png)

The routed top of run top-22 (not signed off, see Status): the eight banks in
two columns, the west column mirrored so that every bank's pin edge faces the
40 um spine, which holds the top logic and the clock trunk, and the pipeline
pins on the west edge, with their buffers and repeaters in the strip's rows
beside them. The last signed-off top, top-18, is in `runs/top-18.png`. The
routed bank of run bank-12, with its eight macros as two mirrored pairs on
the east, is in `runs/bank-12.png`.

## Status

The bank is signed off; the top, rebuilt against it, is not: after a
scratch third ECO round one router marker at a bank edge and 0.3 ps of flat
setup remain. Release 1.0 is not made.

- `smu_bank`: SIGNOFF PASS in run bank-12 (the committed flow at f68714e,
  built in a scratch folder from bank-11's placement; figures recorded in
  `runs/signoff.csv` at 26474c4), 28 checks, DRC and LVS among them: setup
  +1.3 ps at aged SS, hold +7.8 ps at FF, power 12.9 mW. Its own checks
  pass (clock-pin slew 50.4 ps, SLVT share, scan shift and floorplan on the
  placed bank) except the trunk layers, now 4 wires and vias off M5 and M6 on
  one net (bank-11: 43). Its Liberty views carry the long-life grade in their
  setup and hold arcs and agree with flat timing of the routed bank within
  4.8 ps (`check-views-liberty`).
- `kaolin_smu`: run top-22, rebuilt from synthesis against bank-12 (commits
  2024c6f to the route stage, 8f4600e for the ECO stages), is not signed
  off. Its sign-off failed one slew pin (121.4 ps against 120), hold at FF on
  one endpoint (-1.6 ps) and one M2 spacing at the edge of `u_bank4`; setup
  (+4.2 ps), the slow corner's hold, DRC, LVS, IR, clocks, power and every
  function check passed. A scratch third ECO round on that layout (top-22e,
  FF hold to 3 ps, then the slew stage) passes the sign-off's timing group
  (setup +2.9 ps, hold +2.5 ps, no slew pin over), but the router kept the
  M2 spacing, and its other groups were not run. The flow now gives round
  two that margin; no run has built it yet. The hub's clock lands 6 to 8 ps
  after the banks' on the routed layout (top-20: 33 ps), so skew across the
  hierarchy (84.0 ps) and insertion (592.7 ps) are within their limits. Flat
  timing of top-22e passes at FF and fails at aged SS on one endpoint, setup
  -0.3 ps from a bank's response valid into a pipeline's response register.
  Run top-21, the same flow against bank-11, failed its sign-off on one slew
  pin and -2.2 ps of hold at aged SS. The last top that signed off is top-18
  (SIGNOFF PASS, layout from commit 193f782), against the earlier bank-9; it
  does not match the bank that the flow now builds.
- The last `make signoff` from a clean checkout is run clean-1 (bank-11 and
  top-20 rebuilt byte for byte); no clean run has been made of bank-12 and
  top-22.

The figures come from the runs in `runs/` (table `runs/runs.csv`, sign-off
figures in `runs/signoff.csv`) and the sign-off's function checks, at the
commits named. The specification is in `doc/interface.rst` (ports,
registers, outcomes) and `doc/plan.rst` (floorplan, clocks, budgets), the
review findings in `doc/design_review.rst`, and the models in
`doc/models.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| bank sign-off | SIGNOFF PASS | PASS, 28 checks, DRC and LVS included | bank-12, f68714e |
| bank setup at aged SS, hold at FF | 0 ps | +1.3 ps, +7.8 ps (extracted, 5% OCV) | bank-12, f68714e |
| bank hold buffers, cells | | 1,826 and 30,849 (bank-9: 5,141 and 34,038) | bank-12, f68714e |
| bank clock-pin slew, every corner and mode | 60 ps | 50.4 ps at aged SS, 41.5 ps at TT, 41.1 ps at FF | `check-clock-slew-bank` on bank-12 |
| bank data slew, fanout | 120 ps, 24 | met (sign-off electrical) | bank-12, f68714e |
| bank clock tree at aged SS | insertion 595 ps and skew 100 ps across the hierarchy | flops 302 ps mean (270 to 338), macros 44 ps ahead | bank-12, f68714e |
| bank IR drop | 0.5% share of 2.5% | VSS 0.37% (2.36 mV), VDD 0.25% | bank-12, f68714e |
| bank power at aged SS, sustained workload | | 12.9 mW | bank-12, f68714e |
| bank trunk on M5 and M6 | every segment | 4 wires and vias off them on 1 of 29 trunk nets (bank-11: 43) (open) | `check-trunk-bank` on bank-12 |
| top placed timing at aged SS | WNS no worse than -59 ps | WNS +95 ps, TNS 0, hold +40 ps (ideal clocks, placed bank views) | top-9, 7e818d9 |
| top sign-off | SIGNOFF PASS | top-22 against bank-12: FAIL on one slew pin, one FF hold endpoint and one M2 spacing (open); top-18 against bank-9: PASS | top-22, 8f4600e; top-18, 193f782 |
| top setup at aged SS, hold | 0 ps | top-22: +4.2 ps; hold +3.5 ps at aged SS, -1.6 ps at FF on one endpoint (open); top-22e: +2.9 ps, +2.5 ps | top-22 sign-off; top-22e timing group |
| clock tree, flat across the hierarchy at aged SS | skew 100 ps, insertion 595 ps | 84.0 ps, 592.7 ps (top-20: 121.6 ps, 629.2 ps) | `check-flat-timing` on top-22e and bank-12 |
| flat timing across the hierarchy | setup, hold at aged SS and FF | top-22e: setup -0.3 ps at aged SS on one endpoint (open), hold +2.5 ps at both corners; top-22: hold -4.2 ps at aged SS, -1.6 ps at FF | `check-flat-timing` on top-22e, top-22 and bank-12 |
| top global route | no overflow | 0 overflow | top-22 |
| top detailed route | 0 markers | top-22: 0 in the flow, one M2 spacing at a bank edge in the sign-off (open) | top-22 |
| top power at aged SS, sustained workload | | 115.1 mW, the eight banks included | top-18, 193f782 |
| top clock-pin slew, every corner and mode | 60 ps | 56.4 ps at aged SS, 51.8 ps at TT, 50.7 ps at FF | `check-clock-slew-top` on top-18 |
| top pipeline pin to its first cell | 10 um (own floorplan target) | 0.5 um (top-17: 80.1 um) | `check-top-floorplan` on top-18 |
| top IR drop, bumps on a 50 um grid | 2.0% share of 2.5% | VDD 1.29%, VSS 1.17% | top-18, 193f782 |
| IR drop of both levels summed | 2.5% per rail | VDD 1.53%, VSS 1.54% | `check-ir-sum` on top-18 and bank-9 |
| top trunk on M6 and M7 | every segment | top-21: 54 after route and ECO; top-22: 117 after route, 793 after its ECO stages (open) | `check-trunk-top` on top-21 and top-22 |
| latency without contention | 12 cycles | 8 cycles | top bench +test=latency, d5c28af |
| sustained throughput, spread banks | 3.99 requests a cycle | 4.000 | top bench +test=workload, d5c28af |
| throughput, pipe p to bank 2p | 4 requests a cycle | 4.000 | top bench +test=fixedmap, d5c28af |
| bank cells after synthesis | about 24,000 (size check 72,000) | 24,403, 3,887 flops, QUEUE_DEPTH 4 | bank-8, acef2bc |
| top cells after synthesis | about 15,000 (size check 45,000) | 18,453 (including 1,232 buffers), 6,332 flops | top-9, 7e818d9 |
| bank starting utilization | 53% | 52.6% | `bank-check-floorplan` on bank-11 and bank-12 (same placement) |
| SLVT share | at most 32% | bank 0.29%, top 0.2% (top-22 cell report), both routed | `check-slvt-bank` on bank-12, top-22 report |
| scan chains | at most 500 flops, every chain shifts | bank 12 of 323/324; top 113 chains pass (top chains 385/386, pclk 170) | `check-scan-bank` on bank-11, `check-scan-top` on top-18 |
| mutants, bank bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20; 30 and 19 at --seed 2; 29 and 20 at --seed 3 | sign-off mutants, acef2bc and ab52e15 |
| mutants, top bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20; 29 and 20 at --seed 2; 29 and 18 at --seed 3 (three of the survivors proved equivalent, `make proofs`) | sign-off mutants, 4ff07fb and later |
| coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 99.2% | sign-off coverage, d5c28af |

Figures that pass through the register file rest on its typical-only view,
derated, so they are estimates.

## RTL freeze and outlines

The RTL is frozen at commit 86a3a7f, its last change. This pass's runs called
for no change to it: the bank signs off, and the top's remaining work is in
its layout. The outlines are fixed from the runs so that they can join the
limits:

| level | width | height | area |
|---|---|---|---|
| `smu_bank` outline | 125.874 um | 84.510 um | 10,637.6 um2 |
| `kaolin_smu` die | 302.832 um | 376.110 um | 113,898.1 um2 |

The bank's outline is the sign-off's die of run bank-8, and the top's die is
the floorplan of top-13, which places the bank at that size.

## Open

- Top sign-off (top-22): one slew pin at 121.4 ps, hold -1.6 ps at FF on
  one endpoint between two collectors, and one M2 spacing between `net41670`
  and the edge of `u_bank4`. A scratch third ECO round (top-22e) mended the
  first two (FF hold to 3 ps, which round two of the flow now does) but the
  router kept the spacing through two sessions, and its flat timing reads
  -0.3 ps of setup at aged SS on one bank-to-pipeline response path. The
  hub's delay chains, set against the routed drift fitted on top-20
  (`TOP_HUB_DRIFT`), bring the hub within 6 to 8 ps of the banks (runs
  top-21, top-22). Next: the flow run through with round two's margin, and
  the spacing at the bank edge traced (a pin's access beside the bank's
  obstruction).
- Flat timing at aged SS reads the input delay of the scan-in ports from a
  clock latency 11 ps lower than the sign-off does (run top-21), so a port
  path that passes the sign-off fails there (-4.2 ps in top-22). Not traced.
- Trunk layers: the bank leaves 4 wires and vias off M5 and M6 on one net
  (bank-12, against 43 in bank-11, since the macro gates' tap buffers are now
  placed in the tree stage). At the top, top-21 left 54 off M6 and M7 and
  top-22 117 after its route stage and 793 after its ECO stages, whose first
  round stopped once on DRT-1231 and routed again. The detailed router has no
  layer bound for one net, and limiting its layers to the trunk's cannot
  reach the M1 pins (DRT-0255, run trunk-1).
- Hand-off timing views: the bank's views now take their setup and hold arcs
  from flat timing of the routed bank at the grade (within 4.8 ps of flat
  timing, `make check-views-liberty`). The top's views are written as before,
  without the grade in their setup and hold arcs: a first port-timing run of
  the flat top took over 30 minutes a corner on one thread and was stopped.
- Mutant survivors of other draws: three of the top's (a bank response slot
  and a stage-E valid held through reset, a pipeline's bank counter
  incremented during reset) are proved equivalent to the design under the
  specification's reset lengths (`make proofs`). The config's `return_valid`
  at the top and two bank mutants (`config_op` compare, a `merge_opb` reset
  value) stay listed with their reasons in the design review.
- Release 1.0 is not made, because the top is not signed off, and no clean
  `make signoff` has been run since clean-1.

## Build and test

Required tools, as installed on the build machine: `signoff` (the project's
sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Python 3,
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also
needs Debian's `rumur`, which it installs when missing.

The test command, which CI runs from a clean checkout (`.ci/run`):

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks at both levels,
checks that the committed cases are what the model generates, takes the bank
through placement with the flow's own checks (unconstrained endpoints,
unmatched constraints, illegal macros, unconnected supplies) and the
floorplan check, and runs `signoff --early` on the placed bank and the
synthesized top. It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the sign-off's bench check at both levels |
| `make mutants` | the sign-off's mutant check at both levels |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make cases` | regenerates `tests/cases/*.mem` from the reference model |
| `make bank-place`, `make top-place` | each level through placement |
| `make bank-eco`, `make bank-views` | the bank through routing, the ECO stages and GDS, and its views for the top |
| `make top-gds TOP_BANK_VIEWS=routed` | the top through routing, its two ECO rounds and the slew stage to GDS, against the routed bank's views |
| `make top-bump-sources` | regenerates `signoff/kaolin_smu.sources.toml`, the bump source points of the top's IR check |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off at each, then the project's own checks (hours) |
| `make views` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty by corner, netlist, SPEF and the SDC of each mode at aged SS |
| `make own-checks`, `make own-checks-bad` | trunk layers, clock-pin slew, summed IR drop and the top floorplan, and each on a bad input, where it must fail |
| `make check-flat-timing`, `check-scan-top` | flat timing across the hierarchy, and the top's scan shift (each with a `-bad` twin) |
| `make views-checks`, `make views-checks-bad` | the hand-off views read back as integration reads them: abstracts and netlist linked, pin sides and order from the LEF, the bank's Liberty against flat timing, GDS top cell and instances |
| `make proofs`, `make proofs-bad` | equivalence proofs on z3 of the mutant survivors that no port shows, and the short-reset control that must fail (outside CI, about 40 minutes) |

`build/` is where every result goes; make it a link to a folder outside the
checkout if you like. Each stage reruns only when the content of its inputs
changes.
