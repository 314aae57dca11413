.. ============================================================================
.. 008_closing_run.rst : closing run at the RTL freeze
.. ============================================================================

======================================
Run 008: closing run at the frozen RTL
======================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit ``1fe94f4`` from a
checkout without changes and an empty ``build/``, on 8 threads, in 27
minutes. It rebuilt the block from synthesis with the hold fixes of runs
record 006 and the recovery stage of runs record 007, ran the whole
sign-off once, and then the project's own checks on the same build. The
figures were written to ``runs/signoff.csv``. The layout is the one of the
trial run behind runs record 006 with the new recovery: its ``6_final.def``
came out byte for byte the same (SHA-256 ``70452d3a...``).

1 Verdict
=========

Sign-off passed every check that applies, the outline goal included. These
lines are from its log:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 190 s
   PASS  clocks       16 of 16 items passed, 495 s
   PASS  drc          3 of 3 items passed, 678 s
   PASS  mutants      2 of 2 items passed, 748 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 54 s
           note: 1 faults are planted only at a release
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hobby_ilp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks of ``make signoff`` gave this summary:

.. code-block:: text

   signoff pass signoff-run
   signoff pass pre-recovery-slack
   signoff pass recovery-check
   signoff FAIL check-views
   signoff pass scan-sim-final
   signoff pass xcheck-final
   signoff pass layout-check-final
   signoff pass vt-mix
   signoff pass utilization

``check-views`` failed on three rows, the clk_core insertion delay at each
corner. It judged the middle of the Liberty view's earliest and latest clock
pin against sign-off's mean register arrival. The memories are now clocked
80 ps ahead of the registers (runs record 006), so the earliest pin is a
memory's and the middle fell 28 ps below the mean at SS. The rule was wrong
for this tree, not the view. The check now asks that sign-off's mean lie
inside the Liberty range, and the netlist with its SPEF within 5 ps of it
(commit ``e4fca66``). Run again on the same build, it passed all 84 rows.

2 Figures
=========

The table compares the closing run with the run of runs record 005.

.. table:: Closing run against record 005

   ==================================  ===============  ===============
   Figure                              Record 005       This run
   ==================================  ===============  ===============
   Worst setup at SS, func             +17.9 ps         +25.7 ps
   Worst hold at FF, func and shift    +12.7 ps         +11.5 ps
   Worst setup at SS, shift            +4.87 ns         +4.87 ns
   Placed cells                        50,679           47,950
   Hold buffers                        5,222            2,389
   Cell area                           8,227 um2        7,982 um2
   Register clock skew                 22.2 ps          32.4 ps
   Port skew                           11.1 ps          19.5 ps
   clk_core mean arrival at SS         340.1 ps         340.9 ps
   RVT / SLVT share                    89.7% / 0%       87.6% / 0%
   Power, workload at TT (estimate)    87.6 mW          87.3 mW
   Static IR drop (estimate)           2.47%            2.47%
   Wire length                         397,654 um       387,206 um
   Die area (goal 31,700 to 31,800)    31,797 um2       31,797 um2
   ==================================  ===============  ===============

3 Paths
=======

The worst setup and hold paths are quoted from sign-off's own reports. The
worst path of each port group and of each memory side comes from
``make path-report``, which times the final DEF on sign-off's SS parasitics
in the same engine. Its slacks equal sign-off's own endpoint slacks where
both list the endpoint. Times are in ns in sign-off's reports and in ps in
the path report.

3.1 Worst setup, SS, func
-------------------------

.. code-block:: text

   Startpoint: u_upsampler.vcoef_q[17]$_DFF_P_   Endpoint: u_upsampler.vprod_q[50]$_DFF_P_
     0.3697 ^ u_upsampler.vcoef_q[17]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
     0.4847 v u_upsampler.vcoef_q[17]$_DFF_P_/QN
     0.6787 ^ _60868_/CON (FAx1_ASAP7_75t_L)      ... 8 FAx1 and MAJx2 stages ...
     1.1623 ^ u_upsampler.vprod_q[50]$_DFF_P_/D  data arrival time
     1.2033 ^ u_upsampler.vprod_q[50]$_DFF_P_/CLK
    -0.0270 clock uncertainty, +0.0423 clock reconvergence pessimism, -0.0305 setup
     0.0257 slack (MET)

The upsampler's vertical tap product, a coefficient times a pixel summed in a
carry-save tree, fills the cycle. Both registers sit under the lane clock
gate, so the 42 ps of common clock path are credited back. More margin would
come from sizing the adder tree's first stages at LVT, which recovery leaves
alone within 15 ps of the worst, or from splitting the product over two
stages, an RTL change after the freeze.

3.2 Worst hold, FF, func and shift
----------------------------------

.. code-block:: text

   Startpoint: u_apb_regs.frame_payload_scale_x[14]$_DFFE_PP_ (pclk)
   Endpoint:   u_apb_regs.base_h_m1[2]$_SDFFE_PP0P_/SI (pclk)
     0.0874 ^ launch CLK behind u_payload_gate     0.1238 v QN at SI
     0.1023 ^ capture CLK behind u_bank_gate       +0.0080 uncertainty, -0.0048 CRPR, +0.0068 hold
     0.0115 slack (MET)

The same scan hop is worst in both modes. It links two pclk flops behind
different clock gates, whose branches differ by 15 ps, and the pclk head of
chain 0 is not ordered again after the tree. It kept the 10 ps that routing
repaired to, plus 1.5 ps. Ordering the pclk head along its two gated trees,
as the clk_core part is, would remove it.

3.3 West inputs, SS
-------------------

.. code-block:: text

   Startpoint: px_valid (input port clocked by clk_core)
   Endpoint:   u_window_ctrl.buf_data[0][6]$_DFFE_PP_/D
     687.7 input external delay (320 ps after the reference register's clock)
     918.5 v rebuffer6595/Y (INVx4, fanout 46)
     999.8 v _59430_/Y (AO332x1)
    1130.5 v hold10333/Y (after four hold buffers, 131 ps)
    1166.5 data required time
      35.9 slack (MET)

The valid bit fans out to the 64 data enables of the window buffer. The four
hold buffers in front of the register's D pin serve the short path from the
pixel data port, which has a minimum input delay of 0, and the valid path
pays for them too. Sign-off gives that D pin 98.6 ps of hold slack at FF
from px_data[6], so the four buffers are more than hold needs. The flow reads
the hold of input ports 8 to 17 ps worse than sign-off (runs record 006), and
its placement estimates read them worse again. If margin were needed, the
hold delay would go on the data branch ahead of the AO332 instead of at the D
pin, and the port hold margin would be set from that correlation.

3.4 West outputs, SS
--------------------

.. code-block:: text

   Startpoint: u_core_reset.stage2$_DFF_P_   Endpoint: tok_ready (output port)
     739.6 v tok_ready (out)   909.7 required (320 ps output budget)
     170.1 slack (MET)

The ready outputs come from the synchronized reset through two gates and the
port buffer. Nothing limits them short of the budget.

3.5 East outputs, SS
--------------------

.. code-block:: text

   Startpoint: u_result.res_data[61]$_SDFFE_PP0P_   Endpoint: res_data[61] (output port)
     590.5 v res_data[61] (out)   869.7 required (360 ps output budget)
     279.2 slack (MET)

The result word is a register output with a port buffer, so the wire to the
east edge is all that it pays.

3.6 APB, SS
-----------

.. code-block:: text

   apb_paddr[7] -> u_apb_regs.prdata_q[31]   2063.0 ps slack (2,000 ps input budget of 5,000)
   u_apb_regs.prdata_q[14] -> apb_prdata[14] 2748.8 ps slack (2,000 ps output budget)

The read-data multiplexer from the address takes 844 ps at SS. The APB side
has over 2 ns in hand at 200 MHz.

3.7 Memories, SS
----------------

.. code-block:: text

   Startpoint: u_source_ram.g_256x128.u_macro (clk 305.4)   Endpoint: u_source_ram.capture_q[56]$_DFFE_PP_
     545.2 ^ rd_out[56] (239.8 ps access at the typical view, 10% derate)
     567.0 slack (MET)

   Startpoint: u_window_ctrl.buf_data[0][4]$_DFFE_PP_   Endpoint: u_source_ram.g_256x128.u_macro
    1040.4 ^ wd_in[4] (101 fF of wire to the pin)   1142.8 ^ clk   -50.0 setup
      52.4 slack (MET)

Reads are captured in the cycle after the access and have over half a period
in hand. Writes pay for clocking the memories two levels higher in the tree:
the window buffer's data travel 101 fF of wire to the source memory's pins
on its far side. Feeding the memory clock buffers one level lower would give
back about 55 ps there, for some 260 more hold buffers (runs record 006).
These paths rest on the typical-only memory views and are estimates.

4 Picture
=========

The layout picture of release 1.0 (``doc/images/layout.png``) was drawn
from this layout by ``make layout-image``: base banks at the west edge, the upsampler (green) between them and the
window memories, the APB registers (orange) beside the kernel memory, the
SAD array (yellow) in the east half and the result formatter (pink) in the
north-east corner. Grey cells belong to no unit: the clock trees, port,
repair and hold buffers.

5 Not checked
=============

The three rows of ``check-views`` were judged by a rule that was then
changed, so that step passed on the same build only after the commit that
changed it. The release run repeats every step at one commit. The fault
planted only at a release (``slvt_swap_final``) did not run here.
