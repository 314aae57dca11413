.. ============================================================================
.. 013_grade_closing.rst : closing layout of the 1.25 GHz grade
.. ============================================================================

=============================================
Run 013: closing layout of the 1.25 GHz grade
=============================================

The grade was built again with the 1.1 pins and the RTL patch of plan section
9.11, by ``make grade-step`` at commit ``63c6ce9`` on 8 threads, from synthesis
to the views. Two builds of those inputs gave the same ``5_fill.def``, final
DEF (SHA-256 ``17383c4a...``) and final netlist. ``signoff run
signoff/hobby_ilp_1250.toml --record`` then ran on that layout at commit
``cfc75b8``. Every check passed but ``faults``, which failed on two entries of
its own making (commit ``249e3cd``). Run again alone after that commit, the
fault check passed, and so did every one of the project's own checks of the
grade (``make grade-step`` with each step of ``grade-signoff``).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 200 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  bench        16 of 16 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 722 s
   PASS  ir           2 of 2 items passed, 727 s
   PASS  drc          3 of 3 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 932 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR faults       3 of 5 items passed, 533 s
   figures: ... period_ns=0.8 setup_slack_ns=0.011032 hold_slack_ns=0.011061 ...
   PASS  faults       4 of 4 items passed, 512 s        (alone, after 249e3cd)
   pass pre-recovery-slack, recovery-check, check-views, lef-pins, scan-sim-final,
        xcheck-final, layout-check-final, vt-mix, utilization

The two fault entries were the release-sums fault, whose clean copy lacks the
1.0 and 1.1 files that the grade's run never reads, so it failed without the
fault (taken out; ``make release-sums`` was seen to fail on a moved pin by
hand), and the pin fault, which looked for a placed pin where the grade's pins
are fixed (now either).

1 Paths
=======

Sign-off's worst setup path at SS is the ``px_valid`` path below, at
+11.0 ps, where 1.1's was the vertical tap product (+25.7 ps at 889 ps). Its
worst hold path at FF, in both modes, runs from the port ``apb_pwdata[9]`` to
``u_apb_regs.scale_x[9]`` (+11.1 ps), where 1.1's was a scan hop in the APB
registers (+11.5 ps). ``make path-report`` on sign-off's SS parasitics
gave the port and memory groups below, against the 1.1 layout timed at
800 ps (runs record 011).

.. table:: Worst setup path by group at 800 ps, SS

   ================  ===================  ===============
   Group             1.1 layout at 800    Grade
   ================  ===================  ===============
   West inputs       -54.0 ps             +11.0 ps
   West outputs      +82.0 ps             +93.0 ps
   East outputs      +191.1 ps            +210.0 ps
   Memory outputs    +478.0 ps            +449.4 ps
   Memory inputs     -36.6 ps             +13.5 ps
   ================  ===================  ===============

The worst west input is still a ``px_valid`` path, now to
``u_window_ctrl.buf_data[1][48]``. Its fan-out is split into SLVT gates, a
fanout of 15 and then 25, and it reaches the D pin's AO22 about 40 ps sooner
than in 1.1. Two hold buffers (54 ps) still sit behind the AO22. They were
added by the routing stage's hold repair, although the nets of the paths from
``px_valid`` were marked dont_touch for it (803 nets), so the setting did not
keep them off. The path meets with 11.0 ps.

.. code-block:: text

   Startpoint: px_valid (input port clocked by clk_core)
     685.9 ^ input external delay (320 ps from the mean arrival 365.9 ps)
     937.7 ^ _61567_/Y (INVx2_ASAP7_75t_SL), fanout 25
    1004.1 ^ _61711_/Y (AO22x1_ASAP7_75t_R)
    1058.3 ^ hold8896, hold8897 (BUFx2) to u_window_ctrl.buf_data[1][48]/D
    1069.3   data required time (capture clock 323.5 ps, setup 27.2 ps)
      11.0   slack (MET)

The memory write inputs, which missed by 36.6 ps on the 1.1 layout, were
resized by repair and meet with 13.5 ps, with the memory clocks still fed two
levels above the leaves. These paths rest on the typical-only memory views
and are estimates.

2 Clock tree and hold
=====================

The tree has the depth that plan section 9.5 derived. The figures come from
the hold census (``scripts/hold_census.tcl``, run on both final layouts) and
from sign-off.

.. table:: Clock trees and hold buffers

   ==================================  ===================  ===================
   Figure                              1.1                  Grade
   ==================================  ===================  ===================
   Register depth (cells from port)    7 or 8               7 or 8
   clk_core tree buffers               570                  634
   clk_core mean arrival at SS / FF    340.9 / 181.0 ps     339.9 / 180.9 ps
   Register clock skew (sign-off)      32.4 ps              39.2 ps
   Port skew (sign-off)                19.5 ps              28.3 ps
   Hold buffers, logic                 773                  1,355
   Hold buffers, port inputs           500                  983
   Hold buffers, register inputs       724                  666
   Hold buffers, memory inputs         84                   457
   Hold buffers, scan inputs           306                  307
   Hold buffers, mixed                 2                    2
   Hold buffers in all                 2,389                3,770
   ==================================  ===================  ===================

Hold buffers grew by 1,381. The memory inputs took 373 more, because repair
sized the write paths for setup and shortened their fastest paths as well.
The port inputs took 483 more, since hold delay on the data branches ahead of
each shared gate needs a buffer on each bit where one buffer behind the gate
served before. Logic paths took 582 more, many of them where SLVT and
upsized cells shortened short paths. The tree's wider skew (39.2 ps, within
sign-off's bar) adds to these.

3 Threshold voltages and leakage
================================

``make vt-mix`` read the routed layout before recovery and the final one.
Recovery swapped SLVT cells to LVT, then LVT cells to RVT (5,234 swaps) and
lost no sign-off figure in either mode at any corner (``recovery-check``).

.. table:: Threshold mix and cell leakage

   =================================  ======================  ======================
   Figure                             Before recovery         Final
   =================================  ======================  ======================
   RVT / LVT / SLVT (49,927 cells)    76.4 / 17.8 / 5.8%      83.0 / 15.0 / 2.0%
   Cell leakage at SS / TT / FF       252.7 / 31.3 / 19.9 uW  170.4 / 18.0 / 11.4 uW
   Release 1.1, final                 n/a                     87.7 / 12.3 / 0.0%
   Release 1.1 leakage, final         n/a                     117.2 / 9.71 / 6.24 uW
   =================================  ======================  ======================

4 Other figures
===============

.. table:: Grade against release 1.1

   ==================================  ===================  ===================
   Figure                              1.1                  Grade
   ==================================  ===================  ===================
   clk_core period                     889 ps               800 ps
   Worst setup at SS, func             +25.7 ps             +11.0 ps
   Worst hold at FF, both modes        +11.5 ps             +11.1 ps
   Worst setup at SS, shift            +4.87 ns             +4.87 ns
   Cells at synthesis                  40,590               41,423
   Floorplan cells, utilization        7,308 um2, 52.05%    7,393 um2, 52.32%
   Placed cells                        47,988               49,927
   Cell area                           7,985.8 um2          8,100.7 um2
   Power, workload at TT (estimate)    87.3 mW              91.5 mW
   Static IR drop (sign-off)           2.47%                2.63%
   Drop, memory share scaled           n/a                  2.88% (estimate)
   ==================================  ===================  ===================

The drop estimate of plan section 9.10 takes sign-off's 2.63% times
(1 + 0.111 x 77.5 / 91.5) with sign-off's memory power figure, which gives
2.88%. Scaling only the 46 mW that the specification states gives 2.78%.
Both are under the 3% limit and rest on the abstract memory views.
The power and drop figures are from the workload of release 1.1's first
testbench patch. The workload with the worst-case block, added later, gave
the grade a block interval of 589 cycles and is the one recorded in
``runs/signoff.csv`` (sign-off's ``bench`` and ``power`` run again with
``--record``).

5 Picture
=========

The picture was drawn from this layout by ``make grade-step
GRADE_STEP=layout-image LAYOUT_IMAGE=doc/images/layout_1250.png``, with the
colours of the 1.0 picture of runs record 008. The units sit where they sit in 1.1, since
the memories, pins and placement settings are 1.1's.

.. image:: ../doc/images/layout_1250.png
   :width: 700

6 Not checked
=============

Sign-off's DRC read 68 of the die's 338 windows. The views' sums belong to
the release run (runs record 014).
