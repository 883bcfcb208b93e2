# Kaolin-SMU

Kaolin-SMU is the stateful memory unit of a programmable switch. Four ingress
pipelines send read-modify-write requests over credit links to 8,192 entries
of 64 bits, held in eight identical bank partitions (`smu_bank`, eight
`fakeregfile_128x64` macros each) under the top level `kaolin_smu`. Sixteen
programs, loaded over APB, say what a request does to its entry. It is built
on ASAP7 for `clk_core` at 850 MHz (1.176 ns) under a long-life grade (cell
delays 1.134 times late at SS).

![routed top](runs/top-25.png)

The routed top of run top-25 (commit 0c3ca78), whose layout releases 1.1 and
1.2 repeat byte for byte. The banks stand in two columns, the west one
mirrored so that every bank's pin edge faces the 40 um spine with the top
logic and the clock trunk. The pipeline pins are on the west edge.

## Status

Release 1.2 is commit 5f91cc4. Run release-1.2 (`runs/release-1.2.rst`) built
it with one `make signoff` and `make views` from a clean checkout, and both
levels signed off. Every own check passes except the clock trunks' layers at
both levels, which stay open, and the hand-off views pass `make views-checks`.
The figures below come from that run at that commit, unless a row names
another run.

- `smu_bank` gives SIGNOFF PASS with 29 checks. Its trunk check finds 4 wires
  and vias off M5 and M6.
- `kaolin_smu` gives SIGNOFF PASS with 30 checks. Its trunk check finds 178
  shapes off M6 and M7 (172 wires and vias and 6 patches), and flat timing
  across the hierarchy passes at aged SS and FF.

The commits after the release change the flow, and no release has been
made with them. From eac2a9a the route stages route each trunk net that the
trunk check fails again alone inside a layer fence; from 60a7ade that check
and its sessions follow every later route too (signal route, ECO rounds,
slew stage), before fill; from 78ae305 a net's fence covers its guides and
failed shapes, the nets tried least go first and the top fences M2; and
from 43e0b15 the top's ECO rounds leave the hub trunk's drivers at their
size. A first start of release 1.3 at 60a7ade (run trunk-6,
`runs/trunk-6.rst`) signed the bank off with its whole trunk on M5 and M6,
and was stopped in the top's route stage, whose trunk sessions no longer
made progress. In the scratch run trunk-6 of the top with the flow files of 480cf26,
from that start's tree stage, the trunk check passes after the route stage,
each ECO round and the slew stage, but that layout does not sign off: two
data pins stay over the slew limit (139.0 and 121.2 ps) and one net shorts
into a bank's obstruction at its pin edge (run trunk-6).

| target | limit | measured | run |
|---|---|---|---|
| bank sign-off | SIGNOFF PASS | PASS, 29 checks (lock, DRC, LVS) | release-1.2 |
| bank setup at aged SS, hold at FF | 0 ps | +1.3 ps, +7.8 ps (extracted, 5% OCV) | release-1.2 |
| bank hold buffers, cells | | 1,826 and 30,849 (bank-9: 5,141 and 34,038) | bank-12 (same layout) |
| bank clock-pin slew, every corner and mode | 60 ps | 50.4 ps aged SS, 41.5 ps TT, 41.1 ps FF | release-1.2, `check-clock-slew-bank` |
| bank data slew, fanout | 120 ps, 24 | met (sign-off electrical) | release-1.2 |
| bank clock tree at aged SS | insertion 595 ps, skew 100 ps | flops 302 ps mean (270 to 338), macros 44 ps ahead | bank-12 (same layout) |
| bank IR drop | 0.5% share of 2.5% | VSS 0.37% (2.36 mV), VDD 0.25% | release-1.2 |
| bank power at aged SS, sustained workload | | 12.9 mW | release-1.2 |
| bank trunk on M5 and M6 | every segment | 4 wires and vias off, on 2 of 29 nets (open); none in the final layouts of trunk-5 and of trunk-6 (60a7ade and 78ae305, the same layout), which signs off with setup +0.1 ps and hold +8.8 ps | release-1.2, trunk-5, trunk-6, `check-trunk-bank` |
| top sign-off | SIGNOFF PASS | PASS, 30 checks (lock, DRC, LVS, routing) | release-1.2 |
| top setup at aged SS, hold at FF | 0 ps | +7.4 ps, +5.5 ps (hold at aged SS +13.0 ps), bank inputs +26.5 ps | release-1.2 |
| top data slew, fanout | 120 ps, 24 | 119.9 ps, 24 (sign-off electrical) | release-1.2 |
| top port skew at aged SS | 58.8 ps | 25.2 ps (`clk_core`), 2.5 ps (`pclk`) | release-1.2 |
| top clock-pin slew, every corner and mode | 60 ps | 57.8 ps aged SS, 49.7 ps TT, 48.2 ps FF | release-1.2, `check-clock-slew-top` |
| flat clock tree at aged SS | skew 100 ps, insertion 595 ps | 77.7 ps, 584.4 ps (FF 43.4 ps, 330.9 ps) | release-1.2, `check-flat-timing` |
| flat timing | setup, hold at aged SS and FF | setup +1.3 ps (+6.8 ps across levels), hold +7.5 ps, FF hold +5.5 ps | release-1.2, `check-flat-timing` |
| top global route | no overflow | 0 overflow | top-23 (the same route stage) |
| top detailed route | 0 markers | 0 after the slew stage | release-1.2 |
| top power at aged SS, sustained workload | | 114.9 mW with the banks | release-1.2 |
| top pipeline pin to its first cell | 10 um (own floorplan target) | 0.4 um (top-17: 80.1 um) | release-1.2, `check-top-floorplan` |
| top IR drop, bumps on a 50 um grid | 2.0% share of 2.5% | VDD 1.29%, VSS 1.17% | release-1.2 |
| IR drop of both levels summed | 2.5% per rail | VDD 1.54%, VSS 1.54% | release-1.2, `check-ir-sum` |
| top trunk on M6 and M7 | every segment | 178 off (6 of them patches), most from the trunk route (open); trunk-6 (480cf26): 130 on 34 nets after the trunk route, none after five trunk sessions, and none after the signal route and ECO rounds one and two | release-1.2, trunk-5, trunk-6, `check-trunk-top` |
| latency without contention | 12 cycles | 8 cycles | release-1.2 sign-off (+test=latency) |
| sustained throughput, spread banks (each pipeline steps through the eight banks in turn, pipe p from bank 2p) | 3.99 requests a cycle | 4.000 | release-1.2 sign-off (+test=workload) |
| throughput, pipe p to bank 2p | 4 requests a cycle | 4.000 | release-1.2 sign-off (+test=fixedmap) |
| bank cells after synthesis | about 24,000 (size check 72,000) | 24,403, 3,887 flops, QUEUE_DEPTH 4 | release-1.2 |
| top cells after synthesis | about 15,000 (size check 45,000) | 18,358 (sign-off's count), 6,332 flops | release-1.2 |
| placed cells, both levels | (estimate about 207,000) | 8 x 30,849 + 39,372 = 286,164 | bank-12, top-25 (same layouts) |
| bank starting utilization | 53% | 52.6% | release-1.2, `bank-check-floorplan` |
| SLVT share | at most 32% | bank 0.29%, top 0.38%, both routed | release-1.2, `check-slvt-bank`, `check-slvt-top` |
| scan chains | at most 500 flops, every chain shifts | bank 12 chains of 323/324 flops, top 113 chains with 37,428 flops | release-1.2, `check-scan-bank`, `check-scan-top` |
| mutants, bank bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (release-1.2); 30 and 19 at --seed 2, 29 and 20 at --seed 3 (acef2bc, ab52e15) | release-1.2 sign-off, sign-off mutants at other seeds |
| mutants, top bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (release-1.2); 29 and 20 at --seed 2, 29 and 18 at --seed 3 (three survivors proved equivalent, `make proofs`) | release-1.2 sign-off, sign-off mutants at other seeds, 4ff07fb and later |
| coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 99.2% | release-1.2 sign-off |

Figures that pass through the register file rest on its typical-only view,
derated, so they are estimates. Runs are listed in `runs/runs.csv`, and
`runs/history.rst` covers releases 1.0 to 1.2 and the trunk attempts. The
specification is in `doc/interface.rst` and `doc/plan.rst`.

## Outlines

The RTL is frozen at commit 86a3a7f, its last change, and the outlines are
fixed. The bank's outline is the sign-off die of run bank-8, and the top's die
is the floorplan of top-13.

| level | width | height | area |
|---|---|---|---|
| `smu_bank` outline | 125.874 um | 84.510 um | 10,637.6 um2 |
| `kaolin_smu` die | 302.832 um | 376.110 um | 113,898.1 um2 |

## Open

- Trunk layers (both rows in `signoff/pending`). In release 1.2 the trunk
  route, which routes the trunk nets alone, leaves the bank's 4 misses and
  most of the top's 178, and the later routes keep them (run trunk-3). The
  router has no layer bound for one net, so the route stage routes each
  failed net again with the layers below the trunk's blocked around it
  except at its own pins (runs trunk-5 and trunk-6), and the check and its
  sessions follow every later route. In trunk-6 the bank had no miss at
  any stage and signed off, and the top had none from its route stage to
  the end. The top's sign-off on that layout fails electrical and routing,
  on two things outside the trunk: `wire31421/A` at 139.0 ps, whose driver
  the slew stage sized up but could not give a repeater, and a short of
  `bank_data[15]` into `u_bank4`'s obstruction beside its pin edge, which
  the slew stage's blockage over the marker did not mend. Both need a fix
  before release 1.3, a run from an empty build folder of about six hours.
  The rows stay until a release passes the check.
- Of the mutant survivors of other draws, three of the top's are proved
  equivalent (`make proofs`). One more of the top's and two of the bank's stay
  listed with their reasons in `doc/design_review.rst`.
- The bank's Liberty view times each input's setup at an ideal transition,
  while the top's pins see 20 to 90 ps (run top-24). The top's ECO rounds keep
  20 ps of extra setup uncertainty at the banks' clock pins for it. Setup
  figures that follow the pin transition would remove the cause. The top's
  own views share the property (`doc/integration.rst`).
- Flat timing finds the banks by instance name when it leaves them out of the
  port reference, and relies on the sign-off's helper calling
  `sta::all_registers`. The view-grading scripts of the two levels repeat code
  (`flow/*/graded_checks.py`, `scripts/views_*_timing.tcl`), which is left as
  it is because the bank's are inputs of its views stage. The flow-only bound
  from `scan_en` to the `pclk` scan enables reads -5.2 ps in the top's last
  stage, and sign-off holds `scan_en`, so no check times it.

## Build and test

Required tools, as installed on the build machine: `signoff` (the project's
sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Python 3,
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also
needs Debian's `rumur`, which it installs when missing.

The test command, which CI runs from a clean checkout (`.ci/run`):

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks at both
levels, checks the committed cases, takes the bank through placement with the
flow's own checks and `signoff run --early`, and runs
the early check on the synthesized top. It ends with a line `N passed, N
failed`.

| target | what it does |
|---|---|
| `make bench`, `make mutants` | the sign-off's bench or mutant check at both levels |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make cases` | regenerates `tests/cases/*.mem` from the reference model |
| `make bank-place`, `make top-place` | each level through placement |
| `make bank-eco`, `make bank-views` | the bank to GDS, and its views for the top |
| `make top-gds TOP_BANK_VIEWS=routed` | the top to GDS on the routed bank's views |
| `make top-bump-sources` | the bump sources of the top's IR check |
| `make signoff` | both levels to GDS, the sign-off and the own checks (hours) |
| `make views` | hand-off views of both levels in `build/handoff/` |
| `make own-checks`, `make check-flat-timing`, `make check-scan-top`, `make views-checks` | own checks, flat timing, top scan shift, views read back (each with a `-bad` twin) |
| `make proofs`, `make proofs-bad` | proofs of unseen mutant survivors, and a control that must fail |

Every result goes to `build/`, which may be a link to a folder outside the
checkout. Each stage reruns only when the content of its inputs changes.
