Kaolin-SMU interface specification
==================================

Kaolin-SMU holds 8,192 entries of 64 bits and applies read-modify-write
requests to them for four ingress pipelines. Each pipeline sends at most one
request a cycle over a credit link and receives one response for every request,
carrying the request's tag. Sixteen programs, loaded over APB, say what a
request does to its entry. This page gives everything that is seen at the
ports of the top level (``kaolin_smu``) and of the bank partition
(``smu_bank``), fully enough to write a testbench from it.

The low 32 bits of an entry are called ``lo`` and the high 32 bits ``hi``.
A request's index selects the bank by ``index[2:0]`` and the entry in that bank
by ``index[12:3]``. Cycles are clk_core cycles unless pclk is named.

Top-level ports
---------------

Every port is synchronous to the clock named, and is sampled on its rising edge.
``p`` runs from 0 to 3. Input and output budgets (470 ps for the pipeline
ports, 5 ns for APB) count from the mean clock arrival at the unit's port
registers, not from the ``clk_core`` pin, so the pipelines' own registers must
be clocked balanced to that arrival (Kaolin-SMU plan, Port timing reference).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 850 MHz (1.176 ns); 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core and link reset, active low
   * - ``pipe{p}_req_valid``
     - in
     - 1
     - clk_core
     - a request is presented in this cycle
   * - ``pipe{p}_req_index``
     - in
     - 13
     - clk_core
     - entry index; bank ``index[2:0]``, entry ``index[12:3]``
   * - ``pipe{p}_req_prog``
     - in
     - 4
     - clk_core
     - program number
   * - ``pipe{p}_req_opa``, ``pipe{p}_req_opb``
     - in
     - 32 each
     - clk_core
     - operands
   * - ``pipe{p}_req_tag``
     - in
     - 8
     - clk_core
     - tag, returned with the response
   * - ``pipe{p}_req_credit``
     - out
     - 1
     - clk_core
     - one-cycle pulse returning one request credit
   * - ``pipe{p}_rsp_valid``
     - out
     - 1
     - clk_core
     - a response is presented in this cycle; the pipeline always accepts it
   * - ``pipe{p}_rsp_data``
     - out
     - 32
     - clk_core
     - result
   * - ``pipe{p}_rsp_tag``
     - out
     - 8
     - clk_core
     - tag of the request answered
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk_core
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - APB byte address
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data, valid while ``pready`` is high in a read's access phase
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - pclk
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 113 each
     - clk_core or pclk
     - scan chains; bits 0 to 95 are the banks' (bank ``b`` has bits ``12b`` to
       ``12b+11``), 96 to 111 the top's clk_core chains, 112 the pclk chain

Responses carry no flow control. While ``pipe{p}_rsp_valid`` is low,
``pipe{p}_rsp_data`` and ``pipe{p}_rsp_tag`` keep the values of the last
response. A core reset ends that, so from ``rst_n`` falling until the first
response after the reset, data and tag are undefined.

Pipeline link
-------------

Requests
~~~~~~~~

A pipeline may present a request only while it holds a credit, and each
request uses one credit. A request is presented for one cycle with
``pipe{p}_req_valid`` high, and the unit always takes it. Each unit holds
``INGRESS_DEPTH`` = 6 requests for each pipeline in its ingress queue, so a
pipeline holds at most 6 credits.

Credits
~~~~~~~

Every pulse of ``pipe{p}_req_credit`` returns one credit. The unit returns a
credit when a request leaves pipeline ``p``'s ingress queue for a bank. A
pipeline that sees a pulse in cycle ``t`` may use the credit in cycle ``t+1``.
The credit loop is then 3 cycles, so one request a cycle is sustained with
three credits and six leave room for the pipeline's own registers.

The credit link is reset by ``rst_n``. While ``rst_n`` is low, the pipeline
must clear its credit counter and its outstanding tags, the unit drops every
request in flight without a response, and the unit ignores
``pipe{p}_req_valid`` (from the fourth edge after ``rst_n`` falls; a request
taken before that is dropped with the rest). When ``rst_n`` rises, the unit grants each pipeline its
six initial credits as six pulses on consecutive cycles. Counting as edge 0
the first rising edge of clk_core at which ``rst_n`` is high, the first pulse
is high in the cycle that follows edge 20 or edge 21 (the synchronizer decides
between the two). All four pipelines get their pulses in the same cycles.
Credits for requests that leave while initial pulses remain follow them on
consecutive cycles.

Latency
~~~~~~~

A request presented in cycle 0 to a bank with no other work gets its response
in cycle 8. Under contention the response comes later, and the only bound is
that every request gets its response.

.. list-table::
   :header-rows: 1

   * - stage
     - end of cycle
     - work
   * - I
     - 0
     - input register
   * - D
     - 1
     - ingress queue head, bank steering, bank credit check, dispatch register
   * - P
     - 2
     - bank port register
   * - A
     - 3
     - queue head, grant, same-entry order, merge select
   * - R
     - 4
     - memory read, program decode, merge operand fold
   * - E
     - 5
     - read data select, forwarding, ALU
   * - W
     - 6
     - write back, result for each requester, response queue
   * - O
     - 7
     - response collector, output register

Programs
--------

A program is one 32-bit word. Unused bits are written as zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``cond``
     - condition: 0 always, 1 never, 2 equal, 3 not equal, 4 unsigned less
       than, 5 unsigned greater or equal, 6 signed less than, 7 signed greater
       or equal
   * - 3
     - ``cond_half``
     - compared half ``x``: 0 ``lo``, 1 ``hi``
   * - 4
     - ``cond_operand``
     - compared operand ``y``: 0 ``opa``, 1 ``opb``
   * - 8:5
     - ``lo_true``
     - update of ``lo`` when the condition holds
   * - 12:9
     - ``lo_false``
     - update of ``lo`` when it does not
   * - 16:13
     - ``hi_true``
     - update of ``hi`` when the condition holds
   * - 20:17
     - ``hi_false``
     - update of ``hi`` when it does not
   * - 21
     - ``lo_operand``
     - operand of both ``lo`` updates: 0 ``opa``, 1 ``opb``
   * - 22
     - ``hi_operand``
     - operand of both ``hi`` updates: 0 ``opa``, 1 ``opb``
   * - 25:23
     - ``ret``
     - value returned: 0 old ``lo``, 1 old ``hi``, 2 new ``lo``, 3 new ``hi``,
       4 the condition (1 when it holds, else 0), 5 to 7 zero
   * - 31:26
     -
     - unused

The condition compares ``x cond y``. An update sets the half ``h`` from its old
value and its operand ``v`` (arithmetic is modulo 2\ :sup:`32`):

.. list-table::
   :header-rows: 1

   * - code
     - update
     - new value
   * - 0
     - keep
     - ``h``
   * - 1
     - set
     - ``v``
   * - 2
     - add
     - ``h + v``
   * - 3
     - subtract
     - ``h - v``
   * - 4
     - unsigned minimum
     - ``min(h, v)``
   * - 5
     - unsigned maximum
     - ``max(h, v)``
   * - 6
     - OR
     - ``h | v``
   * - 7
     - AND
     - ``h & v``
   * - 8
     - XOR
     - ``h ^ v``
   * - 9
     - clear
     - 0
   * - 10 to 15
     - keep
     - ``h``

For example, "add ``opa`` to ``lo`` and return the new ``lo``" is the word
``0x0100_0040`` (``cond`` always, ``lo_true`` add, ``ret`` new ``lo``), and
"if ``hi`` equals ``opb``, set ``lo`` to ``opa``; return the condition" is
``0x0200_003A``.

A program that has not been loaded since the last core reset runs as "never,
keep both halves, return old ``lo``" (word ``0x0000_0001``), so a request that
names it reads ``lo`` and changes nothing.

A program is mergeable when its condition is always and exactly one half has
add, minimum, maximum or OR as its ``*_true`` update while the other half's
``*_true`` update is code 0 (codes 10 to 15 also keep, but never merge). Merging changes no outcome. It only lets the bank
retire several requests to one entry in one cycle.

Order and outcomes
------------------

Every request is applied to its entry as one indivisible read-modify-write,
with the program that stands when the request is granted in its bank. The
outcome of any mix of requests is that of applying them one at a time in the
order below, and each request's response carries the value that it would have
seen in that order.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - requests of one pipeline to one entry
     - applied in the order sent
   * - requests of several pipelines to one entry
     - applied in the order in which they became heads of their bank port
       queues; requests that became heads in the same cycle go in ascending
       pipeline number. Which cycle that is depends on other traffic, so the
       order between pipelines is otherwise free
   * - requests to different entries
     - independent; their relative order is free
   * - merged requests (same entry, same mergeable program, consecutive in the
       order above)
     - exactly as if applied one at a time in that order
   * - a program write and requests that name that program
     - a request granted before the write uses the old program, and one granted
       after it the new one; within one entry a later request never uses an
       older program than an earlier one. Every request presented after the
       APB write has completed uses the new program
   * - an APB entry access and data requests to that entry
     - the access is one read-modify-write in the same order as the data
       requests, granted ahead of every data request not yet granted in that
       bank; its place relative to requests in flight is free
   * - responses of one pipeline from one bank
     - in the order in which the requests were granted, which is the order sent
       when all go to one entry
   * - responses of one pipeline from different banks
     - order free; the pipeline matches them by tag. The pipeline's collector
       takes one waiting response in every cycle, from its eight banks in
       round-robin order, and holds up to two responses of each bank. A
       response is overtaken by at most seven responses from other banks
       once it heads its bank's buffer, and by at most fourteen in all
   * - requests while the response queue of their bank port is full
     - wait in the port queue; later requests to the same entry from other
       pipelines wait behind them

APB slave
---------

Register map
~~~~~~~~~~~~

Addresses are byte addresses and every register is 32 bits wide. An access to
an address that is not listed, or not a multiple of 4, ends with ``pslverr``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - ``0x000 + 4n`` (n = 0 to 15)
     - ``PROG[n]``
     - W
     - program ``n``; a write loads it into every bank. Reads return zero
   * - ``0x040``
     - ``ENTRY_INDEX``
     - RW
     - entry index for indirect access, bits 12:0; bits 31:13 are ignored and
       read 0; reset 0
   * - ``0x044``
     - ``ENTRY_LO``
     - RW
     - ``lo`` to write, or ``lo`` read; reset 0
   * - ``0x048``
     - ``ENTRY_HI``
     - RW
     - ``hi`` to write, or ``hi`` read; reset 0
   * - ``0x04C``
     - ``ENTRY_CMD``
     - W
     - 1 reads the entry at ``ENTRY_INDEX`` into ``ENTRY_LO`` and ``ENTRY_HI``;
       2 writes ``ENTRY_LO`` to its ``lo``; 3 writes ``ENTRY_HI`` to its
       ``hi``. Other codes end with ``pslverr`` and do nothing. Reads return zero
   * - ``0x050``
     - ``STATUS``
     - R
     - bit 0 is 1 while the core accepts configuration; bits 31:1 read 0;
       writes are ignored

Transfers
~~~~~~~~~

Accesses to ``ENTRY_INDEX``, ``ENTRY_LO``, ``ENTRY_HI`` and ``STATUS`` stay in
the pclk domain and complete with no wait state. A write to ``PROG[n]`` or a
valid write to ``ENTRY_CMD`` is a core operation: it crosses to clk_core, and
``pready`` stays low until the core has done it (an entry read) or sent it to
the banks (a write). At the rated clocks a core operation takes 5 pclk cycles
for a write and 6 for an entry read, setup phase included. Every other
access, and every access that ends with ``pslverr``, also completes with no
wait state.

The slave starts an access in any cycle in which it is idle, out of reset and
sees ``psel`` high, whether or not ``penable`` is already high. It decides
``pslverr`` when it starts the access. A core operation that starts while
``STATUS`` bit 0 is 0 ends at once with ``pslverr`` and does nothing. Once
``pready`` is high with ``psel`` and ``penable``, the access is complete.

Each core operation is one four-phase request and acknowledge handshake between
the clocks, with two-flop synchronizers on the request and the acknowledge and
the operation's data held stable behind them. A request that has been raised
is held until the acknowledge rises and is then lowered. A new request is
raised only after the acknowledge has fallen.

Every configuration operation can be repeated with the same result, so an
operation that a reset may have cut short can be issued again.

Resets
------

Both resets are asynchronous at the pins and pass a synchronizer in their own
clock domain. No flip-flop has an asynchronous reset. Both clocks must run
while their reset is low. pclk must not run faster than clk_core. Either
clock may stop while its own side is idle, and a core operation that waits
for a stopped clk_core completes when it runs again.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n``
     - 48 clk_core cycles
     - the whole clk_core domain: ingress queues, bank queues and pipelines
       (requests in flight are dropped without a response), response buffers,
       every bank's programs (all become unloaded), the credit link, and the
       core side of the configuration handshake
     - the entries' contents, except that an update in flight may or may not
       have been written; the APB slave and its registers
   * - ``presetn``
     - 4 pclk cycles
     - the APB slave, its registers and the pclk side of the handshake
     - the whole clk_core domain; a core operation that the core has already
       taken is completed there, and its result is discarded

Both resets act through their synchronizers. The unit's outputs reflect
``rst_n`` from the fourth clk_core edge after the pin falls (two synchronizer
stages, the reset register and the output registers). From then until the
initial credits, the unit returns no credit and no response. ``STATUS`` bit 0
follows the core's ready flag through a two-flop pclk synchronizer. It reads 0
within three pclk cycles after that fourth edge, and 1 within three pclk cycles
after the flag rises, one cycle before the first initial credit. A core
operation taken while ``STATUS`` still reads 1 is completed after the reset. A
credit or response before that fourth edge is lost with the pipeline's own
state, which ``rst_n`` clears too. After ``rst_n`` rises, the core's
configuration side stays idle until every bank has left reset, then raises its
ready flag and serves any core operation whose request is still held. It then
grants the initial credits. An APB core operation that was waiting when
``rst_n`` fell is therefore completed after the reset, without ``pslverr``.

From the third pclk edge after ``presetn`` falls until its release has passed
the slave's synchronizer, ``pready`` and ``pslverr`` are low and the slave
takes no access. An access
that the master starts in the first cycle after ``presetn`` rises completes
after wait states. After ``presetn``, the slave raises no new request until the
acknowledge of any earlier one has fallen.

Bank partition ports
--------------------

``smu_bank`` is one bank of 1,024 entries, placed eight times. Its ports are
synchronous to ``clk_core``. Bank port ``p`` serves pipeline ``p`` only.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset tree
   * - ``bank_id``
     - in
     - 3
     - this bank's number, tied at the top
   * - ``req{p}_valid``
     - in
     - 1
     - a request for port ``p`` is presented
   * - ``req{p}_index``
     - in
     - 10
     - entry in this bank
   * - ``req{p}_prog``, ``req{p}_opa``, ``req{p}_opb``, ``req{p}_tag``
     - in
     - 4, 32, 32, 8
     - as at the top
   * - ``req{p}_deq``
     - out
     - 1
     - one-cycle pulse: a request left port ``p``'s queue
   * - ``rsp{p}_valid``
     - out
     - 1
     - a response for port ``p`` is presented
   * - ``rsp{p}_data``, ``rsp{p}_tag``
     - out
     - 32, 8
     - result and tag; held while ``rsp{p}_valid`` is low
   * - ``rsp{p}_credit``
     - in
     - 1
     - one-cycle pulse: the top freed one response buffer entry of port ``p``
   * - ``cfg_valid``
     - in
     - 1
     - a configuration operation is presented
   * - ``cfg_bank``
     - in
     - 3
     - bank addressed; ignored by program writes
   * - ``cfg_op``
     - in
     - 2
     - 0 program write, 1 entry read, 2 write ``lo``, 3 write ``hi``
   * - ``cfg_addr``
     - in
     - 10
     - entry, or program number in bits 3:0
   * - ``cfg_wdata``
     - in
     - 32
     - program word, or the half to write
   * - ``cfg_rvalid``
     - out
     - 1
     - a read beat from this bank
   * - ``cfg_rdata``
     - out
     - 32
     - the beat; zero whenever ``cfg_rvalid`` is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - scan chains

Bank timing
~~~~~~~~~~~

Inputs presented in cycle ``k`` are captured at the end of cycle ``k``. A
request to a port whose queue is empty is granted in cycle ``k+1`` if no other
head is granted ahead of it, its ``req{p}_deq`` pulse comes in cycle ``k+2``, and its
response comes in cycle ``k+5`` at the earliest. An entry read presented in
cycle ``k`` to the addressed bank returns two beats in cycles ``k+5`` and
``k+6``, ``lo`` first. A program write presented in cycle ``k`` is used by
every request granted from cycle ``k+2`` on.

Queues and credits
~~~~~~~~~~~~~~~~~~

Each port holds ``QUEUE_DEPTH`` requests (the port register and its queue
together). The top keeps a counter for each pipeline and bank, starting at
``QUEUE_DEPTH`` after reset, takes one for each request that it sends and adds
one for each ``req{p}_deq`` pulse. The dispatch loop is then 4 cycles, so
``QUEUE_DEPTH`` of at least 4 sustains one pipeline streaming into one bank.
A request sent to a full port is lost.

Each port holds 5 response slots. A slot is reserved at the request's grant and
freed when its response leaves the bank, so a port's queue head waits while
all 5 are taken. The bank keeps a counter for each port, starting at 2 after
reset, takes one for each response that it presents and adds one for each
``rsp{p}_credit`` pulse. It presents a response only while the counter is
above zero.

Arbitration
~~~~~~~~~~~

In each cycle the bank grants at most one read-modify-write. A configuration
operation is granted in the cycle after it arrives, ahead of every port, in
every bank whichever bank it addresses, and only the addressed bank reads or
writes the entry. The top sends it to all eight banks in the same cycle. Two
configuration operations must arrive at least 2 cycles apart, because a read
holds the return for two beats. Among the port queue heads, a head may be granted when no older head is on the same
entry and its port has a free response slot. The heads' age is the cycle in
which they became heads, with ascending port number among heads of one cycle.
A round-robin pointer, at port 0 after reset, picks the first such head at or
after it, and then moves to the port after the picked one (merged heads do not
move it). In a cycle with no port grant the pointer stays. The younger heads
on the granted entry, taken in age order, are granted with it while each names
the same mergeable program (the same program number) and has a free response
slot. A slot freed by a response that leaves in cycle ``t`` can be reserved by
a grant in cycle ``t+1``, and a ``rsp{p}_credit`` pulse in cycle ``t`` lets a
response leave in cycle ``t+1``. Every granted head
leaves its queue.

A program write is granted like an entry operation. The bank writes its table
at the grant, and in that cycle marks every request that names the program and
is queued, in a port register or being captured there, as not mergeable, so
that such requests issue alone under the new program.

Bank reset
~~~~~~~~~~

``rst_n`` must be low for at least 8 cycles. It clears the queues, the
pipeline, the response queues and counters, and the programs (all unloaded).
The bank ignores its request and configuration inputs from the first cycle in
which ``rst_n`` is low, and takes a request presented in the first cycle after
it rises. Because they are registered, ``req{p}_deq``, ``rsp{p}_valid`` and
``cfg_rvalid`` are low from the second cycle of reset on, and stay low until
a request or operation presented after the reset produces them.
