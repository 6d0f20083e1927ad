Unit boundaries
===============

The block is one flat level, ``hazelwood_egq``, built from the units below.
This page gives the signals that cross between units, so that each unit can
be written and tested against them. Signals inside a unit, and between the
top and its wrappers, are left to the unit. Every signal is on ``clk`` unless
another clock is named, and every unit resets synchronously on the core
reset ``rst_n`` from ``egq_reset_sync`` (active low, asserted asynchronously,
released on ``clk``).

A queue number is ``q = 3 * vc + type`` (0 to 11). Entry numbers are 6 bits,
line numbers 7 bits, and ``dwords`` is a payload length in DW (0 to 128).

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock group
     - contents
   * - ``egq_ingress``
     - input leaf gate, then write side
     - input register, transfer qualification, framing, ``xbar_ready`` and
       ``xbar_accept`` registers
   * - ``egq_write``
     - write side
     - header parse, configuration decode, entry free list, per-queue usage
       counters and the accept rule, line allocation, SEC-DED encode, macro
       write ports
   * - ``egq_line_alloc``
     - write side
     - free list of 128 lines, next-line table, per-line written,
       link-valid, stop and poison bits
   * - ``egq_config``
     - write side
     - configuration registers
   * - ``egq_entry_table``
     - entry table and scheduler
     - per-entry state, age and dependency matrices, registered scan
   * - ``egq_sched``
     - entry table and scheduler
     - credit gate, WRR and type pick, issue FIFO
   * - ``egq_credit``
     - entry table and scheduler; update register on its own leaf gate
     - limit and consumed counters, registered credit results, ``fc_ready``
   * - ``egq_read``
     - read side; output register on a leaf gate enabled by ``link_ready``
     - header and payload fetch, chain walk, SEC-DED decode, alignment,
       poison, output stage, releases, refunds
   * - ``egq_aon``
     - ``aon_clk``
     - idle timer, sleep handshake, threshold capture
   * - ``egq_clock_ctrl``
     - ungated trunk
     - root clock gates and their enables, sleep sequence of the core
   * - wrappers
     -
     - ``egq_ram_128x64``, ``egq_ram_64x64``, ``egq_icg``, ``egq_sync``,
       ``egq_reset_sync``, ``egq_secded_enc``, ``egq_secded_dec``

Allocation: ``egq_write`` to ``egq_entry_table``
------------------------------------------------

Driven from registers in the cycle after the header line's transfer (cycle 1
of the pipeline). The entry table loads the entry at the edge that ends it.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``alloc_valid``
     - 1
     - a TLP is admitted into entry ``alloc_entry``
   * - ``alloc_entry``
     - 6
     - free entry taken from the write unit's free list
   * - ``alloc_vc``, ``alloc_type``
     - 2, 2
     - queue of the TLP (type 0 to 2)
   * - ``alloc_ro``, ``alloc_ido``
     - 1, 1
     - header Attr bits
   * - ``alloc_id``
     - 16
     - ordering ID, header bytes 4 and 5
   * - ``alloc_dwords``
     - 8
     - payload length in DW (0 when Fmt[1] is clear)
   * - ``alloc_first_line``
     - 7
     - first payload line (don't care when ``alloc_dwords`` is 0)
   * - ``alloc_poison``
     - 1
     - the TLP is already known to be poisoned (late end on a TLP without
       payload)

Issue: ``egq_sched`` to ``egq_read``
------------------------------------

The issue FIFO (4 entries) is in ``egq_sched``. Its head is registered, so an
entry issued in cycle 3 is at the head in cycle 4. The read unit takes the
head at an edge where ``iss_valid`` and ``iss_ready`` are high.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``iss_valid``
     - 1
     - the FIFO head is valid
   * - ``iss_ready``
     - 1
     - from ``egq_read``: the head is taken at this edge
   * - ``iss_entry``
     - 6
     - header entry (header macro row)
   * - ``iss_vc``, ``iss_type``
     - 2, 2
     - queue
   * - ``iss_first_line``
     - 7
     - first payload line, from the entry table's copy
   * - ``iss_dwords``
     - 8
     - payload length in DW, from the entry table's copy
   * - ``iss_poison``
     - 1
     - ``alloc_poison`` of the entry

Refund: ``egq_read`` to ``egq_credit``
--------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``refund_valid``
     - 1
     - one-cycle pulse: the TLP whose ``link_eop`` line transferred with
       ``link_poison`` returns its credits
   * - ``refund_vc``, ``refund_type``
     - 2, 2
     - its queue
   * - ``refund_dcred``
     - 6
     - its data credits, ``ceil(dwords / 4)``; the header credit is always 1

Release: ``egq_read`` to ``egq_write``
--------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``rel_entry_valid``
     - 1
     - one-cycle pulse: the header row of ``rel_entry`` has been read, and the
       entry returns to the free list
   * - ``rel_entry``
     - 6
     - the entry
   * - ``done_valid``
     - 1
     - one-cycle pulse: every line of a TLP has been read for the link
   * - ``done_queue``
     - 4
     - its queue
   * - ``done_lines``
     - 4
     - its payload line count, ``ceil(dwords / 16)``, 0 to 8

The write unit decrements the queue's usage counters on ``done_valid``. A
pulse of each kind comes at most once a cycle.

Lines: ``egq_line_alloc``
-------------------------

The line allocator belongs to the write side. The write unit pops free
lines and marks them. The read unit looks lines up and releases them.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``free_line``
     - out
     - 7
     - head of the free list, registered
   * - ``pop``
     - in
     - 1
     - the write unit takes ``free_line`` at this edge
   * - ``mark_valid``
     - in
     - 1
     - payload line ``mark_line`` is written to the macros at this edge
   * - ``mark_line``
     - in
     - 7
     -
   * - ``mark_link``
     - in
     - 1
     - its successor ``mark_next`` is linked at the same edge
   * - ``mark_next``
     - in
     - 7
     -
   * - ``mark_poison``
     - in
     - 1
     - the line is the last one owed and had no ``xbar_eop`` (late end)
   * - ``stop_valid``
     - in
     - 1
     - the TLP ended early: line ``stop_line`` was allocated but will never be
       written
   * - ``stop_line``
     - in
     - 7
     -
   * - ``look_line``
     - in
     - 7
     - line that the read unit looks up
   * - ``look_written``, ``look_link``, ``look_stop``, ``look_poison``
     - out
     - 1 each
     - its bits, from flops
   * - ``look_next``
     - out
     - 7
     - its successor
   * - ``release_valid``
     - in
     - 1
     - the read unit returns ``release_line`` to the free list; its bits
       clear at this edge
   * - ``release_line``
     - in
     - 7
     -

A TLP with payload gets its first line at admission. Each payload line
written while more lines are owed gets its successor at the same time, so
the line after the last one received always exists when a TLP ends early.
The read unit waits on a line until it is written or stopped, reads it, and
follows the link only when ``look_link`` is set.

Memories
--------

``egq_ram_128x64`` holds 128 lines of 576 bits (eight codewords, codeword
``k`` in bits ``72k+71:72k``) in nine ``fakeregfile_128x64`` macros, and
``egq_ram_64x64`` holds 64 rows of 192 bits in three ``fakeregfile_64x64``.
Both have ``clk``, ``wen``, ``waddr``, ``wdata``, ``ren``, ``raddr`` and
``rdata``. A write is done at the edge where ``wen`` is high. A read samples
``raddr`` at the edge where ``ren`` is high and gives ``rdata`` after that
edge, holding it until the next read. ``wen`` and ``ren`` are low in every
cycle without an access.

A header row holds header bytes 0 to 7 in codeword 0 (row bits 71:0), bytes 8
to 15 in codeword 1 (row bits 143:72), and codeword 2 shortened to fit the
row's last 48 bits: its data bits 39:0 in row bits 183:144 and its check bits
in row bits 191:184. Its data holds the first line (bits 6:0) and ``dwords``
(bits 14:7), and data bits 63:40, which are not stored, are zero.

The write unit drives the write ports and the read unit the read ports. The
top instantiates the two wrappers.

Configuration, sleep and clocks
-------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``wrr_table[63:0]``
     - ``egq_config`` to ``egq_sched``
     - slot ``s`` is bits ``2s+1:2s``
   * - ``idle_threshold[15:0]``, ``threshold_req``
     - ``egq_config`` to ``egq_aon``
     - value held stable while ``threshold_req`` differs from the
       acknowledge; ``threshold_req`` toggles after each write and once after
       core reset
   * - ``threshold_ack``
     - ``egq_aon`` to ``egq_config``
     - on ``aon_clk``, copied from the synchronized request once the value is
       taken
   * - ``sleep_hold``
     - ``egq_clock_ctrl`` to ``egq_write``
     - hold ``xbar_accept`` low; a core reset sets it while the request
       stands
   * - ``fc_hold``
     - ``egq_clock_ctrl`` to ``egq_credit``
     - hold ``fc_ready`` low; a core reset sets it while the request stands
   * - ``write_busy``
     - ``egq_ingress``, ``egq_write`` to ``egq_clock_ctrl``
     - a line is in the input stage, a TLP is open, or an entry or line is
       held
   * - ``sched_busy``
     - ``egq_entry_table``, ``egq_sched``, ``egq_credit`` to
       ``egq_clock_ctrl``
     - a valid entry, a FIFO entry, or a credit update or refund in progress
   * - ``read_busy``
     - ``egq_read`` to ``egq_clock_ctrl``
     - a TLP in the read pipeline or ``link_valid`` high
   * - ``write_work``
     - ``egq_write`` to ``egq_clock_ctrl``
     - a memory write, a stop or an error pulse that the next edge ends
   * - ``sched_issued``
     - ``egq_sched`` to ``egq_clock_ctrl``
     - a queue issued in the last cycle
   * - ``read_fetch``, ``read_parked``, ``read_free``
     - ``egq_read`` to ``egq_clock_ctrl``
     - the read slot holds a TLP that can go, holds one that waits for its
       line, or is empty
   * - ``read_stages``, ``read_returns``
     - ``egq_read`` to ``egq_clock_ctrl``
     - a line in the decode, align, output or skid stage, a refund or an
       error pulse; an entry, line or TLP returned to the write side
   * - ``core_idle``
     - ``egq_clock_ctrl`` to ``egq_aon``
     - registered; none of the busy signals is set; forced low in core reset
   * - ``sleep_req``
     - ``egq_aon`` to ``egq_clock_ctrl``
     - on ``aon_clk``, registered; follows ``pm_sleep_req``, but rises only
       while the synchronized ``sleep_clear`` is high and falls only while it
       is low; synchronized in the core by flops that the core reset leaves
       alone
   * - ``sleep_ready``
     - ``egq_clock_ctrl`` to ``egq_aon``
     - registered; the core has drained, lowered ``fc_ready`` and turned its
       gates off; kept through a core reset, and cleared at the end of the
       opening after the request falls
   * - ``sleep_clear``
     - ``egq_clock_ctrl`` to ``egq_aon``
     - registered; neither ``sleep_hold`` nor ``sleep_ready`` was set at the
       last edge, so no sleep sequence is under way
