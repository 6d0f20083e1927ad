Hazelwood-EGQ integration
=========================

Hazelwood-EGQ is the egress queue and ordering-aware VC scheduler of one PCIe
Gen5 x8 switch port. It is hardened as one flat block, ``hazelwood_egq``, in
ASAP7 for 800 MHz, and a switch places twelve of them, one for each port.
Each block takes TLPs from the crossbar on its north edge and sends them to
its port's data-link layer on its south edge, as the link partner's credits
allow. It holds nine ``fakeregfile_128x64`` payload macros and three
``fakeregfile_64x64`` header macros.

The block is hardened with ``HEADER_ENTRIES`` = 32 and ``CONFIG_VENDOR_ID`` =
0x0000. The interface specification (section Configuration) lets you choose
the vendor ID at integration, but in the hard block it is fixed at synthesis.
Every port therefore consumes a one-line vendor-defined Type 0 message with
Vendor ID 0x0000 as a configuration write, and another value needs a new run
of the flow.

Figures that depend on the implementation come from the sign-off run, the
``make signoff`` run of commit ``e09e823`` whose final database the hand-off
views are written from. Figures fixed by the specification or the flow
settings are cited to them. In the sign-off run the block has 53,665 standard
cells after synthesis and 73,330 after routing, taps and fill aside, besides
the twelve macros.

Outline and pins
----------------

The outline is a rectangle of 183.762 x 115.020 um (21,136 um2), fixed
after the third-need change (design plan, section Floorplan). The core is inset 2.16 um on
every side. Place the block in R0, because the bump map below is tied to its
lower-left corner.

Signal pins are on three edges. The abstract lists 1,125 signal pins and the
two supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 10 58 20

   * - edge
     - layer
     - pins
     - count
   * - north
     - M5
     - ``xbar_*``
     - 532
   * - south
     - M5
     - ``link_*``, ``fc_*``
     - 547
   * - west
     - M4
     - ``clk``, ``rst_n``, ``aon_clk``, ``aon_rst_n``, ``pm_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``err_*``
     - 46
   * - east
     -
     - none
     - 0

Each pin is a shape one track wide (0.024 um) and 0.4 um deep from the edge,
centred on a track of its layer. ``xbar_data`` runs along the north edge over
the payload macros, bit 511 at the west end and bit 0 at the east end.
``link_data`` has the same order on the south edge, each bit straight below
the crossbar bit of the same number. East of bit 0 come the sideband pins at
0.576 um pitch, lowest bit first. On the north edge they are ``xbar_valid``,
``xbar_sop``, ``xbar_eop``, ``xbar_vc``, ``xbar_type``, ``xbar_ready`` and
``xbar_accept``, from west to east. On the south edge they are
``link_valid``, ``link_sop``, ``link_eop``, ``link_vc``, ``link_type``,
``link_poison``, ``link_ready``, ``fc_valid``, ``fc_vc``, ``fc_type``,
``fc_hdr``, ``fc_data`` and ``fc_ready``.

On the west edge the pins stand at 0.96 um pitch. Above the payload band they
are, from south to north, ``clk``, ``rst_n``, ``aon_clk``, ``aon_rst_n``,
``pm_sleep_req``, ``pm_sleep_ack`` and ``pm_idle``. Below it they are, from
north to south, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
``scan_in[16]``, ``scan_out[0]`` to ``scan_out[16]``, ``err_ecc_corrected``,
``err_ecc_uncorrectable`` and ``err_malformed``. The abstract gives the
exact rectangle of every pin.

The abstract obstructs every routing layer from M1 to M9 over the block, so
the crossbar and link wiring must reach the pins from outside the outline.
Only the bumps land on the block.

Supply and bumps
----------------

The block carries its own power grid from M1 to M9: rails on M1 and M2,
straps on M5, M6 and M7, and M8 and M9 covered with straps. The M8 and M9
straps are the block's supply pins ``VDD`` and ``VSS``. They are 2 um wide at
1 um spacing, VDD and VSS alternating, so each rail has a strap every 6 um and
takes a third of each layer (flow settings, section Power grid). M8 straps
run east to west and M9 straps north to south, across the core.

The grid is fed from a bump array of 50 um pitch in x and y, the first bump at
(25, 25) um from the die's lower-left corner, VDD and VSS alternating like a
checkerboard with VDD at the first bump. Each bump is a 16 um square pad that
feeds its rail's M9 straps under it (design plan, section Power grid). Eight
bumps fall on the die, four for each rail.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres from the die's lower-left corner (um)
   * - VDD
     - (25, 25), (125, 25), (75, 75), (175, 75)
   * - VSS
     - (75, 25), (175, 25), (25, 75), (125, 75)

The IR drop check feeds each rail with an ideal supply at points every 4 um
along each of its M9 straps under a pad, and its figure holds only for this
map. From the chip you need the following:

- Place each port in R0 with a VDD bump of the chip's array at (25, 25) um
  from its lower-left corner. A bump at (25 + 50i, 25 + 50j) um is then VDD
  when i + j is even.
- Keep the ports a whole number of bump pitches apart, with an even number of
  pitches in x and y together. A step of 200 um in x keeps the rails in
  place, whereas a step of 150 um in y swaps them unless it comes with a
  50 um step in x.
- Connect each pad to the M9 straps of its own rail only. Since the straps
  repeat every 6 um, every 16 um pad covers at least two whole straps of each
  rail.
- Route nothing above the block but the pads.

If you place a port in another orientation or off this alignment, its bumps
fall on other straps, and you must check its drop again at chip level.

The block's share of the supply budget is a static drop of 3% per rail at
1.25 times its full-load power, measured from the bump points down to the
cells. The check therefore holds the block to 2.4% (16.8 mV of the 0.70 V
supply) at the full-load workload's own power (design plan, section Power
grid). The drop in the bumps, the package and the board is outside this share,
and you budget it at chip level.

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - sign-off run
   * - VDD
     - 2.4%
     - 1.54%
   * - VSS
     - 2.4%
     - 1.24%

The worst drop in the sign-off run is 10.8 mV on VDD and 8.7 mV on VSS, at a
full-load power of 34.4 mW at TT. That power includes the
register files' estimate, so the drop is an estimate too.

Clocks
------

``clk`` (800 MHz) and ``aon_clk`` (100 MHz, asynchronous to ``clk``) enter on
the west edge on M4. ``clk`` runs on an ungated trunk to root clock gates near
the centre of the block, and ``aon_clk`` serves the always-on logic, which
sits with the reset synchronizers by the west edge. The two clocks meet only
at the block's own synchronizers, so you need no phase relation between them.

The block's tree starts at each clock pin. The table gives the insertion
delay from the clock's edge at the pin to the block's registers in the
sign-off run, under the Liberty models' conditions (ideal input transition, no
derate). Earliest and latest are the models'
``min_clock_tree_path`` and ``max_clock_tree_path`` of the rising edge, and the mean is the
arrival that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` earliest (ps)
     - ``clk`` mean (ps)
     - ``clk`` latest (ps)
     - ``aon_clk`` mean (ps)
   * - SS (0.63 V, 100 C)
     - 415
     - 457
     - 510
     - 99
   * - TT (0.70 V, 25 C)
     - 291
     - 316
     - 347
     - 67
   * - FF (0.77 V, 0 C)
     - 215
     - 236
     - 267
     - 50

To balance the chip, drive each port's ``clk`` pin earlier than the crossbar's
and link layer's registers by the mean insertion delay. The port budgets
below assume that those registers see the clock at the block's mean arrival.
With the hand-off SDC's driving cell and derates the mean arrives later, and
the SDC states it in its header.

Port budgets
~~~~~~~~~~~~

Each budget is the chip's share of a path in functional mode, in ps from the
clock's mean arrival at the block's registers. For an input it is the time
your driving logic may take, and for an output the time your receiving logic
needs before the next edge. The block takes the rest of the period less 38 ps
of setup uncertainty, so a crossbar input leaves it 1250 - 560 - 38 = 652 ps.
Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``xbar_*``
     - ``clk``
     - 560
     - 560
   * - ``link_*``
     - ``clk``
     - 500
     - 500
   * - ``fc_*``
     - ``clk``
     - 625
     - 500
   * - ``err_*``
     - ``clk``
     -
     - 500
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 500
     - 500
   * - ``pm_*``, ``scan_in[16]``, ``scan_out[16]``
     - ``aon_clk``
     - 4000
     - 4000

In scan shift mode every port has 4,000 ps, 40% of the 10 ns shift period.

Resets
------

``rst_n`` resets the core and ``aon_rst_n`` the always-on side. Both are
active low, asserted asynchronously and released synchronously to their own
clock by a synchronizer inside the block (interface specification, section
Resets), so you may drive them from any clock. The registers below each
synchronizer take the reset on an edge of their clock, so that clock must run
while its reset is low.

The specification gives no order of release and no minimum width except at
power-up (interface specification, section Resets), and each reset may be
applied alone. Use the power-up sequence that the four-state
reset simulation verifies (*Four-state reset simulation*, section Sequence):

1. Start ``clk`` and ``aon_clk``.
2. Assert ``rst_n`` and ``aon_rst_n`` together, and hold both low over at
   least four rising edges of ``aon_clk`` (28 ``clk`` cycles).
3. Release ``aon_rst_n``, then ``rst_n``.
4. Wait for ``xbar_ready``, ``xbar_accept`` and ``fc_ready``, which rise
   within four cycles after ``rst_n`` rises while ``pm_sleep_req`` is low. A
   transfer in their first cycle high is taken.

From the moment ``rst_n`` falls, ``xbar_ready``, ``xbar_accept``,
``link_valid`` and ``fc_ready`` are low, so a TLP partly received or sent is
cut. A core reset is also a reset of the link layer's transmit flow control.
The link layer must nullify a TLP that the reset cut, run flow-control
initialization again and send its first updates once ``fc_ready`` is high, and
the crossbar must drop a TLP that the reset cut. The always-on side keeps
running through a core reset and sees the port busy, so ``pm_idle`` falls. A
core reset while ``pm_sleep_req`` is high keeps ``xbar_accept`` and
``fc_ready`` low until the request falls, and keeps ``pm_sleep_ack`` high if
it was (interface specification, section Resets).

An always-on reset alone clears the idle count and the sleep handshake, holds
``pm_idle`` and ``pm_sleep_ack`` low, and reopens the core. A sleep request
that stands when it ends is acknowledged only after the core has reopened, so
``clk`` must run. The always-on side then takes the idle threshold from the
core at a fixed edge, unless a core reset or a threshold write falls between
16 ``aon_clk`` cycles before ``aon_rst_n`` falls and that edge. With both
resets asserted together the edge is not fixed to the cycle, and ``pm_idle``
is judged against the reset value of 64 until the threshold is taken.

Crossbar
--------

The crossbar must obey these rules (interface specification, sections Crossbar
input and Admission and ``xbar_accept``):

- A line transfers at an edge where ``xbar_valid`` and ``xbar_ready`` are
  high. A header line (``xbar_sop`` high) of type 0 to 2 also needs
  ``xbar_accept[3 * xbar_vc + xbar_type]`` high, and a header line of type 3
  needs only ``xbar_ready``.
- A header line that does not transfer must be held, but the crossbar may
  offer another queue's TLP in its place. It must offer a posted request or a
  completion whose accept bit is high even while a non-posted request waits
  for its own bit, because the port's freedom from deadlock rests on it.
- Once a header line has transferred, the crossbar sends that TLP's remaining
  lines before any other header line. Bubbles are allowed.
- ``xbar_ready`` is high whenever the core is out of reset, awake or asleep,
  and new TLPs are held back through ``xbar_accept`` alone.

``xbar_accept`` is registered and decided a cycle ahead. An empty queue is
offered its reservation within two cycles, so no VC blocks another. The line
format, the malformed and mis-framed cases, and the configuration messages
that the port consumes are in the interface specification.

Link and credits
----------------

On the link, a line transfers at an edge where ``link_valid`` and
``link_ready`` are high. While ``link_ready`` is low every ``link_*`` output
holds, and ``link_ready`` may change in any cycle. The link layer must
nullify every TLP on which ``link_poison`` is high, because the port refunds
that TLP's credits when its ``link_eop`` line transfers.

The link layer sends the link partner's credit limits on ``fc_*``, one queue
per transfer, at an edge where ``fc_valid`` and ``fc_ready`` are high
(interface specification, section Flow-control credits). ``fc_hdr`` and
``fc_data`` are the PCIe CREDIT_LIMIT fields, data in 16-byte units, and an
update of type 3 is ignored. The link layer must obey these rules:

- It holds ``fc_valid`` and the fields until the transfer.
- While ``fc_ready`` is low, it keeps the latest limit of each queue and sends
  it once ``fc_ready`` rises.
- It never drops the first update of a queue. A field grants no credit until
  its first update, and a first update of zero makes that field infinite.

``fc_ready`` is high while the core is out of reset and awake. It falls before
``pm_sleep_ack`` rises and rises again on wake. An update counts for the port's
scheduling from at most four cycles after its transfer.

Errors
------

Each error output is a pulse of one ``clk`` cycle from a flop. Corrected
errors read in one cycle give one pulse, so a count of those pulses is a lower
bound of the errors. To collect the pulses on a slower clock, count or stretch
them on ``clk`` first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - pulses on
   * - ``err_ecc_corrected``
     - a single-bit error in a payload line or header entry, corrected before
       the data is sent
   * - ``err_ecc_uncorrectable``
     - an uncorrectable error in a payload line or header entry, or a line
       pointer or count that disagrees with the port's copy, and the TLP is
       sent with ``link_poison``
   * - ``err_malformed``
     - a TLP dropped as bad by its header (type 3, or a payload longer than
       128 DW, Length 0 included), a TLP whose ``xbar_eop`` comes early or
       late, a payload line with no open TLP, or a configuration message
       without ``xbar_eop`` on its header line

Sleep and idle
--------------

The power manager talks to the port on ``pm_*`` in the ``aon_clk`` domain.
Drive ``pm_sleep_req`` from ``aon_clk``. The block registers it on ``aon_clk``
and takes it into ``clk`` through a two-flop synchronizer. The handshake and
the idle timer run on ``aon_clk``, so ``aon_clk`` must run whenever you expect
``pm_idle`` or ``pm_sleep_ack`` to change. The handshake is four-phase
(interface specification, section Idle and sleep):

1. The power manager raises ``pm_sleep_req``.
2. The port clears ``xbar_accept``, finishes every admitted TLP on the link as
   credits allow and waits until the core is idle, then lowers ``fc_ready``
   and turns its clock gates off.
3. The port raises ``pm_sleep_ack``, and the power manager may then stop
   ``clk``.
4. To wake the port, the power manager restarts ``clk`` and lowers
   ``pm_sleep_req``. The port raises ``fc_ready`` and ``xbar_accept`` as its
   rules allow, and then lowers ``pm_sleep_ack``.

``pm_sleep_req`` must stay high until ``pm_sleep_ack`` is high or the power
manager gives up, and must not rise again before ``pm_sleep_ack`` has fallen.
If it falls before ``pm_sleep_ack`` rises, the port reopens and never raises
``pm_sleep_ack``. A TLP that cannot get credits keeps the port awake. So does
a header line that the crossbar holds, since the core counts every line
offered on ``xbar_*``, taken or not, as activity. Your power manager needs a
time-out after which it gives up.

``pm_idle`` rises when the core has been idle for ``IDLE_THRESHOLD``
``aon_clk`` cycles (64 after reset, set by a configuration write). It is
advice only, and a burst of activity shorter than one ``aon_clk`` cycle may
leave it high. The handshake still drains the core before ``pm_sleep_ack``
rises.

Scan
----

The block has 17 scan chains, stitched by location after placement (design
plan, section Test). No chain mixes clocks, and the synchronizer flops stay
out of the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - length in the sign-off run (flops)
   * - 0 to 15
     - ``clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 582, and 583 on chain 15
   * - 16
     - ``aon_clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 40

For shift you hold ``scan_en`` and ``test_mode`` high and run both clocks at
100 MHz, the rate that shift mode is timed for. ``scan_en`` opens every clock
gate through its test enable, and ``test_mode`` makes the reset synchronizers
transparent. In functional use both are low.

The ASAP7 scan flop has only an inverted output, so a chain inverts once per
flop, and a chain of odd length delivers the complement of what was shifted
in. In the sign-off run chain 15 has 583 flops and inverts, and the others
have an even length.
The flow writes the chain list, with each chain's clock, length and polarity,
beside the final database, and the hand-off views do not include it.

Power
-----

Full load is all four VCs at line rate both ways, idle is no traffic with full
credits and no sleep request, and partial load is one VC at a quarter of line
rate (design plan, section Power). The table gives the power at TT on the
final netlist with extracted wires in the sign-off run. The register files
have a typical view only, from which the flow removes the kit's placeholder
power, so their figures are estimates from 1.5 mW per ``fakeregfile_128x64``
and 1.0 mW per ``fakeregfile_64x64`` at full load (16.5 mW for the twelve),
scaled by access counts in the other workloads.

.. list-table::
   :header-rows: 1

   * - workload
     - standard cells (mW)
     - register files, estimate (mW)
     - share of full load
     - limit
   * - full load
     - 16.19
     - 16.5
     -
     -
   * - idle
     - 0.472
     - 0.000
     - 2.91% for standard cells
     - 15%
   * - partial load
     - 5.16
     - 4.05
     - 31.9% for standard cells, and
       28.2% with register files (estimate)
     - 40%

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/flow/handoff/``, and ``make signoff`` makes them too. It also checks
the views against each other and against flat timing of the block, and shows
that the check fails on four spoiled copies: a renamed pin, a moved pin, a
skewed arc and a model without its early arcs.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``hazelwood_egq.gds``
     - layout with fill, decap and taps
   * - ``hazelwood_egq.lef``
     - abstract with the size, the signal pins, ``VDD`` and ``VSS`` on the
       M8 and M9 straps, and obstructions over every layer the block uses
   * - ``hazelwood_egq.v``
     - netlist without taps, fill and decap
   * - ``hazelwood_egq_lvs.v``
     - netlist for LVS, with taps, fill, decap and the supply connections
   * - ``hazelwood_egq_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - late timing models of functional mode at each corner
   * - ``hazelwood_egq_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - early timing models, with the earliest output delays
   * - ``hazelwood_egq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics under each corner's name
   * - ``hazelwood_egq_func.sdc``, ``hazelwood_egq_shift.sdc``
     - constraints of functional and scan shift mode, with the clocks
       propagated through the block's tree
   * - ``README.txt``
     - the view list and the mean clock arrival of each clock at each corner

Each corner's model comes as two files with the same pins, clock tree paths
and input checks. The late file holds the latest clock-to-output delay of each
output and the early file the earliest. Read them as the corner's max and min
library (``read_liberty -max hazelwood_egq_SS.lib``, ``read_liberty -min
hazelwood_egq_SS_early.lib``), so that hold at your registers behind the block
sees the earliest change. Time the block with propagated clocks, because the
arcs count from the clock edge at the port. The output tables are indexed by
your external load plus the pin's own capacitance, as a reader adds it.
The hand-off check reads both files back into OpenSTA and holds every
clock-to-output arc, early and late, and every setup and hold check to flat
extracted timing of the block within 2 ps (0.2% above 1 ns).

The folder also holds ``check/`` (the flat timing that the models are held
to), ``logs/`` and ``times.txt``.

Model limitations
-----------------

Note these limits of the views before you sign off the chip with them:

- A tool that reads only the late file times hold behind the outputs with the
  latest delays. Load both files.
- Flat timing is compared at a 10 fF load only, so the other table loads and
  the output transitions are not held to it.
- Setup and hold checks at the inputs are single values, not tables over
  transition.
- The models carry no derate and no clock uncertainty, which your analysis
  applies.
- There is no model of scan shift mode. Time shift with the netlist, the SPEF
  and the shift-mode SDC.
- The models have no arc from ``rst_n`` to the four outputs that it forces
  low.
- ASAP7 has one set of extraction rules, so the three SPEF files hold the same
  extraction.
- The GDS has empty cells for ``fakeregfile_128x64`` and
  ``fakeregfile_64x64``, because the kit ships them without layout. Chip-level
  DRC and LVS must treat them as black boxes.
- The register files have a typical view only. The flow's timing doubles
  their derate to 10%, and every power figure that rests on them is an
  estimate.
