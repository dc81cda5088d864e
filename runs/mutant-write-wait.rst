Top: the write wait's mutants
=============================

The mutant check of ``bre_top`` on the RTL with the write wait (commit
51a0d55, ``signoff run signoff/bre_top.toml --only
lock,design,bench,coverage,mutants``, default draw) passed with two survivors,
both the same fault::

  PASS  mutants      2 of 2 items passed, 750 s
          note: survivor 93 (control): rtl/bre_slice_rx.sv:205: u_slice1.u_rx.head_write stuck at 0
          note: survivor 106 (control): rtl/bre_slice_rx.sv:215: u_slice0.u_rx.head_write stuck at 0
          in '~head_write', in the logic of u_slice0.u_match.pop

With ``head_write`` stuck at 0 a mask write pops as soon as it reaches the
receive FIFO's head. That changes only when its RAM write happens, not what is
written or in which order, so no port of the design shows it and the
sign-off bench, which may not reach inside the design, cannot catch it. It
breaks the two-cycle timing of the write data that the constraints assume.

The checker that ``make bench`` binds into every receive FIFO
(``tb/bre_write_wait_check.sv``) catches it: ``make check-write-wait-bad``
runs the bench on the FIFO with the wait taken out, which is the same
netlist function as this mutant, and the checker fires::

  write-wait check fired on the bad case, as it must

The sign-off bench itself keeps no test that kills these two mutants, and the
survivors stay listed here.
