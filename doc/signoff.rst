.. ============================================================================
.. signoff.rst : sign-off command, own checks and their faults
.. ============================================================================

===========================
Hobby-ILP sign-off checks
===========================

1 Sign-off
==========

The block is signed off by the installed ``signoff`` command, which is the
project's sign-off and is not part of this repository. It runs once for each
configuration in ``signoff/``, against the locked limits of that
configuration, and only its verdict SIGNOFF PASS counts as a pass. The
configurations are given in the table below.

.. table:: Sign-off configurations

   ====================  =======  =========  ========================================
   Configuration         Release  clk_core   Build folder
   ====================  =======  =========  ========================================
   ``hobby_ilp``         1.0      889 ps     ``build/``
   ``hobby_ilp_eco``     1.1      889 ps     ``build/eco/``
   ``hobby_ilp_1250``    1.2      800 ps     ``build/g1250/``
   ``hobby_ilp_1250b``   1.3.1    800 ps     ``build/g1250b/``
   ====================  =======  =========  ========================================

``make signoff`` builds all four layouts to GDS and their views, writes each
final netlist, and then, for each configuration in turn, runs the whole
``signoff`` and the project's own checks of section 2 on its final layout and
netlist. The layout, its views and the final netlist are built before the
sign-off command runs, because the command's faults damage copies of them.
Each check leaves one line in the summary of its build folder
(``reports/signoff_summary.txt``), and the target fails when any line
reads FAIL. ``make release`` does the same from an empty ``build/`` on a
checkout without changes, with the sign-off command's release bars
(``--release``).

2 Own checks
============

The project's own checks cover the targets that the sign-off command does
not measure, as given in the table below. The final netlist is written from
``6_final.odb`` without taps and fillers, which carry no logic, and its
writer stops if one of them touches a signal net. The chain lengths come
from ``3_scan_chains.txt`` where the clock-tree stage has written one, and
from ``scan_chains.txt`` otherwise (``SCAN_CHAINS_FINAL``). A release in
brackets marks a check that runs only for that configuration.

.. table:: Own checks of make signoff

   ==========================  ======================================  ====================================================
   Target                      Input                                   Passes when
   ==========================  ======================================  ====================================================
   ``pre-recovery-slack``      ``5_fill.def``                          Sign-off's slack check passes on the routed block
                                                                       before recovery
   ``recovery-check``          Sign-off reports of both layouts        No setup or hold figure of any mode and corner is
                                                                       worse after recovery
   ``check-views``             Views, ``6_final.def``, sign-off run    Every view read back agrees with the layout and
                                                                       with sign-off (Hobby-ILP integration notes, section 6)
   ``scan-sim-final``          Final netlist, chain file               Every chain shifts a random pattern, with the two
                                                                       clocks in phase and with clk_core 2 ns late
   ``xcheck-final``            Final netlist                           Every control output is known after both resets
                                                                       from X, and low in reset where the port rules ask
   ``layout-check-final``      ``6_final.def``, ``1_floorplan.def``    Floorplan rules, memories and pin edges hold, no
                                                                       signal wire lies above M7, every flop is a scan
                                                                       flop, and the chains trace from port to port
                                                                       through hold buffers within one flop of each other
   ``vt-mix``                  ``6_final.def``                         SLVT is at most 32% and RVT at least 30% of the
                                                                       standard cells; for 1.3.1 the cell leakage is at
                                                                       most 1.2's at SS, TT and FF
   ``utilization``             ``1_floorplan.def``, ``6_final.def``    The floorplan is at 52% within half a point, and
                                                                       both hold nine memories
   ``clock-match`` (1.3.1)     Views checks of 1.2 and 1.3.1           The mean register arrival of both clocks at SS and
                                                                       FF lies within 5 ps of 1.2's
   ``period-timing`` (1.3.1)   ``6_final.def``, sign-off's SPEFs       Setup and hold meet at an 889 ps clk_core period in
                                                                       both modes at SS, TT and FF
   ``release-sums``            Final DEFs and netlists of 1.0, 1.1,    Each has the SHA-256 sum of its release run
                               1.2 and 1.3.1
   ==========================  ======================================  ====================================================

The macro is flat, so flat timing across a hierarchy does not apply to it.
The constraints set no slew limit on clock paths, so no own clock-slew check
is needed. Sign-off's ``clocks`` check read 30.4 ps at the registers' clock
pins at TT, against its 60 ps bar, in the closing run at the frozen RTL
(runs record 008).

3 Checks of each configuration
==============================

Release 1.0 runs every check of section 2 but the two that belong to 1.3.1,
and ``release-sums`` for all releases. The other configurations differ as
follows.

For release 1.1, ``make eco-signoff`` runs the whole ``signoff`` with the
``hobby_ilp_eco`` configuration and the checks of section 2 on the ECO's
layout and netlist. It leaves out the two recovery checks, which stay with
the 1.0 build, ``release-sums`` and the two checks of 1.3.1. It also runs
``eco-paths``, which reports the worst setup at SS and hold at FF through
the ECO's cells in both modes on sign-off's parasitics, and fails if the
layout has no ECO cell or a path is missing.

For release 1.2, ``make grade-signoff`` runs the whole ``signoff`` with the
``hobby_ilp_1250`` configuration and the checks of section 2 on the grade's
layout and netlist, the recovery checks included, but not ``release-sums``
or the two checks of 1.3.1. It also runs ``lef-pins``, which fails unless
the grade's abstract has the size and pins of the 1.1 abstract.

For release 1.3.1, ``make grade-b-signoff`` runs the whole ``signoff`` with
the ``hobby_ilp_1250b`` configuration, then ``signoff-views``, which takes
sign-off's SPEF as the hand-off SPEF and writes the Liberty views on it
again, then every check of the grade, with ``lef-pins`` against 1.2's
abstract, ``vt-mix`` with 1.2's cell leakage as its bound, and
``clock-match`` and ``period-timing``.

``release-sums`` runs once, in the 1.0 summary, after all four layouts are
built. It holds 1.0, 1.1, 1.2 and 1.3.1 to their released sums, so that a
later change of the flow cannot change a release unnoticed. Release 1.3 has
no row (Hobby-ILP release notes, section 6).

4 Faults
========

Each own check has been seen to fail on a damaged copy of its input or, for
``period-timing``, at a period that the layout cannot meet. All but the
recovery check, ``release-sums``, ``clock-match``, ``period-timing`` and
``eco-paths`` have their faults kept in the sign-off configurations, which
plant them again in a copy of the project at every sign-off run. Their
scripts are in ``tests/cases/faults/``, and each command runs the check
through make with the damaged file taken as it stands (``make -o``), so that
nothing before it is rebuilt in the copy. The faults are listed in the table
below.

.. table:: Faults of the own checks

   =====================================  ==============================================  ======================
   Fault                                  Damage                                          Check that fails
   =====================================  ==============================================  ======================
   ``scan_chain_cut_final``               Scan link opened between two hold buffers in    ``scan-sim-final``
                                          the final netlist
   ``result_slot_reset_dropped_final``    Reset input of the gate in front of             ``xcheck-final``
                                          ``u_result.open_q[0]`` held inactive
   ``slvt_swap_final``                    Every RVT logic cell of the final DEF swapped   ``vt-mix``
                                          to SLVT (``--release`` only)
   ``memory_dropped_final``               ``u_kernel_ram`` removed from the final DEF     ``utilization``
   ``pin_moved_final``                    ``res_valid`` moved to the north edge           ``layout-check-final``
   ``wire_lifted_final``                  One signal wire segment moved from M7 to M8     ``layout-check-final``
   ``scan_chain_cut_layout_final``        Scan link opened between two hold buffers in    ``layout-check-final``
                                          the final DEF
   ``views_lef_pin_moved``                Pin ``px_valid`` of the abstract moved to the   ``check-views``
                                          east edge
   ``clear_wins_again`` (1.1)             The 1.0 clear rule put back for LATE in the     Sign-off ``bench``
                                          patched RTL (a patch)
   ``scan_chain_cut_eco`` (1.1)           Scan link opened in the ECO's final netlist     ``scan-sim-final``
   ``scan_chain_cut_grade`` (1.2)         Scan link opened between two hold buffers in    ``scan-sim-final``
                                          the final netlist
   ``slvt_swap_grade`` (1.2)              Every RVT logic cell swapped to SLVT            ``vt-mix``
   ``pin_moved_grade`` (1.2)              ``res_valid`` moved in the final DEF            ``layout-check-final``
   ``lef_pin_moved_grade`` (1.2)          A pin of the abstract moved                     ``lef-pins``
   ``scan_chain_cut_1250b`` (1.3.1)       A flop's scan input opened in the final         ``scan-sim-final``
                                          netlist
   ``slvt_swap_1250b`` (1.3.1)            Every RVT logic cell swapped to SLVT            ``vt-mix``
   ``pin_moved_1250b`` (1.3.1)            ``res_valid`` moved in the final DEF            ``layout-check-final``
   ``lef_pin_moved_1250b`` (1.3.1)        A pin of the abstract moved                     ``lef-pins``
   ``utilization_over_1250b`` (1.3.1)     300 BUFx24 added to the floorplan (52.7%)       ``utilization``
   ``leakage_1250b`` (1.3.1)              300 RVT logic cells swapped to SLVT (share      ``vt-mix``
                                          2.7%, leakage above 1.2's)
   =====================================  ==============================================  ======================

The checks without a fault entry were seen to fail by hand, as follows:

- ``release-sums`` failed on a moved pin (runs record 013), on a changed
  1.2 DEF when release 1.3 added 1.2's rows, and on a changed 1.3.1 DEF
  (runs record 020). It has no fault entry,
  because a fault's copy lacks the files of the other releases, which one
  configuration's sign-off run never builds.
- The recovery check failed on a damaged report (runs record 007). It has no
  fault entry, because it reads two sign-off reports that a run in a copy of
  the project would not have.
- ``clock-match`` failed on a clk_core arrival moved by 6 ps. Its fault is
  not in the sign-off configuration, because the views check that it reads
  is written after the sign-off run has read the faults' copies.
- ``period-timing`` failed on 1.3.1's released layout at a 700 ps clk_core
  period, and ``eco-paths`` on the 1.0 final layout, which has no ECO cell
  (runs record 020). Neither has a fault entry, because each reads the
  parasitics of a sign-off run, which a run in a copy of the project has not
  written when its faults are planted.

5 Limits of the checks
======================

These limits of the checks stay open:

- The faults damage the written final netlist or the final DEF and take it
  as it stands, so they do not show that a changed layout is written out
  again before the simulations.
- The chain-cut faults of 1.0, 1.1 and 1.2 need two hold buffers in a row on
  a scan link. The fault of 1.3.1 opens a flop's scan input directly
  instead.
- The ``vt-mix`` fault of 1.0 runs only with ``signoff --release``, because
  the check takes about three minutes on each of the clean and the damaged
  copy.
- The scan shift simulation has zero delay. Shift timing rests on sign-off's
  ``shift`` mode at every corner.
- Sign-off's DRC reads a sample of 68 of the die's 338 windows of 10 um in
  each run. Layouts whose changes the default draw missed were read again
  with other seeds (Hobby-ILP release notes, sections 1.2 and 4.3).
