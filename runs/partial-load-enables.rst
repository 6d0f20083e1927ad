Partial-load power: root-gate enables and tree sizing
=====================================================

Release 1.0 met every target but one: partial-load power for standard cells
was 46.7% of full load against 40%. This record covers release 1.1, which
changes the root-gate enables in the RTL for that reason, sizes the clock
tree from its loads, and is signed off in one clean ``make signoff`` of the
release commit.

Cause
-----

``make clock_activity`` counts each root gate's clock edges in the
gate-level window of a power run and attributes its open cycles to the enable
terms, from an RTL probe of the same run. On release 1.0 (commit
``7ee667b``, its final netlist, SPEF and activity) the partial-load window
(one VC at a quarter of line rate, 3,200 cycles) gave:

.. list-table::
   :header-rows: 1

   * - root gate
     - open, idle
     - open, full load
     - open, partial load
     - leaf gates below it
     - their mean open share, partial
     - branch power, partial (mW)
   * - write side
     - 0.1%
     - 100%
     - 98.6%
     - 287
     - 6.2%
     - 1.317
   * - scheduler
     - 0.1%
     - 100%
     - 98.6%
     - 470
     - 1.8%
     - 2.192
   * - read side
     - 0.0%
     - 100%
     - 97.4%
     - 130
     - 15.1%
     - 0.620
   * - macros
     - 0.1%
     - 100%
     - 98.1%
     - 24 macro clock pins
     -
     - 0.338
   * - trunk (no root gate)
     -
     -
     -
     - 47
     - 22.5%
     - 0.402

The tree drew 4.87 mW of the window's 8.11 mW. Its buffers above the leaf
gates toggle whenever the root is open, so the branch power barely falls from
full load (5.84 mW) to partial load. What held the roots open, as the share
of open cycles in which a term was high:

.. list-table::
   :header-rows: 1

   * - term
     - write side
     - scheduler
     - read side
     - macros
   * - queue usage counters (``|queue_held``)
     - 94.5%
     - 94.5%
     -
     - 94.9%
   * - cut-through wait (open TLP, read slot waiting)
     - 87.2%
     - 87.2%
     - 60.8%
     - 87.6%
   * - read pipeline
     - 65.2%
     - 65.2%
     - 66.0%
     - 65.5%
   * - write pipeline
     - 58.7%
     - 58.7%
     -
     - 44.0%
   * - scheduler scan
     -
     - 13.4%
     - 13.6%
     - 13.5%
   * - credit unit, configuration path
     - 0
     - 0
     - 0
     - 0

The queue usage counters alone held the write and scheduler roots open in
2,980 of the 3,200 cycles: an entry stays counted from its header to the end
of its read, so at a quarter of line rate some entry is always held. None of
the three earlier attempts (delay chains below the leaf gates, the tree by
structure, smaller cells as an estimate) changed that.

Change
------

Each root gate now opens only for an edge at which one of its registers can
change (``doc/plan.rst``, Clocks and resets):

- write side: a line on the input stage (the trunk flop of ``xbar_valid``),
  a memory write, stop or error pulse still to end, a return from the read
  side, or the configuration handshake;
- scheduler: a header on the input stage, a credit update or refund, the read
  side taking the FIFO head, an issue in the last cycle, and two cycles after
  each of these;
- read side: a slot that can go, the FIFO head with the slot free, a line in
  a later stage, a return pulse, or a waiting slot whose line was marked or
  stopped at the last edge;
- macros: a memory write, or a read side term that can start a read.

The read slot that waits for the next line of a cut-through TLP now does so
with its clock stopped. The scheduler's two settle cycles are what its scan,
credit and order registers need to reach a fixed point, which the pipeline
model now checks (a closed gate must change no register; one settle cycle
fails in 3 steps, a FIFO pop that does not open the gate in 8).

A review of the change from the requirements, the plan and the diff alone
found two low-severity faults (``doc/design_review.rst``, R23 and R24). The
threshold handshake could send a new value just ahead of the always-on
capture after an always-on reset, which the settle count reloaded on each
threshold write now prevents, and the plan's account of the enables did not
match the RTL. Its counterexample became ``tests/unit/threshold``. A
lock-step test (``tests/unit/gating``) runs the design against a copy with
every root gate open and compares all 16 outputs at every edge: 29 runs pass,
and each of seven patches that drop one enable term fails it. An eighth
patch, which holds the read root open (a control mutant that sign-off's
draw leaves alive, since no port shows it), fails 12 of its runs, on the
rule that every root gate must close and reopen.

Tree sizing
-----------

The tree's buffers are now chosen from the load each drives (``BUFx2`` to
``BUFx24``, the smallest whose output slew at SS stays within 60 ps), and
the balancing chains are ``BUFx2`` in steps of 35 ps, placed at the pin they
delay. The clock buffers are kept from timing repair once the tree is built,
since setup repair had swapped them to faster flavors in a trial and raised
skew from 50.8 to 167.8 ps. In the release run the ``clk`` tree holds, by
``make clock_activity``'s count, 300 tree buffers, 64 leaf buffers, 12
buffers at the register files and 649 delay buffers, against 830 delay
buffers in release 1.0.

Release run
-----------

This was the first clean run of release 1.1; the run of the corrected
commit is ``release-1.1.rst``. One ``make signoff`` of commit ``40e9902`` from a clean clone with an empty
``build/``, eight threads, nothing changed while it ran: 12:48 to 16:50 UTC,
242 minutes, of which detailed routing took 116 (about twice as long as in
an earlier run of the same commit on another machine of this kind, which a
machine stop ended before its sign-off step). It ended with
exit status 2:

- sign-off: **SIGNOFF FAIL**, 27 checks passed, ``electrical`` failed (see
  below);
- own checks: every check passed, ``power_ratios``, ``clock_activity``,
  ``root_enables``, ``four_state_reset``, ``idle_sram_access`` and the scan
  shift of all 17 chains among them, but two bad-input cases broke on the
  new netlist before reaching their check (see below);
- hand-off: the views were written and their check passed, as did its four
  bad-input cases.

.. image:: release-1.1-attempt-routed.png
   :alt: final database of the release 1.1 run

The final database of that run (``6_final_layout.png`` of the flow, scaled
down): the same floorplan as release 1.0.

Power, before and after
~~~~~~~~~~~~~~~~~~~~~~~

At TT on the final netlist with extracted wires, ``make power_ratios`` of
each release run (``7ee667b`` before, ``40e9902`` after). The testbench and
its windows are the same in both.

.. list-table::
   :header-rows: 1

   * - standard cells, mW
     - idle, 1.0
     - idle, 1.1
     - full, 1.0
     - full, 1.1
     - partial, 1.0
     - partial, 1.1
   * - tree
     - 0.343
     - 0.324
     - 5.841
     - 4.554
     - 4.874
     - 2.028
   * - registers
     - 0.041
     - 0.042
     - 5.289
     - 5.218
     - 1.565
     - 1.389
   * - logic
     - 0.089
     - 0.090
     - 4.406
     - 4.411
     - 1.222
     - 1.227
   * - hold buffers
     - 0.001
     - 0.002
     - 1.813
     - 2.343
     - 0.446
     - 0.578
   * - total
     - 0.475
     - 0.457
     - 17.348
     - 16.526
     - 8.106
     - 5.221
   * - share of full load
     - 2.74%
     - 2.77%
     -
     -
     - 46.73%
     - **31.59%**
   * - with the register files' estimate
     -
     -
     -
     -
     - 35.93%
     - **28.09%**

Partial-load power meets the 40% target for standard cells alone and with
the register files' estimate, idle stays at 2.8% against 15%, and full load
fell by 0.82 mW (the smaller tree), so the ratio was not bought by raising
it. Hold buffers draw more, since there are more of them (below).

Root gates after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock_activity`` on the release run; each root gate passed exactly
the clock edges that its RTL enable asked for in all three windows.

.. list-table::
   :header-rows: 1

   * - root gate
     - open, idle
     - open, full load
     - open, partial (1.0)
     - open, partial (1.1)
     - leaf gates' mean open share, partial
     - branch power, partial, mW (1.0)
     - branch power, partial, mW (1.1)
   * - write side
     - 0.1%
     - 100%
     - 98.6%
     - 55.1%
     - 7.5%
     - 1.317
     - 0.545
   * - scheduler
     - 0.0%
     - 85.2%
     - 98.6%
     - 25.9%
     - 1.8%
     - 2.192
     - 0.494
   * - read side
     - 0.0%
     - 100%
     - 97.4%
     - 66.2%
     - 15.0%
     - 0.620
     - 0.376
   * - macros
     - 0.0%
     - 100%
     - 98.1%
     - 55.4%
     -
     - 0.338
     - 0.217
   * - trunk (no root gate)
     -
     -
     -
     -
     - 21.9%
     - 0.402
     - 0.393

In the partial window the write root is held by the write pipeline in 78.4%
of its open cycles (63.4% alone) and by returns from the read side in the
rest; the scheduler's by its two settle cycles in 84.2%; the read root by its
own pipeline stages in 84.7% and by the wake of a waiting slot in 23.0%. The
credit unit and the configuration path open no root in that window.

Enable paths
~~~~~~~~~~~~

``make root_enables`` on the release run's placement, at SS, with the root
gates clocked 350 ps ahead of the registers, the share that placement
budgets for the tree below them:
+182.4 ps to the write-side gate (from ``read.done_valid``, through a
``BUFx2``, two ``BUFx12`` wire buffers, an ``AND5``, an ``AND4`` and an
inverter), +286.7 ps to the scheduler's, +249.4 ps to the read side's and
+263.1 ps to the macros'.

Timing, skew and IR
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 run
     - source
   * - setup, functional, SS / TT / FF
     - +11.2 / +268 / +349 ps
     - +16.7 / +272.5 / +356.6 ps
     - sign-off ``slack``
   * - hold, SS / TT / FF
     - +13.3 / +16.6 / +7.4 ps
     - +7.1 / +12.0 / +5.2 ps
     - sign-off ``slack``
   * - skew over every ``clk`` sink, SS / TT / FF
     - 74.1 / 49.2 / 47.2 ps
     - 71.3 / 43.1 / 34.4 ps
     - ``make measure_skew``
   * - clock slew, TT
     - 47.2 ps
     - 49.5 ps
     - sign-off ``clocks``
   * - port skew, SS
     - 24.7 ps
     - 27.5 ps
     - sign-off ``clocks``
   * - data slew, SS
     - 0.285 ns
     - **0.325 ns, 18 pins over 0.32 ns**
     - sign-off ``electrical``
   * - IR drop, VDD / VSS
     - 1.27% / 1.24% at 35.5 mW
     - 1.49% (10.4 mV) / 1.20% (8.4 mV) at 34.7 mW
     - sign-off ``ir``
   * - cells: synthesized / routed, taps and fill aside
     - 53,995 / 71,226
     - 54,697 / 75,012
     - ``make measure_utilization``
   * - hold buffers in the final netlist
     - 10,321
     - 13,080 (7,800 from hold repair after the tree, 5,280 from the hold fix
       after the tree and at global route)
     - final netlist
   * - utilization, final
     - 65.0%
     - 66.1%
     - ``make measure_utilization``
   * - SLVT share / clock gating
     - 6.53% / 99.13%
     - 6.39% / 99.12%
     - ``make measure_vt_mix measure_clock_gating``
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 18 of 20
     - sign-off ``mutants``

Routing, DRC (258 rules) and LVS passed with no violation; gate-level runs,
coverage (100% of lines, 99.2% of branches), equivalence and the RTL
comparison passed; throughput is 51.2 GB/s each way and cut-through latency
7 cycles, as before.

The hold buffers rose from 10,321 to 13,080. The sized tree's branches are
later and smaller, and the repairs after the tree placed 10,959 hold
buffers, against 8,723 in a trial of the same placement with the unsized
tree (which ended with 11,432 in all); hold is still covered by margins at
global route (18 ps, 28 ps at the register files).

What failed
~~~~~~~~~~~

``electrical``: one net, ``net16894``, with 104 sinks on ``AO21x1`` inputs,
driven by a ``BUFx5_ASAP7_75t_SL`` from placement, reached 0.3254 ns at SS
against the SDC's 0.32 ns, on 18 of its pins (0.3103 ns at TT, 0.3187 ns at
FF). Read on the run's global-route database, its sinks were at 306 to
312 ps after the setup and hold repairs. Those repairs come after the
design repair at global route, so nothing held the net to that repair's 20%
margin (256 ps) once they had run. A design repair run at that point on the
same database found that net alone and buffered it, to 79 to 81 ps at its
sinks. As a separate incremental route after the hold repair's (commit
``9c0715c``), that repair stopped on EST-0104 (inconsistent parasitics
state) when the route stage was run from the run's clock-tree database; it
now follows the setup repair and the hold repair inside their own
incremental routes (commit ``1439713``). Run so from the same clock-tree
database through global routing, the repair after setup repair found one
net over the margin and buffered it, the one after hold repair found none,
three of its 18 pins read 84 to 88 ps on the final global route's estimates, and the
global route's setup, hold and skew were those of the release run
(+19.9 ps, +24.0 / +13.5 ps, 61.1 ps at SS). Detailed routing, extraction and
sign-off have not been run with it.

Two own-check cases failed on the new netlist, not on their check: the scan
case looked for the scan input port at ``scan_in_buffer_3``, which now has a
port buffer in front of it, and the Vt case tried to swap clock buffers that
the flow keeps from repair (ODB-0368). Both were corrected in ``9c0715c`` and
then failed their checks as they must on the run's netlist: the scan check
on chains 3 and 5 alone, the Vt check at 52.08% SLVT.

Sign-off's mutant draw left two control survivors: the read pipeline's
refund term stuck at 1 in ``read_stages`` and the payload write enable's
register without its core reset. No port shows either, so the locked
testbench cannot. The first fails the gating test (above); the second fails
a new four-state test, ``tests/unit/macro_reset``, which holds every
register-file enable to 0 from the second edge of each core reset.

Not checked
~~~~~~~~~~~

- This run is not the release: the corrected commit ``9824a90`` had its own
  clean ``make signoff``, which gave SIGNOFF PASS (``release-1.1.rst``).
- ``signoff run --release`` was not run on this database, since it fails.
- Clock power is measured with zero-delay activity from one seed of each
  window, and the register files' clock pins have no power in their views.
