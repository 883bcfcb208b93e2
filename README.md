# Kaolin-SMU

Kaolin-SMU is the stateful memory unit of a programmable switch: four ingress
pipelines send read-modify-write requests over credit links to 8,192 entries
of 64 bits, held in eight identical bank partitions (`smu_bank`, eight
`fakeregfile_128x64` macros each) under the top level `kaolin_smu`. Sixteen
programs, loaded over APB, say what a request does to its entry. It is built
on ASAP7 for `clk_core` at 850 MHz (1.176 ns) under a long-life grade (cell
delays 1.134 times late at SS).

![routed top](runs/top-15.png)

The routed top (run top-15): the eight banks in two columns, the west column
mirrored so that every bank's pin edge faces the 40 um spine, which holds the
top logic, and the pipeline pins on the west edge. The routed bank, with its
eight macros as two mirrored pairs on the east, is in `runs/bank-8.png`.

## Status

The bank, `smu_bank`, is signed off: its routed layout gives SIGNOFF PASS
(run bank-8, commit acef2bc). The top, `kaolin_smu`, is not signed off. It
is routed against the signed-off bank, with two ECO rounds, and streamed to
GDS (run top-15, layout from commit 912af59). Its recorded sign-off run in
both modes, at commit ef95889, passes 25 checks, DRC, LVS and timing at every corner among them (setup
+6.0 ps at aged SS, hold +5.3 ps), and fails on clock and data slew, the IR
drop and one routing marker, each listed under Open and in `signoff/pending`.
Flat timing across the hierarchy passes on the final layouts of both levels.
RTL freeze is declared below. The figures come from the runs in `runs/` (table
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
| clock tree, flat across the hierarchy at aged SS | skew 100 ps, insertion 595 ps | 66.1 ps, 543.5 ps (FF: 47.1 ps, 318.8 ps) | `check-flat-timing` on top-15 and bank-8 |
| flat timing across the hierarchy | setup at aged SS, hold at FF | +0.5 ps, +12.5 ps (hold at aged SS +2.6 ps) | `check-flat-timing` on top-15 and bank-8 |
| top global route | no overflow | 0 overflow, 26% of M2 to M7 used | top-9, 7e818d9 |
| top sign-off | SIGNOFF PASS | FAIL: 25 checks pass (DRC, LVS, slack, corners, crossings, gatesim, equiv, power, levels); slew, IR, 1 routing marker open | top-15, 912af59 |
| top detailed route | 0 markers | 1 M2 spacing marker at u_bank2's pin edge (open) | top-15, 912af59 |
| top setup at aged SS, hold at FF | 0 ps | +6.0 ps, +5.3 ps (extracted, 5% OCV) | top-15, 912af59 |
| top power at aged SS, sustained workload | | 114.1 mW, the eight banks included | top-15, 912af59 |
| top clock-pin slew | 60 ps | 126.9 ps at aged SS, 145 pins over (open) | `check-clock-slew-top` on top-15 |
| top data slew | 120 ps | 152.9 ps at aged SS, 21 pins over (open) | top-15, 912af59 |
| top IR drop, bumps on a 50 um grid | 2.0% share of 2.5% | VDD 2.93%, VSS 2.69% (open) | top-15, 912af59 |
| IR drop of both levels summed | 2.5% per rail | VDD 3.18%, VSS 3.05% (open) | `check-ir-sum` on top-15 and bank-8 |
| top trunk on M6 and M7 | every segment | 74 wires and vias off them on 10 of 327 trunk nets (open) | `check-trunk-top` on top-15 |
| latency without contention | 12 cycles | 8 cycles | top bench +test=latency, d5c28af |
| sustained throughput, spread banks | 3.99 requests a cycle | 4.000 | top bench +test=workload, d5c28af |
| throughput, pipe p to bank 2p | 4 requests a cycle | 4.000 | top bench +test=fixedmap, d5c28af |
| bank cells after synthesis | about 24,000 (size check 72,000) | 24,403, 3,887 flops, QUEUE_DEPTH 4 | bank-8, acef2bc |
| top cells after synthesis | about 15,000 (size check 45,000) | 18,453 (including 1,232 buffers), 6,332 flops | top-9, 7e818d9 |
| bank starting utilization | 53% | 53.1% | bank-3, 1bd45c8 |
| SLVT share | at most 32% | bank 0.26%, top 0.74%, both routed | `check-slvt-bank` on bank-8, `check-slvt-top` on top-15 |
| scan chains | at most 500 flops, every chain shifts | bank 12 of 323/324; top 113 pairs pass (top chains 385/386, pclk 170) | `check-scan-bank`, `check-scan-top` on the routed top of top-15 |
| mutants, bank bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | sign-off mutants, acef2bc |
| mutants, top bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20; 29 and 20 at --seed 2; 29 and 18 at --seed 3 | sign-off mutants, 4ff07fb and later |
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

- Top clock slew: 145 clock pins over 60 ps at aged SS (worst 126.9 ps).
  The root trunk buffer drives the spine alone down to the centre buffer, and
  the builder's upper levels of the hub's register tree and one leaf drive
  too wide a spread (sign-off clocks, own clock-slew check; `signoff/pending`).
- Top data slew: 21 pins over 120 ps at aged SS after two ECO rounds; the top
  has no driver-upsizing stage like the bank's yet.
- Top IR drop: VDD 2.93% and VSS 2.69% against 2.5% with the bumps as
  source points, so the summed drop of both levels (3.18% and 3.05%) is over
  as well. The worst top cells lie in the north margin, outside the bump
  grid, and each pad covers only one M9 strap of its rail.
- One M2 spacing marker at `u_bank2`'s pin edge, which the ECO router leaves.
- Trunk layers: the top's trunk leaves M6 and M7 on 10 nets (74 wires and
  vias), and the bank's in 16 short steps on M4 (run bank-8). The detailed
  router has no layer bound for one net.
- The top's first full sign-off run also failed on three configuration
  faults, mended before the recorded run: no crossing entries, two flow-only
  scan_en exceptions (left out of sign-off since commit ef95889), and no
  recorded figures. The layout of top-15 was built before that SDC change,
  which leaves the constraints that the flow reads as they were, but its
  stamps make `make` rebuild the top's stages.
- Survivors of other mutant draws at the top: config `return_valid` at
  --seed 2, and at --seed 3 a bank response slot and a bank stage-E valid
  held through reset and a pipeline's bank counter incremented during reset.
  Each changes the ports only with a reset shorter than the specification's
  minimum, or not at all, as argued in the commit messages; they stay listed.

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
| `make top-gds TOP_BANK_VIEWS=routed` | the top through routing and its two ECO rounds to GDS, against the routed bank's views |
| `make top-bump-sources` | regenerates `signoff/kaolin_smu.sources.toml`, the bump source points of the top's IR check |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off at each, then the project's own checks (hours) |
| `make views` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, Liberty by corner, netlist, SPEF and the SDC of each mode at aged SS |
| `make own-checks`, `make own-checks-bad` | trunk layers, clock-pin slew, summed IR drop and the top floorplan, and each on a bad input, where it must fail |
| `make check-flat-timing`, `check-scan-top` | flat timing across the hierarchy, and the top's scan shift (each with a `-bad` twin) |

`build/` is where every result goes; make it a link to a folder outside the
checkout if you like. Each stage reruns only when the content of its inputs
changes.
