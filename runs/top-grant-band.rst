Top: slice chains gated at the top, grant registers held in the spine
=====================================================================

These runs place the top with the committed constraints, on the top netlist
synthesized from the RTL at f753de2 and the slice's placed views of 10:13
(which predate that commit; the slice's ports did not change).

Slice chains through the top
----------------------------

With the committed constraints the slices' chains were timed in functional
mode against the core port budgets (``u_slice3/scan_out[1] -> scan_out[13]``
at -475 ps). The stitch now gates the chains that pass through the top as it
gates the spine's: the slice's ``scan_in[c]`` takes the AND2 of the top's
``scan_in[4s+c]`` and ``scan_en``, and the top's ``scan_out[4s+c]`` the AND2
of the slice's ``scan_out[c]`` and ``scan_en``. Both ends carry constants in
functional mode, and no exception is needed.

The first run stopped at the constraint check::

  unconstrained endpoints.: scan_out[0]
  ...
  unconstrained endpoints.: scan_out[9]

Timing-driven global placement had buffered the straight nets between the
ports and the slices' scan pins (``rebuffer11769`` drove ``scan_out[0]``), so
the new gate became a second driver. The stitch now takes such buffers out
before it places the gates. The placement check follows every chain back from
its ``scan_out`` and stops on a missing gate at either end::

  scan chain 13 passes through u_slice3, gated by scan_en at both ends
  scan chain 20 ends on u_spine.u_apb_regs.prdata\[30\]$_SDFF_PP0_, gated by scan_en

The gates may sit behind the buffer tree of ``scan_en``. With the input gate
of chain 5 bypassed on the placed database, the check stops::

  Error: u_slice1/scan_in[1] is not fed from a scan_en gate

``make check-scan-top`` passes on the placed netlist (it traces the spine's
chains 16 to 20, the slices being black boxes there)::

  PASS  scan shift bre_top: 5 chains, 7951 scan flops, 2229 shift cycles at 10 ns

Grant registers
---------------

That placement met the target of -44 ps by a hair, and after the clock tree
the same paths missed by 78 ps. They all run from a slice's ``req_count``
through the allocator to ``grant_out_q`` (to the slices) or ``grant_q`` (the
allocator's own copy). The two registers share their input, and the placer
put both copies for the outer slices beside those slices' pins (x = 657 um,
between ``u_slice2`` and ``u_slice3``), so the count path from ``u_slice3``
crossed ``u_slice2`` to the spine and back in one cycle (136 ps and 145 ps of
wire).

The registers are now held in a band across the spine, at the height of the
slices' count and grant pins (8.8 um high). Two other ways failed:

- Moving them into the spine after global placement left the placer's
  buffers behind at the slices: -417 ps on ``grant_q[28] -> grant_q[27]``.
- A region over the whole spine stops global placement (GPL-0301 at 123 %),
  because the placer closes a region to every other cell.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - M6 over u_slice1, u_slice2
   * - committed constraints, slice chains ungated
     - -474.9
     - -9,483
     - 0.0
     - 48 %, 44 %
   * - slice chains gated
     - -43.8
     - -510
     - +0.03
     - 48 %, 44 %
   * - grant registers in the spine
     - +14.8
     - 0
     - +0.6
     - 47 %, 43 %

With the band, the worst paths are the grant wires to the outer slices
(``grant_out_q[2] -> u_slice0/grant[2]`` at +14.8 ps), which now carry the
one crossing. Global route has no overflow. The area is 145,547 um2 with the
slices, 93.8 % of the core.

Equivalence
-----------

The gates at the slices' scan inputs make the netlist differ from the RTL,
which wires those pins straight to the ports. The final netlist of the top
fails the equivalence check at the slice pins::

  Verdict: NOT-EQUIVALENT (exit 1)
  Found difference for PO: u_slice0.scan_in[3]

The same gates written into ``bre_top``'s RTL (``scan_in & scan_en`` into each
slice, the slice's ``scan_out & scan_en`` out to the port) are synthesized as
AND2x2 cells. The stitch then checks and keeps them instead of adding its
own. Tried on a copy of the RTL: placement passed (-2.7 ps, TNS -4.5 ps, hold
+0.09 ps, M6 at 47 %), and the placed netlist was proved equivalent to that
RTL.
