.. ============================================================================
.. 016_grade_second_layout.rst : closing runs of release 1.3
.. ============================================================================

====================================
Run 016: closing runs of release 1.3
====================================

Release 1.3 was built by ``make grade-b-step`` on 8 threads under
``build/g1250b`` three times, from synthesis to the views, and each layout
was signed off by ``signoff run signoff/hobby_ilp_1250b.toml --record`` and
the 1.3 steps of ``grade-b-signoff``. Synthesis, floorplan and placement
gave 1.2's netlist and placement byte for byte. Every run gave SIGNOFF PASS.
The runs differ only in the recovery stage and the views.

.. image:: ../doc/images/layout_1_3.png
   :width: 700

The picture is build C's final layout (``make layout-image`` with
``LAYOUT_IMAGE=doc/images/layout_1_3.png`` in the 1.3 make), coloured by
unit as in runs record 008.

.. table:: Closing runs of release 1.3

   =====  ===========  ======================  ==========  =========  ======================================
   Build  Commit       Recovery                Setup (ps)  Hold (ps)  Own checks that failed
   =====  ===========  ======================  ==========  =========  ======================================
   A      ``40d3971``  15 ps band, both sides  +20.7       +9.5       ``recovery-check``, ``check-views``
   B      ``4e244c7``  25 ps band, both sides  +26.1       +9.5       ``check-views``
   C      ``58a95a3``  25 ps band, setup side  +26.1       +9.5       none
   =====  ===========  ======================  ==========  =========  ======================================

1 Recovery
==========

Build A lost setup in recovery. Sign-off's worst setup at SS was +26.1 ps
before recovery (``u_upsampler.vprod_q[15]``) and +20.7 ps after it, on the
west input path from ``tok_data[27]`` to ``u_window_ctrl.blk_pv[11]``,
which had +97.6 ps before. Recovery had swapped its two BUFx2 repeaters,
each driving about 15 fF with slews of about 120 ps, from SLVT and LVT to
RVT, which cost 77 ps. The flow read that path at +35.4 ps after recovery,
14.7 ps better than sign-off, outside its 15 ps band (floor 18.6 ps), while
it read the worst path 7.5 ps worse than sign-off. Build B widened the band
to 25 ps, which covers both, and the recovery check passed.

.. code-block:: text

   figure                           before ps    after ps    change
   setup_slack_func_SS_ns              26.096      20.705    -5.391  FAIL worse     (build A)
   setup_slack_func_SS_ns              26.096      26.096    +0.000  pass           (build B)

The wider band left more fast cells. Build B ended with 37,937 RVT, 7,682
LVT and 1,754 SLVT cells and 199.4 / 23.1 / 14.6 uW of cell leakage at SS /
TT / FF, against 1.2's 170.4 / 18.0 / 11.4 uW. Build C left cells on hold
paths unprotected, since a slower twin only slows its paths, and every
endpoint in a hold band was still held to its slack after each batch. The
setup band bound instead: 684 SLVT and 1,339 LVT candidates lay in it, and
build C ended with 1,759 SLVT cells and the same leakage. A power recovery
in the routing stage's repair, ahead of the layout that the recovery check
reads first, was tried on build B's tree and was taken back by the router,
which found that it saved no area. The leakage stays open
(``signoff/pending``).

.. table:: Threshold mix and cell leakage of build C

   ======================  ======================  ======================  ======================
   Figure                  1.2 after recovery      1.3 before recovery     1.3 after recovery
   ======================  ======================  ======================  ======================
   SLVT / LVT / RVT cells  2.0% / 15.0% / 83.0%    7.2% / 17.9% / 74.9%    3.7% / 16.7% / 79.6%
   Leakage SS / TT / FF    170.4 / 18.0 / 11.4 uW  266.9 / 34.3 / 21.7 uW  199.5 / 23.1 / 14.6 uW
   ======================  ======================  ======================  ======================

1.3 starts recovery with 3,425 SLVT cells against 1.2's 2,896. Its routing
stage's setup repair resized 11,176 cells (8,992 threshold swaps), where
1.2's resized 2,754, from +6.0 ps on global routes against 1.2's +7.2 ps.
Why the two repairs differ that much was not found.

2 Views
=======

The views check failed on builds A and B. The Liberty view's APB input arc
at SS (``apb_paddr[7]``) was 19.2 ps slower than sign-off's flat timing
(bound 15 ps), and on build B the views' netlist and SPEF read the worst
setup at SS at +18.8 ps against sign-off's +26.1 ps (bound 5 ps). Timed on
both SPEFs, the ``vprod_q[15]`` path showed the flow's extraction 2 to 4%
higher in capacitance on every net, which adds 6.3 ps of data delay and
1 ps of clock over the path. 1.3 therefore hands off sign-off's own SPEF,
with the Liberty views timed on it (``make signoff-views``), and every row
of the views check then passed.

.. code-block:: text

   SS: worst setup slack, netlist and SPEF against sign-off (ps)  18.8   26.1  +/- 5  FAIL (flow SPEF)
   SS: worst setup slack, netlist and SPEF against sign-off (ps)  26.1   26.1  +/- 5  pass (sign-off SPEF)
   APB inputs  setup  SS  apb_paddr[7]  723.5  704.3  2,039.0  2,058.2  +/- 15  FAIL (flow SPEF)

3 Hold
======

The hold census of build C against 1.2's, by cause and by the mode that
needs each buffer (``make hold-census``):

.. table:: Hold buffers and delay cells, 1.2 and 1.3

   ================  ===========================  ===========================
   Cause             1.2 (func / shift / margin)  1.3 (func / shift / margin)
   ================  ===========================  ===========================
   Logic             6 / 910 / 439 = 1,355        100 / 102 / 146 = 348
   Port inputs       415 / 8 / 560 = 983          313 / 5 / 86 = 404
   Register inputs   0 / 383 / 283 = 666          0 / 113 / 46 = 159
   Memory inputs     76 / 0 / 381 = 457           29 / 199 / 193 = 421
   Scan inputs       21 / 0 / 286 = 307           23 / 0 / 205 = 228
   Mixed             0 / 0 / 2 = 2                0
   Total             518 / 1,301 / 1,951 = 3,770  465 / 419 / 676 = 1,560
   ================  ===========================  ===========================

The pclk to clk_core chains of shift mode fell from 1,288 buffers in 133
chains to 410 cells in 136 chains. Sign-off's worst hold is +9.5 ps at FF in
both modes (1.2: +11.1 ps), on the scan link into
``u_sad_array.window_q[55]``, within the 15 ps route margin less the
13 ps worst difference of plan section 10.3.

The flow's hold on global routes against sign-off's on build C, by port
group (sign-off less flow, ps), as in plan section 10.3:

.. code-block:: text

   scene     start        ends   mean     p1     p5    min    max
   FF        west          218  16.97  -9.30  10.77 -19.37  28.02
   FF        apb           151  -2.94  -6.30  -5.87  -6.34   6.54
   FF        registers   18627  -0.27  -5.59  -2.88 -15.29  21.62
   FF        all         18996  -0.10  -5.71  -3.00 -19.37  28.02
   SS        apb            83  -7.21 -13.53 -12.68 -13.53  11.48
   SS        all          1123  -1.17 -11.16  -7.09 -13.53  25.41

Sign-off read one west input 19.4 ps below the flow at FF, past the 15 ps
margin's allowance, and the worst hold still came out at +9.5 ps.

4 The valid inputs
==================

1.2's worst setup path ran from ``px_valid`` to
``u_window_ctrl.buf_data[1][48]`` at +11.0 ps, with two hold buffers (54 ps)
behind the AO22 at its D pin. In 1.3 the routing stage took 130 hold buffers
off the marked valid paths after setup repair (9 at the tree stage), and the
worst ``px_valid`` path runs to ``buf_data[0][24]`` at +28.4 ps. It still
carries one delay cell (HB3xp67, 86 ps at SS) behind the OA22 at its D pin.
The marked repair put it there: only each endpoint's worst setup path from
the valid inputs is marked, and this branch was not that path on global
routes until the cell made it so.

.. code-block:: text

   Startpoint: px_valid (input port clocked by clk_core)
     0.6850 ^ input external delay (320 ps from the mean arrival)
     0.7950 ^ rebuffer4241/Y (BUFx12_ASAP7_75t_L), fanout 15
     0.8847 v rebuffer7325/Y (INVx6_ASAP7_75t_SL), fanout 15
     0.9298 v _60812_/Y (OA22x2_ASAP7_75t_R)
     1.0160 v hold8039/Y (HB3xp67_ASAP7_75t_R)
     1.0327 ^ u_window_ctrl.buf_data[0][24]$_DFFE_PP_/D
     0.0284   slack (MET)

5 Clock tree
============

The tree is 1.2's: 634 clk_core buffers and 30 clock gates, registers 7 or 8
cells below the port, the same tree-stage messages and buffer names.

.. table:: Clock trees of 1.2 and 1.3 (sign-off)

   ==================================  ===================  ===================
   Figure                              1.2                  1.3
   ==================================  ===================  ===================
   clk_core levels, buffers            7 or 8, 634          7 or 8, 634
   clk_core mean arrival SS / FF       339.9 / 180.9 ps     339.3 / 180.6 ps
   pclk mean arrival SS / FF           206.1 / 105.3 ps     207.1 / 105.7 ps
   Register skew at SS                 39.2 ps              37.9 ps
   Port skew at SS / FF (clk_core)     28.1 / 17.4 ps       27.3 / 16.7 ps
   ==================================  ===================  ===================

Three attempts on the skew aim were made from the 1.2 placement with the
1.3 hold settings. A skew bound of 20 ps built the same tree (its own skew
was 9.6 ps before routing). Clusters of up to 40 registers on a leaf gave
sign-off 33.1 ps of register skew and 21.9 ps of port skew, but a pclk tree
one level deeper: its mean arrival rose to 234.8 ps at SS (1.2: 206.1 ps)
and 119.2 ps at FF (105.3 ps), beyond the 5 ps bound, and the builder
stopped when asked to build the clk_core tree alone with the clusters (the
tree did not reach its root). Stronger clock buffers (BUFx8 to BUFx16f)
made the clk_core tree about 40 ps longer at the tree stage. The aim of
32.4 ps is missed, limited by the derates on the 340 ps of insertion that
the clock interface holds.

6 Not checked
=============

Sign-off's DRC reads 68 of the die's 338 windows in each draw. The drc
check alone ran on build C's layout (final DEF SHA-256 ``f09defab...``) at
its default draw and with ``--seed`` 1 to 4, each with its own ``--out``
(``build/signoff/drc_1250b_*``), and every run passed.

.. table:: DRC draws on build C

   =======  =======  ======  ===================================  ======
   Draw     Windows  Rules   Markers in rules stock blocks break  Result
   =======  =======  ======  ===================================  ======
   default  68       258     35,667 in 14 rules                   pass
   seed 1   68       258     35,614 in 13 rules                   pass
   seed 2   68       258     37,776 in 14 rules                   pass
   seed 3   68       258     36,725 in 14 rules                   pass
   seed 4   68       258     36,268 in 14 rules                   pass
   =======  =======  ======  ===================================  ======

The windows of each draw were not listed, so how many of the 338 the five
draws covered together is not known. The flow's shift-mode scenes do not time the
registers behind clock gates, because OpenSTA passes no rising edge through
a gate whose scan enable is held at 1, so the shift column of the census may
miss paths there; sign-off times them, and passed. The leakage target is
missed and listed in ``signoff/pending``.
