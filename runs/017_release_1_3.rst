.. ============================================================================
.. 017_release_1_3.rst : release run of release 1.3
.. ============================================================================

====================
Run 017: release 1.3
====================

``make release`` ran at commit ``ce4e74b`` from a checkout without
changes and an empty ``build/``, on 8 threads with 8 sign-off jobs, in
156 minutes. It rebuilt release 1.0, ran the 1.1 ECO, built the grade
(1.2) and its second layout (1.3), and signed off all four configurations
with the release bars, each followed by the project's own checks.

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

The 1.3 layout equals build C of runs record 016 (final DEF SHA-256
``f09defab...``), so the DRC draws and the trials recorded there read this
layout. ``release-sums`` found 1.0, 1.1 and 1.2 rebuilt to their released
final DEFs and netlists.

1 Figures of release 1.3
========================

The table compares sign-off's figures of the two grade layouts from this run.

.. table:: Sign-off figures of releases 1.2 and 1.3 in the release run

   ============================  ==========================  ==========================
   Figure                        1.2                         1.3
   ============================  ==========================  ==========================
   Setup at SS, func             +11.0 ps                    +26.1 ps
   Hold at FF, both modes        +11.1 ps                    +9.5 ps
   Setup at SS, shift            +4.87 ns                    +4.87 ns
   clk_core arrival SS / FF      339.9 / 180.9 ps            339.3 / 180.6 ps
   pclk arrival SS / FF          206.1 / 105.3 ps            207.1 / 105.7 ps
   Register skew, port skew      39.2, 28.3 ps               37.9, 27.5 ps
   Workload power at TT          91.9 mW                     91.8 mW
   Static drop                   2.63%                       2.63%
   Placed cells, cell area       49,927, 8,100.7 um2         47,639, 7,898.9 um2
   Block interval                589 cycles                  589 cycles
   ============================  ==========================  ==========================

2 Not checked
=============

The run took each own check as written. Its DRC read one draw of 68 of the
338 windows; the other draws are those of runs record 016. CI ran on a
clean clone of the release commit at 4 threads beside the release run
(13 passed, 0 failed).
