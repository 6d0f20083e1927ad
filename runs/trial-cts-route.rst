Trial: scan stitching, clock tree and routing on the first placement
====================================================================

The new stage scripts (``flow/scan_stitch.tcl``, ``flow/cts.tcl``,
``flow/route.tcl``, ``flow/final.tcl``) were tried on a copy of the placed
database of ``place-first-close.rst`` (the +0.1 ps run, before the write
side's last change), at eight threads, each script run directly rather than
through make. The run did not reach a routed database. It is kept because it
decides the next changes to placement and the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
     - ``clk`` skew SS / FF (ps)
     - overflow
   * - after the tree, no repair
     - -267.6 / -116,167
     - -219.0
     - +325.0
     - -139.6
     - 221.4 / 114.6
     -
   * - global route
     - -278.3 / -155,043
     - -217.3
     - +318.6
     - -132.3
     - 215.4 / 112.2
     - 0

Scan stitching put 9,226 ``clk`` flops into chains 0 to 15 (576 or 577 each)
and the 40 ``aon_clk`` flops into chain 16, with the 14 synchronizer flops
left out. The project's shift check (``tests/check_scan_chains.sh``) passed all
17 chains on the trial's final-stage netlist, and its case with chain 3
inverted and chain 5 broken (``tests/cases/scan_chain_broken.sh``) failed on
exactly those two chains.

The tree left 221 ps of skew at SS against the 80 ps target. Mean arrival by
root-gate group at SS::

    write side   630 ps (earliest 572)
    read side    690 ps
    scheduler    712 ps (latest 758)
    ungated      750 ps
    macros       630 to 727 ps, after nine delay buffers of 28 ps

Setup repair after the tree ran twice, 5 and 3.8 minutes, without finishing
one iteration, and was stopped, so hold repair never ran. 108 of the 2,198
setup failures are clock-gate enables, the worst -267.6 ps on a gate below
the scheduler's root gate at the end of the 24-level issue path. Placement
timed them with ideal clocks, so the time from each gate to its flops was
never budgeted. 800 of the 2,056 hold failures at SS are scan inputs where a
chain crosses gate groups.

Global routing took 28 s with no overflow and 30.6% of the capacity (M2
48.7%, M3 45.3%, M4 37.4%, M5 16.8%, M6 20.0%, M7 1.8%), 588,149 um of wire
and no antenna violation. Detailed routing was stopped after 32 minutes
(12.8 GB at eight threads): the first pass left 25,149 violations, mostly on
M2 (end-of-line keep-out 7,896, shorts 2,632), and the second was at 19,384
when stopped. ``flow/final.tcl`` was then run on a copy of the global-route
database only to try its fill, netlist and GDS steps: 69,888 fill cells, a
13.9 MB GDS with the register files left empty. That GDS has no detailed
wiring and is not a result.

Changes that follow, before the next run:

- budget the clock-gate enables at placement by giving the gates' clock
  pins the latency of the tree below them;
- balance the root-gate groups (the write side is about 80 ps early);
- stitch chains within one gate group where possible;
- shorten the "next entry fits" scan path in the RTL;
- run the tree, repair and routing through make with their stamps.

Not checked: the repair half of ``cts.tcl`` and everything in ``route.tcl``
after the detailed route, extraction, DRC and LVS.
