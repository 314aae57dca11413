.. ============================================================================
.. 007_vt_recovery_no_loss.rst : Vt recovery with no sign-off slack lost
.. ============================================================================

===============================================
Run 007: threshold-voltage recovery, no loss
===============================================

Runs record 005 showed recovery taking the worst setup slack at SS from
+27.8 ps to +17.9 ps in sign-off's timing, because the stage accepted any
round that left 15 ps in its own timing. The implementation plan (section
7.3) now reads "no timing lost" as no sign-off setup or hold figure worse
after recovery, and the stage holds each check at its own worst slack and
total negative slack from before recovery. It keeps every swap away from the
paths within 15 ps of each worst, and takes back any swap that moves a path
in that band.

The stage was developed on the routed block of the flow of commit 8933552
(``5_fill``), whose recovery by the stage of commit eff26a6 is given in
sections 1 to 5. Section 6 gives the same figures on the closing layout,
built at commit 1fe94f4 with the hold fixes of runs record 006 (runs record
008). The figures of release 1.0 (Hobby-ILP release notes, section 5.1)
are the closing layout's.

1 Band
======

The band was set from the slack of every endpoint, read from the stage's own
timing and from the reports of sign-off's slack check, on the routed block
before recovery, on the layout of record 005 and on the new one. For each
check it must cover the worst path's sign-off slack less its slack in the
stage, less the lowest such difference at any other endpoint within 40 ps of
the worst. A path kept outside the band then stays above sign-off's worst.
The following table gives those differences before recovery, with the lowest
one over all three layouts.

.. table:: Stage and sign-off worst slack, and the band each check needs

   ===============  ==========  ==========  ===========  ============  ==========
   Check            Stage (ps)  Sign-off    Difference   Lowest near   Band
                                (ps)        at worst     worst         needed
   ===============  ==========  ==========  ===========  ============  ==========
   Setup, func SS   21.59       27.80       +6.21        -1.92         8.1
   Setup, shift SS  4862.92     4872.71     +9.79        -2.81         12.6
   Setup, func FF   295.34      299.55      +4.21        +3.06         1.2
   Hold, FF         12.25       12.71       +0.46        -7.59         8.1
   Hold, SS         34.15       34.94       +0.79        -7.20         8.0
   ===============  ==========  ==========  ===========  ============  ==========

The shift mode's next setup endpoint lies 61 ps above its worst, so its
12.6 ps is read at 100 ps. A band of 15 ps leaves about 2.4 ps over the
largest need. After recovery, the lowest sign-off slack of an endpoint
outside the band was 10.9 ps above sign-off's worst for setup at SS, 14.9 ps
for setup at FF, 10.4 ps for hold at FF and 12.7 ps for hold at SS.

2 Stage
=======

The stage times the block in the four scenes (SS and FF of func, SS_shift
and FF_shift of shift). Of the 10,451 LVT cells that it may swap, 863 are on
or beside a band path and stay. The others are swapped in order of their
leakage saving at TT, 500 at a time and then 50 at a time for those taken
back. A batch that moves an endpoint in a band is split down to single cells.
No cell on the clock network is LVT, so none was left out for that. The run
took about 3 minutes on 4 threads. These lines are from its log:

.. code-block:: text

   Recover: 9588 candidates; left at LVT: 863 in a band, 0 on the clock network, 0 dont_touch, 0 without a twin or TT leakage
   Recover: after, cells by flavour R 44652 L 5761 SL 0, 4690 swapped, 4898 left at LVT, TT leakage 5.538 uW less, 0 slew, load or fanout violations
   Recover: check           worst before  worst after   TNS before    TNS after
   Recover: setup_func_SS         21.590       21.591        0.000        0.000
   Recover: hold_func_FF          12.254       12.254        0.000        0.000

The stage's own figures before and after are given below, in ps.

.. table:: Stage timing before and after recovery

   ==========================  =========  =========  ==========  ==========
   Check                       WNS        WNS        TNS         TNS
                               before     after      before      after
   ==========================  =========  =========  ==========  ==========
   Setup, func, SS             21.590     21.591     0           0
   Setup, shift, SS_shift      4862.923   4862.923   0           0
   Setup, func, FF             295.341    295.341    0           0
   Setup, shift, FF_shift      4917.529   4917.529   0           0
   Hold, func, FF              12.254     12.254     0           0
   Hold, func, SS              34.153     34.153     0           0
   Hold, shift, FF_shift       12.254     12.254     0           0
   Hold, shift, SS_shift       34.153     34.153     0           0
   ==========================  =========  =========  ==========  ==========

3 Vt mix and leakage
====================

The Vt mix script was run on ``5_fill.def`` and ``6_final.def``, and on the
layout of record 005 for comparison. It counts standard cells with tie cells
and clock gates, and leaves out taps, fillers and the memories. Leakage is
each cell's Liberty leakage at the corner with no activity. The memory figure
rests on the abstract, typical-only views and is an estimate.

.. table:: Vt mix and leakage before and after recovery

   ======================  =========  =========  ===============  ============
   Figure                  Before     After      Record 005       Limit
   ======================  =========  =========  ===============  ============
   RVT cells               39,962     44,652     45,479
   LVT cells               10,717     6,027      5,200
   SLVT cells              0          0          0
   RVT share               78.9%      88.1%      89.7%            30% at least
   SLVT share              0.0%       0.0%       0.0%             32% at most
   Cell leakage at SS      151.5 uW   121.6 uW   116.6 uW
   Cell leakage at TT      13.29 uW   10.08 uW   9.55 uW
   Cell leakage at FF      8.09 uW    6.47 uW    6.22 uW
   Memories (estimate)     1,160 uW   1,160 uW   1,160 uW
   ======================  =========  =========  ===============  ============

Recovery saves 24% of the cells' leakage at TT, against 28% for the stage of
record 004. The band keeps 827 more cells at LVT, which costs 0.53 uW at TT.
The stage ranks by the state-free leakage of the TT views, which puts its
saving at 5.5 uW, and the Vt mix script reads 3.2 uW with the timer's state
leakage. The 266 LVT tie cells are not swapped, since their twins save less
than 0.5 pW each.

4 Sign-off
==========

Sign-off's slack check ran on each layout with ``--only slack -j 4`` (version
1.6d), into ``build/signoff/pre_recovery`` with ``-D layout=5_fill`` (4.7
minutes) and ``build/signoff/post_recovery`` on ``6_final`` (3.9 minutes).
Both passed 36 of 36 items. ``make recovery-check`` compared them and passed.
Total negative slack is zero wherever the worst slack is not negative,
because sign-off reports no total.

.. table:: Sign-off worst slack before and after recovery, in ps

   ================  ========  ========  ========  ========
   Figure            func      func      shift     shift
                     before    after     before    after
   ================  ========  ========  ========  ========
   Setup, SS         27.798    27.798    4872.708  4872.708
   Setup, TT         218.009   218.009   4903.790  4903.790
   Setup, FF         299.545   299.546   4922.022  4922.022
   TNS, SS           0         0         0         0
   Hold, SS          34.942    34.942    34.942    34.942
   Hold, TT          20.863    20.863    20.863    20.863
   Hold, FF          12.713    12.713    12.713    12.713
   ================  ========  ========  ========  ========

The recovery check prints the port paths too, without judging them, since the
worst of each mode is in the figures above. Setup to the output ports lost
slack in every mode and corner, most at SS in func mode (197.0 ps to
154.6 ps), and hold to the output ports was unchanged.

5 Checks seen to fail
=====================

``tests/cases/faults/lower_hold_slack.py`` lowered the func FF hold figure of a
copy of the second report by 1 ps, and the recovery check failed on it:

.. code-block:: text

   hold_slack_func_FF_ns               12.713      11.713    -1.000  FAIL worse
   recovery-check: FAIL (1 of 14 figures worse, missing or undecided)

It also failed on a missing report, and on the report of record 005, where
setup at SS, TT and FF was worse. A copy of the stage, kept out of the
project, swapped one RVT cell of the worst FF hold path to LVT and ran no
other swap. The stage then stopped with "worse after recovery" on the four
hold checks (12.254 ps to 8.947 ps at FF) and wrote no layout.

6 Closing layout
================

The closing run (runs record 008) rebuilt the block and ran the stage on
its routed block. The stage's log gave:

.. code-block:: text

   Recover: 8861 candidates; left at LVT: 910 in a band, 0 on the clock network, 0 dont_touch, 0 without a twin or TT leakage
   Recover: after, cells by flavour R 42026 L 5658 SL 0, 4113 swapped, 4748 left at LVT, TT leakage 4.657 uW less, 0 slew, load or fanout violations
   Recover: setup_func_SS         21.508       21.513        0.000        0.000
   Recover: hold_func_FF          11.652       11.652        0.000        0.000

The Vt mix script was run on the closing run's ``5_fill.def`` and
``6_final.def`` (``make vt-mix`` with ``VT_MIX_LAYOUT``). The memory figure
rests on the abstract, typical-only views and is an estimate.

.. table:: Vt mix and leakage before and after recovery, closing layout

   ======================  =========  =========  ============
   Figure                  Before     After      Limit
   ======================  =========  =========  ============
   RVT cells               37,913     42,026
   LVT cells               10,037     5,924
   SLVT cells              0          0
   RVT share               79.1%      87.6%      30% at least
   SLVT share              0.0%       0.0%       32% at most
   Cell leakage at SS      142.6 uW   117.1 uW
   Cell leakage at TT      12.47 uW   9.71 uW
   Cell leakage at FF      7.65 uW    6.24 uW
   Memories (estimate)     1,160 uW   1,160 uW
   ======================  =========  =========  ============

Recovery saves 22% of the cells' leakage at TT on this layout. Sign-off's
slack check ran on ``5_fill`` (``make pre-recovery-slack``) and the whole
sign-off run on ``6_final``, and ``make recovery-check`` passed on the two
reports. TNS is zero wherever the worst slack is not negative.

.. table:: Sign-off worst slack before and after recovery, closing layout, in ps

   ================  ========  ========  ========  ========
   Figure            func      func      shift     shift
                     before    after     before    after
   ================  ========  ========  ========  ========
   Setup, SS         25.717    25.725    4874.008  4874.008
   Setup, TT         196.52    196.52    4904.83   4904.83
   Setup, FF         281.35    281.35    4922.95   4922.95
   TNS, SS           0         0         0         0
   Hold, SS          35.75     35.75     35.75     35.75
   Hold, TT          20.80     20.80     20.80     20.80
   Hold, FF          11.542    11.542    11.542    11.542
   ================  ========  ========  ========  ========

7 Not checked
=============

Sections 1 to 5 had no whole sign-off run on their layout. The closing
layout of section 6 had one (runs record 008). The band of 15 ps was derived
on the earlier layouts and not again on the closing one. The recovery check
has no entry in the sign-off configuration's fault list, because it reads
two sign-off reports that a sign-off run in a copy of the project would not
have. It was seen to fail as section 5 gives. The floorplan stamp now hashes
only the scripts of the floorplan stage, so ``make recover`` no longer
rebuilds the layout from the floorplan.
