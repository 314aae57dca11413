.. ============================================================================
.. 006_hold_at_cause.rst : hold buffers traced to their causes
.. ============================================================================

=====================================
Run 006: hold buffers at their cause
=====================================

The layout of runs record 005 carried 5,222 hold buffers, about a tenth of its
50,679 placed cells: 4,069 from the clock-tree stage and 1,153 from the
routing stage, each repaired to a flat 15 ps margin. This run traced them with
``make hold-census`` and the sign-off reports of the same layout, fixed the
three causes that the data showed, and rebuilt the block from the placement
at commit ``e492dd9``. Sign-off timing of the new layout was run with
``--only slack,clocks``. Recovery was the stage of record 004 in both layouts.

1 Diagnosis
===========

Each hold buffer is classed by the first pins past its chain of buffers. The
census gave this split on the layout of record 005:

.. table:: Hold buffers by the pins they feed

   ================  ======  =====
   Class             Before  After
   ================  ======  =====
   Scan input (SI)   2,366   306
   Memory input      792     84
   Register input    711     753
   Logic             899     744
   Input port        434     500
   Mixed             20      2
   Total             5,222   2,389
   ================  ======  =====

Three causes stood out.

Scan hops. The chains were stitched by location before the tree was built,
so 644 of the 11,200 hops ran from one leaf of the tree into another leaf
clocked later. A hop within one leaf has about 20 ps of hold slack at FF
(clock to QN 37 ps, hold time 7.5 ps, uncertainty 8 ps). Every hop with more
than about 5 ps of skew therefore failed the 15 ps margin, and many failed
hold outright. The worst hop at sign-off shows it:

.. code-block:: text

   u_base_bank1.capture_q[16] (clkbuf_leaf_75) -> u_upsampler.u_footprint.pv_y_q[1]/SI (clkbuf_leaf_77)
     0.1722 launch clock at CLK            0.1947 capture clock at CLK
     0.0373 clock to QN                    0.0080 uncertainty, -0.0136 CRPR, 0.0075 hold
     0.0131 slack (MET), 22 ps of skew between the two leaves

Memory clocks. Each memory clock pin hung on its own BUFx12, fed from the net
of the nearest leaf buffer. The pins were clocked 36 ps after the registers'
mean at SS (377 ps against 341), and the memories ask for about 50 ps of
hold, so every address, data and enable pin needed several buffers. Their
inputs had 117 ps of setup slack at SS to give.

Margin. The flow's hold slack was compared with sign-off's, endpoint by
endpoint, with ``scripts/hold_correlation.py``. On the extracted routes the
flow read at most 6.5 ps better than sign-off (at memory inputs), 3.4 ps at
the first percentile. On placement estimates it read up to 17 ps better, but
routing repairs again on global routes. The flat 15 ps at the clock-tree stage
bought hold that the routing stage would have bought anyway.

2 Fix
=====

- The clock-tree stage orders each chain again once the tree stands (new
  ``flow/scan_reorder.tcl``). A chain keeps its flops, its head and its last
  flop. Flops of one leaf follow each other, and from a leaf the chain goes
  to the nearby leaf whose clock comes no later, a later clock being priced
  at 5 um of distance a picosecond. Hops into a later clock fell from 644 to
  61. The new order is written to ``3_scan_chains.txt``.
- The memory clock buffers are fed two levels higher up the tree, so that the
  memories are clocked ahead of the registers. Memory inputs keep 52 ps of
  setup slack at the clock-tree stage.
- The clock-tree stage's hold margin is 5 ps. The routing stage's is 10 ps:
  on global routes, after repair, the flow read at most 14.8 ps and at the
  first percentile 6 ps better than sign-off on the final layout, and the few
  endpoints that far off are not the ones at the margin.

The tree itself was left as it was built. Registers sit 7 or 8 cells below
the port (222 BUFx12, 173 BUFx8, 170 BUFx6f, 5 BUFx4 and 30 clock gates). The
gates sit at levels 4 to 6 and drive 2 or 3 levels of their own, and the
ungated branches are padded with pairs of single-fanout buffers to match
them. With clock reconvergence pessimism removed, that depth costs hold only
past the point where two registers' paths part. It now costs chiefly the
functional register and logic classes above. A tree with the gates nearer the
root is the next step if those buffers have to go. Sink clusters of 64 in
place of the builder's default were tried at the clock-tree stage and added
98 hold buffers, and a skew bound of 20 ps changed nothing.

3 Results
=========

The figures below are from sign-off (``slack`` and ``clocks``) unless marked
as the flow's. The flow's latencies are its extracted timing, with the memory
pins counted, and its skew is the clock gates' hold skew.

.. table:: Before and after

   ============================================  ==================  ==================
   Figure                                        Record 005          This run
   ============================================  ==================  ==================
   Hold buffers                                  5,222               2,389
   Placed cells                                  50,679              47,950
   Cell leakage at TT (flow, Vt mix script)      9.55 uW             9.27 uW
   clk_core mean arrival at SS / FF              340.1 / 180.8 ps    340.9 / 181.0 ps
   pclk mean arrival at SS / FF                  187.6 / 94.7 ps     188.6 / 95.1 ps
   clk_core latency range at SS (flow)           303 to 377 ps       245 to 385 ps
   clk_core latency range at FF (flow)           159 to 200 ps       128 to 202 ps
   pclk latency range at SS / FF (flow)          165-202 / 83-102    165-204 / 83-103
   Register clock skew, both clocks              22.2 ps             32.4 ps
   Port skew                                     11.1 ps             19.5 ps
   Worst hold at FF, func / shift                +12.7 / +12.7 ps    +11.5 / +11.5 ps
   Worst setup at SS, func                       +17.9 ps            +20.4 ps
   ============================================  ==================  ==================

Register skew grew by 10 ps. The memory buffers now load nets two levels up,
which delays the leaves that share those nets. Both skews stay within
sign-off's ``clocks`` bars, which passed.

4 Not done
==========

Vt recovery was left unchanged for this run, so its leakage and slack figures
are not those of the closing run at the frozen RTL. The whole sign-off run,
with the scan shift and four-state checks on this layout, comes with the
closing run.
