Release 1.1 run
===============

The change, its measurements and the first clean run of release 1.1 (commit
``40e9902``, which failed sign-off on one net's slew) are in
``partial-load-enables.rst``. This record is the clean run of the corrected
commit, ``9824a90``, with the slew repair after the repairs at global route,
and the release run of ``6e1812d`` that repeated it.

Release run of 6e1812d
----------------------

One ``make signoff`` of commit ``6e1812d`` from a clean clone with an empty
``build/``, eight threads, nothing changed while it ran: 21:44:06 to
01:01:29 UTC, 197 minutes, exit status 0. Sign-off gave SIGNOFF PASS with 28
checks passed, every own check passed and every bad-input case failed its
check as it must (the corrected clock-gating case among them), and the
hand-off check passed with its four cases. Its ``6_final.odb`` and
``6_final.v`` have the same checksums as those of the ``9824a90`` run, and
it recorded the same ``runs/signoff.csv`` and the same ``make power_ratios``
report, so every figure below holds for the release.

The run
-------

One ``make signoff`` of commit ``9824a90`` from a clean clone with an empty
``build/``, eight threads, nothing changed while it ran: 18:21:35 to
21:42:23 UTC, 200 minutes. Synthesis to the built tree took 35 minutes,
global routing and its repairs 18, detailed routing 90, the routed ECO,
fill and final database 10, and the sign-off, own-check and hand-off step 47.

- sign-off: **SIGNOFF PASS**, 28 checks passed (not applicable: frozen,
  antenna, rebuilt, levels, faults, record);
- own checks: every check passed, and every bad-input case failed its check
  as it must, except the clock-gating case (below);
- hand-off: views written; their check and its four bad-input cases passed.

``make signoff`` ended with exit status 2, from one own check's bad-input
case, not from a check: ``tests/cases/measure_clock_gating_bypassed.tcl``
stopped on ODB-0370 when it reconnected the loads of a tree buffer, since
the flow keeps the sized tree's buffers ``dont_touch``. In the run of
``40e9902`` the Vt case had stopped first in the same recipe, so this case
had not been reached. Commit ``6e1812d`` clears ``dont_touch`` on the case's
copy in memory; run on this run's final database it bypasses 955 clock
gates, and the measurement fails at 0.00% of flops behind a gate, as it must.
No input of the flow changed.

``signoff run --release -j 6`` on this run's database, with the
``runs/signoff.csv`` that it recorded, gave SIGNOFF PASS with 29 checks
passed, the record among them (42 minutes).

.. image:: release-1.1-routed.png
   :alt: final database of the release 1.1 run

The final database (``6_final_layout.png`` of the flow): the floorplan of
release 1.0.

What the slew repair did
------------------------

At global route, the design repair after setup repair found one net over
its 20% margin and buffered it (the 104-sink net of the ``40e9902`` run), and
the one after hold repair found none. Setup, hold and skew at global route
were those of the ``40e9902`` run (+19.9 ps, +24.0 / +13.5 ps, 61.1 ps at
SS). Sign-off's ``electrical`` check passed at every corner in both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - worst data slew (limit 0.32 ns)
     - worst capacitance (limit 23.04 fF)
   * - SS
     - 0.3017 ns, ``hold_fix_731006/A``
     - 14.88 fF
   * - TT
     - 0.2677 ns
     - 14.91 fF
   * - FF
     - 0.2649 ns
     - 14.97 fF

Power, before and after
-----------------------

At TT on the final netlist with extracted wires, ``make power_ratios`` of
each release run (release 1.0, ``7ee667b``; release 1.1, this run). The
testbench and its windows are the same in both.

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
     - 4.553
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
     - 4.412
     - 1.222
     - 1.228
   * - hold buffers
     - 0.001
     - 0.002
     - 1.813
     - 2.344
     - 0.446
     - 0.578
   * - total
     - 0.475
     - 0.458
     - 17.348
     - 16.527
     - 8.106
     - 5.222
   * - share of full load (limit 15% idle, 40% partial)
     - 2.74%
     - 2.77%
     -
     -
     - 46.73%
     - **31.60%**
   * - with the register files' estimate
     -
     -
     -
     -
     - 35.93%
     - **28.09%**

Full load fell by 0.82 mW, so the ratio was not bought by raising it. The
figures are within 0.001 mW of the ``40e9902`` run's: the one added slew
buffer is the only difference in the netlist.

Root gates
----------

``make clock_activity`` on this run; each root gate passed exactly the clock
edges that its RTL enable asked for in all three windows.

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
     - 0.546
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
     - 0.392

``make root_enables`` on this run's placement, at SS: +182.4 ps to the
write-side gate, +286.7 ps to the scheduler's, +249.4 ps to the read side's
and +263.1 ps to the macros'.

Timing, skew and IR
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - source
   * - setup, functional, SS / TT / FF
     - +11.2 / +268 / +349 ps
     - +22.2 / +270.4 / +353.0 ps
     - sign-off ``slack``
   * - setup, shift, SS
     -
     - +222.1 ps
     - sign-off ``slack``
   * - hold, SS / TT / FF, both modes
     - +13.3 / +16.6 / +7.4 ps
     - +10.4 / +14.7 / +6.6 ps
     - sign-off ``slack``
   * - skew over every ``clk`` sink, SS / TT / FF
     - 74.1 / 49.2 / 47.2 ps
     - 68.6 / 41.3 / 33.9 ps
     - ``make measure_skew``
   * - clock slew, TT
     - 47.2 ps
     - 49.1 ps
     - sign-off ``clocks``
   * - port skew, SS
     - 24.7 ps
     - 26.4 ps
     - sign-off ``clocks``
   * - data slew, SS
     - 0.285 ns
     - 0.302 ns
     - sign-off ``electrical``
   * - IR drop, VDD / VSS
     - 1.27% / 1.24% at 35.5 mW
     - 1.49% (10.4 mV) / 1.20% (8.4 mV) at 34.7 mW
     - sign-off ``ir``
   * - cells: synthesized / routed, taps and fill aside
     - 53,995 / 71,226
     - 54,697 / 75,013
     - ``make measure_utilization``
   * - hold buffers in the final netlist
     - 10,321
     - 13,080
     - final netlist
   * - utilization, floorplan / final
     - 53.2% / 65.0%
     - 53.2% / 66.1%
     - ``make measure_utilization``
   * - SLVT share / clock gating
     - 6.53% / 99.13%
     - 6.40% / 99.12%
     - ``make measure_vt_mix measure_clock_gating``
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 18 of 20
     - sign-off ``mutants``

The routed database read -1.7 ps of setup at SS on its extraction; the
routed ECO swapped 35 cells to a faster flavor and added none, which gave
+22.2 ps. Its hold fix found 9 endpoints to delay and left them, since the
routed ECO adds no cells; sign-off's hold is +6.6 ps at FF.

The two control mutants that survive are those of the ``40e9902`` run:
``read_stages`` held open by the refund term, and the payload write enable's
register without its core reset. No port shows either, so the locked
testbench cannot; the first fails ``tests/unit/gating`` (the
``gating_read_stages_stuck_open`` case) and the second
``tests/unit/macro_reset``.

Routing left no violation (DRC, 258 rules on 46 of the 228 windows that the
deck draws; LVS passed); gate-level runs (24 of 24), coverage (100% of lines,
99.2% of branches), equivalence and the RTL comparison passed; throughput is
51.2 GB/s each way and cut-through latency 7 cycles.

Scan: 17 chains, 16 of 582 flops on ``clk`` and one of 40 on ``aon_clk``,
none inverting, each shifting 64 of 64 bits through on the final netlist.

Hand-off
--------

The check held 1,128 setup, 1,126 hold and 1,112 early and 1,112 late output
arcs of each corner's models to flat extracted timing at 10 fF within
0.2 ps. The
insertion delay of ``clk`` in the models is 437.4 to 532.2 ps at SS (mean
arrival 480.3 ps), 306.7 to 364.4 ps at TT (332.2) and 228.3 to 272.3 ps at
FF (247.0); outputs change up to 355.1 ps before their latest delay at SS
(``xbar_accept[11]``), which the early model carries.

Not checked
-----------

- Clock power is measured with zero-delay activity from one seed of each
  window, and the register files' clock pins have no power in their views.
