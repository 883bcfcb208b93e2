Kaolin-SMU design review
========================

Every fault below was shown on the plan with a concrete case, and the plan was
then fixed. The DR rows come from the review of the first plan and the R2 rows
from the review of the architecture as it changed after it. The last column
names the testbench run or flow run that must show the fix. Where a run does
not exist yet, the name is the one planned for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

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
     - bank bench +test=order, top bench +test=order, Murphi bank pipeline
       model
   * - DR-2
     - Program 5 is rewritten while two program-5 adds wait with their stored
       class. They merge on the old class and the new program is applied to
       the sum of their operands.
     - serious
     - The table is written at the program write's grant, and in that cycle
       the stored class of every queued or port-register request naming the
       program is cleared.
     - bank bench +test=progwrite
   * - DR-3
     - With a read-data register and no third forwarding source, a request
       three behind another on the same entry reads the row before that write,
       so two increments add 1.
     - serious
     - Forwarding covers every distance from read edge to write edge, and a
       third source comes with the register.
     - bank bench +test=forward (distances 1 to 4)
   * - DR-4
     - Response slots are held from the grant in cycle 3 to the end of cycle
       7. With 4 slots a port gets 4 grants in 5 cycles, and pipe p to bank p
       gives 3.2 requests a cycle.
     - serious
     - 5 response slots a port.
     - top bench +test=fixedmap, Murphi credit model
   * - DR-5
     - A core reset during an APB read lets the core serve the held request
       while the pclk side answers ``pslverr`` and drops it. The short
       acknowledge may be missed and the two sides stay one transfer apart.
     - serious
     - ``pslverr`` is decided in the setup phase only, a raised request is
       held until the acknowledge rises and falls, and the core side serves a
       request still held after its reset.
     - top bench +test=reset_core and +test=reset_both
   * - DR-6
     - The program table is not clocked during reset, so a request naming a
       program never loaded merges on an unknown class and ``req1_deq`` and
       the top's counter go unknown.
     - serious
     - A reset, ungated 16-bit loaded mask makes an unloaded program run as
       "never, keep both halves, return old lo". Gate enables of registers
       that reset clears are ORed with reset, and valid bits are never gated.
     - four-state reset simulation, bank bench +test=progwrite
   * - DR-7
     - An idle pipe 0 holds six credits when ``rst_n`` pulses alone. The unit
       grants six more, and the seventh request into the full ingress queue
       is lost.
     - serious
     - ``rst_n`` resets the whole link, so the pipelines clear their credits
       and outstanding tags with it. The first credit pulse comes a fixed
       number of cycles after ``rst_n`` rises.
     - top bench +test=reset_core, with an assertion on ingress overflow
   * - DR-8
     - The 128 macro clock pins toggle every cycle and draw about 290 mW, on
       top of the 1.0 mW assumed for each macro, which puts the IR share out
       of reach.
     - serious
     - Each macro's ``rclk`` and ``wclk`` are gated by its own read and write
       enable, with a strong buffer after each gate for the specification's
       clock slew limit.
     - signoff power and ir, clock-pin slew script
   * - DR-9
     - A 24 um spine had about 1,080 usable tracks against about 1,500 wires
       just north of the hub.
     - serious
     - A 40 um spine (die 293 x 362 um), configuration returns ORed along the
       spine, and a table of wires against tracks in the plan.
     - top global route without overflow before the outline is frozen
   * - DR-10
     - A tree of 250 ps at the top and 300 ps in the bank is 550 ps as built
       and about 610 ps at aged SS, over the specification's 595 ps.
     - serious
     - The tree is built to about 530 ps as the tree builder reports it, 230
       ps at the top and 300 ps in the bank.
     - flat-timing script, derated insertion at aged SS
   * - DR-11
     - The platform's model of the macro is single-port and ORs writes, so
       setting lo to 5 over 10 reads back 15.
     - minor
     - The project's own 1R1W model with the Liberty pin names, a plain write
       and old data on a read and write of one row at one edge.
     - bank bench +test=forward (overwrite of a set entry)
   * - DR-12
     - With ``scan_en`` held at 1 on every gate's SE pin, the timer passes no
       clock through the gates, and gated registers are left untimed in shift
       mode.
     - minor
     - The flow's constraints leave ``scan_en`` free, and only the sign-off's
       shift mode holds it.
     - signoff timing, shift mode hold on gated registers
   * - DR-13
     - With ``QUEUE_DEPTH`` of 2 or 3, one pipeline streaming into one bank
       gets 2.0 or 3.0 requests a cycle on the fixed map, because the
       dispatch loop is 4 cycles.
     - minor
     - The sizing uses depths of 4 to 6 only.
     - top bench +test=fixedmap
   * - DR-14
     - The top's area budget of 2,100 um2 was below its 6,000 flops alone
       (2,187 um2 of ``SDFHx1``).
     - minor
     - About 3,300 um2 before repeaters and the clock tree.
     - top trial synthesis area against the spine's fill
   * - DR-15
     - With every macro unmirrored, columns 2 to 4 face a neighbour's back and
       their 340 signals must cross column 1 on M6, which has about 325 free
       tracks.
     - minor
     - Two mirrored pairs of columns, each facing a shared logic channel of at
       least 14 um.
     - bank global route without overflow around the macros
   * - DR-16
     - A top share of 1.5% left no margin against the 1.3% to 2.7% that a top
       level of similar density reaches.
     - minor
     - 0.5% in the bank and 2.0% at the top, with each bump modelled as
       source points under its pad.
     - signoff ir at each level, IR summing script
   * - DR-17
     - At a queue depth of 6 a bank has about 4,700 flops, 470 a chain in 10
       chains, over the planned 450.
     - minor
     - The chain count is set at trial synthesis for at most 450 a chain at
       the chosen depth (12 chains).
     - CI floorplan and scan check (chain lengths), scan shift simulation
   * - DR-18
     - The macros' 60 ps early clock covers their 50 ps hold at SS but
       shrinks to about 35 ps at FF.
     - minor
     - Hold buffers are planned in the macros' logic channels.
     - signoff timing, FF hold at the macro pins
   * - R2-1
     - An older request to entry A waits behind pipe 0's request to another
       entry, while pipe 1's later request to A becomes a head at once. An age
       matrix over the heads cannot see the older one, so arrival order is
       lost.
     - serious
     - Same-entry order is defined as the order in which requests became queue
       heads, with ties in ascending pipeline number.
     - bank bench +test=order, Murphi bank pipeline model
   * - R2-2
     - With the port budgets counted from the ``clk_core`` pin, an output
       register launches 595 ps late at aged SS and leaves about 76 ps for
       its clock-to-output and the wire to the west edge.
     - serious
     - The budgets count from the mean clock arrival at the port registers.
       The plan and the integration notes state it, and the sign-off times
       the ports so.
     - signoff timing, flat-timing script
   * - R2-3
     - A request captured into a port register in the cycle that a program
       write is granted misses the clear and merges under the old class.
     - serious
     - The clear also covers requests being captured into the port registers
       that name the program.
     - bank bench +test=progwrite (write in the capture cycle)
   * - R2-4
     - A configuration request held through a core reset is served as soon as
       the core side leaves reset, while the pipelined bank resets still hold
       the banks, so the operation is lost.
     - serious
     - The core's configuration side stays idle until every bank has left
       reset, for the same count as the initial credits.
     - top bench +test=reset_core and +test=reset_both
   * - R2-5
     - When ``presetn`` rises, the master's first access is already in its
       access phase when the slave leaves reset. The slave waits for a setup
       phase that has passed and the access hangs.
     - serious
     - ``pready`` is low while the slave is in reset, and an idle slave starts
       an access whenever ``psel`` is high.
     - top bench +test=reset_apb (APB access in the first pclk cycle after
       ``presetn``)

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
