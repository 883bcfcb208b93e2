# Kaolin-SMU

Kaolin-SMU is the stateful memory unit of a programmable switch: four ingress
pipelines send read-modify-write requests over credit links to 8,192 entries
of 64 bits, held in eight identical bank partitions (`smu_bank`, eight
`fakeregfile_128x64` macros each) under the top level `kaolin_smu`. Sixteen
programs, loaded over APB, say what a request does to its entry. It is built
on ASAP7 for `clk_core` at 850 MHz (1.176 ns) under a long-life grade (cell
delays 1.134 times late at SS).

![routed top](runs/top-25.png)

The routed top of release 1.2 (run release-1.2, the same layout as release
1.1 and run top-25): the eight banks in two columns, the west column mirrored so that
every bank's pin edge faces the 40 um spine, which holds the top logic and
the clock trunk, and the pipeline pins on the west edge, with their buffers
and repeaters in the strip's rows beside them. The routed bank of the same
run (bank-12's layout) is in `runs/bank-12.png`.

## Status

Release 1.2 (commit 5f91cc4, run release-1.2, `runs/release-1.2.rst`):
both levels are signed off (SIGNOFF PASS) from one `make signoff` and `make
views` in a clean checkout and an empty build folder, run without a stop.
Its flow files are release 1.1's (commit 0c3ca78, run release-1.1), and both
levels' layouts equal release 1.1's byte for byte, as do the sign-off
figures. The commits after 5f91cc4 change the unused trunk-hold procedures,
their self-test, the wording of the two trunk rows in `signoff/pending`,
records and documents only. Every own check passes but
one: the clock trunks' layers at both levels, which stay open (see Open).
This pass tried to close them by holding the trunk through the later
routes (runs trunk-3 and trunk-4): the misses are the trunk route's own,
and the hold, which cost the bank its sign-off in its first form, was
taken out of the flow before this run.

- `smu_bank`: SIGNOFF PASS, 29 checks, the lock check, DRC and LVS among
  them: setup +1.3 ps at aged SS, hold +7.8 ps at FF, power 12.9 mW, IR drop
  VSS 0.37%. The layout equals bank-12's byte for byte (final DEF and
  netlist). Its own checks pass except the trunk layers (4 wires and vias
  off M5 and M6 on two nets).
- `kaolin_smu`: SIGNOFF PASS, 30 checks, the lock check, DRC, LVS and
  routing among them: setup +7.4 ps at aged SS (a bank's scan output to the
  `scan_out[17]` port), hold +5.5 ps at FF, no data pin over 120 ps (worst
  119.9 ps), power 114.9 mW with the eight banks, IR drop VDD 1.29% and VSS
  1.17%. The layout equals top-25's byte for byte. Its own checks pass
  except the trunk layers (172 wires and vias off M6 and M7); flat timing
  across the hierarchy passes at aged SS (+1.3 ps, +6.8 ps across) and FF.
- Both levels' hand-off views (`make views`) were built from the signed-off
  layouts, with the long-life grade in both levels' Liberty setup and hold
  arcs, and every check of `make views-checks` passed on them.

Release 1.0 (commit c46473f, run release-1.0) signed off both levels
too, but flat timing at aged SS missed one endpoint by 0.9 ps. Two causes
were found and fixed in the top's ECO rounds: they read the SDC before the
extraction, so the port budgets' reference register was chosen without
parasitics (1f061c2, runs order-1 and top-24); and the bank's Liberty view
gives each input one setup figure, taken at an ideal pin transition, which
flat timing read 5 to 22.7 ps worse at the bank inputs, so the ECO rounds
now keep 20 ps of extra setup uncertainty at the banks' clock pins
(0c3ca78, runs top-24 and top-25).

The figures come from the runs in `runs/` (table `runs/runs.csv`, sign-off
figures in `runs/signoff.csv`) and the sign-off's function checks, at the
commits named. The specification is in `doc/interface.rst` (ports,
registers, outcomes) and `doc/plan.rst` (floorplan, clocks, budgets), the
integration notes in `doc/integration.rst`, the review findings in
`doc/design_review.rst`, and the models in `doc/models.rst`.

| target | limit | measured | run |
|---|---|---|---|
| bank sign-off | SIGNOFF PASS | PASS, 29 checks, lock, DRC and LVS included | release-1.2 |
| bank setup at aged SS, hold at FF | 0 ps | +1.3 ps, +7.8 ps (extracted, 5% OCV) | release-1.2 |
| bank hold buffers, cells | | 1,826 and 30,849 (bank-9: 5,141 and 34,038) | bank-12 (same layout) |
| bank clock-pin slew, every corner and mode | 60 ps | 50.4 ps at aged SS, 41.5 ps at TT, 41.1 ps at FF | release-1.2, `check-clock-slew-bank` |
| bank data slew, fanout | 120 ps, 24 | met (sign-off electrical) | release-1.2 |
| bank clock tree at aged SS | insertion 595 ps and skew 100 ps across the hierarchy | flops 302 ps mean (270 to 338), macros 44 ps ahead | bank-12 (same layout) |
| bank IR drop | 0.5% share of 2.5% | VSS 0.37% (2.36 mV), VDD 0.25% | release-1.2 |
| bank power at aged SS, sustained workload | | 12.9 mW | release-1.2 |
| bank trunk on M5 and M6 | every segment | 4 wires and vias off them on 2 of 29 trunk nets, all drawn by the trunk route (open) | release-1.2, trunk-3, `check-trunk-bank` |
| top sign-off | SIGNOFF PASS | PASS, 30 checks, lock, DRC, LVS and routing included | release-1.2 |
| top setup at aged SS, hold at FF | 0 ps | +7.4 ps, +5.5 ps (hold at aged SS +13.0 ps); bank inputs +26.5 ps | release-1.2 |
| top data slew, fanout | 120 ps, 24 | 119.9 ps, 24 (sign-off electrical) | release-1.2 |
| top port skew at aged SS | 58.8 ps | 25.2 ps (`clk_core`), 2.5 ps (`pclk`) | release-1.2 |
| top clock-pin slew, every corner and mode | 60 ps | 57.8 ps at aged SS, 49.7 ps at TT, 48.2 ps at FF | release-1.2, `check-clock-slew-top` |
| clock tree, flat across the hierarchy at aged SS | skew 100 ps, insertion 595 ps | 77.7 ps, 584.4 ps (FF: 43.4 ps, 330.9 ps) | release-1.2, `check-flat-timing` |
| flat timing across the hierarchy | setup, hold at aged SS and FF | aged SS: setup +1.3 ps (+6.8 ps across the hierarchy), hold +7.5 ps; FF: hold +5.5 ps | release-1.2, `check-flat-timing` |
| top global route | no overflow | 0 overflow | top-23 (the same route stage) |
| top detailed route | 0 markers | 0 after the slew stage; sign-off routing check passes | release-1.2 |
| top power at aged SS, sustained workload | | 114.9 mW, the eight banks included | release-1.2 |
| top pipeline pin to its first cell | 10 um (own floorplan target) | 0.4 um (top-17: 80.1 um) | release-1.2, `check-top-floorplan` |
| top IR drop, bumps on a 50 um grid | 2.0% share of 2.5% | VDD 1.29%, VSS 1.17% | release-1.2 |
| IR drop of both levels summed | 2.5% per rail | VDD 1.54%, VSS 1.54% | release-1.2, `check-ir-sum` |
| top trunk on M6 and M7 | every segment | 172 wires and vias off them, 169 drawn by the trunk route (open; best 54 in top-21) | release-1.2, trunk-3, `check-trunk-top` |
| latency without contention | 12 cycles | 8 cycles | top bench +test=latency, release-1.2 sign-off |
| sustained throughput, spread banks | 3.99 requests a cycle | 4.000 | top bench +test=workload, release-1.2 sign-off |
| throughput, pipe p to bank 2p | 4 requests a cycle | 4.000 | top bench +test=fixedmap, release-1.2 sign-off |
| bank cells after synthesis | about 24,000 (size check 72,000) | 24,403, 3,887 flops, QUEUE_DEPTH 4 | release-1.2 |
| top cells after synthesis | about 15,000 (size check 45,000) | 18,358 (the sign-off's count), 6,332 flops | release-1.2 |
| placed cells, both levels | (plan's estimate about 207,000) | 8 x 30,849 + 39,372 = 286,164 | bank-12, top-25 (same layouts) |
| bank starting utilization | 53% | 52.6% | release-1.2, `bank-check-floorplan` |
| SLVT share | at most 32% | bank 0.29%, top 0.38%, both routed | release-1.2, `check-slvt-bank`, `check-slvt-top` |
| scan chains | at most 500 flops, every chain shifts | bank 12 chains of 323/324 flops; top 113 chains, 37,428 flops | release-1.2, `check-scan-bank`, `check-scan-top` |
| mutants, bank bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (release-1.2); 30 and 19 at --seed 2; 29 and 20 at --seed 3 (acef2bc, ab52e15) | release-1.2 sign-off; sign-off mutants at other seeds |
| mutants, top bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (release-1.2); 29 and 20 at --seed 2; 29 and 18 at --seed 3 (three of the survivors proved equivalent, `make proofs`) | release-1.2 sign-off; sign-off mutants at other seeds, 4ff07fb and later |
| coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 99.2% | release-1.2 sign-off |

Figures that pass through the register file rest on its typical-only view,
derated, so they are estimates.

## RTL freeze and outlines

The RTL is frozen at commit 86a3a7f, its last change. This pass's runs called
for no change to it: both levels sign off, and the remaining misses are in
the layout and the flow. The outlines are fixed from the runs so that they can join the
limits:

| level | width | height | area |
|---|---|---|---|
| `smu_bank` outline | 125.874 um | 84.510 um | 10,637.6 um2 |
| `kaolin_smu` die | 302.832 um | 376.110 um | 113,898.1 um2 |

The bank's outline is the sign-off's die of run bank-8, and the top's die is
the floorplan of top-13, which places the bank at that size.

## Open

- Trunk layers: the bank leaves 4 wires and vias off M5 and M6 on two nets
  (bank-12's layout, against 43 in bank-11). At the top the release
  layouts (1.0 and 1.1, from the same route stage) leave 172 off M6 and M7
  (top-21: 54, the best, on an older tree; top-22: 117 after route and 793
  after its ECO stages). In the release layouts the later routes do not
  move the trunk: the bank's 4 and 169 of the top's 172 are drawn by the
  trunk route itself, which routes the trunk nets alone (run trunk-3). The
  detailed router has no layer bound for one net, and limiting its layers
  to the trunk's cannot reach the M1 pins (DRT-0255, run trunk-1). Holding
  the trunk as special wiring through the later routes (run trunk-3) kept
  every trunk wire but changed no miss, and its first form, whose copies
  lacked the router's patch rectangles, failed the bank's sign-off routing
  and DRC checks on 32 M4 markers; the flow went back to release 1.1's
  routes, and `flow/common/trunk_hold.tcl` (now with the patches, and its
  self-test `make check-trunk-hold`) is kept unused for a trunk drawn by
  script, which is not built. Both rows stay in `signoff/pending` with
  their best figures. The trunk check reads wires through the database's
  path iterator, which skips patch rectangles, so it does not judge them.
- Mutant survivors of other draws: three of the top's (a bank response slot
  and a stage-E valid held through reset, a pipeline's bank counter
  incremented during reset) are proved equivalent to the design under the
  specification's reset lengths (`make proofs`). The config's `return_valid`
  at the top and two bank mutants (`config_op` compare, a `merge_opb` reset
  value) stay listed with their reasons in the design review.
- The bank's Liberty view gives each input one setup figure, taken at an
  ideal transition on the pin (both `write_timing_model`'s figures and the
  graded ones). In the top the pins see 20 to 90 ps, and the bank's first
  cell is slower for it: on the release 1.0 layout, flat timing read all
  3,304 bank input endpoints but one 5 to 22.7 ps below the sign-off, which
  times the bank by its view (run top-24). This was the untraced
  difference at `scan_in[19]` into `u_bank1` listed after release 1.0. The
  top's ECO rounds now keep 20 ps of extra setup uncertainty at the banks'
  clock pins, and the flat timing check times these paths through the
  bank's netlist, so releases 1.1 and 1.2 are closed against it (flat +6.8 ps across
  the hierarchy). The cause itself stays: setup figures that follow the
  pin's transition would remove it, and the top's own hand-off views have
  the same property (12.9 ps of setup lost on average at 40 ps of input
  transition; `doc/integration.rst`).
- Weaknesses seen and not settled: flat timing finds the banks by their
  instance names when it leaves them out of the port reference, and relies
  on the sign-off's helper calling `sta::all_registers`; the bank's and
  the top's view-grading scripts repeat code (`flow/bank/graded_checks.py`
  and `flow/top/graded_checks.py`, `scripts/views_bank_timing.tcl` and
  `scripts/views_top_timing.tcl`), left as it is because the bank's are
  inputs of its views stage; the flow-only bound from `scan_en` to the
  `pclk` registers' scan enables reads -5.2 ps in the top's last stage
  (no sign-off check times it: sign-off holds `scan_en` in both modes).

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
floorplan check, holds and releases a drawn trunk wire on the placed bank
(`make check-trunk-hold`, with a net that must stop the release), and runs
`signoff --early` on the placed bank and the synthesized top. It ends with
a line `N passed, N failed`.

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
| `make views-checks`, `make views-checks-bad` | the hand-off views read back as integration reads them: abstracts and netlist linked, pin sides and order from the LEF, the bank's Liberty against flat timing, GDS top cell and instances; the bad twins also feed the top's grading a table without a port, one with a wrong clock, and constraints it cannot read |
| `make proofs`, `make proofs-bad` | equivalence proofs on z3 of the mutant survivors that no port shows, and the short-reset control that must fail (outside CI, about 40 minutes) |

`build/` is where every result goes; make it a link to a folder outside the
checkout if you like. Each stage reruns only when the content of its inputs
changes.
