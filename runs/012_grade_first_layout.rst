.. ============================================================================
.. 012_grade_first_layout.rst : first layout of the 1.25 GHz grade
.. ============================================================================

=============================================
Run 012: first layout of the 1.25 GHz grade
=============================================

The first grade build ran ``make grade-step`` at commit ``79cb678``, from
synthesis to the views, on 7 and 8 threads, followed by a whole sign-off run
of ``hobby_ilp_1250``. The layout met 800 ps in the flow's own timing at every
stage, and sign-off's slack check passed in both modes at every corner. The
run failed on two counts, each with a cause outside timing.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 168 s
   FAIL  frozen       2 of 4 items passed, 174 s
           fail pins: 360 changes: apb_paddr[0] (was M5 64.224 0.0 64.248 0.084, is M5 62.4 0.0 62.424 0.084), ...
           fail pin_order: 341 changes: ...
   FAIL  bench        15 of 16 items passed, 264 s
           fail run/test=core_reset,seed=3: BENCH FAIL: 21382000 core_reset: kernel read behind an idle
           frame start failed or came before FRAME_DONE
   FAIL  gatesim      22 of 24 items passed, 589 s
           (the same run on the synthesized and the final netlist)

1 Pins
======

The floorplan placed the pins by the pin placer, as for 1.0, which follows
the netlist's connections, so the grade's netlist moved 360 of the 377
signal pins along their edges. The floorplan now takes every signal pin of
the 1.1 final layout as it stands, by layer, position and size
(``PIN_SOURCE``, commit ``c737577``). Release 1.0 is built without it.

2 Kernel read behind a frame start
==================================

The ``core_reset`` run holds a kernel read behind an idle frame start and
asks that ``irq`` show FRAME_DONE at the read's response. It failed on the
1.1 RTL at 800 ps with seeds 1 to 8, and passed with the same seeds at
889 ps. The core performs the held access four clk_core cycles after the
frame start's acknowledge. At 800 ps those 3.2 ns fall within one pclk
period, so both acknowledges were seen at one pclk edge, and the read
completed a cycle before ``irq`` rose. The grade's RTL patch lets the access
complete only once the frame request has dropped (plan section 9.11, commit
``63c6ce9``). With it, all twelve bench runs passed at 800 ps, and
``core_reset`` passed with seeds 1 to 6 at both periods.

3 Figures
=========

The table gives the flow's own figures at each stage, at SS for setup and FF
for hold, and the threshold mix of ``make vt-mix`` on the routed layout and
the final one.

.. table:: First grade layout, flow figures

   ==================================  ====================  ====================
   Figure                              Before recovery       Final
   ==================================  ====================  ====================
   Floorplan utilization               52.30%                52.30%
   Setup, placement (estimate)         +6.5 ps               n/a
   Setup after the tree's repair       +13.7 ps              n/a
   Setup, extracted routes             +17.5 ps              +17.5 ps
   Hold at FF, extracted routes        +8.4 ps               +8.4 ps
   Cells (with ties and gates)         48,854                48,854
   RVT / LVT / SLVT                    75.2 / 18.2 / 6.7%    82.2 / 15.1 / 2.7%
   Cell leakage SS / TT / FF (uW)      270.1 / 34.3 / 21.8   182.4 / 20.0 / 12.7
   ==================================  ====================  ====================

Recovery swapped 1,857 SLVT cells to LVT and then LVT cells to RVT, 5,361
swaps in all, and lost no figure of the eight checks that it holds. The run
used SLVT on 6.7% of the cells at most, against the specification's 32%.
Sign-off's own figures of this layout are not recorded, because the layout
was rebuilt while that run was still in its later checks, which were then
stopped. The leakage figures rest on the Liberty views and leave the memories
out.
