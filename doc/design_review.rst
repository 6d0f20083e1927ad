Design review
=============

The plan was read against the requirements before design work, and again
later, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix now in the design or the reason there is
none, and the test or run that covers it. R1 to R13 come from the first
reading, R14 to R19 from the second. R20 to R22 come from a review of the
later change that keeps a third credit need per queue, made from the
requirements, the plan and the change alone by working concrete cases
through the RTL. R23 and R24 come from a review of the same kind of the
change that opens each root clock gate only for an edge at which its
registers can change.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A read is allocated in the cycle its blocking posted write issues. The
       column clear and the row load meet at one edge, the bit survives, and
       the read waits forever. Three back-to-back one-line TLPs in one queue
       fail alike, the third never becoming head.
     - high
     - Rows are loaded with the issued entry's bit already cleared, and a
       registered ready bit is masked in the cycle after its own pick.
     - pipeline model; ``test=ordering``
   * - R2
     - With ``link_valid`` high and ``link_ready`` low, a registered ready is
       seen too late to hold the output register, so a line is lost or the
       rate halves.
     - high
     - ``link_ready`` enables the output register's gate directly and selects
       a one-line skid register; the read pipeline stalls from the registered
       fill level.
     - ``test=backpressure``; ``link_ready`` budget in placed timing
   * - R3
     - With the root gates off after idle, no enable can be set a cycle early
       for the edge that ends cycle 1, so the first header is lost or late.
     - high
     - The input register is behind a leaf gate that ``xbar_valid`` enables,
       and a trunk flop of ``xbar_valid`` opens the write-side and scheduler
       root gates directly.
     - ``test=latency`` from idle and awake; placed timing of the enable path
   * - R4
     - A crossbar bubble inside a TLP lets the read unit follow a released
       line's old link into another TLP's line.
     - high
     - Each line has a link-valid bit, set when its successor is linked and
       cleared on release; the read unit waits on it.
     - ``test=backpressure`` with bubbles and heavy line reuse
   * - R5
     - A read with RO set passes an earlier posted write to the same address
       and returns stale data.
     - medium
     - RO exempts completions only; a completion's IDO exemption compares its
       Completer ID.
     - message model; ``test=ordering``
   * - R6
     - ``xbar_ready`` is decided a cycle ahead, so with one free entry two
       back-to-back headers are both taken and the second is lost; a sleep
       request that drops ready mid-TLP strands the payload.
     - high
     - Admission counts room for two unseen headers; lines owed by an
       admitted TLP are always taken; sleep is acknowledged only after the
       last admitted TLP has gone.
     - ``test=backpressure`` (full buffer); ``test=sleep``
   * - R7
     - Behind closed clock gates a synchronous reset never sees an edge, so
       credits, the WRR table and the free list keep stale values, and
       ``link_valid`` lets one more line go after ``rst_n`` falls.
     - high
     - Every gate enable is forced on during reset; ``link_valid`` is cut by
       the reset.
     - ``test=reset_core`` from idle and mid-traffic; four-state reset
       simulation
   * - R8
     - A core reset returns the consumed counters to zero while the partner's
       limits stand, so the port overruns the receiver; updates sent during
       the reset are lost.
     - high
     - A core reset is also a reset of the link layer's transmit flow
       control; ``fc_ready`` shows when updates are taken.
     - ``test=reset_core``, with an update in the first cycle after it
   * - R9
     - A TLP whose ``xbar_eop`` comes early or late is already partly on the
       link and cannot be dropped; an early end leaves the read unit waiting
       forever.
     - high
     - Only what the header line shows is dropped whole; otherwise the TLP
       ends at its header's length with ``link_poison``, missing lines as
       zero, extra lines discarded; only the read unit releases lines.
     - ``test=errors``
   * - R10
     - The latency table read as a read in the cycle of the write gives eight
       cycles or more.
     - medium
     - A line on ``xbar_*`` in cycle t is written at the end of t+2 and read
       from t+3; seven cycles, one spare.
     - ``test=latency``
   * - R11
     - The control column between the macro band and the header macros is too
       small for the entry table, scheduler and controls at 53%.
     - high
     - The entry table and scheduler take the full height; write control and
       line allocator go north of the band, read control and credits south;
       each region at no more than 60% local density.
     - first placement: density map and layout picture
   * - R12
     - With the 12-bit credit compare inside it, the issue loop is about 38
       levels, 1,530 ps in RVT.
     - medium
     - Each queue's credit result is registered for both outcomes and
       selected by the pick; LVT and SLVT within the 32% limit.
     - placed timing at SS
   * - R13
     - The IR-drop limit of 2.4% at the workload's power equals 3% at 1.25
       times full load only if the measured power is steady full load.
     - medium
     - The power window is the steady part of ``test=full_load``, with
       payloads that are as many lines out as in.
     - sign-off power and IR, with the window's throughput figures
   * - R14
     - One ready for all queues: non-posted requests without credits fill the
       entries, the crossbar holds a posted write or completion that the link
       partner needs before it returns non-posted credits, and neither side
       moves. Other VCs stop too.
     - high
     - Per-queue ``xbar_accept``; each queue has a private reservation of one
       entry and eight lines, used whenever it is empty.
     - message model; ``test=ordering`` (deadlock case)
   * - R15
     - A memory read longer than 512 bytes has Length above 128 DW and was
       dropped as malformed; a 256-byte read was treated as ending early.
     - high
     - Payload length comes from Fmt and Length, zero without data; only
       that length is held to 128 DW and used for framing, lines and credits.
     - ``test=errors`` (1 KB read)
   * - R16
     - Every TLP nullified through ``link_poison`` keeps its credits counted
       as consumed, so a queue stops after as many errors as it has header
       credits.
     - high
     - The port subtracts a poisoned TLP's credits from the consumed counters
       when its last line transfers.
     - message model; ``test=credits``
   * - R17
     - Credit updates sent while the port sleeps are taken by a high
       ``fc_ready`` with no clock and lost, including an infinite limit that
       is never repeated.
     - high
     - ``fc_ready`` falls before ``pm_sleep_ack`` rises and rises on wake; the
       link layer holds the latest limits meanwhile.
     - ``test=sleep``
   * - R18
     - An early ``xbar_eop`` on a full buffer, with ``xbar_ready`` high for the
       owed lines, lets the next header in with no free entry.
     - high
     - Headers need ``xbar_accept``, which counts the early-ended TLP's
       reservation until it has been read.
     - ``test=backpressure``
   * - R19
     - A zero data limit in the first update made the whole queue infinite,
       turning off the header check.
     - high
     - Separate infinite flags for header and data in each queue, each set
       from its own field.
     - message model; ``test=credits``
   * - R20
     - In the cycle after an issue from a queue of four, the new third
       entry's need still comes from the age matrix, through the head and
       second-entry scans and a new third-entry scan, now into ``third_need``
       instead of the credit check. The path is one reduction over the
       entries deeper than before and had no budget.
     - medium
     - The path has its own budget row. At 32 entries it meets with +11.0 ps
       routed and extracted, the block's worst setup endpoint, so the scan
       stays. No run closes it at 64 entries. A trial of the entry table and
       credit unit alone, placed but not routed, gave a slack of -1,399 ps
       there against -340 ps at 32, an estimate only.
     - routed, extracted timing at SS (sign-off ``slack``); none at 64
       entries
   * - R21
     - The plan said the registers hold the needs of a queue's first three
       entries. With needs 1, 2, 3 and 4 in A to D and A issuing in cycle t,
       they hold 2, 2, 3 in t+1, with 4 only on the scan, so a model written
       from the plan fails in every cycle after an issue.
     - low
     - The plan gives what each register holds in a cycle after an issue and
       in any other, and that the next need is then read from
       ``third_need``.
     - entry-table unit test, ``directed`` mode, which every wrong table of
       that test fails
   * - R22
     - The plan's sizes (52,482 cells at 32 entries, 53% fill) predated the
       change, which adds 84 flops and a third scan of every age row.
     - low
     - The sizes give the synthesis after the change (54,007 cells with the
       macros), the die fixed at 183.762 x 115.020 um at 53.0%, and the third
       scan in an entry's cost. 40 and 48 entries were not synthesized again.
     - the flow's synthesis report; utilization measured at floorplan
   * - R23
     - One TLP is held without credits, so the write side's clock is
       stopped, and the always-on side is reset. Its acknowledge turns against
       the request, but the core's synchronizer runs on the write side's clock
       and keeps the old value. An ``IDLE_THRESHOLD`` write then sends the new
       value 0.625 ns before the always-on side captures it, where the
       crossing is bounded at 1.25 ns. The released design had the same fault
       for an idle port.
     - low
     - Every threshold write reloads the two-cycle settle count, so the
       synchronizer is clocked twice before any send.
     - ``tests/unit/threshold`` sweep of the write's offset, with and without
       a held TLP
   * - R24
     - The plan said every enable is an OR of register outputs or of a
       two-input AND. The read side's wake was a three-input AND, and the
       configuration handshake's term is a compare and a count test. Most
       terms start at flops below the root gates, and no budget covered
       those paths.
     - low
     - The wake term is ``r_wait`` and the line flag, since ``r_wait``
       implies ``r_busy``. The plan gives the configuration term as it is and
       a budget for the enable paths from the units.
     - ``make root_enables`` (placed slack at SS)

The review of the enable change also worked these cases through the RTL
without a fault, with the reviewer's own lock-step bench of the design against
a copy with every root gate open:

- a cut-through TLP whose next line is marked at the edge at which its read
  slot parks, one cycle earlier or later, its last line, and a TLP stopped
  early or cut by a new header;
- back-to-back TLPs on one VC and on two VCs, with the FIFO full and the read
  slot freeing while the next TLP waits in the FIFO;
- a credit update that makes a waiting head eligible while the scheduler's
  gate is closed, consecutive updates, and a poisoned TLP's refund;
- a sleep request during a partly received TLP;
- scan shift, where ``scan_en`` still drives every root gate's test enable
  (argued, not simulated);
- a core reset with the gates closed.

The scheduler's fixed point two edges after its last event is checked by the
pipeline model ("Model checking of the ordering rules", section "Pipeline model").

