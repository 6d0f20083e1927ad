Hazelwood-EGQ interface
=======================

Hazelwood-EGQ takes TLPs from the switch crossbar, stores them with SEC-DED
protection, orders them per virtual channel (VC) and sends them to the
data-link layer when the link partner's flow-control credits allow. This page
specifies what you see at the ports. Every rule that the testbench checks is
stated here once. Internal structure is in the design plan.

All times are in cycles of ``clk`` (1.25 ns) unless ``aon_clk`` is named. A
*transfer* is a rising edge of ``clk`` at which the handshake of that
interface is complete. A *queue* is one VC and one type, numbered
``q = 3 * vc + type``, so there are twelve queues.

Ports
-----

Every output comes straight from a flop. ``xbar_ready``, ``xbar_accept``,
``link_valid`` and ``fc_ready`` are also forced low while the core reset is
asserted, from the moment ``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``aon_clk``
     - in
     -
     - always-on clock, 100 MHz, asynchronous to ``clk``
   * - ``aon_rst_n``
     - in
     - async
     - always-on reset, active low
   * - ``xbar_valid``
     - in
     - ``clk``
     - a line is offered
   * - ``xbar_sop``
     - in
     - ``clk``
     - the line is a header line
   * - ``xbar_eop``
     - in
     - ``clk``
     - the line is the last line of its TLP
   * - ``xbar_vc[1:0]``
     - in
     - ``clk``
     - VC of the TLP, valid with ``xbar_sop``
   * - ``xbar_type[1:0]``
     - in
     - ``clk``
     - 0 posted, 1 non-posted, 2 completion, 3 malformed; valid with
       ``xbar_sop``
   * - ``xbar_data[511:0]``
     - in
     - ``clk``
     - line data
   * - ``xbar_ready``
     - out
     - ``clk``
     - lines are taken
   * - ``xbar_accept[11:0]``
     - out
     - ``clk``
     - bit ``q``: a header line of queue ``q`` is taken
   * - ``link_valid``
     - out
     - ``clk``
     - a line is offered to the link layer
   * - ``link_sop``, ``link_eop``
     - out
     - ``clk``
     - first and last line of the TLP
   * - ``link_vc[1:0]``, ``link_type[1:0]``
     - out
     - ``clk``
     - VC and type, valid on every line of the TLP
   * - ``link_poison``
     - out
     - ``clk``
     - the link layer must nullify this TLP
   * - ``link_data[511:0]``
     - out
     - ``clk``
     - line data
   * - ``link_ready``
     - in
     - ``clk``
     - the link layer takes the offered line
   * - ``fc_valid``
     - in
     - ``clk``
     - a credit update is offered
   * - ``fc_vc[1:0]``, ``fc_type[1:0]``
     - in
     - ``clk``
     - queue of the update (type 3 is ignored)
   * - ``fc_hdr[7:0]``, ``fc_data[11:0]``
     - in
     - ``clk``
     - header and data credit limits
   * - ``fc_ready``
     - out
     - ``clk``
     - updates are taken
   * - ``err_ecc_corrected``
     - out
     - ``clk``
     - one-cycle pulse: a corrected memory error
   * - ``err_ecc_uncorrectable``
     - out
     - ``clk``
     - one-cycle pulse: an uncorrectable memory error
   * - ``err_malformed``
     - out
     - ``clk``
     - one-cycle pulse: a malformed or mis-framed TLP
   * - ``pm_sleep_req``
     - in
     - ``aon_clk``
     - the power manager asks the port to sleep
   * - ``pm_sleep_ack``
     - out
     - ``aon_clk``
     - the port is asleep, and ``clk`` may stop
   * - ``pm_idle``
     - out
     - ``aon_clk``
     - the port has been idle for the programmed time
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable, test mode; both low in functional use
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     -
     - scan chains; chains 0 to 15 on ``clk``, chain 16 on ``aon_clk``

Scan ports stand in the RTL, and ``scan_out`` is tied low until the chains
are stitched after placement.

Crossbar input
--------------

A line transfers at an edge where ``xbar_valid`` and ``xbar_ready`` are high,
and, for a header line (``xbar_sop`` high) of type 0 to 2, also
``xbar_accept[3 * xbar_vc + xbar_type]`` is high. The crossbar must hold a
header line that does not transfer and may offer another queue's TLP in its
place. It must not let such a header stop the other queues' TLPs: a posted
request or completion of a queue whose ``xbar_accept`` bit is high must be
offered even while a non-posted request waits for its own bit, since the
port's freedom from deadlock rests on it. A header line of type 3 needs only ``xbar_ready``. Once a header line
has transferred, the crossbar sends that TLP's remaining lines before any
other header line, with bubbles allowed.

``xbar_ready`` is high whenever the core is out of reset, awake or asleep, so
the lines that an admitted TLP still owes are always taken. New TLPs are
held back through ``xbar_accept`` alone.

Line format
~~~~~~~~~~~

The header line carries the TLP header in bits 127:0 and zero above. Header
byte ``n`` is bits ``8n+7:8n``, so DW0 byte 0 (Fmt and Type) is bits 7:0. A
3-DW header leaves bytes 12 to 15 zero. Payload lines follow, line-aligned:
payload byte ``k`` is in payload line ``k / 64``, bits
``8(k mod 64)+7 : 8(k mod 64)``. Bytes of the last payload line beyond the
payload are ignored.

The port reads these header fields:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - Fmt[2:0]
     - 7:5
     - Fmt[1] set means the TLP has a payload
   * - Type[4:0]
     - 4:0
     - configuration message match
   * - Attr[2] (ID-based ordering, IDO)
     - 10
     - ordering exemption
   * - Attr[1] (relaxed ordering, RO)
     - 21
     - ordering exemption, completions only
   * - Length[9:8], Length[7:0]
     - 17:16, 31:24
     - payload length in DW, 0 meaning 1024
   * - ordering ID
     - {39:32, 47:40}
     - bytes 4 and 5: Requester ID of a request, Completer ID of a
       completion
   * - Message Code
     - 63:56
     - configuration message match
   * - Vendor ID
     - {87:80, 95:88}
     - configuration message match
   * - DW3
     - {103:96, 111:104, 119:112, 127:120}
     - configuration address and data

The payload length is ``P = 4 * Length`` bytes when Fmt[1] is set, and zero
otherwise, so a memory read of any Length carries no payload. A TLP is
``1 + ceil(P / 64)`` lines on the crossbar.

Malformed and mis-framed TLPs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TLP whose header line shows it to be bad is dropped whole: all its lines
are taken and discarded, it never reaches a queue, and ``err_malformed``
pulses once. A header line ends the discard and is judged as a new header
line. A header line is bad when ``xbar_type`` is 3, or when Fmt[1] is
set and the Length exceeds 128 DW (512 bytes, Length 0 included).

A TLP that is good by its header but whose ``xbar_eop`` comes early or late
against its payload length is already queued, and may be under way on the
link. It is sent with exactly the lines that its payload length gives, with
``link_poison`` high on its last line (see Link output), and
``err_malformed`` pulses once.

- Early end: ``xbar_eop`` on a line before the last one owed. Missing payload
  bytes are sent as zero.
- A header line arriving while a TLP still owes lines ends the open TLP early
  in the same way, and is then judged as a new header line.
- Late end: the last line owed has no ``xbar_eop``. The following lines, up to
  and including the next ``xbar_eop``, are taken and discarded. A header line
  ends the discard and is judged as a new header line.
- A payload line with no open TLP is taken, discarded and reported on
  ``err_malformed``.

Admission and ``xbar_accept``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port holds ``HEADER_ENTRIES`` header entries (32, as the design plan
sets it) and 128 payload lines. Each of the twelve queues owns a
private reservation of one entry and eight lines, and the rest form a shared
pool of ``HEADER_ENTRIES - 12`` entries and 32 lines. An admitted TLP holds
one entry and ``ceil(P / 64)`` lines, counted from the cycle after its header
line transfers until its last line has been read for the link. A queue's first entry
and first eight lines come from its reservation, and the rest from the pool.
A queue that holds e entries and l lines uses max(0, e - 1) entries and
max(0, l - 8) lines of the pool.

``xbar_accept`` is registered, so it is decided a cycle before the header
that it admits, while another header may be transferring. The port raises
``xbar_accept[q]`` for the next cycle when the port is awake and

- the pool has at least two free entries and 16 free lines, or
- queue ``q`` holds nothing (a header counts from the cycle after it
  transfers), and ``xbar_accept[q]`` is low in the current cycle, so no
  header of queue ``q`` can be transferring.

The second rule means a queue whose TLPs can be sent is never held back by
other queues: an empty queue is offered its reservation within two cycles.
Posted requests and completions therefore keep moving while non-posted
requests of the same VC wait for credits, and no VC blocks another.

Link output
-----------

A line transfers at an edge where ``link_valid`` and ``link_ready`` are high.
While ``link_valid`` is high and ``link_ready`` low, every ``link_*`` output
holds its value. ``link_ready`` may change in any cycle.

On the link the header and payload are packed. The first line holds the
header in bits 127:0 and payload bytes 0 to 47 above it. Output line ``j``
for ``j >= 1`` holds payload bytes ``64j - 16`` to ``64j + 47``. A TLP of ``P``
payload bytes is ``max(1, ceil((16 + P) / 64))`` lines on the link. Bytes
beyond the payload are zero, and the header is sent as it was received (a
3-DW header keeps bytes 12 to 15 zero).

``link_sop`` marks the first line and ``link_eop`` the last, and ``link_vc``
and ``link_type`` are held on every line of the TLP. Lines of one TLP are
sent in order and are never interleaved with another TLP's lines, but a TLP's
lines may have bubbles between them when its payload arrives slowly.

``link_poison`` tells the link layer to nullify the TLP. Once it is high on
a line of a TLP it stays high to ``link_eop``, and it is always high on
``link_eop`` of a poisoned TLP. It is raised:

- on every line, for an uncorrectable error in the header entry (see
  Memory protection);
- from the first output line that holds a byte of a payload line with an
  uncorrectable error, or of a missing payload line;
- on the last line only, for a late end.

A TLP that is not poisoned has ``link_poison`` low on every line.

Ordering
--------

The port keeps the PCIe producer-consumer order within each VC. TLPs of
different VCs have no order between them.

.. list-table::
   :header-rows: 1

   * - later TLP
     - may it pass an earlier posted request of the same VC?
     - may it pass an earlier non-posted request?
     - may it pass an earlier completion?
   * - posted
     - no
     - yes
     - yes
   * - non-posted
     - only with IDO set and an ordering ID that differs from the posted
       request's
     - no, within its queue; yes otherwise
     - yes
   * - completion
     - with RO set, or with IDO set and an ordering ID that differs from the
       posted request's
     - yes
     - no, within its queue

"Within its queue" means TLPs of one queue leave in arrival order. Relaxed
ordering never lets a non-posted request pass a posted request, because a
read with RO set could otherwise pass an earlier write to the same address.
This is stricter than PCIe requires, and always legal.

The rules hold between a TLP and every earlier TLP, ready or not. Posted
requests never wait for non-posted requests or completions, whatever their
credits.

Scheduling
~~~~~~~~~~

Each cycle the port issues at most one TLP. A queue is a candidate when its
oldest TLP may be sent by the rules above and its VC and type have the
header and data credits for it. The VC is picked by a 32-slot weighted
round-robin table: the first slot at or after the table pointer whose VC has
a candidate wins, and the pointer moves to the slot after it. Within the VC,
the type is picked round-robin among its candidates, starting after the type
that the VC sent last. Fairness is not checked by the testbench beyond this:
every queue that is a candidate in every cycle issues within 96 issues,
provided its VC has a slot in the table. A VC without a slot is never picked,
so its TLPs stay queued (and the port never reaches idle) until a
configuration write, sent on a VC that has a slot, gives it one. After a core
reset the pointer is at slot 0, and every VC counts completion as the type it
sent last.

The port issues into a four-entry queue ahead of the read pipeline, and
stops issuing while that queue is full. A TLP that has issued holds its
credits even while the link stalls it.

Flow-control credits
--------------------

The link layer sends the link partner's credit limits, one queue per
transfer: a transfer is an edge where ``fc_valid`` and ``fc_ready`` are high.
``fc_hdr`` and ``fc_data`` are the PCIe CREDIT_LIMIT fields for headers and
for data in 16-byte units. The link layer holds ``fc_valid`` and the fields
until the transfer, and while ``fc_ready`` is low it keeps the latest limit of
each queue and sends it once ``fc_ready`` rises. It never drops the first
update of a queue.

Each header credit field and data credit field has its own state:

- After a core reset it has had no update, and grants no credit.
- The first update sets it. A limit of zero in the first update makes that
  field infinite; the other field is judged from its own value.
- Later updates replace a finite limit. An update of an infinite field is
  ignored.

A TLP needs one header credit and ``ceil(P / 16)`` data credits. It may be
issued when, for each field, the field is infinite, or it has had an update
and ``(limit - (consumed + needed)) mod 2^n <= 2^(n-1)``, with ``n`` = 8 for
headers and 12 for data. A TLP that needs no data credit ignores the data
field, updated or not. Issuing adds the TLP's needs to the consumed counters,
modulo ``2^n``. The consumed counters start at zero after a core reset.

A TLP sent with ``link_poison`` is nullified by the link layer, so the link
partner never counts it. The port therefore subtracts its header and data
credits from the consumed counters when its ``link_eop`` line transfers.

``fc_ready`` is high while the core is out of reset and awake. It falls
before ``pm_sleep_ack`` rises and rises again on wake. An update is used by
issue decisions from at most four cycles after its transfer.

Configuration
-------------

A configuration message is a posted TLP (``xbar_type`` 0) whose header has
Fmt 001, Type 10100 (message, local and terminate at receiver), Message Code
0x7E (vendor-defined Type 0) and the Vendor ID of the ``CONFIG_VENDOR_ID``
parameter (set at integration, 0x0000 by default), and is one line long. The port consumes it, so it never reaches a
queue or the link. Every other message, vendor-defined or not, is ordinary
posted traffic. A configuration message without ``xbar_eop`` on its header
line is still applied, and its later lines up to ``xbar_eop`` are discarded
with a pulse of ``err_malformed``. A header line ends the discard and is judged
as a new header line.

DW3 carries the register write: the address is DW3 bits 31:24 (header byte
12) and the data DW3 bits 23:0 (bytes 13 to 15, byte 13 most significant).
Writes to other addresses are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - address
     - register
     - reset value
     - fields
   * - 0x00 to 0x03
     - ``WRR_SLOTS_n``
     - slot ``s`` holds VC ``s mod 4``
     - data bits ``2i+1:2i`` are the VC of slot ``8n + i``, for ``i`` = 0 to 7
   * - 0x04
     - ``IDLE_THRESHOLD``
     - 64
     - data bits 15:0: ``aon_clk`` cycles of idle before ``pm_idle`` rises.
       0 acts as 1.
   * - 0x05
     - ``ECC_INJECT``
     - disarmed
     - see below

``ECC_INJECT`` fields: bits 6:0 first bit (0 to 71 of the codeword), bits 13:7
second bit, bit 14 flips the second bit too, bit 15 target (0 payload, 1
header), bits 18:16 codeword (payload 0 to 7 within the line, header 0 to 2),
bit 23 arm. When bit 14 is set and both bit numbers are equal, that bit is
flipped once. A write with bit 23 set arms the injection, and a write with bit
23 clear disarms it. Armed, it flips the chosen bits of the chosen codeword
in the next payload line (or header entry) written after the message, and
then disarms. For a header, codewords 0 and 1 hold header bytes 0 to 7 and 8
to 15 and codeword 2 holds the entry's line pointer and count. Codeword 2
stores only its data bits 0 to 39 and its check bits, so a flip of its data
bits 40 to 63 has no effect.

A configuration write takes effect within three cycles of its transfer, and
an issue decision in that window may use the old or the new value. The idle
threshold reaches the always-on side within 16 ``aon_clk`` cycles.

Memory protection
-----------------

Payload and header entries are stored as (72,64) SEC-DED codewords. Payload
codeword ``k`` (0 to 7) holds line bytes ``8k`` to ``8k+7``, that is line bits
``64k+63:64k``, 8 check
bits per 64-bit word, the code described for memory words in *DREAM: Dynamic
eRror compEnsation And Masking*, Section V. The port uses the Hsiao form of
that code. Codeword bits 63:0 are the data and 71:64 the check bits. Data
bit ``i`` has column ``h(i)`` of the parity-check matrix, where ``h(0)`` to
``h(55)`` are the 56 eight-bit values of weight 3 in ascending order and
``h(56)`` to ``h(63)`` the first eight values of weight 5 in ascending order.
Check bit ``j`` is the XOR of the data bits whose column has bit ``j`` set.
On a read, a zero syndrome is clean, a syndrome equal to a column (or of
weight 1) is a single error and is corrected, and any other syndrome is
uncorrectable.

- A corrected error pulses ``err_ecc_corrected``, and the data is sent
  corrected. Errors read in one cycle give one pulse.
- An uncorrectable error in a payload line pulses ``err_ecc_uncorrectable``
  and poisons the TLP from the first output line that holds that line's
  bytes. The bytes of the failing codeword are sent as read, and are not
  specified.
- An uncorrectable error in a header entry, or a line pointer or count that
  disagrees with the port's own copy, pulses ``err_ecc_uncorrectable`` and
  poisons every line of the TLP. The TLP is still sent with the number of
  lines that its admitted length gives.

Idle and sleep
--------------

The core is *idle* when it holds no TLP and has none in flight: no entry
held, nothing issued and unsent, no line offered on ``xbar_*``, taken or not,
``link_valid`` low, and no credit update or refund being applied. The always-on side counts ``aon_clk`` cycles during which
the synchronized idle status has been high, and raises ``pm_idle`` when the
count reaches ``IDLE_THRESHOLD``. ``pm_idle`` falls within four ``aon_clk``
cycles after the core stops being idle for at least two ``aon_clk`` cycles.
The idle status crosses through a two-flop synchronizer with no pulse
stretching, so a burst of activity shorter than one ``aon_clk`` cycle (a lone
configuration message, say) may leave ``pm_idle`` high. ``pm_idle`` is advice
to the power manager, and the sleep handshake below still drains the core
before ``pm_sleep_ack`` rises.

The sleep handshake is four-phase:

1. The power manager raises ``pm_sleep_req``.
2. The port clears ``xbar_accept``, finishes every admitted TLP (receiving its
   remaining lines and sending it on the link as credits allow) and waits
   until the core is idle, then lowers ``fc_ready`` and turns its clock gates
   off.
3. The port raises ``pm_sleep_ack``. The power manager may then stop ``clk``.
4. To wake, the manager restarts ``clk`` and lowers ``pm_sleep_req``. The
   port raises ``fc_ready`` and ``xbar_accept`` as its rules allow, and then
   lowers ``pm_sleep_ack``.

If ``pm_sleep_req`` falls before ``pm_sleep_ack`` rises, the port reopens and
never raises ``pm_sleep_ack``. The core takes every request in full, so a
request given up less than four ``aon_clk`` cycles after it rose may keep the
port closed for up to five ``aon_clk`` cycles after it rose, and if the
request rises again by then the port goes on towards sleep without
reopening. A TLP that cannot get credits
keeps the port awake, so sleep waits for the link partner. So does a header
line that the crossbar holds. ``pm_sleep_req`` must stay high until
``pm_sleep_ack`` is high or the manager gives up, and must not rise again
before ``pm_sleep_ack`` has fallen.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own
clock.

Core reset (``rst_n`` low) empties every queue and entry, returns every
credit field to "no update yet" and the consumed counters to zero, and
returns the configuration registers to their reset values. From the moment
``rst_n`` falls ``xbar_ready``, ``xbar_accept``, ``link_valid`` and ``fc_ready``
are low, so a TLP partly received or sent is cut. A core reset is also a
reset of the link layer's transmit flow control: the link layer nullifies a
TLP that the reset cut, runs flow-control initialization again and sends
its first updates once ``fc_ready`` is high. The crossbar likewise drops a TLP
that the reset cut. ``xbar_ready`` rises within four cycles after ``rst_n``
rises, and so do ``xbar_accept`` and ``fc_ready`` unless a sleep request
stands. At power-up, hold ``rst_n`` low until at least three ``clk`` cycles
after the first rising edge of ``aon_clk`` at which ``aon_rst_n`` is low. A
transfer in the first cycle that they are high is taken. The
always-on side keeps running and sees the port busy during the reset, so
``pm_idle`` falls, and it receives the reset value of ``IDLE_THRESHOLD``
again. A core reset shorter than one ``aon_clk`` cycle may leave ``pm_idle``
high, and the always-on side uses its old threshold until the reset value
reaches it, within 16 ``aon_clk`` cycles.

A core reset while ``pm_sleep_req`` is high keeps the port closed, whether the
request rose before the reset or during it. ``xbar_accept`` and ``fc_ready``
are then low from the moment ``rst_n`` falls until ``pm_sleep_req`` falls.
``pm_sleep_ack`` stays high through the reset if it was high, and otherwise
rises once the core is idle after the reset. It falls only after the request
falls, as in step 4 of the handshake. A request that rises less than two
``aon_clk`` cycles before ``rst_n`` rises may be handled as one raised after
the reset. A request that falls less than two ``aon_clk`` cycles before
``rst_n`` rises may likewise be handled as one that falls after the reset.

Always-on reset (``aon_rst_n`` low) clears the idle count and the handshake,
and sets the idle threshold of the always-on side to 64, the reset value of
``IDLE_THRESHOLD``. ``pm_idle`` and ``pm_sleep_ack`` are low from the first
``aon_clk`` edge after ``aon_rst_n`` falls until the reset ends, and the core,
which then sees no sleep request, reopens and keeps running. A request that
stands when the reset ends is taken as a new one once the core has reopened,
so ``clk`` must run for it to be acknowledged. After an always-on reset a
request counts as raised no earlier than three ``aon_clk`` cycles after
``aon_rst_n`` rises.

After the reset the always-on side takes the idle threshold from the core
again, at a fixed edge. Number the rising edges of ``aon_clk`` from 1 at the
first edge after ``aon_rst_n`` rises. The core sends its threshold to the
always-on side once after each core reset and once after each write of
``IDLE_THRESHOLD``. If it has made an even number of sends since its last
core reset, the always-on side takes the threshold at edge 7, and if the
number is odd, at edge 12. ``pm_idle`` is judged against 64 up to and
including that edge, and against the value taken from the next edge on. With
the port idle throughout, the idle count is 1 at edge 5 and grows by one at
each edge, so ``pm_idle`` rises at edge 8 (13 for an odd number of sends), or
at edge ``IDLE_THRESHOLD + 4`` if that is later.

These edges hold when no write of ``IDLE_THRESHOLD`` and no core reset fall
between 16 ``aon_clk`` cycles before ``aon_rst_n`` falls and the edge at which
the threshold is taken. Writes made while an earlier value is still on its way
are sent together once that value has been taken, and count as one send.
Traffic before the threshold is taken opens the core's clocks, and the core
then counts itself busy while it sees the acknowledge differ from its request,
which can last until the threshold is taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a header entry or payload line released and allocated in one cycle
     - cannot happen: a released entry or line can be allocated from the
       next cycle on
   * - a TLP issued in the cycle a TLP of the same VC is admitted
     - the new TLP's ordering state is built with the issued TLP already
       gone, so it never waits for it
   * - back-to-back issue from one queue, or of a TLP whose only blocker has
       just issued
     - it is a candidate in the next cycle, so some TLP issues in every cycle
       while candidates remain and the issue queue has room; the pick among
       several candidates follows the WRR table and the type round-robin
   * - a credit update and an issue on one field in one cycle
     - both apply; the issue is judged against the older limit
   * - a credit refund and an issue on one field in one cycle
     - both apply to the consumed counter
   * - two updates of one queue in consecutive cycles
     - applied in order; the later limit stands
   * - a configuration write under traffic
     - applied within three cycles; picks in that window may use either value
   * - ``pm_sleep_req`` rising in the cycle a header transfers
     - that TLP is admitted and sent before ``pm_sleep_ack`` rises
   * - ``rst_n`` falling during a transfer
     - the transfer does not happen; partial TLPs on both sides are cut
   * - a credit update offered during sleep
     - not taken, since ``fc_ready`` is low; the link layer keeps it
   * - ``link_ready`` low while a TLP is under way
     - the port holds the line; the TLP resumes when ``link_ready`` rises

Latency
-------

With the queues empty and credits available, the first line of a TLP is on
``link_*`` seven cycles after its header line transfers on ``xbar_*``
(counting the transfer cycle as 0), whether the port was idle with its clock
gates off or awake. The specification's limit is nine cycles.
