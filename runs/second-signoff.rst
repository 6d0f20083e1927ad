Second pass to sign-off: vector ports, leaf-gate spans and the third need
=========================================================================

This run starts from synthesis and follows ``route-signoff.rst``. It takes
in the fixes that the first full sign-off run called for, one RTL change with
its reason from the timing reports, and a setup repair at global route. The
trial runs below used the same scripts up to the change named in each.

Changes from the first pass
---------------------------

- Synthesis keeps the ports as vectors (``splitnets`` without ``-ports``).
  Sign-off's gate-level simulation, power and IR could not bind the
  bit-blasted netlist before. On the new synthesized netlist, ``gatesim``
  passed all twelve bench runs of that netlist.
- Placement splits the tie nets itself, eight loads to a tie, after global
  placement. ``repair_tie_fanout`` had left one high tie with 784 loads
  (3.9 pF), and the run gave 97 copies.
- Leaf-gate copies are split while their registers span more than 30 um,
  as well as above 20 registers. Groups of 18 had spread over up to 113 um
  along the entry table, which caused the 141 ps clock slew at TT. The split
  now gives 518 copies of 90 leaf gates.
- Branch balancing rounds each chain to the nearest whole buffer, in six
  passes. Skew on placement estimates fell from 69.7 to 47.0 ps.
- Setup is repaired on the global route's wires before hold there, and hold
  to a 35 ps margin.
- The four-state reset check already passed on the first pass's final
  netlist. The 18 unknown outputs recorded then came from the log of one of
  its bad-input cases, whose lines now carry a ``[faulty]`` mark.

RTL change: the third need
--------------------------

After the tree, every run's worst setup endpoints were
``credit.credit_next_ok``, from the age matrix through the scan that fetched
the next entry's credit need in the cycle after an issue::

    entry_table.age[921]$_DFFE_PP_/CLK ... credit.credit_next_ok[5]$_SDFF_PN0_/D
    data arrival 1914.9   data required 1871.5   slack -43.4 (VIOLATED)

The data part was 1.16 ns against 1.175 ns at zero skew, so no tree could
close it once the derate was applied, while the paths out of
``credit_next_ok`` had 42 ps to spare. The entry table now keeps a third
need per queue, updated like the head and next needs. In the cycle after an
issue the next need comes from that register, and the scan refills the third
one. The lock-step test in ``tests/unit/entry_table`` compares the new table
with that of the RTL freeze (``bab6e9a``) on every output and cycle.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock-step, 32 entries, two seeds
     - 203,242 cycles and 67,142 issues per seed (16,923 back to back), 0 mismatches
   * - lock-step, 64 entries
     - 103,435 cycles, 37,507 issues, 0 mismatches
   * - bounded check (SymbiYosys, ``abc bmc3``)
     - no counterexample to 8 cycles at 8 entries and to 7 cycles at 32; bounded, not a proof
   * - four wrong tables (``cases/``)
     - each fails the lock-step test and the bounded check
   * - testbench
     - 12 of 12 runs pass

The bounded check lets allocation take only the lowest free entry and forms
the pick as the scheduler does, so it covers less than the lock-step test.
Synthesis gave 53,995 cells, 1,317 more than at the freeze. A first form,
which scanned every queue's third entry each cycle, also passed the
lock-step test and the bench but cost about 2,000 cells more, and was not
taken through the flow.

Trial runs
----------

The first trial ran the new flow on the RTL of the freeze. After the tree,
setup repair stopped at -43.4 ps (TNS -0.33 ns) on ``credit_next_ok`` as
before. Global routing read -107.0 ps, and the routed, extracted database
-133.3 ps (TNS -7.2 ns). The flavor swaps of the ECO brought that to
-56.4 ps. Detailed routing took 42.5 minutes at ten threads with no
violation left. Hold after routing was -6.9 ps at SS and -14.5 ps at FF with
a 20 ps margin at global route.

A setup repair on the global route of that trial's tree took three minutes
and brought setup from -107.0 to -48.5 ps (TNS from -2.85 to -0.35 ns). It
is now part of the route stage.

The routed ECO with hold buffers stopped again on a pin without an access
point (DRT-1231, ``entry_table.age[905]$_DFFE_PP_/SE``), although the nets
of every cell beside the new ones were routed anew. The ECO therefore keeps
new cells off by default, and hold is met at global route with margin.

Two ways to cut clock power in the partial-load run were tried on the
trial's placed database, with gate-level power at TT on placement
estimates (no SPEF):

.. list-table::
   :header-rows: 1

   * - tree
     - setup after repair (ps)
     - partial load (mW)
     - full load (mW)
     - ratio
   * - chains above the leaf gates (as built)
     - -43.4
     - 7.86
     - 15.70
     - 50.0%
   * - chains below a leaf gate where its enable has 30 ps to spare
     - -41.8
     - 7.16
     - 15.07
     - 47.5%
   * - the same with BUFx2 chains
     - -127.0
     - not run
     - not run
     - not run

Chains below the gates saved 9% of partial-load power, far from the 40%
ratio, and with the first form of the third need they left leaf-gate
enables short after the tree (worst -153.1 ps), so they were left out. Most of the
partial-load clock power is in the tree's 303 BUFx12 buffers (2.05 mW),
which run whenever a root gate is open, and in the delay chains (1.60 mW).

The run
-------

``make final`` from synthesis at ten threads, restarted once at the repair
stage after a fault in the hold fix's buffer lookup (``39bb699``). With more
cells, the floorplan grew the die to 183.762 x 115.020 um at 53%
utilization. Detailed routing took 35 minutes and left no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - TNS SS (ps)
     - hold SS / FF (ps)
     - skew SS (ps)
   * - placement (ideal clocks, 80 ps margin)
     - +28.1
     - 0
     - +20.8 (ideal)
     -
   * - after the tree, before repair
     - -414.4
     - -24,385
     - -111.3 / -62.2
     - 49.7
   * - after repair (4,333 hold buffers by endpoint)
     - +12.7
     - 0
     - +1.9 / -0.4
     - 49.7
   * - global route
     - -22.2
     - -147.7
     - -11.6 / -8.1
     - 58.1
   * - global route, setup and hold repaired (323 hold buffers)
     - +3.1
     - 0
     - +1.7 / 0.0
     - 58.1
   * - routed, extracted
     - -43.2
     - -180.5
     - -7.9 / -17.5
     -
   * - after 242 flavor swaps (final)
     - +11.0
     - 0
     - -7.9 / -17.5
     - 71.8 (extracted)

The final database has 75,288 standard cells with taps and fill aside
(4,656 hold buffers, 2,696 clock delay buffers, 97 tie copies), against
71,144 with about 10,600 hold buffers in the first pass.

Sign-off
--------

``signoff run signoff/hazelwood_egq.toml -j 10 --record`` on the final
database, both modes, every group (``build/signoff/full2``). The figures
went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass; gatesim 24 of 24 on the synthesized and final netlists; mutants 30 of 30 and 18 of 20
   * - size, equiv, structure, crossings, placement, macros, grid, routing, lvs, drc, corners, parasitics, power
     - pass; drc on 46 of 228 windows
   * - slack
     - open: setup met at every corner; hold -7.9 ps SS, -7.7 ps TT, -17.5 ps FF (101 endpoints, mostly register-file write data)
   * - electrical
     - fail: 113 pins over the slew limit at SS, worst 0.634 ns against 0.32 ns, on the SE pins of leaf-gate copies
   * - ir
     - fail: 7.10% on VDD and 7.09% on VSS (49.7 mV) against 2.4%, at 91.8 mW with the macros' power
   * - clocks
     - fail: clock slew 78.1 ps at TT against 60 ps at 11 of 9,364 register clock pins (``credit.update_pending`` the worst)
   * - sdc, constrained, exceptions, goals, rtl
     - pass; ``rtl`` proved with 526 of 30,442 points on 20,000 random cycles

The run ended SIGNOFF FAIL (24 passed; failed ir, clocks, electrical; open
slack), since the pending list held only the hold row when it started. The
electrical, clocks and IR rows were added after it, and a run of those checks
on the same database (``--only electrical,clocks,ir,slack``,
``build/signoff/recheck2``) gave all four OPEN, each under its row.

The worst hold paths::

    hold/func/FF: -0.017537 ns, write.high_codewords[246]$_SDFFE_PN0P_/QN to payload_ram.u_bank6/wdata_in[6]; 101 of 20599 endpoints miss
    hold/func/SS: -0.007899 ns, write.low_codewords[142]$_SDFFE_PN0P_/QN to entry_table.kind[12]$_DFFE_PP_/SI; 8 of 20599 endpoints miss

The slew misses come from the tree stage: its leaf-gate copies take their
SE pin from the original gate's net, which scan stitching had buffered for
fewer loads, and the repair after the tree did not split those nets. The IR
drop is worst at the macros' supply pins and in the channels between them,
far from the four bumps of each rail (``doc/images/ir_vdd.png``).

The project's own checks on the final database and netlist, with the SPEF
of the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 17 of 17 chains pass
   * - utilization
     - 53.01% at floorplan, 66.82% final
   * - skew
     - 71.8 ps SS, 44.5 ps FF (clk); 11.5 / 5.8 ps (aon_clk)
   * - Vt mix
     - SLVT 7.15%
   * - clock gating
     - 99.13%
   * - four-state reset
     - 0 control outputs unknown
   * - idle register-file accesses
     - none on the 12 macros
   * - idle power
     - 4.55% of full load
   * - partial-load power
     - 51.73% for standard cells (miss), 39.58% with SRAM power scaled by accesses (estimate)

Every bad-input case failed as it must. The skew case edits a copy of the
database, so it now times on the placement's estimates: with the final
SPEF named for the other checks, it had failed on the SPEF's mismatch
instead of on the late macro, and its case line reported that.

Not checked: the DRC deck ran on 46 of the die's 228 windows; the
register-file macros are black boxes in DRC and LVS, and their power in
the power and IR checks is an estimate.
