.. ============================================================================
.. 009_release.rst : release run of version 1.0
.. ============================================================================

===========================
Run 009: release run of 1.0
===========================

``make release`` ran at commit ``a73b782``, which differs from the closing
run's commit ``1fe94f4`` in documents, the recorded figures, the views'
clock rule, and the picture script with its make target. No layout script
changed. It checked that the checkout had no changes, emptied
``build/``, rebuilt the block from synthesis on 8 threads and ran the whole
sign-off with ``--release``, then the project's own checks, in 39 minutes.
The layout came out as the closing run's (``6_final.def`` SHA-256
``70452d3a...``), and so did the final netlist and the SS timing model.

.. code-block:: text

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

All eight fault entries ran, the release-only SLVT swap among them, and the
recorded figures of ``runs/signoff.csv`` matched. Its figures equal those of
runs record 008: setup +25.7 ps at SS, hold +11.5 ps at FF, 47,950 placed
cells. The views and their sums are in the release notes (Hobby-ILP release
notes, section 5.3). Nothing was left unchecked that the closing run checked.
