Clock tree: gate copies, a tree per clock net and own branch balancing
======================================================================

The trial tree (``trial-cts-route.rst``) left 221 ps of skew and -267.6 ps of
setup at SS. These runs rebuilt the tree on the placed database of commit
``61cd3cc`` with the clock-gate budgets of ``flow/place.tcl`` (leaf gates
100 ps, root gates 350 ps ahead of their registers), each changing one thing
after reading the latest sinks' clock paths and the worst data paths. All
figures are at SS and FF with placement parasitics, after the SDC was read
again with the tree built.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` latency SS (ps)
     - skew SS / FF (ps)
     - setup WNS / TNS SS (ps)
   * - trial
     - stock tree, ``-balance_levels``, macro pins on a trunk of their own
     - 572 to 758 (group means)
     - 221.4 / 114.6
     - -267.6 / -116,167
   * - 4
     - own balancing: delay buffers at the highest pin that leaves no sink late, four passes
     - 774 to 824
     - 49.2 / 42.3
     - -219.7 / -118,954
   * - 5
     - leaf gates copied, one for each group of at most 20 nearby registers
     - 882 to 925
     - 42.9 / 42.9
     - -265.3 / -120,154
   * - 6
     - no ``-balance_levels``, macro pins left on the tree
     - 847 to 896
     - 49.1 / 34.3
     - -264.2 / -114,391
   * - 10
     - one clock buffer beside each register file
     - 737 to 794
     - 56.6 / 32.4
     - -284.8 / -141,701
   * - 12
     - a tree on each named clock net; every gate ICGx4; a leaf gate drives its group directly
     - 643 to 713
     - 69.7 / 37.5
     - -228.3 / -83,558
   * - 13
     - run 12 on a placement repaired with an 80 ps setup margin
     - 643 to 713
     - 69.6 / 37.5
     - -186.4 / -11,769

Run 4 showed that balancing works (the spread fell from 362-790 ps to
49 ps) but that the whole tree then sat near 800 ps. With 5% derate on each
side, the launch and capture paths below the common point lose about 80 ps on
every path, which is why setup stayed near -220 ps. The worst endpoints were
the entry table's age and dependency rows, loaded from the header parse
(``ingress.line_type``), and the clock gates of those rows, whose clock pins
arrived 220 ps before their registers::

    _91416_/CLK (ICGx1)          577.5 ps  (capture, early)
    ingress.line_type[1]/CLK     850.8 ps  (launch, late)
    slack                       -219.7 ps

Copying the leaf gates (run 5) put each copy among its registers, but the
latest sinks then showed where the latency came from. The tree builder's own
latency balancer had inserted 112 delay buffers, 14 of them in a chain above
the register-file gate, and it does so whatever ``-balance_levels`` and
``-delay_buffer_derate`` say. Its macro tree also hung twelve 25 fF clock pins
on one BUFx12::

    clkbuf_1_1_0_clk_mem/Y   fanout 12   322.8 fF   slew 443.6 ps
    header_ram.u_bank2/rclk                         slew 725.0 ps  +274.1 ps

One buffer beside each register file (run 10) removed that, and naming every
clock net to the builder (run 12) kept its delay chains out: the latest sink
before balancing fell from 916 to 627 ps. Leaf-gate copies drive their 20
registers directly, without a tree of their own.

The remaining setup misses are data paths, mostly from the header parse into
the entry table's rows and from ``sched.last_queue`` into the same rows. A
placement repaired with an 80 ps setup margin, for the derate that ideal
clocks leave out, cut TNS after the tree from -83.6 to -11.8 ns (run 13).

Each pass of balancing moves the latest sink later, by 10 to 25 ps, because
the new buffers load the nets and legalization moves registers. The last two
passes of run 13 added 1,158 of its 1,856 delay buffers for about 30 ps of
spread.

Not checked here: hold repair and routing of these trees; the balancing was
judged at SS only.
