.. ============================================================================
.. release.rst : Hobby-ILP release notes
.. ============================================================================

===========================
Hobby-ILP release notes
===========================

1 Release 1.0
=============

Release 1.0 of Hobby-ILP is the flat ASAP7 hard macro built from commit
``a73b782``. It was signed off by ``make release`` on 2026-12-25, in 39 minutes on 8 threads, which started
from a checkout without changes and an empty ``build/``, rebuilt the block
from the RTL, and ran the whole sign-off with the release bars
(``signoff run --release``, version 1.6d), then the project's own checks on
the same build. The verdict was:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 216 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  faults       8 of 8 items passed, 505 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hobby_ilp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff pass pre-recovery-slack
   signoff pass recovery-check
   signoff pass check-views
   signoff pass scan-sim-final
   signoff pass xcheck-final
   signoff pass layout-check-final
   signoff pass vt-mix
   signoff pass utilization

The RTL is that of the freeze (commit ``91f0f60``, equal to ``8933552``).
The layout is the closing layout of runs record 008, rebuilt byte for byte
(``6_final.def``, SHA-256 ``70452d3a...``).

2 Closed
========

Every target of the specification is met at every corner in both modes, with
the figures of the README's targets table: setup +25.7 ps at SS, hold
+11.5 ps at FF, a block interval of 576 cycles against 600, the result
exactly 1,280 cycles after its token, the frozen 252.18 x 126.09 um outline,
2.47% static drop, 0% SLVT and 87.6% RVT cells. Recovery lost no sign-off
slack in any mode or corner (runs record 007). Every check of the sign-off
command that applies passed, and every fault entry ran, the release-only one
included. The project's own checks passed on the final netlist and layout:
scan shift through the eight chains, the four-state reset check, the
floorplan, chain and routing-layer check, the Vt mix, the utilization, the
recovery check and the read-back of the views.

3 Open and estimated
====================

Nothing stands in ``signoff/pending``. These points stay open or rest on
estimates:

- Every figure through a memory (its paths, power, leakage and the drop that
  its power causes) rests on the abstract, typical-only SRAM views, which
  the kit provides, and is an estimate.
- The drop is fed at the block's M9 pins. The SoC's bump pattern is not
  modelled.
- Six mutants of the RTL cannot be shown at the ports (Hobby-ILP testbench,
  section 5).
- The scan shift simulation has zero delay. Shift timing rests on sign-off's
  ``shift`` mode.
- The Liberty views give nominal clock-to-output delays, so the parent must
  derate cell delays by 0.95 and 1.05 as the block does. They are up to
  14 ps pessimistic on the APB read path (Hobby-ILP integration notes,
  section 6).
- Part of the hold buffers behind the input ports is more than hold needs,
  because the flow reads port hold 8 to 17 ps worse than sign-off.

The README lists the rest of the known weaknesses.

4 Views
=======

The views below were written by the release run, under ``build/``. They are
not committed. Their SHA-256 sums, from that run, are given in the table.

.. table:: Hand-off views of release 1.0

   ==========================  ======================  ================================================================
   File (under ``build/``)     Contents                SHA-256
   ==========================  ======================  ================================================================
   ``pnr/6_final.gds``         Layout (see section 5)  75799d9c97932a798178ebe669c69b1565c77216652ebfdb5e6579df54e7e4ec
   ``views/hobby_ilp.lef``     Abstract                e6e4adad289371c1c40aa26dd9f8bddd66dc9221b10f1301e1c0ee67a53c737b
   ``views/hobby_ilp.v``       Final netlist           f4e7cba6de390af5fbed19986b9de65c6b40ccbfd79f1da976e2234b0a58b43d
   ``views/hobby_ilp.spef``    Parasitics              e02e09b964f8907cbe4171013a49053ebade6305e0a6ef725a86e2db269edec7
   ``views/hobby_ilp.sdc``     Constraints, func mode  7fddadfce29190d6b43fce3fa73defd05012ababb2b75fe655c6814782a22ac5
   ``views/hobby_ilp_SS.lib``  Timing model, SS        a34123a27e8e550066d153f27d361aa37b194734909a51b579a37d2bb96fa0c1
   ``views/hobby_ilp_TT.lib``  Timing model, TT        47c172fe1ba987f81881098c16faf977170865bbaca5ef9358fe4bd4955dc221
   ``views/hobby_ilp_FF.lib``  Timing model, FF        fc0250dba5d50c742369d0b72d47fee07a5361766f17b11873a69caa6f0ea92d
   ==========================  ======================  ================================================================

The integration notes give what each view contains and how it was read back
against the layout.

5 Rebuilding
============

The build needs the tools and versions named in ``tools/``, the ASAP7
platform of the flow scripts in ``$FLOW_HOME/platforms/asap7``, and the
``signoff`` command. From a clone of the repository at commit
``a73b782``:

.. code-block:: text

   make release          # the whole release run: layout, views, sign-off, own checks
   make views            # the views alone, from synthesis on

The stages are repeatable: the closing run at ``1fe94f4`` and the release
run, each from an empty ``build/`` on 8 threads, gave the same
``6_final.def``, final netlist and SS timing model. A later rebuild of
release 1.0 from a clean checkout of commit ``dca2391``, by ``make signoff``
at the Makefile's default thread count, gave SIGNOFF PASS, the same figures
and the sums above for the DEF, the netlist, the LEF, SPEF, SDC and the three
Liberty views.

The GDS sum above cannot be rebuilt. The 1.0 GDS writer took the library's
and every structure's dates from the clock, so each write gave other bytes.
Two writes of the 1.0 layout differed only in their 185 date records. From
commit ``e0f7774`` on, the writer sets those dates to the time of the
checked-out commit, so a rebuild of one commit gives the same GDS, and the
release 1.1 notes give sums that a rebuild reproduces. A Liberty view that
differs can still be equal within its figures, and is then judged by
``make check-views``.
