.. ============================================================================
.. 019_release_1_3_1.rst : release run of release 1.3.1
.. ============================================================================

======================
Run 019: release 1.3.1
======================

``make release NUM_THREADS=8 SIGNOFF_JOBS=8`` ran at commit ``47a801a``
from a checkout without changes and an empty ``build/``, in 135 minutes
(02:52 to 05:07). It rebuilt release 1.0, ran the 1.1 ECO, built the grade
(1.2) and its second layout with the recovery of runs record 018 (1.3.1),
and signed off all four configurations with the release bars, each followed
by the project's own checks.

.. code-block:: text

   signoff pass signoff-run
   signoff pass pre-recovery-slack
   signoff pass recovery-check
   signoff pass check-views
   signoff pass scan-sim-final
   signoff pass xcheck-final
   signoff pass layout-check-final
   signoff pass vt-mix
   signoff pass utilization
   signoff pass release-sums
   SIGNOFF PASS hobby_ilp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff pass eco signoff-run
   signoff pass eco eco-paths
   signoff pass eco check-views
   signoff pass eco scan-sim-final
   signoff pass eco xcheck-final
   signoff pass eco layout-check-final
   signoff pass eco vt-mix
   signoff pass eco utilization
   eco SIGNOFF PASS hobby_ilp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   signoff pass grade signoff-run
   signoff pass grade pre-recovery-slack
   signoff pass grade recovery-check
   signoff pass grade check-views
   signoff pass grade lef-pins
   signoff pass grade scan-sim-final
   signoff pass grade xcheck-final
   signoff pass grade layout-check-final
   signoff pass grade vt-mix
   signoff pass grade utilization
   grade SIGNOFF PASS hobby_ilp_1250: 31 passed; not applicable: antenna, rebuilt, levels
   signoff pass grade-b signoff-run
   signoff pass grade-b signoff-views
   signoff pass grade-b pre-recovery-slack
   signoff pass grade-b recovery-check
   signoff pass grade-b check-views
   signoff pass grade-b lef-pins
   signoff pass grade-b scan-sim-final
   signoff pass grade-b xcheck-final
   signoff pass grade-b layout-check-final
   signoff pass grade-b vt-mix
   signoff pass grade-b utilization
   signoff pass grade-b clock-match
   signoff pass grade-b period-timing
   grade-b SIGNOFF PASS hobby_ilp_1250b: 31 passed; not applicable: antenna, rebuilt, levels

1.0, 1.1 and 1.2 rebuilt to their released final DEFs and netlists
(``release-sums``). 1.3.1's layout before recovery is 1.3's routed and
filled layout byte for byte (``5_fill.def``, SHA-256 ``a7628068...``), and
its final DEF equals that of trial l14 of runs record 018 (``f30fbfd4...``).
The sign-off run of ``hobby_ilp_1250b`` ran its six fault entries, the new
``leakage_1250b`` among them, and all six failed their checks as they
should.

.. image:: ../doc/images/layout_1_3.png
   :width: 700

``make layout-image`` on 1.3.1's final DEF drew 1.3's picture byte for byte,
since recovery changes only the cells' thresholds; the picture is kept once.

1 Figures of 1.3.1
==================

.. code-block:: text

   sign-off          setup SS +26.634 ps (u_upsampler.vprod_q[15]), TT +162.1, FF +234.5
                     hold FF +9.546 ps, SS +30.9, TT +17.2; shift setup SS +4.872 ns
                     clock skew 37.9 ps, port skew 27.5 ps (clk_core, shift, SS)
                     mean arrival clk_core 339.3 / 238.0 / 180.6 ps, pclk 207.1 / 142.3 / 105.7 ps
                     power 91.808 mW (TT, workload), drop 2.63% (VSS) and 2.41% (VDD)
                     placed cells 47,639, cell area 7,898.9 um2, DRC 0, LVS pass
   recovery check    14 figures no worse; setup SS +26.096 -> +26.634 ps
   vt-mix            RVT 39,314 (82.5%), LVT 7,351, SLVT 974 (2.0%)
                     leakage 164.258 / 17.543 / 11.140 uW at SS / TT / FF
                     (bound 170.4 / 18.0 / 11.4; 1.3: 199.452 / 23.076 / 14.589)
   utilization       52.32% at the floorplan (7,393.05 um2 of cells), 53.91% final
   clock-match       8 arrivals at SS and FF within 5.0 ps of 1.2's (-0.6 to +2.5 ps)
   period-timing     889 ps: func SS setup +115.6 ps, hold FF +9.5 ps; all six scenes pass
   check-views       84 rows pass; abstract equal to 1.3's (SHA-256 04386f48...)

The clock trees, the hold cells (1,560) and every placement are 1.3's, so
the clock figures, the hold census and the port skew are those of runs
record 016. The power fell by 0.02 mW against 1.3's 91.83 mW, with the
leakage.

2 DRC draws
===========

Sign-off's DRC reads 68 of the die's 338 windows in each draw. After the
release run, the drc check alone ran on 1.3.1's final layout (final DEF
``f30fbfd4...``) with ``--seed`` 1 to 4, each with its own ``--out`` and
3 jobs, two at a time; the release run's own drc is the default draw. Every
draw passed, with the marker counts of the same draws on 1.3 (runs record
016), since recovery changes only the cells' thresholds.

.. table:: DRC draws on 1.3.1

   =======  =======  ======  ===================================  ======
   Draw     Windows  Rules   Markers in rules stock blocks break  Result
   =======  =======  ======  ===================================  ======
   default  68       258     35,667 in 14 rules                   pass
   seed 1   68       258     35,614 in 13 rules                   pass
   seed 2   68       258     37,776 in 14 rules                   pass
   seed 3   68       258     36,725 in 14 rules                   pass
   seed 4   68       258     36,268 in 14 rules                   pass
   =======  =======  ======  ===================================  ======

3 Continuous integration
========================

``make ci NUM_THREADS=4`` on a clean clone of ``47a801a``, beside the
release run, passed 13 of 13 steps (model, function, synth, equivalence,
floorplan, place, layout-check, equivalence-place, early, eco-model,
eco-function, eco-mutants, grade-function).
