Slice: the three survivors of the default draw
==============================================

The mutant check of ``bre_slice`` with the default draw (``signoff run
signoff/bre_slice.toml --only lock,design,bench,coverage,mutants``) passed on
commit ec844c2 with three survivors::

  PASS  mutants      2 of 2 items passed, 120 s
          note: survivor 1 (all): rtl/bre_slice_rx.sv:219: u_rx.ram_enable[3] stuck at 1 (Yosys's $and, pin Y, bit 3 of 4)
          note: survivor 10 (all): rtl/bre_slice_rx.sv:207: u_rx.write_loaded inverted
          note: survivor 93 (control): rtl/bre_drain.sv:57: u_drain.lane_valid[1] stuck at 1

The draw caught 28 of 30 mutants over all logic and 19 of 20 in control
logic, hangs included. The slice's bench is the top's, with the mutant in
``dut.u_slice0`` alone, so a mutant must show at the ports of ``bre_top``.
The command's own prover compares the slice at the slice's ports and found
all three different there. None of the three can be seen at the top's ports
in a way that the specification fixes, so we added no bench test. The bench,
``design.json`` and ``eco/bench.patch`` are unchanged.

Survivor 93: return lane valid stuck at 1
-----------------------------------------

Slice 0's lane 1 then reports a copy in every cycle, with the zero data that
the idle lane holds. The crossbar is the only reader of a lane valid, and it
reads it through ``load[p] = |(select_delay_q[p] & ret_valid)``. The delayed
select is the crossbar's own record of the grant that it sent two edges
back. The drain registers that same grant as the lane valid at the same
edge, and the slice and the crossbar leave reset on the same edge. So the
valid is high whenever a select reads it, and a valid stuck at 1 loads
nothing more. The mutated design is equivalent at the top's ports.

``make prove-return-valid`` runs SymbiYosys on the crossbar with the drains
of all four slices. It asserts, for every port and every one of the eight
lanes, that a set delayed select finds its lane valid high. Counts, heads,
transfers and map writes are free, and ``scan_en`` is held low. The map's
clock gate is modelled as a latch and an AND, as in the proof of the
crossbar's redundant term.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - property, ABC's PDR, 32 assertions
     - proved in 2 s
   * - cover: slice 0 lane 1 selected by each port
     - reached at steps 7 to 9
   * - bad case (``tests/cases/return_valid_bad.patch``, the delayed
       select taken one edge early)
     - assertion fails

None of the checkers of ``make bench`` watches the lane valids. With the
mutant applied by hand to a copy of the RTL (slice 0 only), all ten runs of
the bench passed with the checkers bound.

Survivor 10: write wait inverted
--------------------------------

With ``write_loaded`` read inverted, a mask write that reaches the head of
the receive FIFO finds it at 1 and pops in its first cycle there, so the
wait is gone. A write with no room in that cycle would stay at the head for
good, because the register then reads 0 in every later cycle, and the
engine would hang. That case does not arise. A write beat holds no lookup,
since intake pairs only two descriptors into a beat. The write reaches the
head either into an empty FIFO or at the pop of the beat ahead, whose
lookups were already charged to every queue when it popped. Every queue
therefore has room in the write's first cycle. The mutant is then the
design without the write wait, the same function as
``tests/cases/write_wait_bad/no_wait.patch`` and as ``head_write`` stuck at
0 in the top's write-wait record.

At the ports the mutant shows only as timing. The write and the beats
behind it pop one cycle sooner, so ``DONE`` and later copies can come a
cycle earlier. The specification gives the first-copy latency for an idle
engine only, and orders lookups around a mask write by acceptance and the
answer, so a test written from it cannot tell the two apart. The mutant
breaks the two-cycle timing of the RAM write data that the constraints
assume.

We tried to prove the room argument on ``bre_slice`` with free RAM data,
the spine's credits and the crossbar's grants as assumptions, and the AND
results cut free. ABC's PDR gave no result in 15 minutes with the head data
in the property and none in 5 minutes without it, so the argument stays
unproved. The mutant did not hang in the mutant check's bench runs, among
them ``+test=races``, which holds mask writes in slice 0's receive FIFO
behind lookups that wait for stalled ports.

Survivor 1: RAM enable stuck at 1
---------------------------------

The even RAM of slice 0's neighbor 3 is enabled in every cycle. It reads in
every cycle without a pop, and it writes in every cycle while a mask write
to it waits at the head. The AND reads the RAM only in the cycle after a
pop, and at a pop edge both designs read the same address, unless the beat
holds no even lookup. In that case the extra read reaches at most a free
queue entry, which a later hit overwrites before it is counted. While the
write waits, the head and its data do not change, so the early writes store
the word that the pop stores, and no read of that RAM is used before the
pop. The mutated design is equivalent at the top's ports, but its RAM write
follows a head change by one cycle, which the constraints do not allow. We
did not prove this formally.

Write-wait checker
------------------

``tb/bre_write_wait_check.sv``, which ``make bench`` binds into every
receive FIFO, catches survivors 1 and 10. The two mutants, applied to slice
0 alone, are now cases of ``make check-write-wait-bad`` (``WRITE_WAIT_CASE=
tests/cases/write_wait_bad/ram_enable.patch`` and ``write_loaded.patch``)::

  [1868000] %Error: bre_write_wait_check.sv:24: Assertion failed in
  bre_tb.dut.u_slice0.u_rx.u_write_wait_check: RAM write in
  bre_tb.dut.u_slice0.u_rx.u_write_wait_check one cycle after its head changed
  write-wait check fired on the bad case, as it must

Survivor 10 fires the same line at 328 ns. With ``make bench``'s file list
on the hand-mutated copies, the checker ended every one of the ten runs for
both mutants. The case without the wait still fires as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - sign-off verdict
     - now
   * - 1, ``rtl/bre_slice_rx.sv:219``, RAM enable stuck at 1
     - survived
     - equivalent at the top's ports by argument, caught by the write-wait
       checker
   * - 10, ``rtl/bre_slice_rx.sv:207``, ``write_loaded`` inverted
     - survived
     - the design without the write wait, seen only as timing that the
       specification leaves free, caught by the write-wait checker
   * - 93, ``rtl/bre_drain.sv:57``, lane 1 valid stuck at 1
     - survived
     - proved equivalent at the top's ports

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make bench``
     - 10 of 10 runs pass
   * - ``make bench-eco``
     - 11 of 12 pass; ``+test=disable`` fails its rate check, as listed
       under ``copy_rate`` in ``signoff/pending``
   * - sign-off, same checks, commit d5d238f
     - PASS, 28 of 30 and 19 of 20 caught, the same three survivors;
       2000 lookups and 4000 copies per thousand cycles, first copy after
       8 cycles

What is left unchecked
----------------------

The command still counts the three mutants as survivors, which its bars of
85 % and 70 % allow. The room argument behind survivor 10 and the
equivalence of survivor 1 rest on reasoning and the write-wait checker, not
on a proof. The sign-off command's bench runs without the checkers, so only
``make bench`` reports these two faults.
