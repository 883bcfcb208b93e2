# Kaolin-SMU

Kaolin-SMU is the stateful memory unit of a programmable switch: four ingress
pipelines send read-modify-write requests over credit links to 8,192 entries
of 64 bits, held in eight identical bank partitions (`smu_bank`, eight
`fakeregfile_128x64` macros each) under the top level `kaolin_smu`. Sixteen
programs, loaded over APB, say what a request does to its entry. It is built
on ASAP7 for `clk_core` at 850 MHz (1.176 ns) under a long-life grade (cell
delays 1.134 times late at SS).

![routed top](runs/top-20.png)

The routed top of run top-20 (not signed off, see Status): the eight banks in
two columns, the west column mirrored so that every bank's pin edge faces the
40 um spine, which holds the top logic and the clock trunk, and the pipeline
pins on the west edge, with their buffers and repeaters in the strip's rows
beside them. The last signed-off top, top-18, is in `runs/top-18.png`. The
routed bank of run bank-11, with its eight macros as two mirrored pairs on
the east, is in `runs/bank-11.png`.

## Status

The bank is signed off; the top, rebuilt against it, is not.

- `smu_bank`: SIGNOFF PASS in run bank-11 (route stage at commit 7798ced,
  ECO rounds at ff78e9e, figures recorded in `runs/signoff.csv` at 5989900),
  28 checks, DRC and LVS among them: setup +5.9 ps at aged SS, hold +8.4 ps
  at FF, power 12.9 mW. Its own checks pass (clock-pin slew, scan shift,
  SLVT share, floorplan) except the trunk layers (43 wires and vias off M5
  and M6). The same flow, run again from an empty build folder in a clean
  checkout (the release run, see below), gave the same bank and SIGNOFF PASS
  against these recorded figures.
- `kaolin_smu`: run top-20, rebuilt from synthesis against bank-11 (commit
  a42366e from the tree stage), is not signed off. After its ECO rounds it
  reads setup +9.0 ps at aged SS, but hold -17.5 ps at aged SS, skew across
  the hierarchy 121.6 ps (limit 100) and insertion 629.2 ps (limit 595),
  because the hub's flops are clocked 33 ps after the banks' on the routed
  layout (run top-20). The last top that signed off is top-18 (SIGNOFF PASS,
  30 checks, layout from commit 193f782), built against the earlier bank-9
  and its views, with every own check passing except the trunk layers; it
  does not match the bank that the flow now builds.
- One `make signoff` from a clean checkout and an empty build folder (run
  clean-1, cores 8 to 14, checkout moved forward before each stage that the
  move changed) rebuilt bank-11 and top-20 byte for byte: bank SIGNOFF PASS,
  top SIGNOFF FAIL (hold at aged SS, 6 slew pins, one short). Its own checks
  pass for scan shift, four-state reset, SLVT share, floorplan targets and
  summed IR drop at both levels and the bank's clock-pin slew, and fail for
  the trunk layers at both levels, the top's clock-pin slew at aged SS (split
  buffers, up to 67.0 ps) and flat timing at aged SS (skew 126.8 ps, insertion
  629.2 ps, setup -6.7 ps, hold -29.9 ps).

The figures come from the runs in `runs/` (table `runs/runs.csv`, sign-off
figures in `runs/signoff.csv`) and the sign-off's function checks, at the
commits named. The specification is in `doc/interface.rst` (ports,
registers, outcomes) and `doc/plan.rst` (floorplan, clocks, budgets), the
review findings in `doc/design_review.rst`, and the models in
`doc/models.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| bank sign-off | SIGNOFF PASS | PASS, 28 checks, DRC and LVS included | bank-11, ff78e9e |
| bank setup at aged SS, hold at FF | 0 ps | +5.9 ps, +8.4 ps (extracted, 5% OCV) | bank-11, ff78e9e |
| bank hold buffers, cells | | 1,884 and 30,884 (bank-9: 5,141 and 34,038) | bank-11, ff78e9e |
| bank clock-pin slew, every corner and mode | 60 ps | 50.2 ps at aged SS, 40.4 ps at TT, 39.7 ps at FF | `check-clock-slew-bank` on bank-11 |
| bank data slew, fanout | 120 ps, 24 | met (sign-off electrical) | bank-11, ff78e9e |
| bank clock tree at aged SS | insertion 595 ps and skew 100 ps across the hierarchy | flops 300 ps mean (267 to 334), macros 45 ps ahead | bank-11, ff78e9e |
| bank IR drop | 0.5% share of 2.5% | 0.30% (1.92 mV) | bank-11, ff78e9e |
| bank power at aged SS, sustained workload | | 12.9 mW | bank-11, ff78e9e |
| bank trunk on M5 and M6 | every segment | 43 wires and vias off them on 5 of 29 trunk nets (3 after the route stage) (open) | `check-trunk-bank` on bank-11 |
| top placed timing at aged SS | WNS no worse than -59 ps | WNS +95 ps, TNS 0, hold +40 ps (ideal clocks, placed bank views) | top-9, 7e818d9 |
| top sign-off | SIGNOFF PASS | PASS, 30 checks, against bank-9 (top-18); top-20 against bank-11 not signed off | top-18, 193f782; top-20, a42366e |
| top setup at aged SS, hold | 0 ps | top-18: +6.7 ps, +12.4 ps; top-20 after its ECO rounds: +9.0 ps, -17.5 ps at aged SS (open) | top-18, top-20 |
| clock tree, flat across the hierarchy at aged SS | skew 100 ps, insertion 595 ps | top-18 with bank-9: 76.0 ps, 576.9 ps; top-20 with bank-11 (tree report): 121.6 ps, 629.2 ps (open) | `check-flat-timing` on top-18; top-20 |
| flat timing across the hierarchy | setup at aged SS, hold at FF | top-18 with bank-9: 0.0 ps, +12.4 ps | `check-flat-timing` on top-18 and bank-9 |
| top global route | no overflow | 0 overflow, 28% of M2 to M7 used | top-20, a42366e |
| top detailed route | 0 markers | top-18: 0; top-20: 2 after its ECO rounds | top-18, top-20 |
| top power at aged SS, sustained workload | | 115.1 mW, the eight banks included | top-18, 193f782 |
| top clock-pin slew, every corner and mode | 60 ps | 56.4 ps at aged SS, 51.8 ps at TT, 50.7 ps at FF | `check-clock-slew-top` on top-18 |
| top pipeline pin to its first cell | 10 um (own floorplan target) | 0.5 um (top-17: 80.1 um) | `check-top-floorplan` on top-18 |
| top IR drop, bumps on a 50 um grid | 2.0% share of 2.5% | VDD 1.29%, VSS 1.17% | top-18, 193f782 |
| IR drop of both levels summed | 2.5% per rail | VDD 1.53%, VSS 1.54% | `check-ir-sum` on top-18 and bank-9 |
| top trunk on M6 and M7 | every segment | top-20: 108 wires and vias off them after the route stage (top-18: 264 on 62 of 499 nets) (open) | `check_trunk_layers` on top-20's route database |
| latency without contention | 12 cycles | 8 cycles | top bench +test=latency, d5c28af |
| sustained throughput, spread banks | 3.99 requests a cycle | 4.000 | top bench +test=workload, d5c28af |
| throughput, pipe p to bank 2p | 4 requests a cycle | 4.000 | top bench +test=fixedmap, d5c28af |
| bank cells after synthesis | about 24,000 (size check 72,000) | 24,403, 3,887 flops, QUEUE_DEPTH 4 | bank-8, acef2bc |
| top cells after synthesis | about 15,000 (size check 45,000) | 18,453 (including 1,232 buffers), 6,332 flops | top-9, 7e818d9 |
| bank starting utilization | 53% | 52.6% | `bank-check-floorplan` on bank-11 |
| SLVT share | at most 32% | bank 0.26%, top 0.49% (top-18), both routed | `check-slvt-bank` on bank-11, `check-slvt-top` on top-18 |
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

- Top clock tree and hold (top-20): on the routed layout the hub's flops are
  clocked 30 ps later than the tree stage estimated and 33 ps after the banks'
  flops, so skew across the hierarchy reads 121.6 ps (limit 100), insertion
  629.2 ps (limit 595), and hold at aged SS -17.5 ps, from the banks' response
  outputs into the collectors and inside the ingress queues. The hub carries
  590 delay buffers (499 in top-17), since the bank pins now arrive 13 ps later
  behind their own buffers, and its trunk nets lost their double spacing to let
  the global route end. The ECO rounds repair hold on the fast corner's view
  only, and the slow-corner hold session estimates clock wires at the
  platform's resistance. A scratch session that shortened each hub group's
  delay chain by its routed lateness (207 buffers) brought insertion to
  587.2 ps and skew to 100.2 ps, but left setup -25.3 ps and 91 markers (run
  hub-1). Next: the hub's delay chains set in the tree stage against the
  routed arrival, with a finer step; double spacing back on the hub's long
  trunk nets; the slow corner's hold in the ECO rounds (runs top-20, hub-1).
- Trunk layers: at the top, top-20 leaves 108 wires and vias off M6 and M7
  after its route stage (top-18: 264), most on the hub's delay-chain nets,
  which the route of the other nets moved after the trunk had routed alone
  with no marker. In the bank, the route stage, which routes the trunk first,
  leaves 3 off M5 and M6, but the ECO's first round moves the macro gates'
  tap buffers on the trunk and reroutes five trunk nets among wires already on
  M5 and M6, which leaves 43 (run bank-11). Moving those buffers in the tree
  stage would avoid it. The detailed router has no layer bound for one net,
  and limiting its layers to the trunk's cannot reach the M1 pins (DRT-0255,
  run trunk-1).
- Hand-off timing views: `write_timing_model` leaves out the long-life
  grade's derates, so bank-11's views are optimistic against flat timing of
  the routed bank on their setup and hold checks, by up to 67 ps and 41 ps at
  aged SS and 19 ps and 11 ps at FF (`make check-views-liberty`, which fails
  on it). The top's grade derates the bank's clock-to-output arcs. Flat
  timing of the whole design is the check of the ports; it passed for top-18
  with bank-9 and has not run for top-20.
- Mutant survivors of other draws: three of the top's (a bank response slot
  and a stage-E valid held through reset, a pipeline's bank counter
  incremented during reset) are proved equivalent to the design under the
  specification's reset lengths (`make proofs`). The config's `return_valid`
  at the top and two bank mutants (`config_op` compare, a `merge_opb` reset
  value) stay listed with their reasons in the design review.
- Release 1.0 is not made, because the top is not signed off. The clean run
  built both hand-off folders (`make views`); their read-back, pin and GDS
  checks pass, and the bank's Liberty check fails as above (run clean-1).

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
