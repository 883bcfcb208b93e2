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

Release 1.2 is commit 5f91cc4, and it is the signed-off release. Run
release-1.2 (`runs/release-1.2.rst`) built it with one `make signoff` and
`make views` from a clean checkout: `smu_bank` gave SIGNOFF PASS with 29
checks and `kaolin_smu` with 30, flat timing passed at aged SS and FF, the
hand-off views passed `make views-checks`, and every own check passed except
the clock trunks' layers (4 shapes off M5 and M6 in the bank, 178 off M6 and
M7 at the top), which stay open.

The flow has changed since, and no release has been made with it. After
every route at both levels, trunk nets that fail the trunk check are routed
again alone inside a layer fence (eac2a9a, 60a7ade, 78ae305), and the top's
ECO rounds leave the hub trunk's drivers at their size (43e0b15). From
3a6e8a2 the floorplan scripts set the frozen outlines and the floorplan
checks fail on any other.

Run outline-1 (`runs/outline-1.rst`) is `make signoff` at 3a6e8a2 from a
clean checkout, started again once from its stage databases after a session
stop. Both levels were built in their frozen outlines. The bank gives
SIGNOFF PASS with 29 checks, setup +0.1 ps and hold +8.8 ps. The top does not
sign off: SIGNOFF FAIL with 28 checks passed, `electrical` failing on two data
pins over the 120 ps slew limit (`wire31421/A` 139.0 ps, `place36850/A`
121.2 ps at aged SS) and `routing` on four shorts of one net at `u_bank4`'s
pin edge. These are the two failures of the scratch run trunk-6
(`runs/trunk-6.rst`), whose top layout outline-1 repeats stage by stage. The
trunk check passes at both levels after every route and on the final
layouts. Flat timing fails at aged SS, new in this run: clock skew across
the hierarchy 107.6 ps and insertion 615.2 ps against 100 and 595 ps, and one
crossing path at -1.5 ps; it passes at FF. The top's own floorplan check
fails on its placement, where one register stands three sites over the
spine's east edge. `make views` and `make views-checks` pass on this
layout, and the hand-off abstracts carry the frozen outlines.
`signoff/pending` lists each of these misses with its figure and cause.

Commit a2d5a9c mends the causes of the flat-timing and floorplan misses
(`runs/tree-1.rst`). The tree stage split upper clock nets for slew by
putting only their far loads behind a buffer, so the flops of four clock
gates lay one buffer apart, and the legalizer had nothing that kept logic in
the spine after global placement. On outline-1's databases the new tree
stage estimates 79.8 ps of skew across the hierarchy (110.0 ps before), and
the new place stage passes the top floorplan check. Run tree-1, `make
signoff` at 3625d71 from a clean checkout, rebuilt the bank byte for byte as
in outline-1 (SIGNOFF PASS, 29 checks). Resumed after a session stop, it
has routed the top. The top floorplan check passes on copies of its placed
and routed top, and on the route stage's database, before the ECO rounds,
the flat-timing script reads 73.1 ps of skew across the hierarchy and 580.7
ps of insertion at aged SS (outline-1's route stage: 103.3 ps and 611.1 ps
in the flow's report), with setup at -28.0 ps and hold at -0.3 ps left for
the ECO rounds. After ECO round one the flow reads setup +6.6 ps and the
tree report 72.4 ps and 585.3 ps. ECO round two, the slew stage, the top's
sign-off and the checks on its final layout have not been reached, so
neither miss is closed yet.

The bank's rows below come from outline-1 at 3a6e8a2, and the top's rows
from release-1.2 at 5f91cc4, unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| bank sign-off | SIGNOFF PASS | PASS, 29 checks (lock, DRC, LVS) | outline-1 (release-1.2: the same) |
| bank setup at aged SS, hold at FF | 0 ps | +0.1 ps, +8.8 ps (extracted, 5% OCV); release-1.2 +1.3 ps, +7.8 ps | outline-1 |
| bank hold buffers, cells | | 1,826 and 30,849 (bank-9: 5,141 and 34,038) | bank-12 (release 1.2's layout) |
| bank clock-pin slew, every corner and mode | 60 ps | 50.2 ps aged SS, 42.1 ps TT, 41.5 ps FF | outline-1, `check-clock-slew-bank` |
| bank data slew, fanout | 120 ps, 24 | 117 ps (`cfg_rdata[0]`), 24 (sign-off electrical) | outline-1 |
| bank clock tree at aged SS | insertion 595 ps, skew 100 ps | flops 302 ps mean (270 to 338), macros 44 ps ahead; outline-1: sign-off skew 60.4 ps | bank-12 (release 1.2's layout) |
| bank IR drop | 0.5% share of 2.5% | VSS 0.37% (2.35 mV), VDD 0.25% | outline-1 |
| bank power at aged SS, sustained workload | | 12.9 mW | outline-1 |
| bank trunk on M5 and M6 | every segment | none off after every route and on the final layout; release-1.2: 4 wires and vias off, on 2 of 29 nets | outline-1, `check-trunk-bank` |
| top sign-off | SIGNOFF PASS | PASS, 30 checks (lock, DRC, LVS, routing); outline-1: FAIL, 28 passed, electrical and routing failed | release-1.2, outline-1 |
| top setup at aged SS, hold at FF | 0 ps | +7.4 ps, +5.5 ps (hold at aged SS +13.0 ps), bank inputs +26.5 ps; outline-1: +1.5 ps, +6.5 ps | release-1.2, outline-1 |
| top data slew, fanout | 120 ps, 24 | 119.9 ps, 24 (sign-off electrical); outline-1: 139.0 ps (`wire31421/A`) and 121.2 ps (`place36850/A`), failed | release-1.2, outline-1 |
| top port skew at aged SS | 58.8 ps | 25.2 ps (`clk_core`), 2.5 ps (`pclk`); outline-1: 31.4 ps (sign-off's figure) | release-1.2, outline-1 |
| top clock-pin slew, every corner and mode | 60 ps | 57.8 ps aged SS, 49.7 ps TT, 48.2 ps FF; outline-1: 57.0, 48.1, 46.6 ps | release-1.2, outline-1, `check-clock-slew-top` |
| flat clock tree at aged SS | skew 100 ps, insertion 595 ps | 77.7 ps, 584.4 ps (FF 43.4 ps, 330.9 ps); outline-1: 107.6 ps, 615.2 ps, failed (FF 62.6 ps, 344.9 ps); tree-1's tree stage, placement estimate: 79.8 ps, 581.1 ps; tree-1's route stage before the ECO rounds: 73.1 ps, 580.7 ps (FF 43.1 ps, 333.1 ps) | release-1.2, outline-1, tree-1, `check-flat-timing` |
| flat timing | setup, hold at aged SS and FF | setup +1.3 ps (+6.8 ps across levels), hold +7.5 ps, FF hold +5.5 ps; outline-1: setup -1.5 ps on one path across levels (`u_bank0/rsp3_valid_reg` to `pipe3_rsp_data[10]_reg`), failed, hold +5.3 ps, FF hold +6.5 ps | release-1.2, outline-1, `check-flat-timing` |
| top global route | no overflow | 0 overflow | top-23 (the same route stage) |
| top detailed route | 0 markers | 0 after the slew stage; outline-1: 4 (shorts of one net at `u_bank4`'s pin edge), failed | release-1.2, outline-1 |
| top power at aged SS, sustained workload | | 114.9 mW with the banks (outline-1: the same) | release-1.2, outline-1 |
| top pipeline pin to its first cell | 10 um (own floorplan target) | 0.4 um (top-17: 80.1 um) | release-1.2, `check-top-floorplan` |
| top IR drop, bumps on a 50 um grid | 2.0% share of 2.5% | VDD 1.29%, VSS 1.17% (outline-1: the same) | release-1.2, outline-1 |
| IR drop of both levels summed | 2.5% per rail | VDD 1.54%, VSS 1.54% (outline-1: the same) | release-1.2, outline-1, `check-ir-sum` |
| top trunk on M6 and M7 | every segment | 178 off (6 of them patches), most from the trunk route (open); trunk-6 (480cf26): 130 on 34 nets after the trunk route, none after five trunk sessions, and none after the signal route and ECO rounds one and two; outline-1 (3a6e8a2): the same 130 on 34 nets, none after five sessions, after every later route and on the final layout | release-1.2, trunk-5, trunk-6, outline-1, `check-trunk-top` |
| latency without contention | 12 cycles | 8 cycles | release-1.2 sign-off (+test=latency) |
| sustained throughput, spread banks (each pipeline steps through the eight banks in turn, pipe p from bank 2p) | 3.99 requests a cycle | 4.000 | release-1.2 sign-off (+test=workload) |
| throughput, pipe p to bank 2p | 4 requests a cycle | 4.000 | release-1.2 sign-off (+test=fixedmap) |
| bank cells after synthesis | about 24,000 (size check 72,000) | 24,403, 3,887 flops, QUEUE_DEPTH 4 | outline-1 |
| top cells after synthesis | about 15,000 (size check 45,000) | 18,358 (sign-off's count), 6,332 flops | release-1.2 |
| placed cells, both levels | (estimate about 207,000) | 8 x 30,849 + 39,372 = 286,164 | bank-12, top-25 (release 1.2's layouts) |
| bank starting utilization | 53% | 52.6% in the frozen outline | outline-1, `bank-check-floorplan` |
| SLVT share | at most 32% | bank 0.27% (outline-1; release-1.2 0.29%), top 0.38%, both routed | outline-1 and release-1.2, `check-slvt-bank`, `check-slvt-top` |
| scan chains | at most 500 flops, every chain shifts | bank 12 chains of 323/324 flops (outline-1), top 113 chains with 37,428 flops (release-1.2) | `check-scan-bank`, `check-scan-top` |
| mutants, bank bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (outline-1 and release-1.2); 30 and 19 at --seed 2, 29 and 20 at --seed 3 (acef2bc, ab52e15) | release-1.2 sign-off, sign-off mutants at other seeds |
| mutants, top bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (release-1.2); 29 and 20 at --seed 2, 29 and 18 at --seed 3 (three survivors proved equivalent, `make proofs`) | release-1.2 sign-off, sign-off mutants at other seeds, 4ff07fb and later |
| coverage | 90% of lines and branches | bank 100% and 100% (outline-1), top 100% and 99.2% (release-1.2) | sign-off |

Figures that pass through the register file rest on its typical-only view,
derated, so they are estimates. Runs are listed in `runs/runs.csv`, and
`runs/history.rst` covers releases 1.0 to 1.2 and the trunk attempts. The
specification is in `doc/interface.rst` and `doc/plan.rst`.

## Outlines

The RTL's logic is frozen at commit 86a3a7f; since then one comment changed
(3a6e8a2). The outlines are fixed: the bank's is the sign-off die of run
bank-8, with its core 1.08 um inside, and the top's die is the floorplan of
top-13. The floorplan scripts set them (`BANK_DIE_WIDTH`, `BANK_DIE_HEIGHT`
and `TOP_DIE_WIDTH`, `TOP_DIE_HEIGHT` in the flow's makefiles), and
`bank-check-floorplan` and `check-top-floorplan` fail on any other die, core
or bank outline. Run outline-1 built exactly these.

| level | width | height | area |
|---|---|---|---|
| `smu_bank` outline | 125.874 um | 84.510 um | 10,637.6 um2 |
| `kaolin_smu` die | 302.832 um | 376.110 um | 113,898.1 um2 |

## Open

- The top at 3a6e8a2 does not sign off (run outline-1): `electrical` fails on
  `wire31421/A` (139.0 ps at aged SS, 127.4 ps at TT, 122.1 ps at FF), whose
  driver the slew stage sized up but could not give a repeater, and on
  `place36850/A` (121.2 ps at aged SS); `routing` fails on a short of
  `bank_data[15]` into `u_bank4`'s obstruction beside its pin edge, which the
  slew stage's blockage over the marker did not mend. trunk-6 had the same
  two failures on the same layout. Both need a flow fix and then a release,
  a run from an empty build folder; release 1.2 stays the signed-off
  release until then.
- Flat timing at aged SS fails on outline-1's layout: clock skew across the
  hierarchy 107.6 ps late against 100 ps, insertion 615.2 ps at
  `gen_pipe[1].u_ingress.entries[110]_reg/CLK` against 595 ps, and setup
  -1.5 ps from `u_bank0/rsp3_valid_reg` to `pipe3_rsp_data[10]_reg`. The
  tree stage had put up to 49 ps between the flops of one clock gate, which
  a2d5a9c mends. On run tree-1's route stage the clock figures are inside
  the targets (73.1 ps, 580.7 ps, before the ECO rounds); the item stays
  open until the run's own flat-timing step passes on its final layout.
- A whole `make signoff` at the pinned threads takes about eleven hours on
  this machine (outline-1: the bank's layout and views 2.5 hours, the top's
  route stage 3.4 hours, its ECO rounds, slew stage and GDS 3.2 hours, its
  sign-off 1.3 hours), longer than a session. Outline-1 was started again
  after a session stop, and the stages' stamps began the top again at ECO
  round one from the same route database. Run tree-1 stopped in the top's
  route stage in the same way, was resumed and routed the top (its route
  stage took 4.5 hours, from 14:20 to 18:51), and goes on from its stage
  databases.
- The top's floorplan check fails on outline-1's placement: `prdata[22]_reg`
  stands in the north margin with its last three sites (0.162 um) over the
  spine's east edge, where the place stage's legalizer had moved it.
  a2d5a9c moves logic that any top legalization leaves outside back into
  the spine, and the check passes on copies of run tree-1's placed and
  routed top (before its ECO rounds); the item stays open until the run's
  own check step passes on its final layout.
- Trunk layers (both rows in `signoff/pending`). In release 1.2 the trunk
  route, which routes the trunk nets alone, leaves the bank's 4 misses and
  most of the top's 178, and the later routes keep them (run trunk-3). The
  router has no layer bound for one net, so the route stage routes each
  failed net again with the layers below the trunk's blocked around it
  except at its own pins (runs trunk-5 and trunk-6), and the check and its
  sessions follow every later route. In trunk-6 and outline-1 the bank had
  no miss at any stage and signed off, and the top had none from its route
  stage to the end, but that top fails its sign-off on the two things in the
  first item. The rows stay until a release passes the check.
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
| `make signoff` | both levels to GDS, the sign-off and the own checks (hours); it fails unless every sign-off gives SIGNOFF PASS and every own check passes, and counts an OPEN sign-off as open |
| `make views` | hand-off views of both levels in `build/handoff/` |
| `make own-checks`, `make bank-check-floorplan`, `make check-flat-timing`, `make check-scan-top`, `make views-checks` | own checks (the top's floorplan among them), the bank's floorplan, flat timing, top scan shift, views read back (each with a `-bad` twin) |
| `make proofs`, `make proofs-bad` | proofs of unseen mutant survivors, and a control that must fail |

Every result goes to `build/`, which may be a link to a folder outside the
checkout. Each stage reruns only when the content of its inputs changes.
