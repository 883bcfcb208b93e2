Reference model and Murphi models
=================================

The reference model (``model/smu_model.py``) is a cycle model of one bank,
written from the interface specification. It applies the programs, keeps the
port queues with their age order, runs the round-robin arbiter, merges heads,
and counts response slots and response credits, so it predicts every response
value and final entry for a stimulus given per cycle. A top-level run places
eight such banks behind the fixed 2 cycles from the pipeline pins to the bank
ports. ``model/gen_cases.py`` uses it to write the directed cases that both
testbenches read. Two Murphi models check the credit protocol and the bank
pipeline. Everything here is standard-library Python and the Debian package
``rumur``.

Usage
-----

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make -C model cases`` or ``python3 model/gen_cases.py``
     - writes ``tests/cases/bank_cases.mem`` and ``tests/cases/top_cases.mem``
   * - ``make -C model cases-check``
     - generates both files under ``build/model/cases`` and compares them
       byte for byte with the committed ones
   * - ``make model``
     - generates, compiles (``gcc -O2 -mcx16``) and runs both Murphi models,
       with a time-out of 300 s each; installs ``rumur`` with apt-get if it is
       missing

The top Makefile includes ``model/model.mk``. The generator has a fixed seed,
so the case files change only when the model or the case list changes.

Reference model
---------------

The model takes the field positions, codes, ``QUEUE_DEPTH`` and the other
depths from ``rtl/smu_pkg.sv``. The timing follows "Bank timing" and
"Arbitration" in the interface specification. Counted from the cycle ``k`` in
which a request is presented at a bank port:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - captured in the port register
     - end of ``k``
   * - head, if the port was empty
     - ``k+1``
   * - earliest grant (cycle ``g``)
     - ``k+1``
   * - ``req{p}_deq``
     - ``g+1``
   * - response ready in the response queue
     - ``g+4``
   * - response slot free for a new grant
     - the cycle after the response is presented
   * - configuration operation granted
     - one cycle after it is presented, and no port is granted in that cycle

A request's merge class is decoded when it is captured, from the program table
as it stands in that cycle. A program write clears the class of every queued
request naming its program, and of one being captured in the cycle of the
write's grant. Whenever a group merges, the model also computes the conflict
unit's way (fold the operands, apply each prefix once) and asserts that it
equals one-at-a-time application in age order. We saw that assertion fire by
letting subtract merge.

A top-level run also checks the conditions under which the bank cycle model is
exact at the pins: no pipeline runs out of its six credits, no pipeline has
more than ``QUEUE_DEPTH`` requests in flight to one bank (counted from the bank
port to the response), no two banks answer one pipeline in one cycle, and no
response waits for a credit or a slot.

Directed cases
--------------

Each file is a list of 32-bit hex words for ``$readmemh`` with ``//``
comments. Its first comment line says that it is generated and by which
script. A case starts with ``CASE``. The testbench then waits until the unit
is idle, applies the case's ``PROG`` and ``INIT`` records, and counts cycle 0
from the first cycle after that setup.

.. list-table::
   :header-rows: 1

   * - type
     - record
     - meaning
   * - 8
     - ``CASE id``
     - start of a case
   * - 1
     - ``PROG n word``
     - load program ``n``
   * - 2
     - ``INIT index lo hi``
     - set an entry (13-bit unit index at the top, 10-bit entry in the bank)
   * - 3
     - ``REQ cycle port index prog opa opb tag``
     - present a request (top: at the pipeline pins)
   * - 7
     - ``PROGWRITE cycle n word``
     - bank only: a program write on the configuration port during traffic
   * - 6
     - ``HOLD_CREDIT port from to``
     - bank only: no ``rsp{port}_credit`` pulse from ``from`` to ``to``
   * - 4
     - ``EXPECT_RSP port tag data``
     - expected response
   * - 5
     - ``EXPECT_ENTRY index lo hi``
     - expected entry after the case
   * - 0
     - ``END``
     - end of file

The bank testbench returns ``rsp{p}_credit`` one cycle after each response.
Pulses that fall inside a ``HOLD_CREDIT`` window wait and leave one a cycle
after it. Requests use cycles at which the top's queue counter for the port
would be above zero, so the bank testbench never has to stall one. Every case
initializes every entry it touches and loads every program it uses, except
programs 14 and 15, which neither file ever loads, so both files must run from
a core reset.

The testbench cannot know the round-robin pointers at the start of a case.
The generator therefore runs every case with each starting pointer, with the
credit returned 1, 2 or 3 cycles after a response (bank), and with codes 10 to
15 counted as keep or not in the merge rule, and keeps a case only when all
runs agree. The four streaming cases need the 1-cycle credit return.

.. list-table::
   :header-rows: 1

   * - kind
     - bank cases
     - top cases
   * - DR-1: same cycle and staggered, port response queue full (bank), set between adds
     - 12
     - 3
   * - DR-2: program rewrite in each cycle around a merging pair
     - 50
     - 0
   * - capture in the cycle of a program write's grant
     - 6
     - 0
   * - bank pipeline model counterexamples
     - 3
     - 0
   * - DR-3: one entry at distances 1 to 4, and mixed
     - 15
     - 15
   * - DR-11: overwrite of a set entry
     - 1
     - 1
   * - head order (port 1 ahead of port 0's queued request)
     - 4
     - 2
   * - conditions, each half and operand, edge values
     - 32
     - 32
   * - updates, each code on each half and branch, edge values
     - 65
     - 65
   * - returned-value codes 0 to 7
     - 8
     - 8
   * - merges of 2, 3 and 4 requesters, add, min, max and OR on lo and hi
     - 60
     - 60
   * - merges broken by another program or a full response queue
     - 11
     - 8
   * - unloaded programs
     - 1
     - 1
   * - one port streaming into one entry (DR-4, DR-13)
     - 4
     - 0
   * - seeded random mixes on three entries
     - 40
     - 30

The bank file holds 312 cases (3,248 requests, 54,515 words), the top file
225 cases (2,523 requests, 43,077 words).

Credit link model
-----------------

``model/credit_link.m`` models the credit loops as messages that may take any
time: pipeline credits and the ingress queue, the dispatch counters and
``req{p}_deq``, the bank's response slots and response credits, and the top's
response buffers, with the collector taking a response either from its buffer
or past an empty one. Every counter and queue that receives a message it has
no room for raises an error. Invariants check that every pipeline, queue and
response credit is in exactly one place, and that every outstanding request is
in exactly one queue or wire. A liveness property checks that from every state
the link can drain and return all credits, and deadlock detection is on. One
core reset may come at any point. It clears the whole link, the pipelines'
credits included, and the unit then grants the initial credits again.

The model has one pipeline and two banks, because the pipelines meet nowhere
in these loops, while two banks meet at the ingress head and at the collector.
The depths are cut to two each (ingress, queue, response slots, response
buffer).

Bank pipeline model
-------------------

``model/bank_pipeline.m`` steps the bank one clock at a time with two ports,
two entries of 1 bit, a queue depth of 2 (port register and one queue entry),
program 0 which starts as "add" and can be rewritten, and program 1 fixed as
"set". Its state is the port queues with their stored merge class, the age
order of the two heads, the round-robin pointer, the configuration register,
the issue, read, execute and write-back registers, and the memory, which
returns old data on a read at the edge of a write. Forwarding comes from the
execute register (distance 1) and the write-back register (distance 2). In
each cycle the inputs are a request or none on each port, a rewrite of
program 0 or none, and whether port 0 has a free response slot.

A reference entry is updated one request at a time, with the program that
stood at the grant, and every result and written value is compared with it.
Each head takes a ticket on its entry in the order in which heads appear, and
a grant out of ticket order is an error. A liveness property checks that every
queued request can still be answered. Unused fields are undefined.

To finish in under five minutes the model leaves out the following:

- Port 1 sends only to entry 0, and only port 0 can find its response slots
  full. Collisions on one entry, heads on different entries and the DR-1
  stall are all still reachable.
- Response slots are a free input each cycle rather than a count, which
  covers every pattern of stalls but not the slot count itself.
- The sender may fill the port whenever it has room, which includes the top's
  counter behaviour.
- Entry reads and writes from the configuration port are not modelled.
- The operand is fixed at 1, and data are 1 bit wide.

Results
-------

Both runs used 2 threads. The times are the exploration alone, and each whole
run, liveness included, took under 4 minutes.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - ``credit_link``
     - no error, liveness proved
     - 2,611,502
     - 20,301,553
     - 70 s
   * - ``bank_pipeline``
     - no error, liveness proved
     - 796,246
     - 17,117,996
     - 218 s

The bank pipeline model without its port restriction did not finish in 15
minutes (more than 2.4 million states and growing).

We checked that each model finds a fault by switching one part of the design
off. Each counterexample is a directed bank case, or a reset test for DR-7.

.. list-table::
   :header-rows: 1

   * - switched off
     - error found
     - covered by
   * - pipelines clear their credits at a core reset (DR-7)
     - pipeline credits are not conserved
     - core reset tests in the testbenches
   * - clear the class of queued requests at a program write (DR-2)
     - a requester's result differs from the reference
     - DR-2 cases and "queued class not cleared"
   * - clear the class of a request captured in the cycle of the write's grant
     - entry value differs from the reference
     - capture cases and "captured class not cleared"
   * - forwarding at distance 2 (DR-3)
     - a requester's result differs from the reference
     - DR-3 cases and "no forwarding at distance 2"

Decisions the specification leaves open
---------------------------------------

- The round-robin pointer moves past the port of the head that it picked, not
  past the ports merged with it. It stays where it is in a cycle with no port
  grant.
- "The same mergeable program" means the same program number. Two numbers
  holding the same word do not merge.
- A response slot freed by a response in cycle ``t`` can be used by a grant
  in ``t+1``, and a credit pulse in ``t`` can be used by a response in
  ``t+1``.
- A request's class is decoded with the table before a write granted in the
  same cycle, and then cleared, which gives the same result as the
  specification's rule.
- The testbench conventions above (credit return, release after a hold, the
  queue counter rule for bank cases, programs 14 and 15) are ours. Cases do
  not depend on the starting pointer or on whether codes 10 to 15 count as keep
  for the merge rule.
