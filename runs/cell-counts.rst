Cell counts and the choice of N
===============================

Both levels were synthesized at the slow corner at N = 3, 4 and 5 from the
first full RTL (commit 9b38e12), the top with the slice as a black box
(``make synth-slice N=3`` and so on). Cells are counted with and without
buffers and inverters.

.. list-table::
   :header-rows: 1

   * - N
     - slice
     - slice without buffers
     - top's own
     - top without buffers
     - four slices and top
   * - 3
     - 20,032
     - 17,430
     - 22,683
     - 18,352
     - 102,811
   * - 4
     - 25,331
     - 22,031
     - 22,982
     - 18,600
     - 124,306
   * - 5
     - 28,791
     - 26,089
     - 23,240
     - 18,867
     - 138,404

N = 4 comes nearest the planned 118,000 cells and was taken. Later changes
grew both levels: six-deep queues (aa4bfae), then the stage register taken
out (f753de2) left the slice at 29,217 cells with 9,939 flops, and the copy
ports registered at the pins (dfd8cdb) left the top at 25,129, so the four
slices and the top now come to 141,997 cells at synthesis. N was not
revisited: it was set once at the first synthesis.
