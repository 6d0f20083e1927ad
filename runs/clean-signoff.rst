Clean sign-off run of e09e823
=============================

One ``make signoff`` of commit ``e09e823`` from a clean clone with an empty
``build/``, eight threads. CI (``.ci/run`` on another clean clone of
``e09e823``, with its own ``build/``) ran beside it from 22:08:02 to
22:16:52 and exited 0; nothing else ran. The inputs of the flow are those of
``0b25abd`` (``sleep-handshake.rst``): ``e09e823`` changes documents only.

The run
-------

.. list-table::
   :header-rows: 1

   * - part
     - time (UTC, 2026-12-22)
     - minutes
   * - synthesis to the repaired tree
     - 22:07:52 to 22:26:11
     - 18
   * - global routing and its repairs
     - to 22:35:29
     - 9
   * - detailed routing
     - to 23:14:00
     - 39
   * - routed ECO, fill and final database
     - to 23:28:19
     - 14
   * - ``signoff run`` with every group, own checks and hand-off, side by side
     - to 23:51:55
     - 24
   * - whole run, exit status 0
     - 22:07:52 to 23:51:55
     - 104

Every stage ran: the log opens with ``flow: inputs of synth changed`` and the
same line for each later stage. The tool's verdict:

.. code-block:: text

   SIGNOFF PASS hazelwood_egq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- sign-off: SIGNOFF PASS with 27 checks passed. ``lock`` was not applicable
  in the clean clone, which has no locked limits beside it to compare with;
  ``signoff lock`` in the working checkout gave LOCK PASS, and so did the
  ``lock`` check of the release run below.
- own checks: every check passed, and every bad-input case failed its check
  as it must.
- hand-off: views written; ``handoff_check: PASS`` and its four bad-input
  cases failed as they must.
- ``runs/signoff.csv``, recorded by the run, is unchanged from the commit.

``signoff run signoff/hazelwood_egq.toml --release -j 6`` on this run's
database, from the working checkout at ``e09e823``, with the
``runs/signoff.csv`` that the run recorded (23:53:44 to 00:20:10 UTC, 27
minutes, exit status 0):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS hazelwood_egq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Timing through the flow
-----------------------

The flow's own reports (``build/flow/logs``):

.. code-block:: text

   global route, repaired   slow  setup    -38.3 ps  tns     -369.4 ps  hold     18.6 ps
   detailed route           slow  setup    -38.3 ps  tns     -369.4 ps  hold     18.6 ps
   Clock swap round 12 (setup): clkbuf_3_6_0_clk_sched BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, setup 10.0 ps, hold 5.2 ps
   after the ECO            slow  setup     10.0 ps  tns        0.0 ps  hold     16.6 ps
   after the ECO            fast  setup    355.4 ps  tns        0.0 ps  hold      5.2 ps

The routed ECO applied 408 flavor swaps (398 data cells, 10 clock cells in 12
rounds) and added no cell. The detailed-route line repeats the global route's
estimate; the ECO's lines are on the extracted wires.

Figures
-------

Every figure equals the one recorded for the ``0b25abd`` run in
``sleep-handshake.rst``, and this run's ``6_final_layout.png`` has the same
checksum as that run's picture.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - source
   * - setup, SS / TT / FF (functional)
     - +10.0 / +249.6 / +349.0 ps
     - sign-off ``slack``
   * - setup, SS, shift mode
     - +170.2 ps
     - sign-off ``slack``
   * - hold, SS / TT / FF (both modes)
     - +16.6 / +14.0 / +5.2 ps
     - sign-off ``slack``
   * - worst setup path at SS
     - ``entry_table.age[240]`` to ``entry_table.third_need[26]``
     - sign-off ``slack``
   * - skew over every ``clk`` sink, SS / TT / FF
     - 68.2 / 39.0 / 40.2 ps
     - ``make measure_skew``
   * - clock slew at TT; port skew SS / TT / FF
     - 48.8 ps; 22.7 / 21.3 / 24.5 ps
     - sign-off ``clocks``
   * - worst data slew at SS, worst capacitance
     - 0.294 ns, 11.1 fF
     - sign-off ``electrical``
   * - IR drop, VDD / VSS
     - 1.54% (10.8 mV) / 1.24% (8.7 mV) at 34.4 mW
     - sign-off ``ir``
   * - cells: synthesized / routed, taps and fill aside
     - 53,665 / 73,330
     - sign-off ``size``, ``placement``
   * - hold buffers in the final netlist
     - 13,092 (7,324 from hold repair after the tree, 5,768 from the hold fix
       after the tree and at global route)
     - final netlist
   * - utilization, floorplan / final
     - 52.85% / 65.40%
     - ``make measure_utilization``
   * - SLVT share / clock gating
     - 7.46% / 99.09%
     - ``make measure_vt_mix measure_clock_gating``
   * - idle / partial-load power, share of full load
     - 2.91% / 31.89% (28.19% with the register files' estimate)
     - ``make power_ratios``
   * - full-load standard-cell power
     - 16.19 mW
     - ``make power_ratios``
   * - mutants, all / control
     - 30 of 30 / 18 of 20 (survivors 90 and 99)
     - sign-off ``mutants``
   * - coverage, lines / branches
     - 100% / 99.5%
     - sign-off ``coverage``
   * - scan chains
     - 15 of 582 flops, one of 583 (chain 15, inverting) and one of 40
     - ``make check_scan_chains``
   * - wire length
     - 495,775 um
     - sign-off ``routing``

Routing, DRC (258 rules) and LVS passed with no violation, and so did the
gate-level runs (24 of 24), equivalence and the RTL comparison (539 of 539
outputs and 8,906 of 9,434 register next states proved, 0 differences in 64
random runs).

.. image:: clean-signoff-routed.png
   :alt: final database of the clean run of e09e823

What did not run
----------------

- The ``lock`` check inside this run (not applicable in the clean clone; see
  above).
- No routed-ECO script or metal patch outside the flow: the routed ECO is
  the flow's own stage, and every step of it ran.
