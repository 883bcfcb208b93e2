# Kaolin-SMU

Kaolin-SMU is the stateful memory unit of a programmable switch: four ingress
pipelines send read-modify-write requests over credit links to 8,192 entries
of 64 bits, held in eight identical bank partitions (`smu_bank`, eight
`fakeregfile_128x64` macros each) under the top level `kaolin_smu`. Sixteen
programs, loaded over APB, say what a request does to its entry. It is built
on ASAP7 for `clk_core` at 850 MHz (1.176 ns) under a long-life grade (cell
delays 1.134 times late at SS).

![routed top](runs/top-18.png)

The routed top (run top-18): the eight banks in two columns, the west column
mirrored so that every bank's pin edge faces the 40 um spine, which holds the
top logic, and the pipeline pins on the west edge, with their buffers and
repeaters in the strip's rows beside them. The routed bank, with its
eight macros as two mirrored pairs on the east, is in `runs/bank-8.png`.

## Status

Both levels give SIGNOFF PASS on their routed layouts, each in its own run
of the separate stages. The bank, `smu_bank`, passed in run bank-8 (commit
acef2bc) and again from a clean build folder in run bank-9 (commit 43c32c6),
with the same figures. The top, `kaolin_smu`, passed in run top-18 (layout
from commit 193f782, against bank-9's views): 30 checks, DRC, LVS, routing,
clocks, IR and timing at every corner among them (setup +6.7 ps at aged SS,
hold +12.4 ps). Flat timing across the hierarchy, the clock-pin slew at every
corner and mode, the summed IR drop, scan shift and the floorplan targets pass
on the final layouts of both levels. The trunk-layer check fails at both
levels, and one clean `make signoff` of both levels from an empty build
folder has not been run yet. RTL
freeze is declared below. The figures come from the runs in `runs/` (table
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`) and the sign-off's
function checks, at the commits named. The specification is in
`doc/interface.rst` (ports, registers, outcomes) and `doc/plan.rst`
(floorplan, clocks, budgets), the review findings in
`doc/design_review.rst`, and the models in `doc/models.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| bank sign-off | SIGNOFF PASS | PASS, 27 checks, DRC and LVS included | bank-8, acef2bc |
| bank setup at aged SS, hold at FF | 0 ps | +5.4 ps, +12.7 ps (extracted, 5% OCV) | bank-8, acef2bc |
| bank clock-pin slew, every corner and mode | 60 ps | 49.8 ps at aged SS, 36.5 ps at TT | `check-clock-slew-bank` on bank-8 |
| bank data slew, fanout | 120 ps, 24 | met (sign-off electrical) | bank-8, acef2bc |
| bank clock tree at aged SS | insertion 595 ps and skew 100 ps across the hierarchy | flops 299 ps mean (269 to 326), macros 52 ps ahead; sign-off skew 51 ps | bank-8, acef2bc |
| bank IR drop | 0.5% share of 2.5% | 0.36% (2.28 mV) | bank-8, acef2bc |
| bank power at aged SS, sustained workload | | 12.9 mW (10.3 mW in the macros) | bank-8, acef2bc |
| bank trunk on M5 and M6 | every segment | 16 steps of 0.12 to 0.22 um on M4 (open) | `check-trunk-bank` on bank-8 |
| top placed timing at aged SS | WNS no worse than -59 ps | WNS +95 ps, TNS 0, hold +40 ps (ideal clocks, placed bank views) | top-9, 7e818d9 |
| clock tree, flat across the hierarchy at aged SS | skew 100 ps, insertion 595 ps | 76.0 ps, 576.9 ps (FF: 37.4 ps, 322.9 ps) | `check-flat-timing` on top-18 and bank-9 |
| flat timing across the hierarchy | setup at aged SS, hold at FF | 0.0 ps, +12.4 ps (hold at aged SS +10.6 ps) | `check-flat-timing` on top-18 and bank-9 |
| top global route | no overflow | 0 overflow, 26% of M2 to M7 used | top-9, 7e818d9 |
| top sign-off | SIGNOFF PASS | PASS, 30 checks, DRC and LVS included | top-18, 193f782 |
| top detailed route | 0 markers | 0 | top-18, 193f782 |
| top setup at aged SS, hold | 0 ps | +6.7 ps, +12.4 ps (extracted, 5% OCV) | top-18, 193f782 |
| top power at aged SS, sustained workload | | 115.1 mW, the eight banks included | top-18, 193f782 |
| top clock-pin slew, every corner and mode | 60 ps | 56.4 ps at aged SS, 51.8 ps at TT, 50.7 ps at FF | `check-clock-slew-top` on top-18 |
| top data slew | 120 ps | met (sign-off electrical) | top-18, 193f782 |
| top pipeline pin to its first cell | 10 um (own floorplan target) | 0.5 um (top-17: 80.1 um) | `check-top-floorplan` on top-18 |
| top IR drop, bumps on a 50 um grid | 2.0% share of 2.5% | VDD 1.29%, VSS 1.17% | top-18, 193f782 |
| IR drop of both levels summed | 2.5% per rail | VDD 1.53%, VSS 1.54% | `check-ir-sum` on top-18 and bank-9 |
| top trunk on M6 and M7 | every segment | 264 wires and vias off them on 62 of 499 trunk nets (open) | `check-trunk-top` on top-18 |
| latency without contention | 12 cycles | 8 cycles | top bench +test=latency, d5c28af |
| sustained throughput, spread banks | 3.99 requests a cycle | 4.000 | top bench +test=workload, d5c28af |
| throughput, pipe p to bank 2p | 4 requests a cycle | 4.000 | top bench +test=fixedmap, d5c28af |
| bank cells after synthesis | about 24,000 (size check 72,000) | 24,403, 3,887 flops, QUEUE_DEPTH 4 | bank-8, acef2bc |
| top cells after synthesis | about 15,000 (size check 45,000) | 18,453 (including 1,232 buffers), 6,332 flops | top-9, 7e818d9 |
| bank starting utilization | 53% | 53.1% | bank-3, 1bd45c8 |
| SLVT share | at most 32% | bank 0.26%, top 0.49%, both routed | `check-slvt-bank` on bank-8, `check-slvt-top` on top-18 |
| scan chains | at most 500 flops, every chain shifts | bank 12 of 323/324; top 113 chains pass (top chains 385/386, pclk 170) | `check-scan-bank`, `check-scan-top` on the routed top of top-18 |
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

- Trunk layers: the top's trunk leaves M6 and M7 in 264 wires and vias on 62
  of its 499 trunk nets, mostly short steps of the spine row trunks between
  group buffers a few um apart (run top-18), and the bank's in 16 short steps
  on M4 (run bank-8). The detailed router has no layer bound for one net.
  Limiting the router's layers to M5 and M6 for a second pass over the bank's
  trunk nets left their M1 pins unreachable (DRT-0255). Routing the trunk
  nets alone before the other nets left 9 wires and vias off M5 and M6 on the
  bank's 26 trunk nets and no marker (run trunk-1). The bank's route stage now
  does that, which has not run in a full build yet.
- Hand-off timing views: `write_timing_model` leaves out the long-life
  grade's derates, so the bank's views are optimistic against flat timing of
  the routed bank on their setup and hold checks, by up to 69 ps at aged SS
  and 20 ps at FF (`make views-checks`, which fails on it). The top's grade
  derates the bank's clock-to-output arcs, which then match within 0.2 ps.
  Flat timing of the whole design passes, so the layouts stand. The top's
  worst setup path, from `u_bank0`, reads +6.7 ps at sign-off and 0.0 ps flat.
- Mutant survivors of other draws: three of the top's (a bank response slot
  and a stage-E valid held through reset, a pipeline's bank counter
  incremented during reset) are proved equivalent to the design under the
  specification's reset lengths (`make proofs`). The config's `return_valid`
  at the top and two bank mutants (`config_op` compare, a `merge_opb` reset
  value) stay listed with their reasons in the design review.
- Hold repair: the flow now repairs hold on the fast corner's sign-off view
  (fresh clock derates) and the slow corner's in a session of its own, and
  orders the bank's chains by clock gate. On the bank this took the hold
  buffers from 5,141 to about 1,900 and the cells after routing from 33,995 to
  30,832 (run bank-10), but its ECO rounds stopped on scan inputs without an
  access point (DRT-1231) and left 514 markers. So the committed bank flow
  does not reach a clean layout yet, and the signed-off bank is bank-9, built
  with the earlier repair (commit 43c32c6). The top's flow has the same hold
  change and has not run with it.
- No clean `make signoff` from an empty build folder has been run since these
  changes, and the top has not been rebuilt against a new bank.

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
