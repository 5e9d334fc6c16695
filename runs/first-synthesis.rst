First synthesis and the bank count
==================================

The slice was synthesized with the project's ORFS settings (hierarchical,
``-noabc``, empty adder map, LVT and SLVT, ``DFFHQx4`` barred) for each bank
count, from commit efe61f0. The counts are standard cells, without the four
SRAMs and clock gates of each bank pair.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - slots per slice
     - cells
     - distance from 22,000
   * - 1
     - 64
     - 11,432
     - -10,568
   * - 2
     - 128
     - 18,818
     - -3,182
   * - 3
     - 192
     - 26,343
     - +4,343
   * - 4
     - 256
     - 33,544
     - +11,544

Two banks come nearest the 22,000 cells that the specification estimates,
so ``BANKS`` stays at 2, as planned. Three banks would also need a bank
index that is not a power of two. With two banks a slice has 2,784 flops,
26% SLVT at synthesis, and places as 18,990 cells (run ``slice-place-1``).

In the synthesis step of run ``top-place-1`` the top came to 33,198 cells and
6,035 flops, about twice the 17,000 that were estimated. The buffer manager
(9,200 cells, most of it the 1,024-bit free bitmap and its update), the
completion queue (8,900, eight 198-bit record entries and the sort) and the
egress (5,900, three beat registers and the shifter) make up most of it. The
top's planned size in the specification's limits is 34,000 cells, which this
is within.
