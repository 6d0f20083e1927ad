Synthesis: header entry count
=============================

The architecture plans 48 header entries and allows 32 to 64, to be set from
the first synthesis so that the block comes nearest 50,000 standard cells.
The whole block was synthesized three times with the flow's own synthesis
script (``flow/synth.tcl``), changing only ``HEADER_ENTRIES``, on the RTL of the
commit that sets 32.

.. list-table::
   :header-rows: 1

   * - ``HEADER_ENTRIES``
     - cells
     - flops
     - clock gates
     - area (um2, with macros)
     - SLVT
   * - 32
     - 52,482
     - 9,266
     - 310
     - 10,322
     - 7.9%
   * - 40
     - 59,815
     - 10,714
     - 326
     - 11,320
     - 8.6%
   * - 48
     - 70,545
     - 12,418
     - 342
     - 12,761
     - 9.0%

Each entry adds a row and a column to both ordering matrices, so the count
grows by about 900 cells an entry near 32 and 1,300 near 48. 32 entries
give the nearest count, 52,482, and are the design's value from here on. The
shared pool is then 20 entries and 32 lines beside the twelve private
reservations.

Lines from the reports (``synth_vt.txt``, ``synth_stat.txt``) at 32::

    RVT     47666  90.84%
    LVT       663   1.26%
    SLVT     4141   7.89%
         9266  2.7E+03   DFFHQNx1_ASAP7_75t_R
          310   81.356   ICGx1_ASAP7_75t_R
    Chip area for module '\hazelwood_egq': 10322.263020

The counts come before placement. Repair buffers, taps and the clock tree
come on top.
