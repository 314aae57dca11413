.. ============================================================================
.. 014_release_1_2.rst : release 1.2, the 1.25 GHz grade
.. ============================================================================

========================================
Run 014: release 1.2, the 1.25 GHz grade
========================================

``make release NUM_THREADS=8 SIGNOFF_JOBS=8`` ran at commit ``111f2a9`` from a
checkout without changes and an empty ``build/``, in 92 minutes. It rebuilt
release 1.0, ran the 1.1 ECO on its final database, built the 1.25 GHz grade
from the 1.1 sources with its patch, and signed off all three configurations
with the release bars, each followed by the project's own checks on its
layout and netlist. This run is the closing run of the grade and the release
run of 1.2.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 448 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hobby_ilp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff pass signoff-run, pre-recovery-slack, recovery-check, check-views, scan-sim-final,
                xcheck-final, layout-check-final, vt-mix, utilization, release-sums
   PASS  frozen       7 of 7 items passed, 169 s
   PASS  record       18 of 18 items passed, 0 s
   eco SIGNOFF PASS hobby_ilp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   signoff pass eco signoff-run, eco-paths, check-views, scan-sim-final, xcheck-final,
                layout-check-final, vt-mix, utilization
   PASS  frozen       4 of 4 items passed, 113 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  bench        16 of 16 items passed, 179 s
   PASS  faults       4 of 4 items passed, 412 s
   PASS  record       18 of 18 items passed, 0 s
   grade SIGNOFF PASS hobby_ilp_1250: 31 passed; not applicable: antenna, rebuilt, levels
   signoff pass grade signoff-run, pre-recovery-slack, recovery-check, check-views, lef-pins,
                scan-sim-final, xcheck-final, layout-check-final, vt-mix, utilization
   release: commit 111f2a9487ccd4486145dbc100d097138e8f1bcb

1 Repeatability
===============

The rebuilt 1.0 and 1.1 final DEFs and netlists equal their released sums
(``release-sums``). The grade's final DEF (SHA-256 ``17383c4a...``) and final
netlist (``dc128a4d...``) equal those of runs records 012 and 013, so three
builds of the grade from the same inputs gave the same layout. Its GDS,
written a second time from the release run's DEF with the commit's date, had
the same sum (``7220318f...``). The 1.0 and 1.1 abstracts, timing models and
constraints came out with their released sums. Their GDS files carry the
release commit's date and so have new sums.

2 Figures
=========

The grade's sign-off figures equal those of runs record 013, and so do its
clock tree, hold census and Vt mix, since the layout is the same. The table
gives the main figures of the three configurations from this run.

.. table:: Release run figures

   ==================================  ==============  ==============  ==============
   Figure                              1.0             1.1             1.2 grade
   ==================================  ==============  ==============  ==============
   clk_core period                     889 ps          889 ps          800 ps
   Worst setup at SS, func             +25.7 ps        +25.7 ps        +11.0 ps
   Worst hold at FF, both modes        +11.5 ps        +11.5 ps        +11.1 ps
   Worst setup at SS, shift            +4.87 ns        +4.87 ns        +4.87 ns
   Block interval (workload run)       576             589             589
   Placed cells                        47,950          47,988          49,927
   Cell area                           7,981.9 um2     7,985.8 um2     8,100.7 um2
   Register clock skew                 32.4 ps         32.4 ps         39.2 ps
   Port skew                           19.5 ps         19.5 ps         28.3 ps
   Power, workload at TT (estimate)    87.3 mW         87.8 mW         91.9 mW
   Static IR drop (estimate)           2.47%           2.47%           2.63%
   ==================================  ==============  ==============  ==============

The 1.1 block interval and power come from the workload with the worst-case
block, which the 1.1 testbench patch added after the 1.1 release. The
grade's drop with the memory share scaled to 1.25 GHz is 2.88% (plan section
9.10, runs record 013).

3 Not checked
=============

Sign-off's DRC read 68 of each die's 338 windows. The status sweep and the
hand-made mutants of the 1.1 interrupt logic ran in CI on the same commit
(``make ci`` on a clean clone: 13 passed, 0 failed), not in the release run.
