.. ============================================================================
.. 001_first_synthesis.rst : first synthesis and the SAD column count
.. ============================================================================

=====================================
Run 001: first synthesis at full size
=====================================

The whole RTL was synthesized at the slow corner with RVT and LVT cells, at
each accepted ``SAD_COLUMNS`` setting, to count cells and choose the column
count. Counts are taken from the synthesis results file, before scan, tree
and repair. The block interval and result latency are the testbench's
workload run at each setting, with the RTL left at its default of 9 and the
setting passed down from a second testbench top.

.. table:: Cells by column count (RTL of commit a731ec1) and the workload run (commit 1255dd7)

   ===========  ======  =========  ==========  ======  ========  =======  ==========
   SAD_COLUMNS  Cells   Registers  Area (um2)  Passes  Interval  Latency  Run
   ===========  ======  =========  ==========  ======  ========  =======  ==========
   6            36,289  10,038     14,854      2       602       1,280    BENCH FAIL
   8            38,924  10,702     15,247      2       602       1,280    BENCH FAIL
   9            40,508  11,201     15,529      1       576       1,280    BENCH PASS
   12           40,559  11,201     15,519      1       576       1,280    BENCH PASS
   ===========  ======  =========  ==========  ======  ========  =======  ==========

Passes are search passes a reference, and the interval (the longest token
interval after the first three blocks) and latency are in clk_core cycles.
Each setting was run by ``make bench-columns COLUMNS=N`` at commit 1255dd7,
whose RTL, testbench and cases are those signed off at commit 8933552. At 6
and 8 the run ends with:

.. code-block:: text

   FIGURE block_interval_cycles 602
   FIGURE result_latency_cycles 1280
   BENCH FAIL: 17780000 workload: token interval 602 cycles exceeds 600
   BENCH FAIL: 1 errors

Every result was still exact and in its slot. Settings 7 and 10, run the same
way, gave 602 and 576.

Columns above the ninth would never hold an offset, so settings 10 to 12
build the same nine columns as 9 and differ only by synthesis noise. The
count nearest the planned 50,000 cells is therefore reached at 9, which is
now the default. The block then searches each reference in one 157-cycle
pass, and the intake of a block's data words plus the upsampler's 413-cycle
passes set the interval, 576 cycles in the workload run. At 6 to 8 columns a
reference takes two passes and a search 300 cycles. The array then runs
searches back to back, each starting one cycle after the last has ended, so
the two searches of a block set the interval at 602 cycles in steady state
for any block whose words come back to back. An earlier version of this
record gave 600 at 8 columns, which was not a measurement. The cell counts
were not redone on the current RTL.

The planned size of about 50,000 cells is corrected to about 40,500 cells at
synthesis, 19% under the plan. By unit, from a synthesis that kept the
hierarchy, the upsampler holds about 19,000 cells, the SAD array about
10,600, and window control, result formatter and register file about 2,400,
1,900 and 1,900. The SRAM read-capture registers add about 4,300. Nothing was
added to reach the planned size.

The Vt mix at synthesis is 83.6% RVT and 16.4% LVT, with no SLVT, which
leaves room under the 32% SLVT limit for closure.
