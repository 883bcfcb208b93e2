Kaolin-SMU design review
========================

Every fault below was shown on the plan with a concrete case, and the plan was
then fixed. The DR rows come from the review of the first plan and the R2 rows
from the review of the architecture as it changed after it. Where the design
was built differently from the fix as first written, the fix column says what
was built.

The last column names what shows the fix on the design as built, by the name
that the repository uses for it. That is one of the following:

- A run of the bank or top testbench, given by its ``+test=`` name. The
  sign-off's bench check runs each of them on the RTL, and its gatesim check
  runs each on the synthesized and the final netlist.
- A check of the sign-off, in the runs that gave SIGNOFF PASS (bank-8,
  bank-9, bank-11, bank-12, release-1.0 and release-1.1 for the bank,
  top-18, release-1.0 and release-1.1 for the top).
- One of the project's own checks, by its make target, on those layouts.
- One of the two Murphi models of ``make model``, whose results are given in
  Reference model and Murphi models, section Results.
- A flow run of the run records, by its name.

Every test and check named here passed at its latest run, and every flow
run named shows what its row says. For this revision the release run
release-1.1 ran every sign-off check of both levels, the lock check
included, on the current RTL and layouts, and each passed; it also ran the
project's own checks. A fix that nothing shows yet is marked "open:" with
the reason, and at present no row is open. One of the project's own checks
fails in that run (the trunk layers at both levels), and it is the test of
no row below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Pipes 0 and 1 add 1 and 2 to one entry (lo = 10) in the same cycle
       while pipe 0's response queue is full. Pipe 1 goes first and returns
       10, then pipe 0 returns 12 instead of 10 and 11.
     - serious
     - Heads on one entry are ordered by age and then by pipeline number. Only
       the oldest is granted, only the heads after it merge, and a head that
       cannot go holds back the later ones on its entry.
     - bank bench +test=order and +test=cases, which check the exact order.
       Top bench +test=order, which checks that the responses and the entry
       fit an order that the specification allows. The bank pipeline model.
   * - DR-2
     - Program 5 is rewritten while two program-5 adds wait with their stored
       class. They merge on the old class and the new program is applied to
       the sum of their operands.
     - serious
     - The table is written at the program write's grant, and in that cycle
       the stored class of every queued or port-register request naming the
       program is cleared.
     - bank bench +test=progwrite and +test=cases (program rewrites around a
       merging pair), top bench +test=progwrite, the bank pipeline model
   * - DR-3
     - With a read-data register and no third forwarding source, a request
       three behind another on the same entry reads the row before that write,
       so two increments add 1.
     - serious
     - Forwarding covers every distance from read edge to write edge. The bank
       was built without a read-data register, so two sources cover it (the
       result register and the last write). A read-data register would need
       a third.
     - bank bench +test=forward (distances 1 to 4), top bench +test=forward,
       the bank pipeline model
   * - DR-4
     - Response slots are held from the grant in cycle 3 to the end of cycle
       7. With 4 slots a port gets 4 grants in 5 cycles, and pipe p to bank p
       gives 3.2 requests a cycle.
     - serious
     - 5 response slots a port.
     - top bench +test=fixedmap (4.000 requests a cycle, each pipeline into
       its own bank), bank bench +test=cases (one port streaming into one
       entry). The credit link model has two slots a port, so it does not
       show the count.
   * - DR-5
     - A core reset during an APB read lets the core serve the held request
       while the pclk side answers ``pslverr`` and drops it. The short
       acknowledge may be missed and the two sides stay one transfer apart.
     - serious
     - ``pslverr`` is decided in the setup phase only, a raised request is
       held until the acknowledge rises and falls, and the core side serves a
       request still held after its reset.
     - top bench +test=reset_core and +test=reset_both (resets swept across a
       core operation's handshake)
   * - DR-6
     - The program table is not clocked during reset, so a request naming a
       program never loaded merges on an unknown class and ``req1_deq`` and
       the top's counter go unknown.
     - serious
     - A reset, ungated 16-bit loaded mask makes an unloaded program run as
       "never, keep both halves, return old lo". Gate enables of registers
       that reset clears are ORed with reset, and valid bits are never gated.
     - ``make check-xprop`` (the RTL of both levels and the bank's
       synthesized netlist), bank bench +test=progwrite and +test=cases, top
       bench +test=progwrite (unloaded programs)
   * - DR-7
     - An idle pipe 0 holds six credits when ``rst_n`` pulses alone. The unit
       grants six more, and the seventh request into the full ingress queue
       is lost.
     - serious
     - ``rst_n`` resets the whole link, so the pipelines clear their credits
       and outstanding tags with it. The first credit pulse comes a fixed
       number of cycles after ``rst_n`` rises.
     - top bench +test=reset_core and +test=reset_both, which fail when a
       pipeline is granted more than the ingress queue's six credits or the
       first credit pulse comes in another cycle. The credit link model. The
       ingress queue's overflow assertion is not compiled into the bench
       runs, because Verilator runs them without ``--assert``.
   * - DR-8
     - The 128 macro clock pins toggle every cycle and draw about 290 mW, on
       top of the 1.0 mW assumed for each macro, which puts the IR share out
       of reach.
     - serious
     - Each macro's ``rclk`` and ``wclk`` are gated by its own read and write
       enable, with a strong buffer after each gate for the specification's
       clock slew limit.
     - sign-off power and ir checks (bank-8 and bank-9, top-18),
       ``make check-clock-slew-bank`` and ``make check-clock-slew-top``
       (worst 49.8 ps and 56.4 ps at aged SS). The power figures are
       estimates, since the macro has a typical-only view.
   * - DR-9
     - A 24 um spine had about 1,080 usable tracks against about 1,500 wires
       just north of the hub.
     - serious
     - A 40 um spine, configuration returns ORed along the spine, and a table
       of wires against tracks in the plan. The die, first 293 x 362 um, grew
       to 302.832 x 376.110 um with the routed bank and was fixed at that
       size.
     - top-9 (global route of the plan's spine without overflow), top-13
       (global route of the fixed die without overflow), top-18 (0 markers,
       sign-off routing check)
   * - DR-10
     - A tree of 250 ps at the top and 300 ps in the bank is 550 ps as built
       and about 610 ps at aged SS, over the specification's 595 ps.
     - serious
     - The tree is built and measured at aged SS. The top's own trunk reaches
       every bank's clock pin in about 230 ps, each bank clocks its flops
       about 300 ps after its pin, and the hub's flops are delayed to the
       banks' flops.
     - ``make check-flat-timing`` on top-18 and bank-9 (insertion 576.9 ps,
       skew 76.0 ps at aged SS)
   * - DR-11
     - The platform's model of the macro is single-port and ORs writes, so
       setting lo to 5 over 10 reads back 15.
     - minor
     - The project's own 1R1W model with the Liberty pin names, a plain write
       and old data on a read and write of one row at one edge.
     - bank bench +test=forward (overwrite of a set entry), top bench
       +test=forward, sign-off macros check (the model's pins against the
       LEF)
   * - DR-12
     - With ``scan_en`` held at 1 on every gate's SE pin, the timer passes no
       clock through the gates, and gated registers are left untimed in shift
       mode.
     - minor
     - The flow's constraints leave ``scan_en`` free. The sign-off's shift
       mode holds it high, and at the top the sign-off's functional mode also
       holds it low, as in mission mode (run top-9).
     - sign-off constrained and slack checks in shift mode (bank-8 and
       bank-9, top-18), in which every register clock pin has a clock and no
       endpoint is unconstrained
   * - DR-13
     - With ``QUEUE_DEPTH`` of 2 or 3, one pipeline streaming into one bank
       gets 2.0 or 3.0 requests a cycle on the fixed map, because the
       dispatch loop is 4 cycles.
     - minor
     - The sizing uses depths of 4 to 6 only, and 4 was chosen.
     - top bench +test=fixedmap (4.000 requests a cycle), bank bench
       +test=credits and +test=cases (one port streaming into one entry)
   * - DR-14
     - The top's area budget of 2,100 um2 was below its 6,000 flops alone
       (2,187 um2 of ``SDFHx1``).
     - minor
     - About 3,300 um2 before repeaters and the clock tree.
     - ``make top-synth`` (18,453 cells and 3,040 um2, as in top-9), top-9
       (the placed top in the spine without global-route overflow), top-18
       (sign-off placement check)
   * - DR-15
     - With every macro unmirrored, columns 2 to 4 face a neighbour's back and
       their 340 signals must cross column 1 on M6, which has about 325 free
       tracks.
     - minor
     - Two mirrored pairs of columns, each facing a shared logic channel of
       16.2 um (14 um of rows between two halos).
     - ``make bank-check-floorplan`` (orientation and channel width), bank-3
       (trial global route without overflow), bank-8 (0 markers, sign-off
       routing and DRC checks)
   * - DR-16
     - A top share of 1.5% left no margin against the 1.3% to 2.7% that a top
       level of similar density reaches.
     - minor
     - 0.5% in the bank and 2.0% at the top, with each bump modelled as
       source points under its pad.
     - sign-off ir check at each level (bank 0.36%, top 1.29%), ``make
       check-ir-sum`` on bank-9 and top-18 (1.53% and 1.54%, each level
       within its share)
   * - DR-17
     - At a queue depth of 6 a bank has about 4,700 flops, 470 a chain in 10
       chains, over the planned 450.
     - minor
     - The chain count is set at trial synthesis for at most 450 a chain at
       the chosen depth. At a depth of 4 the bank has 12 chains of 323 or 324
       flops.
     - ``make bank-check-floorplan`` (at most 450 a chain), ``make
       check-scan-bank`` and ``make check-scan-top`` (every chain shifts, 113
       chains at the top of top-18)
   * - DR-18
     - The macros' 60 ps early clock covers their 50 ps hold at SS but
       shrinks to about 35 ps at FF.
     - minor
     - Hold buffers are planned in the macros' logic channels.
     - sign-off slack check, hold at FF with the macro pins (bank-8 and
       bank-9, +12.7 ps). This is an estimate, since the macro has a
       typical-only view.
   * - R2-1
     - An older request to entry A waits behind pipe 0's request to another
       entry, while pipe 1's later request to A becomes a head at once. An age
       matrix over the heads cannot see the older one, so arrival order is
       lost.
     - serious
     - Same-entry order is defined as the order in which requests became queue
       heads, with ties in ascending pipeline number.
     - bank bench +test=order (order of becoming heads) and +test=cases (head
       order), the bank pipeline model
   * - R2-2
     - With the port budgets counted from the ``clk_core`` pin, an output
       register launches 595 ps late at aged SS and leaves about 76 ps for
       its clock-to-output and the wire to the west edge.
     - serious
     - The budgets count from the mean clock arrival at the port registers.
       The plan and the integration notes state it, and the sign-off times
       the ports so.
     - sign-off clocks and slack checks at the top (top-18, port registers
       within 19 ps of their mean), ``make check-flat-timing`` on top-18 and
       bank-9 (setup 0.0 ps at aged SS)
   * - R2-3
     - A request captured into a port register in the cycle that a program
       write is granted misses the clear and merges under the old class.
     - serious
     - The clear also covers requests being captured into the port registers
       that name the program.
     - bank bench +test=progwrite and +test=cases (a write in the capture
       cycle), top bench +test=progwrite
   * - R2-4
     - A configuration request held through a core reset is served as soon as
       the core side leaves reset, while the pipelined bank resets still hold
       the banks, so the operation is lost.
     - serious
     - The core's configuration side stays idle until every bank has left
       reset, for the same count as the initial credits.
     - top bench +test=reset_core and +test=reset_both (core operations held
       through a core reset)
   * - R2-5
     - When ``presetn`` rises, the master's first access is already in its
       access phase when the slave leaves reset. The slave waits for a setup
       phase that has passed and the access hangs.
     - serious
     - ``pready`` is low while the slave is in reset, and an idle slave starts
       an access whenever ``psel`` is high.
     - top bench +test=reset_apb and +test=reset_both (an APB access in the
       first pclk cycle after ``presetn``)

Mutant survivors
----------------

The sign-off's mutant check catches every mutant of its default draw at both
levels. The draws of ``--seed 2`` and ``--seed 3`` leave the six survivors
below. None of them changes what a port shows while the resets keep to the
lengths in the interface specification (Resets, Bank reset), so no testbench
run can catch them, and the benches were not changed for them. Three are
answered by a proof that the mutant and the design give the same outputs. For
the other three this rests on the reasoning in the table, and they stay open.

A proof is run by ``tb/formal/prove.py NAME FOLDER``. It builds a miter of the
design and the mutant from the RTL, lets ``rst_n`` rise only after its minimum
length (48 cycles at the top, 8 at the bank) from the start and after every
fall, holds ``scan_en`` low, and starts both copies in the same state. It then
proves by k-induction on smtbmc with z3 that every output and every flop of the
two copies stay equal, except the flops named in the table, which may differ
only where their data is never used. Clock gates act as the enables of their
flops. In the bank proofs both copies of each macro read the same free data,
and the two copies' macro pins are proved equal, so their rows never differ.
The top proofs take only the modules that the mutant reaches, with the core
reset path as it stands after five cycles of ``rst_n`` low. The banks' and the
pipelines' outputs there are free inputs, bounded only by rules that the bank's
RTL guarantees, and each harness names them. A bank proof also holds for the
bank copies at the top, whose ``rst_n`` is low for at least 48 cycles. For
mutants 28, 103 and 104 the same miter fails with ``--short-reset 2`` (1 at the
bank), which shows that the reset length is what hides them. Every draw still
meets the check's bars (26 of 30 and 14 of 20).

.. list-table::
   :header-rows: 1
   :widths: 10 8 32 30 20

   * - draw
     - mutant
     - change
     - outcome
     - allowed to differ
   * - top, ``--seed 2``
     - 6
     - ``smu_config_core``: ``return_valid`` stuck at 1 in ``capture_lo``, so
       ``read_lo`` also loads while the read waits for its first beat
     - open. The lo beat always overwrites it before the acknowledge, and the
       APB side captures it only on a synchronized acknowledge, which a core
       reset of 48 cycles outlasts. A two-clock miter on abc pdr was
       stopped unfinished after 18 minutes, and none was run on z3.
     -
   * - top, ``--seed 3``
     - 28
     - bank 1, port 2: ``rst_n && !reset`` stuck at 1 in ``present``, so the
       port presents in the first two cycles of the bank's reset
     - proved equivalent (``response_reset_present``). The collector is
       already in reset then, and the data and tag that it loads are
       undefined until the first response after the reset.
     - response queue entries and pointers in those two cycles, held data and
       tag, collector entries that no pointer reaches
   * - top, ``--seed 3``
     - 103
     - pipe 3: the increment of the counter for bank 4 is not held off by
       ``core_reset``
     - proved equivalent (``ingress_bank_count``). A ``req3_deq`` pulse
       counted in reset is followed by reset cycles without one, which set
       the counter back to 4.
     - that counter while ``core_reset`` has been high for two cycles
   * - top, ``--seed 3``
     - 104
     - bank 2: ``exe_valid`` not cleared by reset, so it stays high for the
       first reset cycle
     - proved equivalent (``bank_exe_valid``). The result stage is cleared
       at the same edge, so nothing is written or answered, and the data that
       it loads is replaced before use.
     - ``exe_valid`` after a reset edge, the result stage's data while it
       holds no request
   * - bank, ``--seed 2``
     - 107
     - ``config_op != CFG_PROG_WRITE`` stuck at 1, so a program write also
       runs through the pipeline as a read and write back of entry
       ``cfg_addr`` with both halves kept
     - open. The entry is written back with its own value, forwarding
       included, so no port shows it. A proof needs the macros' rows
       modelled, which the proofs above leave out.
     -
   * - bank, ``--seed 3``
     - 4
     - reset value of ``merge_opb[2]`` inverted in ``smu_bank_programs``
     - open. No merge ever uses the operand choice of an unloaded program,
       because a request keeps a merge class only while its program is
       loaded. The proof (``bank_merge_operand``) passed its base case, but
       its induction was stopped unfinished after 58 minutes.
     - ``merge_opb[2]`` while program 2 is unloaded, a lane's operand unless
       it is folded into a merged group
