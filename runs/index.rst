Runs
====

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - WNS (ps, SS)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``synth-entry-count.rst`` (48, 40, 32 entries)
     - synthesis
     -
     -
     -
     -
     -
     - 12,761 / 11,320 / 10,322
   * - ``place-first-close.rst``, first RTL, 48 entries
     - placement
     - -597.6
     - -2,132,701
     - +21.3 (ideal)
     -
     -
     - 13,699 synthesized
   * - ``place-first-close.rst``, WRR order registered, 48 entries
     - placement
     - -130.1
     - -951.8
     - +20.8 (ideal)
     -
     -
     -
   * - ``place-first-close.rst``, 32 entries
     - placement
     - +0.1
     - 0
     - +20.8 (ideal)
     -
     -
     - 8,335 cells + 3,230 macros
   * - ``place-first-close.rst``, commit bab6e9a
     - placement
     - -38.3
     - -155.0
     - +20.8 (ideal)
     -
     -
     - 8,360 cells + 3,230 macros
   * - ``trial-cts-route.rst``, copy of the +0.1 ps placement
     - global route (detailed route stopped)
     - -278.3
     - -155,043
     - -217.3 (SS), -132.3 (FF)
     - 0
     - 19,384 when stopped
     -
   * - ``cts-balance.rst``, run 4 (own balancing on the stock tree)
     - clock tree, no repair
     - -219.7
     - -118,954
     - -109.0 (SS), -75.6 (FF)
     -
     -
     -
   * - ``cts-balance.rst``, run 13 (gate copies, a tree per net, 80 ps placement margin)
     - clock tree, no repair
     - -186.4
     - -11,769
     - -100.9 (SS), -55.8 (FF)
     -
     -
     - 8,867 cells + 3,230 macros
   * - ``cts-balance.rst``, run 13 after setup and hold repair
     - clock tree, repaired
     - -50.9
     - -228.0
     - +0.5 (SS), -0.6 (FF)
     -
     -
     - 9,641 cells + 3,230 macros
   * - ``route-signoff.rst``, global route of run 13
     - global route
     - -93.2 (estimated)
     - -1,850.7
     - +1.8 (SS), -0.9 (FF)
     - 0
     -
     -
   * - ``route-signoff.rst``, detailed route
     - detailed route
     - -107.1 (extracted)
     - -3,011.3
     - -17.6 (SS), -17.0 (FF)
     - 0
     - 0
     - 14,705 cells with fill + 3,230 macros
   * - ``route-signoff.rst``, flavor-swap ECO, final database
     - GDS, sign-off run
     - -66.8
     - -329.4
     - -17.6 (SS), -10.1 (TT), -17.0 (FF)
     - 0
     - 0 (46 of 228 windows)
     - 14,705 cells with fill + 3,230 macros
   * - ``route-signoff.rst``, ECO with hold buffers and tie copies
     - ECO detailed route stopped (DRT-1231)
     -
     -
     -
     -
     -
     -
   * - ``second-signoff.rst``, trial on the frozen RTL, global route
     - global route
     - -107.0 (estimated); -48.5 after a setup repair there
     - -2,852.8; -348.6
     - -26.4 (SS), -28.1 (FF) before hold repair
     - 0
     -
     -
   * - ``second-signoff.rst``, entry table with the third need, after the tree and repair
     - clock tree, repaired
     - +12.7
     - 0
     - +1.9 (SS), -0.4 (FF)
     -
     -
     -
   * - ``second-signoff.rst``, routed, flavor-swap ECO, final database
     - GDS, sign-off run
     - +11.0
     - 0
     - -7.9 (SS), -7.7 (TT), -17.5 (FF)
     - 0
     - 0 (46 of 228 windows)
     - 14,958 cells with fill + 3,230 macros
   * - ``closure-signoff.rst``, trial run (tree by structure, dense M8/M9, before the hold-fix correction)
     - GDS, sign-off ir, electrical and power
     - +17.6
     - 0
     - -11.3 (SS), -24.7 (FF)
     - 0
     - 0
     - 68,115 cells
   * - ``closure-signoff.rst``, release run, clean ``make signoff`` of ``7ee667b``
     - GDS, SIGNOFF PASS
     - +11.2
     - 0
     - +13.3 (SS), +16.6 (TT), +7.4 (FF)
     - 0
     - 0 (258 rules)
     - 71,226 cells, 21,136.3 um2 die
   * - ``partial-load-enables.rst``, release 1.1 run, clean ``make signoff`` of ``40e9902``
     - GDS, SIGNOFF FAIL (``electrical``: one net 5.4 ps over the slew limit at SS)
     - +16.7
     - 0
     - +7.1 (SS), +12.0 (TT), +5.2 (FF)
     - 0
     - 0 (258 rules)
     - 75,012 cells, 21,136.3 um2 die
   * - ``release-1.1.rst``, release 1.1 run, clean ``make signoff`` of ``9824a90``
     - GDS, SIGNOFF PASS (exit 2 from the clock-gating bad-input case)
     - +22.2
     - 0
     - +10.4 (SS), +14.7 (TT), +6.6 (FF)
     - 0
     - 0 (258 rules)
     - 75,013 cells, 21,136.3 um2 die
   * - ``release-1.1.rst``, release run, clean ``make signoff`` of ``6e1812d``
     - GDS, SIGNOFF PASS, exit 0 (final database equal to ``9824a90``'s)
     - +22.2
     - 0
     - +10.4 (SS), +14.7 (TT), +6.6 (FF)
     - 0
     - 0 (258 rules)
     - 75,013 cells, 21,136.3 um2 die
   * - ``sleep-handshake.rst``, layout of ``abb2d6a``, routed ECO with flavor swaps of data cells only
     - routed ECO, setup missed
     - -22.0
     - -56.7
     - -0.04 (SS), +5.0 (FF)
     - 0
     - 0 router violations
     - 73,330 cells
   * - ``sleep-handshake.rst``, the same routed database, routed ECO with clock flavor swaps, ``make signoff`` of ``0b25abd`` on those stages (not a clean run)
     - GDS, SIGNOFF PASS, exit 0
     - +10.0
     - 0
     - +16.6 (SS), +14.0 (TT), +5.2 (FF)
     - 0
     - 0 (258 rules)
     - 73,330 cells, 21,136.3 um2 die
   * - ``clean-signoff.rst``, clean ``make signoff`` of ``e09e823`` (flow inputs of ``0b25abd``)
     - GDS, SIGNOFF PASS, exit 0
     - +10.0
     - 0
     - +16.6 (SS), +14.0 (TT), +5.2 (FF)
     - 0
     - 0 (258 rules)
     - 73,330 cells, 21,136.3 um2 die
