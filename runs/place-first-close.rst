Placement: issue loop closed at the slow corner
===============================================

Three placements of the whole block decided the scheduler's structure and
the entry count. Each ran ``make place`` (synthesis, floorplan, scan flop swap,
power grid, global and detailed placement, design and timing repair) at four
to six threads, timed at SS with the scan flops and clock gates in, 5% OCV,
38 ps of setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - cells placed
     - worst setup slack
     - total negative slack
     - worst hold (ideal clocks)
   * - first RTL
     - 48
     - 81,316 synthesized
     - -597.6 ps
     - -2,132,701 ps
     - +21.3 ps
   * - WRR order registered
     - 48
     - about 70,500 synthesized
     - -130.1 ps
     - -951.8 ps
     - +20.8 ps
   * - 32 entries
     - 32
     - 56,996
     - +0.1 ps
     - 0
     - +20.8 ps
   * - write side's pool path shortened (commit bab6e9a)
     - 32
     - 57,320
     - -38.3 ps
     - -155.0 ps
     - +20.8 ps

The first run missed by 598 ps in the issue loop::

   -597.6     33   1786.2  config_regs.wrr_table[1]$_SDFFE_PN0P_/QN -> sched.fifo_data[60]$_SDFFE_PN0P_/D

The path ran through the WRR "first slot at or after the pointer" search,
written as a ripple of seven AND5 gates (about 500 ps), and then through the
48-way one-hot pick into the issue FIFO's field multiplexer. The scheduler
was changed to compute, every cycle, the VC order for each pointer value that
the pick can leave behind, and to register the one that the pick selects, so
the loop reads a registered order. The type winner of each VC is chosen in
parallel with the VC pick. The entry table was changed to keep each queue's
head and next credit needs in per-queue registers, refilled through one
shared select for the queue that issued.

The second run at 48 entries still missed by 130 ps, now outside the loop, in
the scan that computes the "next entry fits" credit result::

   entry_table.age -> credit.credit_next_ok   29 to 33 levels, about 1,290 ps

At 32 entries (set from the cell counts in ``synth-entry-count.rst``) that
path is shorter and the placement closes::

   worst setup slack after design repair -224.7 ps, total negative slack -87963.9 ps
   worst setup slack 0.1 ps
   total negative slack 0.0 ps
   worst hold slack 20.8 ps
     0.1     26   1188.5  sched.last_queue[9]$_SDFF_PN0_/QN -> sched.fifo_data[10]$_SDFFE_PN0P_/D
     0.7     24   1170.5  sched.last_queue[0]$_SDFF_PN0_/QN -> entry_table.dep[775]$_DFFE_PP_/D

The last row is the run on the RTL of commit ``bab6e9a``, made
with ``make place check_floorplan check_floorplan_bad`` at six threads into a
folder of its own. Its write-side change moved the synthesis by a few cells
and left the "next entry fits" scan path 38 ps short::

   worst setup slack after design repair -315.1 ps, total negative slack -70686.7 ps
   worst setup slack -38.3 ps
   total negative slack -155.0 ps
   worst hold slack 20.8 ps
   -38.3     32   1210.6  entry_table.age[978]$_DFFE_PP_/QN -> credit.credit_next_ok[7]$_SDFF_PN0_/D
     0.8     25   1187.8  sched.last_queue[3]$_SDFF_PN0_/QN -> sched.fifo_data[8]$_SDFFE_PN0P_/D

That path is the age scan that finds a queue's next entry, its 32-way select
of the entry's length, and two 12-bit subtractions into the registered credit
result. It is within the target for this stage (about 5% of the period, -62
ps) and is not in the issue loop, which meets with 0.8 ps. The cheap fix, to
be made before the clock tree, is to register the refilled next entry's
credit need a cycle before the compare.

Floorplan and placement figures of that run: die 182.790 x 114.210 um
(1.600:1), core 178.470 x 109.890 um, 53.0% utilization at floorplan, 59.1%
after placement and repair, 52,690 synthesized cells, 57,320 placed standard
cells (taps aside) with 8,360 um2 of cells and 3,230 um2 of macros, SLVT
8.1% synthesized and 5.2% placed, 9,266 scan flops swapped, 310 clock gates
with their test enable on ``scan_en``, ``check_placement`` clean and every
cell within 30 um of a tap. The floorplan check passed all its items, and
its flipped-macro case failed it as it must.

The density map of the last run (``place-first-close-density.png``, 4 um
bins, from ``3_place_density.csv``) gives these local densities outside the
macros:

.. list-table::
   :header-rows: 1

   * - region
     - mean
     - 90th percentile
     - highest bin
   * - north strip (write control, line allocator)
     - 60.0%
     - 70.4%
     - 99.6%
   * - south strip (read control, credits)
     - 62.2%
     - 67.7%
     - 99.6%
   * - column between band and header macros (entry table, scheduler)
     - 58.6%
     - 64.3%
     - 97.8%

The regions fit, so finding R11's arrangement stands, but they average at the
plan's 60% and one bin in ten is above 67%. The bins near 100% lie along
macro edges. This leaves little room for the clock tree and hold buffers,
and the next placement must be judged on it.

Not checked in these runs: the clock tree (slack is with ideal clocks, and
the 0.1 ps margin will not survive a real tree without repair), hold at the
fast corner, routing, and the static IR drop.
