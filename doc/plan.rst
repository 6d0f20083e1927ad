Hazelwood-EGQ design plan
=========================

Hazelwood-EGQ is the egress queue and ordering-aware virtual-channel
scheduler of one PCIe Gen5 x8 switch port. It takes TLPs from the switch
crossbar, one 64-byte line per cycle, stores them in SRAM with SEC-DED
protection, keeps the PCIe producer-consumer order within each of four VCs,
and sends them to the data-link layer as the link partner's credits allow.
The block is one flat level, ``hazelwood_egq``, in ASAP7 at 800 MHz, with
about 50,000 standard cells and twelve SRAM macros.

This page is the specification of the implementation: sizes and margins,
pipeline, clocking, floorplan, power grid and test. The port-level behaviour
is in the interface specification (``doc/interface.rst``), the signals
between units in ``doc/units.rst``, and the findings of the plan's review in
``doc/design_review.rst``.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - derivation
   * - line rate, each way
     - 51.2 GB/s
     - 64 bytes a cycle at 800 MHz
   * - link rate, Gen5 x8
     - 31.5 GB/s
     - 32 GT/s x 8 lanes x 128/130 / 8; the port has 1.6 times the link's rate
   * - payload buffer
     - 128 lines, 8 KiB
     - nine 128x64 macros, 576 bits a line (eight codewords)
   * - header entries
     - ``HEADER_ENTRIES`` = 32 (32 to 64 allowed)
     - three 64x64 macros, 192 bits a row; set from the cell counts below
   * - private reservations
     - 12 entries, 96 lines
     - one entry and one largest TLP (8 lines) for each of the twelve queues
   * - shared pool
     - ``HEADER_ENTRIES - 12`` entries, 32 lines
     - the rest; admission needs two headers' room, 2 entries and 16 lines
   * - largest payload
     - 512 bytes, 8 lines, 32 data credits
     - Length up to 128 DW; data credits are 16 bytes
   * - lines held per TLP at line rate
     - about 6 cycles a line
     - written at the end of t+2, read from t+4 at the earliest
   * - issue FIFO
     - 4 entries
     - covers the read unit's three-cycle fetch for one-line TLPs
   * - die
     - 183.762 x 115.020 um, fixed
     - cells and macros of the 32-entry synthesis with the third need fill
       53% of the 179.442 x 110.700 um core

The entry count was set from trial synthesis of the whole block, with the
flow's synthesis script, for the value nearest 50,000 standard cells:

.. list-table::
   :header-rows: 1

   * - ``HEADER_ENTRIES``
     - cells
     - cell area (um2, macros included)
   * - 32
     - 52,482
     - 10,322
   * - 40
     - 59,815
     - 11,320
   * - 48
     - 70,545
     - 12,761
   * - 32, with the third need
     - 54,007
     - 10,464

The counts include the twelve macros. The first three rows come from the
synthesis reports of the RTL at the commit that sets 32. The last row is the
flow's synthesis of the RTL that keeps a third need per queue (53,995
standard cells), and 40 and 48 entries have not been synthesized again since
that change. Each entry costs two matrix rows and columns and a term of its
age row in each of three scans (head, second and third entry of its queue),
so the count grows faster than linearly.

The die was sized for 53% from the last row and is now fixed, so any later
growth raises the utilization instead of the outline. By their LEF outlines
the 53,995 standard cells (7,299 um2) and the twelve macros (3,230 um2) fill
53.0% of the 19,864 um2 core.

Eight lines a queue is one largest TLP, so every queue can always take its
next TLP while it is empty, whatever the others hold. The shared pool of 32
lines is four largest TLPs, which covers the cut-through pipeline at line
rate (a line stays about six cycles between its write and its read).

Pipeline
--------

Cut-through latency is seven cycles from the header line's transfer on
``xbar_*`` (cycle 0) to the first line on ``link_*``, against a limit of nine.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - header line on ``xbar_*``, captured by the input register
   * - 1
     - framing and parse, allocate entry and first line, build matrix rows,
       encode; entry flops and memory write register loaded
   * - 2
     - header macro written; the scan registers the new entry ready
   * - 3
     - issue: credit gate, WRR, pick and update
   * - 4
     - header row and first-line addresses to the macros
   * - 5
     - header and payload read, SEC-DED decode and correct, registered
   * - 6
     - align header and payload, poison, output register loaded
   * - 7
     - first line on ``link_*``

A payload line on ``xbar_*`` in cycle t is written to its macro at the end of
cycle t+2, and its written bit is set at that edge, so the read unit can read
it from cycle t+3. A crossbar bubble inside a TLP becomes a link bubble
inside the same TLP, never a wrong line.

The issue loop
~~~~~~~~~~~~~~

Everything that decides an issue is registered the cycle before. For each
queue the entry table registers whether its head may go (valid, oldest of its
queue, no older posted request of its VC that it must wait for) and whether
its next entry may go once the head has issued. Because a TLP's only possible
blocker is the head of its own queue or of its VC's posted queue, this per-queue
form covers every "ready once its one blocker issues" case. The credit unit
registers, per queue, whether the head fits and whether the next entry fits
once the head has gone (finding R12), from needs that the entry table keeps
in registers (below). The scheduler registers, for each pointer value that
the pick can leave behind, the order in which the WRR table visits the VCs.

In the issue cycle the credit gate selects one of the two credit results per
queue by the previous pick, the registered VC order picks the VC, the type
winner of every VC (chosen in parallel) is selected by it, and the pick clears
the winner's valid bit and matrix columns, adds its credits to the consumed
counters and selects the next registered VC order. A row loaded at allocation
in the same cycle is loaded with the issued entry's bit already cleared, and
an entry's ready bit is masked in the cycle after its own pick (finding R1).
The pick is a one-hot over the entries and fans out to every entry through a
buffer tree. At 32 entries the loop is 24 to 26 gate levels and closes at the
slow corner after placement (``runs/place-first-close.rst``).

Each queue keeps the credit needs of its first entries in three registers,
``head_need``, ``next_need`` and ``third_need`` (7 bits each, the whole
data credits of 4 DW and a bit that adds one more for a remainder). In a
cycle that does not follow an issue from the queue the three are exact, for
as many entries as the queue holds. An issue shifts them at its edge, and in
the cycle after it the registers lag one place behind the queue. The next need that the credit unit sees
(``next_units``, ``next_round``) is then read from ``third_need``, and the
new third need is taken from a scan of the age matrix (``fetched``). The
edge at the end of that cycle makes all three exact again. An allocation at
a count of two is written to ``third_need`` directly, with or without an
issue in the same cycle.

.. list-table::
   :header-rows: 1

   * - register
     - cycle not after an issue from the queue
     - cycle after an issue from the queue
   * - ``head_need``
     - first entry
     - first entry
   * - ``next_need``
     - second entry
     - first entry, not read
   * - ``third_need``
     - third entry
     - second entry, read as the next need
   * - scan (``fetched``)
     - not used
     - third entry, loaded into ``third_need``

For example, with needs of 1, 2, 3 and 4 units in entries A to D of one queue
and A issuing in cycle t, the registers hold 1, 2, 3 in t, then 2, 2, 3 with
4 on the scan in t+1, and 2, 3, 4 in t+2. A reference model or assertion on
these registers must follow the table, because ``next_need`` does not hold
the second entry's need in the cycle after an issue.

The third need takes the scan off the credit check, whose path from the age
matrix missed setup by 43 ps after the clock tree (the run record "Second
pass to sign-off", section "RTL change: the third need"). The scan itself
remains. Its path now ends at ``third_need``, one reduction over the entries
deeper than before (the second-entry mask feeds the third-entry scan), and at
32 entries it is the block's worst setup path. It has its own row in the
budgets below.

Timing budgets
~~~~~~~~~~~~~~

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 38 ps of setup
uncertainty and 5% derates on cells and nets.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - notes
   * - crossbar inputs to input register
     - 1250 - 560 - 38 = 652 ps
     - no logic ahead of the flops
   * - ``xbar_valid`` to the input register's leaf gate
     - 652 ps less the gate's setup
     - enable pin straight from the port
   * - ``link_ready`` to the output gate and skid select
     - 1250 - 500 - 38 = 712 ps
     - finding R2
   * - ``fc_*`` inputs to the update register
     - 1250 - 625 - 38 = 587 ps
     - the update register's gate takes ``fc_valid``
   * - trunk flop to the write-side and scheduler root gates
     - about 950 ps less the insertion delay below the gate
     - the longest enable path (finding R3). With the enables of release 1.1,
       at placement in the run of commit ``40e9902`` (``make root_enables``):
       +182.4 ps to the write-side gate (from ``read.done_valid``), +286.7 ps
       to the scheduler's, +249.4 ps to the read side's and +263.1 ps to the
       macros'
   * - macro read to decode register
     - 1250 - 38 - 240 = 972 ps
     - 218 ps clock-to-output with the 10% derate of a typical-only view
   * - age matrix through the third-entry scan to ``third_need``
     - 1250 - 38 = 1212 ps less setup and skew
     - +11.0 ps at 32 entries, routed and extracted, the worst setup
       endpoint of the block. 21 of the 84 ``third_need`` bits have less than
       50 ps. No run has closed this path at 64 entries (finding R20).
   * - ``next_need`` and ``third_need`` to ``credit_next_ok``
     - 1212 ps less setup and skew
     - +361.8 ps from ``third_need`` and +398.8 ps from ``next_need``,
       routed and extracted at 32 entries

The worst path to ``third_need`` runs from an age-matrix flop through the
scans and the fetch of the third need, 25 cells after the launching flop
(16 gates, 9 buffers or inverters). Its
data part is 1,087 ps. Its capture clock comes 125 ps before the launch
clock, less 47.5 ps of common-path pessimism, so with zero skew it would have
about 88 ps.

Clocks and resets
-----------------

``clk`` enters on the west edge and runs on an ungated trunk to a cluster of
root clock gates near the centre of the standard-cell area, one per unit
group: write side (input stage, write unit, line allocator, configuration),
entry table and scheduler (with the credit counters), read side, and the
macros. Below them, Yosys ``clockgate`` puts an ``ICGx1`` gate on every
register bank with an enable.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
   * - input register leaf gate (on the trunk)
     - ``xbar_valid``, straight from the port
   * - credit update register leaf gate (on the trunk)
     - ``fc_valid``, straight from the port
   * - write side root
     - trunk flop of ``xbar_valid``, a memory write or stop still to finish,
       an entry, line or TLP returned by the read side, or the configuration
       handshake
   * - entry table and scheduler root
     - trunk flop of ``xbar_valid`` with ``xbar_sop``, a credit update or
       refund, the read side taking the FIFO head, an issue in the last
       cycle, or any of these in the two cycles before
   * - read side root
     - the FIFO head and a free slot, a slot that is not waiting for its
       line, a waiting slot whose line may have been marked or stopped at the
       last edge, a line in the decode, align, output or skid stage, or a
       return pulse
   * - macro root
     - a memory write, or any read side term that can start a read

Each root opens only for an edge at which one of its registers can change.
Every enable is an OR of register outputs of the cycle before that edge, or
of the AND of two of them, so that it crosses the block to its gate within the
cycle. The write side's also takes the configuration handshake's busy term,
which compares two synchronized bits and tests a two-bit count. Most terms
come from flops below the root gates, so their paths start a full insertion
delay late (see the budget table). Between lines of a cut-through TLP the read slot waits with its clock
stopped. A trunk flop records that the write side marked or stopped a line at
the last edge, and only then is the waiting slot clocked to look again. The
scheduler reaches a fixed point two edges after its last allocation, credit
update, FIFO pop, table write or issue, because its scan, credit and order
registers are each loaded from registers that those events load. Its root
therefore stays open for two cycles after each of them, and it is closed
while a TLP waits in the FIFO for the read slot.

While the synchronized core reset is asserted every enable is forced on, so
every synchronous reset takes effect behind closed gates (finding R7).
``scan_en`` drives the test enable of every gate. The target is at least 92%
of flops behind a clock gate and skew within 80 ps over every ``clk`` sink,
flops and macro clock pins, at every corner.

The tree is built in five steps (``flow/cts.tcl``). Every leaf gate that
serves more than 20 registers is copied, one copy for each group of at most
20 nearby registers, placed among them, and every gate becomes ``ICGx4``, so a
leaf gate drives its registers directly. The tree builder then builds a tree
of ``BUFx12`` on each clock net that still has more than 20 loads. Each
register file gets a clock buffer of its own beside its pins, because one
buffer cannot drive several 25 fF macro clock pins. Each tree and register-file
buffer is then given the smallest buffer whose output slew at SS stays within
60 ps on its load, sized from the leaves up, which is about 38 ps at TT
against the 60 ps limit. Last, the branches are balanced with chains of
``BUFx2`` delay buffers, each placed at the highest pin below which no sink is
already late, and at that pin's own position. One such buffer adds about
35 ps at SS on the built tree, which is the balancing step. Placement times each leaf gate's enable 100 ps, and each root gate's
350 ps, ahead of its registers, and repairs setup with an 80 ps margin for the
5% derate on the tree's latency, which ideal clocks leave out.
``runs/cts-balance.rst`` gives the figures that led to each step.

Each reset is asserted asynchronously and released through
``egq_reset_sync``, which ``test_mode`` makes transparent. Flops below it use
the reset synchronously, since no ASAP7 scan flop has an asynchronous reset.
``xbar_ready``, ``xbar_accept``, ``link_valid`` and ``fc_ready`` are ANDed with
the synchronized reset, so they fall the moment ``rst_n`` falls.

The only crossings are between ``clk`` and ``aon_clk``: the core's idle
status, sleep-ready flag and sleep-clear flag into the always-on side, the
sleep request into the core, each through a two-flop ``egq_sync``; the idle
threshold, held in the core and taken under a synchronized request and
acknowledge; and the resets. The sleep request and the sleep-clear flag form
a four-phase handshake, so the always-on side acknowledges only a sleep state
that the core reached for the request now standing. The core's copy of the
request does not take the core reset, so a request that stands through a core
reset keeps the port closed. Each crossing is bounded by ``set_max_delay`` of one core period with
``-ignore_clock_latency``.

Floorplan
---------

The outline is a rectangle of 1.6:1, sized from the synthesis with the third
credit need so that standard-cell and macro area fill 53% of the core, and
fixed there at 183.762 x 115.020 um. Its long north edge faces
the crossbar and its long south edge the data-link layer.

The nine payload macros form a band across the middle, west to east in bit
order, with bank 0 (the lowest coded bits) at the east end. Their pins are
on one side (west in R0), so they stand in mirrored pairs whose pin sides
face a shared channel at least 10 um wide, and the backs of neighbouring
pairs abut with a halo. Write data comes down from the north and read data
leaves to the south, so each 64-bit word runs north to south in its own
column. The three header macros stand in a column flush with the east edge,
pins facing west. The entry table and scheduler take the full height between
the band and the header column. The write control and line allocator sit in
the north strip above the band's eastern pairs, and the read control and
credits in the south strip below them, beside ``fc_*``. The input register
lines the north edge and the output register the south edge, bit-sliced above
and below their macros. The always-on logic and reset synchronizers sit at
the west edge by their pins. Channels between macros get soft blockages, so
the placer leaves them to routing.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``xbar_*``, ``xbar_data`` bit 0 at the east end and bit 511 at the west end
   * - south
     - ``link_*``, likewise in bit order; ``fc_*`` east of ``link_*``
   * - west
     - ``clk``, ``rst_n``, ``aon_clk``, ``aon_rst_n``, ``pm_*``, ``err_*``,
       ``scan_*``, ``test_mode``

Power grid
----------

Signals use M2 to M7. The grid is M1 and M2 rails, M5, M6 and M7 straps, and
M8 and M9 straps fed from a bump array of 50 um pitch in x and y, VDD and VSS
alternating like a checkerboard, the first bump at (25, 25) um from the die's
lower-left corner. Each bump is a 16 um square pad that feeds its rail's M9
straps under it, and those points are the feed points of the IR-drop check.
M8 and M9 carry no signals, so they are covered with straps 2 um wide at the
deck's 1 um spacing for that width, VDD and VSS alternating, and both layers
are the block's supply pins. Each rail then has a strap every 6 um on each
layer, and a bump pad lands on two or three straps of its rail.
The static drop must stay within 3% per rail at 1.25 times full-load power,
so the check holds it to 2.4% at the workload's own power. The workload is
the steady window of the full-load run, from ``load_start_ns`` to
``load_end_ns``, with payload sizes that make every TLP as many lines out as
in (finding R13).

Power
-----

Full load is all four VCs at line rate both ways. Idle is no traffic, full
credits and no sleep request, and must draw at most 15% of full-load
standard-cell power. Partial load is one VC at a quarter of line rate, at
most 40% of full load, for standard cells alone and with SRAM power scaled by
access counts from the estimates of 1.5 mW per 128x64 and 1.0 mW per 64x64
macro at full load. The macros have only a typical view, so every figure that
rests on them is an estimate. The kit's Liberty for the register files
carries a placeholder energy of 1.345 pJ on every clock edge (about 4.3 mW a
macro at 800 MHz), so the flow and sign-off read a copy written at build time
without internal and leakage power, and each macro's power is the estimate
above alone.

Test
----

Flops are swapped to ``SDFH*`` scan flops after floorplanning and stitched
by location into 16 chains on ``clk`` and one on ``aon_clk`` (chain 16), so
no chain mixes clocks. Synchronizer flops stay out of the chains. ``scan_en``
drives the clock gates' test enable, and ``test_mode`` makes the reset
synchronizers transparent. The scan ports stand in the RTL, with outputs tied
low until stitching.
