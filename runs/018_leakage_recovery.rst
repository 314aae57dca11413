.. ============================================================================
.. 018_leakage_recovery.rst : leakage of release 1.3, trials and the fix
.. ============================================================================

=================================================
Run 018: leakage of release 1.3, trials and fix
=================================================

Release 1.3 (commit ``ce4e74b``, runs record 017) missed one target: its
cell leakage after recovery, 199.5 / 23.1 / 14.6 uW at SS / TT / FF, was
above 1.2's 170.4 / 18.0 / 11.4 uW. These runs looked for the cause and
judged each idea on copies of the 1.3 databases of that release build,
before anything was built anew. Each trial ran the committed layout scripts
through the layout tool with ``BUILD_DIR`` set to a folder of its own and a
settings file that sources ``flow/grade_1250b.tcl`` and sets the trial's
settings on top, on 3 or 4 threads. Route trials started from 1.3's tree
stage (``3_cts.odb``), recovery trials from 1.3's routed and filled layout
(``5_fill.odb``). Sign-off was run as ``signoff run --only slack`` (and
``electrical,power`` for the chosen trial) on a copy of
``signoff/hobby_ilp_1250b.toml`` whose ``def`` names the trial's DEF, each
with its own ``--out``. Leakage is that of ``scripts/vt_mix.tcl`` on the
trial's final DEF. The settings used here are in the flow from commits
``cf64976`` and ``0d6149c``.

1 Where the leakage came from
=============================

1.2 and 1.3 share synthesis, placement and 3,182 SLVT cells after the tree.
By the recovery stage's counts, 1.3 starts recovery with 3,425 SLVT cells
against 1.2's 2,887, and ends it with 1,759 against 985. SLVT cells are
3.7% of 1.3's cells and more than half of its leakage at TT (12.5 of
23.1 uW). Two things differ:

- The routing stage's setup repair sized 11,176 cells (8,992 threshold
  swaps) on 1.3 and 2,754 on 1.2. The router's setup repair sizes every
  cell together before detailed routing (Hobby-ILP build tools, section 5),
  and aims about 1% of the period past the margin on global routes, so
  with +6.0 ps on 1.3's global routes it took the worst slack to +12.8 ps
  there and +26.1 ps at sign-off.
- 1.3's recovery kept every cell within 25 ps of the worst setup slack
  (684 SLVT candidates in the band, against 300 in 1.2's 15 ps band), to
  cover one west input path that the flow read 14.7 ps better than sign-off
  (runs record 016).

A copy of the recovery script with counters added (not kept) ran the SLVT
pass of the first recovery trial below and counted why batches went back:
cells that a swap brought into a band (1,718 returns over the settling
rounds), and band endpoints that lost any slack (521 batch failures, 515 of
them by less than 0.5 ps, 320 at hold endpoints at FF), against 17 that
brought a new endpoint into a band and 22 that moved a worst slack.

2 Trials in the routing stage
=============================

The aim was fewer SLVT cells from the routing stage's setup repair, with
sign-off setup still at +11.0 ps or more.

.. table:: Routing-stage trials from 1.3's tree stage (recovery as in 1.3 unless named)

   =====  ===================================  ===========  =========  ==============  ====================================
   Trial  Setup repair on global routes        SLVT before  Flow WNS   Sign-off setup  Outcome
                                                recovery     before     (layout)
                                                             recovery
   =====  ===================================  ===========  =========  ==============  ====================================
   1.3    all cells (as released)              3,425        +18.6 ps   +26.1 ps        released
   l1     ``-few_cells``                       3,181        +7.4 ps    +6.8 ps         stopped: setup (``5_fill``)
                                                                       (``5_fill``)
   l2     ``-skip_vt_swap``                    3,181        +7.4 ps    not run         stopped: the repair was taken back
                                                                                       whole, as l1
   l3     both                                 3,181        +7.4 ps    not run         stopped: equal to l1
   l5     SLVT cells barred                    2,478        +0.9 ps    not run         stopped: setup
   l12    ``-setup_margin -4`` (-8 equal)      3,121        +10.1 ps   +4.4 ps         rejected: setup
   =====  ===================================  ===========  =========  ==============  ====================================

Without the all-cell sizing, hold repair after it took the worst slack on
global routes from +6.0 to +1.4 ps (l1), and sign-off read +6.8 ps. With a
negative margin (l12) the repair still sized 11,462 cells, and sign-off's
worst path became the pclk to clk_core crossing from
``u_apb_regs.status_payload_clear`` into ``late_count[0]`` at +4.4 ps,
before recovery as after it. l12's recovery (the chosen recovery settings
with the loads kept) gave 781 SLVT cells and 159.4 / 16.6 / 10.5 uW, but its
setup rules it out. The routing stage stays as released.

3 Trials in recovery
====================

All from 1.3's released routed layout, whose sign-off setup is +26.1 ps and
hold +9.5 ps before recovery. The band keeps the cells of paths near a
check's worst slack from being swapped; the keep width is how close to that
slack a swap elsewhere may bring a path; "loads" says whether cells that
only load a net of a band path are kept too.

.. table:: Recovery trials on 1.3's routed layout

   =====  ======================  ======================  =====  =====  =====  ==========================  ==============
   Trial  Band, registers /       Keep, registers /       Loads  SLVT   LVT    Leakage SS / TT / FF (uW)   Sign-off setup
          inputs (ps)             inputs (ps)                                                              / hold (ps)
   =====  ======================  ======================  =====  =====  =====  ==========================  ==============
   1.3    25 / 25                 25 / 25                 kept   1,759  7,951  199.5 / 23.1 / 14.6         +26.1 / +9.5
   l4     15 / 25                 15 / 25                 kept   1,249  7,744  178.9 / 19.8 / 12.5         +26.1 / +9.5
   l6     15 / 25                 10 / 25                 kept   1,029  7,848  171.7 / 18.6 / 11.8         +26.1 / +9.5
   l7     15 / 25                 12 / 25                 kept   1,067  7,863  172.7 / 18.7 / 11.9         not run
   l8     15 / 25                 10 / 20                 kept   1,023  7,810  171.3 / 18.5 / 11.7         not run
   l9     15 / 25                 8 / 25                  kept   964    7,890  169.2 / 18.1 / 11.5         not run
   l10    12 / 25                 10 / 25                 kept   1,030  7,767  170.8 / 18.5 / 11.7         not run
   l11    13 / 25                 10 / 25                 kept   1,025  7,808  171.0 / 18.5 / 11.7         not run
   l14    15 / 25                 12 / 25                 not    974    7,351  164.3 / 17.5 / 11.1         +26.6 / +9.5
   =====  ======================  ======================  =====  =====  =====  ==========================  ==============

The recovery check (``scripts/compare_recovery.py`` against the release
build's sign-off report before recovery) passed on l4, l6 and l14: no figure
of the 14 was worse. On l14 the worst setup at SS rose from +26.096 to
+26.634 ps, since a slower load beside the worst path eased it. Sign-off's
``electrical`` check (13 of 13 items) and ``power`` check (91.808 mW) passed
on l14 as well. The bands alone (l4) were not enough; bringing paths closer
than the band (l6 to l11) came within 0.1 to 0.7 uW at TT; keeping only the
cells on the band paths (l14) met all three corners, with 6.1, 0.46 and
0.26 uW to spare at SS, TT and FF.

4 Flow against sign-off near the floor
======================================

The keep width has to cover how much better than sign-off the flow may read
a path near the worst, relative to the worst path itself. The flow's slack
of each endpoint on the extracted final layout (``find_timing_paths``, one
path an endpoint, by a script with the recovery stage's set-up that was used
for these trials only and not kept) was
set against sign-off's ``sta.tsv`` of the same layout. The table gives, for
the endpoints within 40 ps of the flow's worst, the smallest difference
(sign-off less flow) and the keep width it would need: the worst path's
difference less that one.

.. code-block:: text

   layout  check      flow worst  sign-off worst  group      ends  least difference  keep needed
   l6      setup SS   18.64       26.10           registers  1263  -4.01 (u_result.ev_late)        11.46
   l6      setup SS                               inputs       20  -11.30 (tok_data[41])           18.75
   l14     setup SS   19.17       26.63           registers  1352  +0.31                           7.15
   l14     setup SS                               inputs       20  -11.30 (tok_data[41])           18.76
   l14     hold FF    9.98        9.55            registers 16749  -5.70 (ilwin memory wd_in)      5.27
   l14     hold FF                                inputs      415  -3.95 (apb_pwdata[6])           3.51

So 1.3 keeps register paths 12 ps from the floor (11.5 ps needed on l6, 7.2
on l14, 5.3 for hold) and input paths 25 ps (18.8 ps needed). The figures
come from two layouts of one floorplan; a new layout needs them measured
again, and the recovery check is what holds it.

5 What 1.3 takes
================

``flow/grade_1250b.tcl`` sets l14's recovery: register band 15 ps, input
band 25 ps, keep 12 / 25 ps, only the cells on band paths kept, hold sides
unprotected as before (Implementation plan, section 10.9). The routing
stage, the tree and everything before them are as released, so the layout
before recovery is 1.3's. ``vt-mix`` now fails a 1.3 layout whose leakage
is above 1.2's at any corner; it failed on 1.3's released layout (199.5 /
23.1 / 14.6 uW) and on a copy of l14's with 300 more SLVT cells (173.1 /
19.0 / 12.0 uW), and the fault entry ``leakage_1250b`` repeats the second.
Recovery with the new code and 1.2's settings rebuilt 1.2's released final
DEF byte for byte. The release that builds it is runs record 019.
