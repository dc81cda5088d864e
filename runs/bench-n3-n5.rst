Bench at N = 3 and N = 5
========================

The top-level bench was run once at each of the other allowed neighbor
counts (R8), with ``make bench N=3`` and ``make bench N=5``, which build
the ten runs of design.json against a copy of the package with that count.
The RTL was that of commit 3aac5a2; the copy width follows from N (292 bits at
N = 3, 293 at N = 5) and the map holds 4N entries.

.. list-table::
   :header-rows: 1

   * - N
     - runs passed
     - lookups per 1,000 cycles
     - copies per 1,000 cycles
     - first-copy latency (cycles)
   * - 3
     - 10 of 10
     - 2,000
     - 4,000
     - 8
   * - 4
     - 10 of 10
     - 2,000
     - 4,000
     - 8
   * - 5
     - 10 of 10
     - 2,000
     - 4,000
     - 8

At N = 5 the slice would hold 11,694 scan flops, which four chains of 2,500
cannot take, so N = 5 would need a fifth chain or fewer flops (plan, section
Floorplan).
