Sleep handshake mend: layout and sign-off
=========================================

The RTL change of ``abb2d6a`` makes the always-on side acknowledge only a
sleep state that the core reached for the request now standing, and keeps the
port closed through a core reset while a request stands. It adds one core flop
(``sleep_clear``) and one two-flop synchronizer, and takes the core reset off
the core's request synchronizer. The block was laid out again from synthesis.

Runs
----

All runs used eight threads, one after the other, with ``build/`` empty at the
start of the first.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time (UTC)
     - result
   * - ``make final``, synthesis to GDS
     - ``abb2d6a``
     - 16:21 to 17:46, 84 minutes
     - routed clean; the routed ECO ended at -22.0 ps setup and -0.04 ps
       hold at SS
   * - ``make final`` again, the routed ECO and the final stage only (their
       inputs had changed)
     - ``0b25abd`` (as uncommitted files, then committed unchanged)
     - 18:21 to 18:37, 16 minutes
     - +10.0 ps setup, +16.6 ps hold at SS, +5.2 ps hold at FF
   * - ``make signoff`` (the flow's stages all current)
     - ``0b25abd``
     - 18:47 to 19:11, 24 minutes, exit status 0
     - SIGNOFF PASS, 28 checks; every own check passed, and every bad-input
       case failed its check as it must; hand-off check and its four cases
       passed

``signoff run --release -j 6`` on the final database, with the
``runs/signoff.csv`` that the sign-off run recorded, gave SIGNOFF PASS with
29 checks passed, the record among them (20:18 to 20:43 UTC).

Synthesis to the repaired tree took 20 minutes, global routing and its repairs
14, detailed routing 43 and the routed ECO, fill and final database 7.

What missed after routing
-------------------------

The first layout routed with no violation, but the routed ECO could not close
timing on the extracted wires:

.. list-table::
   :header-rows: 1

   * - stage (SS)
     - setup (ps)
     - hold (ps)
   * - after the tree's repairs
     - -15.6
     - +11.8
   * - global route, repaired
     - -38.3
     - +18.6
   * - routed, extracted
     - -74.0
     - -0.04
   * - after the data cells' flavor swap (398 swaps)
     - -22.0
     - -0.04

In release 1.1 the global route had given +19.9 ps. The worst setup path runs
from ``entry_table.age`` to ``entry_table.third_need`` through 24 levels, the
near-critical path of the design review's finding R20. After the flavor swap
every data cell on it was SLVT but the flops, and a trial of 17 more data
swaps in memory gained 5 ps. The rest was the clock: the launching register's
leaf arrived at 553 ps and the capturing one's at 462 ps, and
``clkbuf_1_0_0_clk_sched`` alone took 82 ps for its 13 fF. The routed
tree's spread at SS was 73 ps, against 51 ps as built. The hold miss was a
scan-in path from the write root (437 ps) into the scheduler root (585 ps).

Fix
---

``flow/eco_clock.tcl`` adds a step to the routed ECO after the flavor swap.
Each round takes the worst setup path, or once setup is met the worst hold
path, and tries each clock cell that only its launching register (for hold,
only its capturing register) sees at the next faster flavor. It keeps the
swap that gains most without pulling the other check under its target (10 ps
setup, 5 ps hold). A flavor swap keeps the footprint and pins, so the routing
stands. Twelve rounds swapped 10 cells (8 end in LVT, 2 in SLVT):

.. code-block:: text

   Clock swap round 6 (setup): clkbuf_1_0_0_clk_sched BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_L, setup 2.0 ps, hold 5.2 ps
   Clock swap round 12 (setup): clkbuf_3_6_0_clk_sched BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, setup 10.0 ps, hold 5.2 ps
   after clock flavor swap  slow  setup     10.0 ps  tns        0.0 ps  hold     16.6 ps
   after clock flavor swap  fast  setup    355.4 ps  tns        0.0 ps  hold      5.2 ps

The ECO's own extraction of the result gave the same figures.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``6e1812d``)
     - this run (``0b25abd``)
     - source
   * - setup, SS / TT / FF (functional)
     - +22.2 / +270.4 / +353.0 ps
     - +10.0 / +249.6 / +349.0 ps
     - sign-off ``slack``
   * - setup, SS, shift mode
     - +222.1 ps
     - +170.2 ps
     - sign-off ``slack``
   * - hold, SS / TT / FF (both modes)
     - +10.4 / +14.7 / +6.6 ps
     - +16.6 / +14.0 / +5.2 ps
     - sign-off ``slack``
   * - skew over every ``clk`` sink, SS / TT / FF
     - 68.6 / 41.3 / 33.9 ps
     - 68.2 / 39.0 / 40.2 ps
     - ``make measure_skew``
   * - clock slew at TT, port skew at SS
     - 49.1 ps, 26.4 ps
     - 48.8 ps, 22.7 ps
     - sign-off ``clocks``
   * - worst data slew at SS, worst capacitance
     - 0.302 ns, 14.9 fF
     - 0.294 ns, 11.0 fF
     - sign-off ``electrical``
   * - IR drop, VDD / VSS
     - 1.49% / 1.20% at 34.7 mW
     - 1.54% (10.8 mV) / 1.24% (8.7 mV) at 34.4 mW
     - sign-off ``ir``
   * - cells: synthesized / routed, taps and fill aside
     - 54,697 / 75,013
     - 53,665 / 73,330
     - sign-off ``size``, ``placement``
   * - hold buffers in the final netlist
     - 13,080
     - 13,092 (7,324 from hold repair after the tree, 5,768 from the hold fix
       after the tree and at global route)
     - final netlist
   * - utilization, floorplan / final
     - 53.2% / 66.1%
     - 52.9% / 65.4%
     - ``make measure_utilization``
   * - SLVT share / clock gating
     - 6.40% / 99.12%
     - 7.46% / 99.09%
     - ``make measure_vt_mix measure_clock_gating``
   * - idle / partial-load power, share of full load
     - 2.77% / 31.60% (28.09% with the register files' estimate)
     - 2.91% / 31.89% (28.19%)
     - ``make power_ratios``
   * - full-load standard-cell power
     - 16.53 mW
     - 16.19 mW
     - ``make power_ratios``
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - sign-off ``mutants``
   * - coverage, lines / branches
     - 100% / 99.2%
     - 100% / 99.5%
     - sign-off ``coverage``
   * - scan chains
     - 16 of 582 flops and one of 40, none inverting
     - 15 of 582, one of 583 (chain 15, inverting) and one of 40
     - ``make check_scan_chains``

Routing, DRC and LVS passed with no violation, and so did the gate-level runs
(24 of 24), equivalence and the RTL comparison (539 of 539 outputs and 8,906
of 9,434 register next states proved, 0 differences in 64 random runs).
Throughput is 51.2 GB/s each way and cut-through latency 7 cycles.

The two control mutants that survive are 90 (``read.refund_valid`` stuck at
1 in the read root's ``read_stages`` term) and 99 (the reset of the
configuration unit's acknowledge synchronizer stuck off). The lock-step gating
test (``tests/unit/gating/run.sh random``) fails on 90: the read root never
closes. No test kills 99. The configuration unit waits two cycles after each
core reset before it reads the synchronized acknowledge, and the
synchronizer's two flops sample the acknowledge in those two cycles, with or
without their reset, so this argument holds it equivalent. It was not proved.

What did not run or is open
---------------------------

- No clean run of ``0b25abd`` from an empty ``build/``: its flow stages were
  those of the runs above, and the stage stamps showed every stage current.
- The clock flavor swap reads the slow and fast corners only. Sign-off's TT
  figures above are its check at TT.
- Hold at FF is +5.2 ps, under release 1.1's +6.6 ps.
