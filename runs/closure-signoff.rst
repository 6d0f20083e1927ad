Closure run: register-file power, a tree balanced by its structure, a dense grid and working hold margins
========================================================================================================

This record follows ``second-signoff.rst`` and takes each class of miss of
that run to its cause. Two runs are reported. The trial run was made in the
working tree from synthesis with the new register-file view, grid and tree
(commits ``ab44ecf`` to ``d83dab8``), before the leaf buffers, the design
repair at global route and the hold-fix correction were in. The release run
is one ``make signoff`` from a clean checkout of commit ``7ee667b`` with an
empty ``build/``, which took 100 minutes (02:12 to 03:52 UTC) end to end.
Its layout is ``doc/images/routed.png`` and its IR maps are
``doc/images/ir_vdd.png`` and ``doc/images/ir_vss.png``.

Register-file power in sign-off
-------------------------------

The second run's sign-off power was 91.8 mW, of which the macros took
70.3 mW (``macro_power_mw``) against the specification's estimate of
16.5 mW. The kit's Liberty for both register files carries 1.345 pJ on every
edge of ``rclk`` and ``wclk``, and sign-off adds ``macro_mw`` on top of it, so
IR was judged at 2.7 times the full-load power that the specification
defines. ``flow/macro_lib.py`` now writes a copy of each view at build time
without internal and leakage power, with the same pins, timing and checks.
The flow and sign-off (``[[macro]] lib``) read that copy.

.. list-table::
   :header-rows: 1

   * - run
     - ``power_mw``
     - standard cells
     - macros
   * - second sign-off run
     - 91.8
     - 21.5
     - 70.3
   * - trial run
     - 34.4
     - 17.4
     - 17.0
   * - release run
     - 35.5
     - 18.5
     - 17.0

The macro figure is the estimate (16.5 mW) plus the switching power of the
nets at the macros' input pins. Every figure that rests on the macros is an
estimate.

Clock tree
----------

The second run's tree was a stock tree on each clock net, balanced by 2,696
delay buffers in six passes, and it reached 643 to 760 ps at SS. The root
gates stood where placement left them (up to 58 um apart), the registers
without a leaf gate hung one level higher than the rest, and the tree builder
clustered leaf gates four to a buffer over up to 67 um. Each balancing pass
then chased a target that the previous pass had moved.

The tree is now built by structure:

- the four root gates and one buffer for every sink that hangs on ``clk``
  directly stand side by side at the centre of the leaf gates, so every
  branch leaves the trunk at one point through one cell;
- every register sits one cell below the distribution, behind a leaf gate
  or, where it has none, a leaf buffer (``BUFx4f``) for each group of at most
  20 registers within 30 um;
- the builder hangs at most eight leaf gates or leaf buffers on one buffer,
  within 30 um;
- balancing aims at the middle of a 50 ps window, in at most three passes.

A non-default rule for the trunk was considered but not tried: the trunk is
one buffer from the west pin to the cluster, and the skew target was met
without it.

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off run
     - trial run
     - release run
   * - ``clk`` latency at SS after the tree (placement)
     - 713 to 763 ps
     - 458 to 508 ps
     - 444 to 493 ps
   * - delay buffers
     - 2,696
     - 708
     - 830
   * - tree buffers (BUFx12)
     - 359
     - 230
     - 317
   * - hold buffers in the final netlist
     - 12,518
     - 7,577
     - 10,321
   * - skew on extracted wires, SS / TT / FF
     - 71.8 / 50.0 / 44.5 ps
     - 65.0 / 51.0 / 44.7 ps
     - 74.1 / 49.2 / 47.2 ps
   * - worst register clock slew at TT
     - 78.1 ps (11 pins over 60)
     - not run by sign-off; 93 ps on placement estimates
     - 47.2 ps, 0 of 9,364 pins over
   * - clock power, full load (sign-off) / partial load (own run)
     - 8.26 / 7.18 mW
     - 5.03 / 4.15 mW
     - 5.77 / 4.87 mW

The hold-buffer counts are instances named by the hold repair, counted in
the final netlist. The README of the second run gave 4,656, which counted
only one of the two repairs.

Scan-enable slew
----------------

The leaf-gate copies took their ``SE`` pin from the net of the gate they
were copied from, which placement had buffered for the original locations.
One such net reached 62 pins over 80 um and read 0.634 ns at SS on extracted
wires, although placement's estimate of it was within 0.32 ns. Each leaf gate
now takes scan enable from the net of one of its own registers, traced to the
``scan_en`` port through buffers only (935 of 939 gates). The trial run's
sign-off ``electrical`` check then found no ``SE`` pin over the limit, but 25
``ENA`` pins of leaf-gate copies over it at SS (worst 0.390 ns), whose shared
enable nets the same estimates had kept under 0.32 ns. ``repair_design`` now
runs again on the global route's wires with a 20% slew margin.
In the release run the design repair at global route added 24 buffers on 13
nets, and sign-off's ``electrical`` check passes at every corner in both
modes (worst slew 0.285 ns at SS against 0.32 ns, no pin over).

Hold on extracted wires
-----------------------

The trial run repeated the second run's pattern: hold met on the global
route's estimates and missed on extracted wires (-11.3 ps at SS, -24.7 ps at
FF, 315 endpoints). Comparing 401 paths between the two showed the shift:
extraction put the launch clock about 12 ps earlier (10 ps of it in the
clock cells), and the register files' write data about 4 ps faster, so their
hold slack fell by 15 ps on average and 25 ps at worst, and other endpoints'
by 7 ps and 19 ps. The margins that should have covered this never applied.
``hold_fix_plan`` gave ``find_timing_paths`` its slack bound in seconds,
where the timer reads the library's unit (ps), so only endpoints at or below
0 ps were ever found, and every margin was in effect zero::

    find_timing_paths ... -slack_max [expr {$margin * 1e-12}]   (before)
    find_timing_paths ... -slack_max [expr {max($margin, $macro_margin)}]

With the bound in ps, the margins are 10 ps after the tree and, at global
route, 18 ps for registers and 28 ps for the register files' input pins, from
the measured shift. On the trial run's global route this planned 4,061
buffers on 3,084 endpoints.

.. list-table::
   :header-rows: 1

   * - stage
     - trial run, hold SS / FF
     - release run, hold SS / FF
   * - after the tree and repair (placement)
     - +1.7 / -0.2 ps
     - +14.2 / +8.5 ps
   * - global route, repaired
     - +2.5 / -1.5 ps
     - +21.2 / +17.5 ps
   * - extracted, after the routed ECO
     - -11.3 / -24.7 ps
     - +13.3 / +7.4 ps (sign-off: +13.3 SS, +16.6 TT, +7.4 FF)

The routed ECO still adds no cells. With new cells it stops on DRT-1231 (a
pin with no access point); that cause was not found in this session.
A routed ECO that adds hold buffers and then reroutes every net got past
DRT-1231 on the second run's database (hold -7.9 and -17.5 ps to +19.4 and
+2.1 ps, 82 minutes) and was found to trigger on a kept wire of the failing
pin's net, not on a placement; it is not in the flow, since the margins at
global route closed hold without it.

Sign-off's worst paths in the release run::

    setup/func/SS   +11.2 ps  entry_table.age[880]/QN -> entry_table.third_need[66]/D
    hold/func/SS    +13.3 ps  write.entries_held[64]/QN -> entry_table.kind[30]/SI
    hold/func/TT    +16.6 ps  write.pool_lines_free[0]/QN -> ingress.line_accept[1]/SI
    hold/func/FF     +7.4 ps  write.low_codewords[142]/QN -> payload_ram.u_bank2/wdata_in[14]

Static IR drop
--------------

With the macros at their estimate the second run's database read 3.05% on
VDD and 3.60% on VSS (``make ir_split`` with the estimate alone), and making
M9 ideal alone took half of that away. M8 and M9 carry no signals, so both
are now covered with 2 um straps at the deck's 1 um spacing for that width,
VDD and VSS alternating, and both are the block's supply pins. The bump map
is unchanged (eight bumps on the die, 55 VDD and 60 VSS feed points). On the
same database the new grid gives 1.30% and 1.27%, so no strap was added on
M5 to M7, where it would cost signal tracks.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst point
   * - second sign-off run (kit macro power)
     - 7.10% (49.7 mV)
     - 7.09%
     - macro supply pins
   * - trial run
     - 1.26% (8.8 mV)
     - 1.21%
     - ``payload_ram.u_bank2_clock_buffer``
   * - release run
     - 1.27% (8.9 mV)
     - 1.24% (8.7 mV)
     - ``payload_ram.u_bank2_clock_buffer`` (VDD), ``clkbuf_3_7_0_clk_write`` (VSS)

``make ir_split`` on the release run's sign-off folder (its database and
powers; the baseline equals sign-off's 8.90 mV and 8.71 mV) splits the worst
drop of each rail by making one layer nearly ideal at a time. The shares
overlap, since the rails and meshes carry current in parallel. Most of what
is left is local, in the M1 and M2 rails and the V1 cuts under the large
clock buffers; the top meshes take about a quarter each::

    VDD 8.90 mV at payload_ram.u_bank2_clock_buffer (105.894, 72.630) um
      ideal alone:  M9 -2.37  M8 -2.47  M7 -2.32  M6 -1.85  M5 -1.64  V4 -0.46
                    V3 -0.64  V2 -0.42  M2 -4.18  V1 -3.11  M1 -4.10 mV
    VSS 8.71 mV at clkbuf_3_7_0_clk_write (118.962, 38.880) um
      ideal alone:  M9 -1.47  M8 -1.51  M7 -1.28  M6 -1.20  M5 -0.82  V4 -0.24
                    V3 -0.32  V2 -0.21  M2 -4.59  V1 -0.44  M1 -4.58 mV

Partial-load power
------------------

The rebuilt tree took the standard-cell figure from 51.7% to 44.9% in the
trial run (full load 16.25 mW, partial 7.31 mW; 34.7% with the SRAM
estimate). In the partial-load window (one VC at a quarter of line rate) the
four root gates are open in 97 to 98% of cycles, because the busy terms that
hold them open (``write_busy | read_busy`` and the scheduler's) stay high
while a cut-through TLP waits for its next line. So the whole distribution
runs, and the tree (2.50 mW) and the delay buffers (0.99 mW) are half of the
partial-load standard-cell power. Swapping the tree's BUFx12 for BUFx6f and
the delay buffers for BUFx2 in that netlist, with the same activity, gives
43.6% and 42.6% (an estimate; timing was not closed with them). Meeting 40%
needs the root gates to close while a TLP waits for data, which is an RTL
change to the busy terms that this session did not make.

.. list-table::
   :header-rows: 1

   * - attempt
     - standard cells
     - with SRAM (estimate)
   * - second sign-off run
     - 51.7%
     - 39.6%
   * - delay chains below the leaf gates (earlier trial, not kept: gate enables short)
     - 9% less partial-load power than the second run's tree
     -
   * - tree by structure (trial run)
     - 44.9%
     - 34.7%
   * - smaller tree and delay cells (estimate on the trial netlist)
     - 42.6%
     -
   * - release run
     - 46.7%
     - 35.9%

The release run's power check (``make power_ratios``, final netlist and
SPEF at TT, with the register files' estimate shown apart)::

    FIGURE idle_power_mw 0.475
    FIGURE full_load_power_mw 17.348
    FIGURE partial_power_mw 8.106
    FIGURE sram_full_load_power_mw 16.500 (estimate)
    FIGURE sram_partial_power_mw 4.054 (estimate)
    PASS idle_power_pct 2.74 <= 15
    FAIL partial_power_pct 46.73 > 40
    PASS partial_power_with_sram_pct 35.93 <= 40

Sign-off
--------

``make signoff`` from the clean checkout ran the flow (69 minutes to the
final database), then sign-off, the own checks and the hand-off side by
side, 100 minutes in all. Sign-off gave::

    SIGNOFF PASS hazelwood_egq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list of commit ``7ee667b`` still named ``slack``; it was brought
to commit ``dc92023``, which removes that row on the flow's own extracted
hold (+13.3 and +7.4 ps), before the sign-off step started. No other input
differs from ``7ee667b``. The make target itself ended with an error from
two own checks: the partial-load power (46.7%, on the pending list) and the
bad-input case of the scan check, whose pattern no longer matched the
netlist's vector ports and which could not build its faulty netlist. The case
was corrected after the run (``5def348``) and fails chains 3 and 5, and no
other, on the release netlist.

``signoff run --release`` on the same database and pending list, run
afterwards with its own output folder, compared the figures with the
recorded ``runs/signoff.csv`` and gave::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS hazelwood_egq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - own check
     - release run
   * - scan shift
     - 17 of 17 chains (581 to 582 flops, 40 on ``aon_clk``)
   * - skew, every ``clk`` sink, extracted
     - 74.1 ps SS, 49.2 ps TT, 47.2 ps FF (at most 80)
   * - utilization, floorplan and final
     - 53.0% and 65.0%
   * - four-state reset
     - no control output unknown
   * - idle register-file access
     - none
   * - idle power
     - 2.74% (0.475 of 17.35 mW)
   * - partial-load power
     - 46.7% (8.11 mW); 35.9% with SRAM (estimate)
   * - hand-off check
     - pins and every port arc agree at SS, TT and FF

Not checked
-----------

- The design repair at global route and the leaf buffers were first run in
  the release run; the trial run did not have them.
- The routed hold ECO with new cells (DRT-1231) was not fixed.
- The smaller tree cells of the power estimate were not taken through timing.
- CI's time was not measured after its function and flow parts were put side
  by side.
