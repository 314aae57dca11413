.. ============================================================================
.. 020_head_signoff.rst : sign-off of the head after release 1.3.1
.. ============================================================================

=================================
Run 020: sign-off of the head
=================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` ran at commit ``eb56aa5``
from a clean clone with an empty ``build/``, in 131 minutes (07:31 to
09:42). The commits since release 1.3.1 (``47a801a``) add 1.3.1's rows to
the released sums, ``make help`` and documents, and change no design, flow
setting or layout. The run rebuilt release 1.0, ran the 1.1 ECO, built 1.2
and 1.3.1, and ran the whole sign-off of each configuration without the
release bars, each followed by the project's own checks. Every line passed.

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

``release-sums`` found all four releases rebuilt to their released final
DEFs and netlists, 1.3.1's new rows included.

.. code-block:: text

   release-sums: pnr/6_final.def as released
   release-sums: views/hobby_ilp.v as released
   release-sums: eco/pnr/6_final.def as released
   release-sums: eco/views/hobby_ilp.v as released
   release-sums: g1250/pnr/6_final.def as released
   release-sums: g1250/views/hobby_ilp.v as released
   release-sums: g1250b/pnr/6_final.def as released
   release-sums: g1250b/views/hobby_ilp.v as released
   release-sums: pass

A first attempt, from a clone whose parent folder holds no locked limits,
was stopped after 1.0's sign-off, because the sign-off command had nothing
to compare its ``lock`` check with and reported it as not applicable
(29 passed). The run above started again from a clean clone beside the
locked limits, and its ``lock`` check passed in all four configurations.

1 Figures against runs record 019
=================================

Every figure in the four sign-off reports equals that of the release run of
runs record 019, apart from run times (97 figures for ``hobby_ilp`` and 102
for each of the others). 1.3.1 keeps setup +26.634 ps at SS
(``u_upsampler.vprod_q[15]``), hold +9.546 ps at FF, 91.808 mW of workload
power, 974 SLVT cells (2.0%) and 164.258 / 17.543 / 11.140 uW of cell
leakage at SS / TT / FF, and 889 ps timing with func setup +115.6 ps at SS.
The differences from runs record 019 and their causes are listed in the
table below.

.. table:: Differences from the release run of 1.3.1

   ==============================  ===================  ===================  ==========================================
   Item                            Run 019              Run 020              Cause
   ==============================  ===================  ===================  ==========================================
   ``hobby_ilp`` faults            8 of 8               7 of 7               ``slvt_swap_final`` runs at a release only
   GDS of each release             release sums         other sums           The GDS carries the date of the commit
   1.3.1 SPEF (sign-off's)         ``b83f30a4...``      ``c306d192...``      Only its ``*DATE`` line differs, which
                                                                             sign-off's extraction sets to the time of
                                                                             the run
   Time                            135 minutes          131 minutes          No release bars, other load on the machine
   ==============================  ===================  ===================  ==========================================

Every other view of the four releases has the SHA-256 sum of the release
notes: the final DEFs and netlists, the abstracts, the constraints, the
Liberty views and the SPEFs of 1.0, 1.1 and 1.2. The 1.3.1 SPEF sum of the
release notes therefore cannot be rebuilt, while its parasitics are
unchanged.

2 Checks seen to fail
=====================

Three own checks without a fault entry were run by hand on bad inputs
after the run, and each failed.

- ``release-sums`` on a copy of the run's build folder in which 1.3.1's
  final DEF carries one added comment line:

  .. code-block:: text

     release-sums: g1250b/pnr/6_final.def differs from its released sum
     release-sums: FAIL

- ``period-timing`` at a 700 ps clk_core period on 1.3.1's final DEF with
  this run's sign-off parasitics:

  .. code-block:: text

     period_timing: FAIL func SS setup -73.4 ps hold 30.9 ps tns -88923.5 ps

- ``eco-paths`` on the 1.0 final layout, which has no ECO cell, with this
  run's parasitics of 1.1:

  .. code-block:: text

     eco_paths: FAIL no ECO cell in .../pnr/6_final.def

After the run, a ``make layout-image`` called with the grade's layout folder
but not through the grade's make laid that folder out again with release
1.0's settings. The sums, reports and figures above were taken before it.
The ``period-timing`` fault and the layout picture therefore read the copy
of 1.3.1's final DEF kept from runs record 018 (trial l14), whose SHA-256
is the released ``f30fbfd4...``. The picture drawn from it equals the
committed 1.3 picture byte for byte.

3 Continuous integration
========================

``make ci NUM_THREADS=4`` on a clean clone of ``eb56aa5``, beside the run,
passed 13 of 13 steps.

4 Not run
=========

The release bars (``signoff run --release``) and the release-only fault
were not used, since this is ``make signoff`` and not a release. The DRC
read the default draw of 68 windows only.
