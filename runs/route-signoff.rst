Routing, the routed ECO and the first full sign-off run
=======================================================

This run takes the repaired tree of ``cts-balance.rst`` (run 13) through
routing, a routed ECO, fill, netlist, SPEF and GDS, and then through
``signoff run`` with every group in both modes and the project's own checks.
The RTL is that of ``bab6e9a``. The stages were run one by one with the
scripts of the commit that carries this record, at ten to twelve threads.

Routing
-------

Global routing had no overflow (31.4% of the capacity; M2 50.8%, M3 46.5%,
M4 38.2%), and its hold fix delayed 170 endpoints with 268 buffers. Detailed
routing took 41 minutes at ten threads (14.7 GB) and converged::

    [INFO DRT-0199]   Number of violations = 23787.     (first pass)
    [INFO DRT-0199]   Number of violations = 5216.
    [INFO DRT-0199]   Number of violations = 419.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Detailed route left 0 violations
    Antenna violations after detailed route: 0

The route stage reported the same timing after extraction as at global
route, which shows that its in-session extraction did not reach the timer.
The ECO stage therefore reads a SPEF per corner, written by a separate
session (``flow/extract.tcl``), as sign-off does.

ECO
---

On the extracted wires the routed database missed setup at SS by 107.1 ps
(TNS -3.0 ns) and hold by 17.6 ps at SS and 17.0 ps at FF. The ECO swaps
cells on failing setup paths to faster flavors, which keeps every footprint,
pin and wire.

.. list-table::
   :header-rows: 1

   * - stage (extracted, CRPR on)
     - setup SS (ps)
     - TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - routed
     - -107.1
     - -3,011.3
     - -17.6
     - -17.0
   * - after 355 flavor swaps
     - -66.8
     - -329.4
     - -17.6
     - -17.0

Three tries at adding cells on the routed database failed and are kept out
of the default ECO (``FLOW_ECO_CELLS=1`` turns them on):

- The first hold fix (271 buffers on 171 endpoints) let legalization move
  neighbouring cells, whose routed pins then lost their wires: 12,661
  ``checkConnectivity`` errors (DRT-0206).
- With every placed cell locked, the hold buffers and 97 tie-cell copies
  placed, but detailed routing stopped on a neighbour's pin that had no
  access point left (DRT-1231, ``entry_table.dep[562]/SE``).
- The first databases of the swap-only ECO had 1,101 open nets in
  sign-off's trace, all on swapped cells: in the timing-repair session the
  router's database callbacks dropped the detailed wires of every net on a
  swapped cell. The swaps are now chosen there and applied to a fresh copy
  of the routed database (``flow/eco_swap.tcl``), whose wires stay.

Sign-off
--------

``signoff run signoff/hazelwood_egq.toml -j 10 --record`` on the final
database, both modes, every group (``build/signoff/full``). The pending list
still held its rows from before routing, so every check whose items all
passed failed on a stale row ("nothing fails under the pending row"); those
rows are removed since, and a run of the affected checks on the same
database (``--only antenna,placement,grid,structure,crossings,lvs,parasitics,
corners,routing,macros,electrical``) then gave 9 passed, electrical open and
antenna not applicable. The results by check:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - items all passed
     - lock, design, bench, coverage, mutants, size, structure, crossings,
       equiv, rtl, placement, macros, grid, routing, lvs (trace), drc (46 of
       228 windows), parasitics, corners, sdc, constrained, exceptions,
       goals, record (figures written to ``runs/signoff.csv``)
   * - not applicable
     - frozen, rebuilt, antenna (the kit has no antenna rules)
   * - missed
     - slack, electrical, clocks (slew 140.8 ps at TT against 60 ps on 176
       register clock pins behind leaf-gate copies)
   * - could not run
     - gatesim, power, ir: "the synth netlist lacks the RTL's ports xbar_vc,
       xbar_type, xbar_data, xbar_accept, link_vc and 8 more"

The verdict line::

    SIGNOFF FAIL hazelwood_egq (not signed off): 7 passed; failed: equiv, rtl, structure, crossings,
    placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, sdc, constrained,
    exceptions, record; open: gatesim, power, ir, slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults

Every check in the "failed" list failed only on a stale pending row. The misses, from the report::

    setup/func/SS: -0.066815 ns, entry_table.age[280]/QN to credit.credit_next_ok[0]/D; 12 of 20128 endpoints miss
    hold/func/SS:  -0.017636 ns, write.low_codewords[38]/QN to entry_table.vc[18]/SI; 18 endpoints
    hold/func/TT:  -0.01005 ns; 16 endpoints
    hold/func/FF:  -0.016988 ns, write.low_codewords[124]/QN to payload_ram.u_bank1/wdata_in[60]; 166 endpoints
    slew/func/SS:  57 pins over; worst core_reset.sync/SETN 2.306 ns (at most 0.32)

The shift mode gives the same hold figures. An earlier run on the same
layout had also failed ``output_setup/shift/SS`` by 3.1 ns, from ``rst_n`` to
``xbar_ready``: ``shift.sdc`` bounded the reset's paths to the gated outputs
to one core period under a 4 ns output budget. Those paths now have the
shift period; the reset's paths to registers keep one core period.

The slew miss is one TIEHIx1 that drives 784 loads (3.9 pF): the register
files' write masks and the synchronizers' unused sets. ``repair_tie_fanout``
in placement printed nothing and split nothing. The ports are bit-blasted
because synthesis runs ``splitnets -ports``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - ``check_scan_chains``
     - 17 of 17 chains shift 64 bits; the case with chain 3 inverted and chain 5 broken fails on exactly those
     - pass
   * - ``measure_utilization``
     - 53.00% at floorplan, 65.30% final
     - pass
   * - ``measure_skew`` (SPEF)
     - ``clk`` 101.0 ps SS, 56.8 ps FF; ``aon_clk`` 10.7 / 4.9 ps
     - miss at SS
   * - ``measure_vt_mix``
     - SLVT 6.54%
     - pass
   * - ``measure_clock_gating``
     - 99.13%
     - pass
   * - ``idle_sram_access``
     - no write, read or enable on any macro from reset release to the end of ``test=idle``
     - pass
   * - ``power_ratios`` (TT, SPEF)
     - idle 0.776 mW, full load 16.964 mW, partial 7.648 mW: idle 4.58%, partial 45.09%, partial with SRAM 34.97% (estimate)
     - partial misses
   * - ``four_state_reset``
     - 0 control outputs unknown after reset (first recorded as 18, see below)
     - pass

Every bad-input case in ``tests/cases`` failed as it must (power, idle SRAM,
reset, utilization, Vt mix, clock gating). The skew case was run without the
SPEF, since it changes the database that the SPEF describes.

The four-state check passed on this final netlist (``FIGURE
four_state_unknown_outputs 0``). The 18 unknown outputs first recorded here
were read from the log of its bad-input case ``reset_sync_without_clear``,
which prints the inner check's lines; the cases now mark those lines
``[faulty]``.

Not checked: a clean ``make signoff`` from an empty build folder; the
hold and tie fixes on the routed database; DRC of the register files, which
have no layout.
