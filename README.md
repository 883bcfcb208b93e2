# Kaolin-SMU

Kaolin-SMU is the stateful memory unit of a programmable switch: four ingress
pipelines send read-modify-write requests over credit links to 8,192 entries
of 64 bits, held in eight identical bank partitions (`smu_bank`, eight
`fakeregfile_128x64` macros each) under the top level `kaolin_smu`. Sixteen
programs, loaded over APB, say what a request does to its entry. It is built
on ASAP7 for `clk_core` at 850 MHz (1.176 ns) under a long-life grade (cell
delays 1.134 times late at SS).

![placed top](runs/top-8.png)

The placed top (runs top-8 and top-9, same floorplan): eight bank abstracts in
two columns, the top logic in the 40 um spine between them, the pipeline pins
on the west edge and three channels between the bank rows, with the global
route's congestion laid over it. Inside each bank the logic sits at the port
edge facing the spine and the eight macros stand as two mirrored pairs a row
(run bank-3).

## Status

This is the trial netlist: both levels are synthesized at full size and placed
on the designed floorplan, and the bank has its scan chains and clock tree.
Nothing is routed yet, nothing is signed off, and the RTL is not frozen. The
figures below come from the runs in `runs/` (table `runs/runs.csv`) and the
sign-off's function checks, at the commits named. The specification is in `doc/interface.rst` (ports, registers, outcomes)
and `doc/plan.rst` (floorplan, clocks, budgets), the review findings in
`doc/design_review.rst`, and the models in `doc/models.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| bank placed timing at aged SS | WNS no worse than -59 ps | WNS +64 ps, TNS 0, hold +22 ps (ideal clocks) | bank-3, 1bd45c8 |
| bank clock tree at aged SS | insertion 595 ps and skew 100 ps across the hierarchy | bank flops at 320 ps mean (288 to 353), macros 61 ps ahead; after repair WNS +4.5 ps, hold +8 ps (estimated wires) | bank-4, da80790 |
| top placed timing at aged SS | WNS no worse than -59 ps | WNS +95 ps, TNS 0, hold +40 ps (ideal clocks, placed bank views) | top-9, 7e818d9 |
| top global route | no overflow | 0 overflow, 26% of M2 to M7 used | top-9, 7e818d9 |
| latency without contention | 12 cycles | 8 cycles | top bench +test=latency, d5c28af |
| sustained throughput, spread banks | 3.99 requests a cycle | 4.000 | top bench +test=workload, d5c28af |
| throughput, pipe p to bank 2p | 4 requests a cycle | 4.000 | top bench +test=fixedmap, d5c28af |
| bank cells after synthesis | about 24,000 (size check 72,000) | 24,206 (22,080 without buffers and ties), 3,887 flops, QUEUE_DEPTH 4 | bank-3, 1bd45c8 |
| top cells after synthesis | about 15,000 (size check 45,000) | 18,453 (including 1,232 buffers), 6,332 flops | top-9, 7e818d9 |
| bank starting utilization | 53% | 53.1% | bank-3, 1bd45c8 |
| bank outline, top die | fixed at RTL freeze | 125.87 x 84.51 um, 302.72 x 376.11 um (not frozen) | bank-3, top-9 |
| SLVT share | at most 32% | 0.00% placed at both levels, 0.01% (3 cells) after the bank's tree | check-slvt on bank-4, top-9 |
| mutants, bank bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | sign-off mutants, 88de1d3 |
| mutants, top bench | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (25 of 30 at --seed 2) | sign-off mutants, d5c28af |
| coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 99.2% | sign-off coverage, d5c28af |
| insertion, skew, clock slew, IR, DRC, LVS | see the limits | not run yet at sign-off | |

Figures at placement rest on ideal clocks and on the macros' typical-only
timing view, derated, so they are estimates.

## Open

- Routing, GDS and the full sign-off at both levels, and the top's clock tree.
  The bank's first detailed route stopped at 260 markers after 10 passes and
  its fill on missing SLVT fillers (runs bank-5 and bank-6); the fill list is
  corrected but not rerun.
- The bank's router gives every clock net the trunk's M5 and M6, so the
  leaves are not yet on lower layers as the plan says.
- The project's own sign-off scripts for trunk layers, flat timing, clock-pin
  slew and summed IR drop. The SLVT share (`make check-slvt-bank`,
  `check-slvt-top`) is counted on the placed levels and runs in CI for the bank. The four-state reset simulation
  (`make check-xprop`, both levels' RTL and the bank's netlist) and the bank's
  scan-shift simulation (`make check-scan-bank`, on the placed bank) pass and
  run in CI; the top's chains are not stitched yet.
- A second draw of the top's mutants (`--seed 2`) leaves five survivors in the
  bank's queue and program-write logic and the collector; they need better
  top-level tests.
- Both outlines are not frozen yet.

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

`build/` is where every result goes; make it a link to a folder outside the
checkout if you like. Each stage reruns only when the content of its inputs
changes.
