Model checking of the ordering rules
====================================

The ordering, credit and admission rules of the interface specification are
checked in two Murphi models before the scheduler RTL is trusted. The message
model treats TLPs as messages between the crossbar, the port and the link
partner. The pipeline model runs the scan and issue loop of the entry table
cycle by cycle, as the design plan describes it under "The issue loop". Both
are run by rumur, which visits every reachable state of a model, stops at the
first state that breaks a check and prints the path that leads to it.

Running the models
------------------

Run ``make model`` at the top of the repository. It runs ``model/run.sh``,
which for each run writes the model into ``build/model/NAME.m`` with that
run's changes, generates C with rumur, compiles it with ``cc -O2 -mcx16`` and
runs it with four threads and a limit of 300 seconds. The verifier's output,
with the trace of any failure, is in ``build/model/NAME.log``. The script
prints one line per run and ends with ``N passed, M failed``. It exits with
an error when a run fails, runs past the limit, or when one of its text
changes no longer matches the model. The runs take about eleven minutes
together, so they are not part of CI. You need the Debian package ``rumur``
and a C compiler.

There are three kinds of run:

- the models as they are, which must find no error;
- copies with one rule deliberately broken, which must fail in a named
  check, so that each check is shown to be able to fail;
- copies that hold the design to a stronger reading of the interface
  specification, whose counterexamples are listed under Findings.

A run that must fail uses one thread, so that the breadth-first search
reports the shortest trace.

Message model
-------------

``model/egq_message.m`` follows TLPs from the crossbar to the link partner.
The crossbar offers one header at a time and holds it until it transfers.
Each cycle the port decides ``xbar_accept`` for the next cycle from its usage
counters by the two rules of "Admission and xbar_accept", and takes at most
one header. A header takes the lowest free entry and, with its payload line,
the lowest free line, and gets its age and dependency rows. An entry issues
when both rows are clear and its header and data credits fit, and passes
through the issue FIFO to the link, where it is either received by the link
partner or nullified. The link partner holds what it receives until it
consumes it, and only then returns credit. Each header and data field has
its own state: no update yet, finite with a limit and a consumed counter, or
infinite after a zero limit in the first update. A nullified TLP returns its
credits to the consumed counters at its last line.

The link partner plays the deadlock case of finding R14 of the design
review: it gives no non-posted credit, neither the first update nor a
returned credit, while a posted request or completion of the same VC is
offered by the crossbar or held by the port. It consumes posted requests and
completions in any order at any time.

The model is run at two sizes. ``message_order`` sends three TLPs with the
ordering attributes: a posted request carries one of two ordering IDs, a read
has RO or IDO set, and a completion is plain or has RO or IDO set. A plain
read is left out, since it must behave as a read with RO. Three TLPs are
enough for a read or completion behind two posted requests of different IDs,
and for three TLPs of one queue, which fill the shared pool.
``message_admission`` sends four plain TLPs, the smallest number that fills
the pool with one queue and then needs another queue's reservation, which is
the deadlock case of R14.

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - design
   * - VCs, types
     - 2, 3
     - 4, 3
   * - ordering IDs
     - 2
     - 65,536
   * - private reservation of each queue
     - 1 entry, 1 line
     - 1 entry, 8 lines
   * - shared pool
     - 2 entries, 2 lines
     - ``HEADER_ENTRIES - 12`` entries, 32 lines
   * - pool needed for the first admission rule
     - 2 entries, 2 lines
     - 2 entries, 16 lines
   * - payload
     - 1 line and 1 data credit for a posted request or completion, none
       for a read
     - 0 to 8 lines, 0 to 32 data credits
   * - credit counters
     - 2 bits, header and data
     - 8 and 12 bits
   * - receiver buffer of each queue
     - 1 header and 1 data credit, or infinite
     - as advertised
   * - issue FIFO and read unit
     - 1 place
     - 4 places and the fetch stages

The checks:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - Every queued or issued TLP holds exactly one entry, and one line if it
       has a payload, and nothing else is held. The usage counters equal the
       TLPs held in each queue, and the shared pool is never over-committed.
   * - data
     - At the link, the entry's header is a TLP that was issued, and its
       payload line holds that TLP's tag.
   * - order
     - At the link, every earlier TLP of the VC still in the port is one that
       this TLP may pass by the table of "Ordering", with RO exempting
       completions only.
   * - credits
     - The receiver has room in every finite field for each TLP it gets, and
       no TLP reaches it before its queue's first update.
   * - deadlock
     - While work remains, some TLP can move: the crossbar can offer a
       header, the held header is accepted in this cycle or the next, an
       entry can issue, the FIFO can send, the partner can consume, or a
       first update can be sent.

Every rule except the cycle without a header moves a TLP forward or sets up
a credit field for good, and that cycle only changes accept bits, which the
deadlock invariant looks at one cycle ahead. So a model that keeps the
invariant can always reach the state in which every TLP has been consumed or
nullified. The invariant calls the same functions as the rule guards, so a
change to a guard changes the check with it. ``message_order`` also checks
that state as a rumur liveness property, from every reachable state, and
agrees. At four TLPs that check alone takes about three minutes, so
``message_admission`` leaves it out and relies on the invariant.

The message model leaves out:

- two of the four VCs and the WRR table; any candidate may issue, which
  covers every table and pointer, and the pipeline model checks the pick;
- payloads of more than one line, crossbar bubbles and the read unit's wait
  for written lines, since a payload line is written with its header; the
  line counters therefore never refuse a header that the entry counters
  accept;
- malformed, early and late ended TLPs, configuration messages, poison of a
  single line, resets, sleep and ``fc_ready``;
- the delay of a credit update: the partner's new limit reaches the port in
  the step in which it frees its buffer (the pipeline model has the delay);
- infinite fields on posted and non-posted queues, and on both fields of one
  queue at once; the logic is the same for every queue and field;
- more than one nullified TLP in a run;
- a first update before its queue holds a TLP, since it can change no
  decision earlier.

Pipeline model
--------------

``model/egq_pipeline.m`` has one rule for one clock cycle. Every value of a
cycle is computed from the registers of that cycle and then written to the
next state, as the flops do. An entry holds its state (free, valid, or issued
and waiting in the FIFO), its queue, the posted request's ordering ID, the
credits it needs, its age and dependency rows, the registered ready bit, and
the registered "ready once its one blocker issues" bit with that blocker's
number. A queue holds its available credit, the two registered credit
results, and the registers that the entry table keeps for it: the count of
its entries and the credit needs of its first three entries (head, next and
third). In one cycle:

#. An entry is ready if its registered ready bit is set and it was not picked
   in the previous cycle, or if its one blocker was picked in the previous
   cycle.
#. A ready entry's queue is a candidate if its credit result passes. The
   result is "the next entry fits once the head has issued" when the
   previous pick was in the same queue, and "the head fits" otherwise.
#. Unless the issue FIFO is full, the WRR table picks the VC (the first slot
   at or after the pointer whose VC has a candidate) and a round-robin picks
   the type, starting after the type that the VC sent last.
#. The winner's valid bit and its columns in every row are cleared, the
   kept head need of its queue is consumed from the credit, the pointer moves
   past its slot, and it enters the FIFO.
#. The scan registers, from the rows of this cycle, each entry's ready bit and
   one-blocker bit.
#. Each queue registers its two credit results from its kept needs: the head
   fits if the head need is within the credit, and the next entry fits if the
   head and next needs together are.
#. Each queue's count and needs are loaded, shifted and bypassed as the entry
   table does it (see below).
#. A new entry, if the write unit allocates one, gets rows loaded from the
   valid entries less this cycle's winner (finding R1).

The next and third needs that a cycle uses depend on whether the queue issued
in the previous cycle. Normally they are the next and third registers. In the
cycle after the queue issued, the next need is the third register, and the
third need is fetched from the entry that the scan of the age matrix finds
third in the queue (its row holds only heads and second entries, and at least
one second entry). This keeps the scan out of the credit check. A queue's
registers are loaded in a cycle in which it allocates, issues, or issued in
the previous cycle, and hold otherwise. With *n* the count at the start of the
cycle:

.. list-table::
   :header-rows: 1

   * - register
     - the queue issues
     - the queue does not issue
   * - count
     - *n* - 1, or *n* with an allocation
     - *n*, or *n* + 1 with an allocation
   * - head need
     - the next need if *n* > 1, otherwise the allocation's need
     - the allocation's need if *n* = 0, otherwise held
   * - next need
     - the next need
     - the allocation's need if *n* = 1, otherwise the next need
   * - third need
     - the allocation's need if *n* = 2, otherwise the third need
     - the same

In the RTL, after an issue the next register holds the old next need, which
is now the head's, and the third register holds the new next need. In the cycle after,
the third register is read as the next need and the fetched need is loaded
into it. An allocation into a queue of two entries is written into the third
register, also in the cycle of an issue from that queue, when the new entry
becomes the next one.

The model clears to 0 every need that the next cycle does not read: the head
need of an empty queue, the next need of a queue of fewer than two entries or
of one that has just issued, and the third need of a queue of fewer than three
entries (fewer than two after an issue). The RTL keeps their old values. No
entry needs 0, so any path that moves such a value into a need that is read
breaks the need invariant below. Without the clearing the model carries the
history of every unread register, and a run at three entries made by hand had
not finished after 900 seconds and 8.4 million states. The model starts from
reset, where every count and need is 0, and has no later reset or flush.

Between cycles, at a clock edge, the read unit may take the FIFO head and
release its entry, but not in the cycle in which the entry was issued, since
the FIFO head is registered. A queue with waiting entries may get a credit.
The design takes one of each per cycle; the model allows more, which only
adds behaviours. Releasing the entry as the read unit takes it is earlier
than the design, which releases it once the header row has been read, so
entries are reused as early as possible.

The scheduler's root clock gate is modelled by its enable. It is open in a
cycle with an allocation and in the two cycles after an allocation, an
issue, a FIFO pop or a credit update. A cycle in which it is closed must
change no register of the model: no issue, and no change of any entry's
state, rows, ready or one-blocker bit, of any queue's credit, count, needs or
credit results, of the pointer, the last types, the previous pick or the
FIFO. This checks that the scheduler reaches a fixed point two edges after its
last event, which the enable relies on. The model does not have the WRR order
registers, whose settling the plan argues separately.

The entries are one of seven variants: a write needing one or two credits, a
read with or without IDO, and a completion plain, with RO or with IDO, each
with one of two ordering IDs. RO and IDO only shape the dependency row built
at allocation, so the entry does not keep them. Each queue has one credit
field of 0 to 2 credits. While a queue has no valid entry its credit cannot
change a decision, so the model forgets it and takes any value from 0 to 2
when an entry next arrives, which covers every history of updates.

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - design
   * - entries
     - 3, 4 or 5 (see below)
     - ``HEADER_ENTRIES``, 32
   * - VCs, types
     - 2, 3
     - 4, 3
   * - WRR table
     - 3 slots: VC 0, VC 1, VC 0
     - 32 slots
   * - issue FIFO
     - 2 places
     - 4 places
   * - credits of a queue
     - one field, 0 to 2; a TLP needs 1 or 2
     - header and data fields
   * - kept needs
     - 0 to 2
     - 7 bits, in data credits

The model is run at three sizes, because an issued entry keeps its number
until the read unit takes it. With three entries, a queue can grow from two
entries to three, also in the cycle in which it issues, and an entry can wait
behind a full FIFO or for two posted requests of different IDs. A queue holds
three entries in the cycle after it issued only with four entries, and only
then is a third need fetched. A fourth entry stands behind the fetched one
only with five. The larger runs restrict the traffic to stay within the time
limit:

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - traffic
   * - ``pipeline``
     - 3
     - both VCs, all seven variants, two ordering IDs
   * - ``pipeline_deep``
     - 4
     - VC 0, all seven variants, two ordering IDs
   * - ``pipeline_long``
     - 5
     - VC 0, writes of one or two credits and plain reads, one ordering ID

The checks:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - Only a valid entry issues, no free entry has a ready bit, at most one
       entry of a queue is ready, every queue with a valid entry has a head,
       the scan finds at most one third entry in the queue that issued in
       the previous cycle, the FIFO holds exactly the issued entries once
       each, and the read unit takes only issued entries.
   * - needs
     - Each queue's count equals its valid entries. Its head, next and third
       registers hold the needs of its first three entries in age order. In
       the cycle after the queue issued, the head and third registers hold
       the needs of the first two entries, and the third entry is the one
       that the scan finds third. Only needs of entries that exist are
       compared. The age order is the order reference below, not the age
       matrix.
   * - order
     - A reference kept apart from the matrices records, for each entry, the
       entries still waiting when it arrived that it may not pass by the
       table of "Ordering". An entry that issues with any of them still
       waiting fails.
   * - credits
     - An entry issues only when its queue has the credit for it.
   * - no lost cycle
     - An entry that is valid in cycle t, whose every entry it may not pass
       has issued by the end of t, and whose credits sufficed in t after t's
       issue, is a candidate in cycle t+1. This covers the next entry of the
       same queue and an entry whose only blocker has just issued.
   * - deadlock
     - A candidate is issued unless the FIFO is full.

The needs check is the entry table's own contract, and the credit and no lost
cycle checks are what the design needs from it: a kept need that is too small
lets an entry issue without its credit, and one that is too large costs an
issue cycle. The credit check does not depend on the needs check, as the
runs ending in ``_credit`` show.

Deadlock freedom follows from the no lost cycle and deadlock checks. From any
state the environment can stop allocating, empty the FIFO and give every
queue its credit. The oldest valid entry of a VC then waits for nothing, so
it is a candidate two cycles later and is issued, and the port drains.
Rumur's own liveness check does not finish within the limit at this size.

The pipeline model leaves out:

- a run at four or five entries with both VCs and every variant; at four
  entries the run does not finish within the limit. A queue of three or more
  entries in the cycle after it issued is therefore checked only on VC 0, and
  a fetch behind four entries only with writes and plain reads;
- separate header and data fields, infinite fields, the state before the
  first update and refunds, which are in the message model; a refund and an
  update both raise the credit of a queue, so they are one event here. A
  queue's header need is always one, so the kept needs are the data needs;
- the values that the RTL keeps in needs that are not read, which the model
  clears (see above); the runs ending in ``_credit`` keep them;
- the read unit beyond the FIFO head;
- relaxed ordering on a read, which the message model covers;
- the RTL's own form of the ready bits. The model keeps a per-entry "ready
  once its one blocker issues" bit, while the RTL registers per queue whether
  its head is ready, whether its next entry is ready once the head has gone,
  and whether its head waits only for its VC's posted head, and registers the
  WRR order for each pick it can make. The two are argued to issue in the
  same cycles, because an entry's only possible blocker is the head of its
  own queue or of its VC's posted queue, but the model does not check the
  RTL's form. The credit results, the kept needs and the fetch of the third
  need do follow the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - seconds
   * - ``message_order``
     - 570,855
     - 1,720,883
     - 30
   * - ``message_admission``
     - 2,698,886
     - 8,249,557
     - 50
   * - ``pipeline``
     - 1,844,930
     - 12,066,234
     - 145
   * - ``pipeline_deep``
     - 934,612
     - 5,187,946
     - 71
   * - ``pipeline_long``
     - 188,527
     - 625,960
     - 9

The seconds are the verifier's own, with four threads on a shared machine,
and include the liveness check of ``message_order``. No model found an error
in the rules of the interface specification, and no run found a kept need
that differs from the entry it stands for. A run of the pipeline model at
four entries with both VCs and every variant, made by hand, was stopped after
1,200 seconds and 13.9 million states, with 1.1 million still queued and no
error in the states it had reached.

Broken rules
------------

Each run below changes one line of a model. The runs ending in ``_credit``
also remove the need invariant and the clearing of unread needs, so that the
wrong need reaches the credit check with the values the RTL would hold. A
change marked (deep) or (long) is run with the entries and traffic of
``pipeline_deep`` or ``pipeline_long``. A step is one rule, so in the
pipeline model most steps are clock cycles.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - caught by
     - steps
     - trace
   * - ``broken_ro_read``
     - RO exempts a read from a posted request (R5)
     - order
     - 12
     - A read with RO, a posted request and a second read with RO in one VC.
       The first read is sent and nullified, which returns its credit, and
       the second is issued ahead of the posted request, whose queue has had
       no credit update yet.
   * - ``broken_pool_threshold``
     - the first admission rule needs one free pool entry and line
     - ownership (pool)
     - 9
     - Four posted requests of one queue. The fourth is accepted while the
       third transfers, and the pool is over-committed.
   * - ``broken_no_reservation``
     - no second admission rule
     - deadlock
     - 7
     - Two reads fill the reservation and part of the pool, so no queue is
       accepted. The crossbar holds a posted request, and the partner gives
       no read credit until it gets one (R14).
   * - ``broken_no_refund``
     - a nullified TLP keeps its header credit
     - deadlock
     - 11
     - Three posted requests of one queue, a fourth offered. The first is
       nullified, and its queue never gets credit again (R16).
   * - ``broken_shared_infinite``
     - a zero data limit makes the header field infinite too
     - credits
     - 10
     - Two completions of one queue, first update with finite header and
       infinite data. Both are sent against one header credit (R19).
   * - ``broken_line_not_taken``
     - allocation does not mark the line taken
     - ownership
     - 3
     - The first posted request's line is not held.
   * - ``broken_r1``
     - a row loaded in the cycle of an issue keeps the winner's bit
     - ownership (queue head)
     - 4
     - Two writes of one queue. The second is allocated in the cycle in
       which the first issues, keeps its bit, and the queue has no head (R1).
   * - ``broken_no_mask``
     - no mask of the ready bit in the cycle after its own pick
     - ownership (only a valid entry issues)
     - 4
     - One write with one credit. In the cycle after it issues, its stale
       ready bit offers it again, and its queue's next result passes, since
       the credit unit forms it whether or not a next entry exists. The
       write is issued twice.
   * - ``broken_no_bypass``
     - no "ready once its one blocker issues" bit
     - no lost cycle
     - 4
     - A write, then a read in its VC. The read is not a candidate in the
       cycle after the write issues.
   * - ``broken_one_credit_result``
     - the credit gate always takes the head's result
     - credits
     - 4
     - Two writes of one queue with one credit. The second issues in the
       cycle after the first on the head's result, with no credit left.
   * - ``broken_ido_any_id``
     - IDO exempts a request whatever its ordering ID
     - order
     - 4
     - A write without credit and a read with IDO and the same ID. The read
       issues first.
   * - ``broken_third_bypass``
     - an allocation into a queue of two entries does not load the third
       need
     - needs
     - 3
     - Three writes of one queue. The third write's need is not loaded.
   * - ``broken_third_behind_one``
     - the allocation is loaded as the third need behind one entry instead
       of two
     - needs
     - 3
     - Three writes of one queue. The second write's need goes to the third
       register, and the third write's need is not loaded.
   * - ``broken_next_not_shifted``
     - in the cycle after an issue, the next need is read from the next
       register
     - needs
     - 4
     - A write with one credit, a second write, and a third allocated in the
       cycle in which the first issues. In the cycle after, the next need is
       read from the next register and not the third, and the third write's
       need is lost.
   * - ``broken_third_not_fetched``
     - in the cycle after an issue, the third need is held, not fetched
       (deep)
     - needs
     - 6
     - Three writes of one queue, and a long write allocated in the cycle in
       which the first issues. In the cycle after, the third register keeps
       the third write's need and not the long write's.
   * - ``broken_third_unmasked``
     - every entry with an older entry past the head is taken as third
       (long)
     - ownership (one third entry a queue)
     - 7
     - Four writes of one queue, and a fifth allocated in the cycle in which
       the first issues. In the cycle after, the fourth and fifth writes are
       both taken as third.
   * - ``broken_gate_one_cycle``
     - the scheduler's root stays open for one cycle after an event, not two
     - closed gate
     - 3
     - One write allocated with its credit. Its ready bit and credit result
       are registered in the cycle after, and it is issued in the second
       cycle after, behind the closed gate.
   * - ``broken_gate_no_pop``
     - a FIFO pop does not open the scheduler's root
     - closed gate
     - 8
     - A write and a read of VC 0 fill the two FIFO places, and a second
       write waits ready behind the full FIFO. The read unit takes the FIFO
       head three cycles after the last allocation, and the write is issued
       in the next cycle, behind the closed gate.
   * - ``broken_third_bypass_credit``
     - as ``broken_third_bypass``
     - credits
     - 6
     - Three writes of one queue needing one credit each, two credits. The
       third is allocated in the cycle in which the first issues, and the
       second issues in the next cycle, its next result taking the third's
       need from the third register, which still holds 0 from reset. The
       third issues in the cycle after with no credit left.
   * - ``broken_next_not_shifted_credit``
     - as ``broken_next_not_shifted``
     - credits
     - 7
     - Two writes, two credits, and a long write allocated in the cycle in
       which the first issues. A credit returns, and the second issues in the
       next cycle. Its next result reads the next register, which still holds
       the second write's own need, in place of the long write's. The long
       write issues in the cycle after with one credit.
   * - ``broken_third_not_fetched_credit``
     - as ``broken_third_not_fetched`` (long)
     - credits
     - 13
     - Three writes of one queue, and a long write allocated in the cycle in
       which the first issues. The second and third issue back to back, and
       the long write follows on the third write's need with one credit.

Each trace is a short sequence that a design with that fault fails, so the
ordering and credit runs of the testbench should contain every one of them.
``broken_third_not_fetched`` passes at three entries (1,646,007 states, no
error), because there a queue never holds three entries in the cycle after
it issued, which is why ``pipeline_deep`` is run.

Findings
--------

Each finding has its counterexample run where there is one, the decision
for the interface specification, and the case it gives the testbench.

A VC without a WRR slot is never picked
  ``table_without_vc1`` (3 steps): with a table that gives VC 1 no slot, a
  posted request of VC 1 is a candidate and is never issued. The interface
  specification allows any table and does not say what happens then.
  Decision: a VC with no slot is never picked. Its TLPs stay queued, so the
  port is not idle and a sleep request waits. The bound of 96 issues holds
  for queues whose VC has a slot. Testbench case: a table without VC 3, a
  posted request on VC 0 and one on VC 3; the first is sent, and the second
  is held until a configuration write gives VC 3 a slot.

Back-to-back issue promises a candidate, not an issue
  ``consecutive_issue`` (6 steps): under "Requests that meet", a TLP whose
  only blocker has just issued is issued in the next cycle. A write without
  credit, then a read and a completion of the same VC with credit, then the
  write's credit: the write issues, both others are candidates in the next
  cycle, and only the read can issue. Decision: such a TLP is a candidate in
  the next cycle, so a TLP issues in that cycle unless the issue FIFO is
  full, and the WRR table and the type round-robin decide which. Testbench
  case: this sequence with one-line TLPs, the write's credit given last; the
  three leave on consecutive link cycles, write, read, completion.

The crossbar must not hold a posted request behind a refused header
  The model's crossbar offers one header and holds it until it transfers,
  and the link partner withholds non-posted credit while a posted request or
  completion of the VC is offered or in the port. If the crossbar instead
  held a refused read while a posted request waited behind it inside the
  crossbar, the partner would never get the posted request, never return
  read credit, and nothing would move, whatever the port does. The
  interface specification says that the crossbar may offer another queue's
  TLP. Decision: the crossbar must not make a posted request or completion
  wait for a header whose ``xbar_accept`` bit is low. This is an integration
  rule, and the testbench crossbar switches to an accepted queue in the R14
  case.

Issued and not yet started
  The interface specification limits the TLPs issued and not yet started on
  the link to four. The issue FIFO holds four, and the read unit holds more
  in its fetch and align stages, so the limit holds only for the FIFO. The
  pipeline model ends at the FIFO head. Decision: the limit of four applies
  to the issue FIFO. The difference is not visible at the ports, so there is
  no testbench case.
