.. ============================================================================
.. 011_grade_baseline.rst : release 1.1 timed at 800 ps, synthesis at 800 ps
.. ============================================================================

=================================================
Run 011: the 1.25 GHz grade's starting point
=================================================

Two runs set the starting point of the 1.25 GHz grade (Implementation plan,
section 9) before any grade layout. Both are trials, and neither is part of
``make``.

The 1.1 final layout (``build/eco/pnr/6_final.def`` of the release run at
``279a4e7``) was timed at an 800 ps clk_core period on sign-off's SS
parasitics of that run. ``make path-report`` gave the port and memory groups
with ``CORE_PERIOD_PS=800``, and the same period in a session of the timer of
its own gave the worst and total slack and the failing endpoints by unit. The
same report at 889 ps is the reference.

.. code-block:: text

   ==== west inputs, func mode, SS, slack -54.0 ps       (889 ps: +35.0)
   ==== west outputs, func mode, SS, slack 82.0 ps       (889 ps: +171.0)
   ==== east outputs, func mode, SS, slack 191.1 ps      (889 ps: +280.1)
   ==== memory outputs, func mode, SS, slack 478.0 ps    (889 ps: +567.0)
   ==== memory inputs, func mode, SS, slack -36.6 ps     (889 ps: +52.4)
   worst slack max -63.28
   tns max -29195.64
   failing endpoints: 1132

The worst register path runs from ``u_upsampler.vcoef_q[17]`` through 18
cells of the vertical tap product, nearly all LVT full adders and majority
gates, to ``vprod_q[50]``, with 792.6 ps of data delay. The failing endpoints
by unit are below, with 229 of them more than 40 ps short.

.. table:: Failing endpoints of the 1.1 layout at 800 ps, SS

   ============================================  =========
   Registers                                     Endpoints
   ============================================  =========
   SAD columns (``u_sad_array.g_column``)        404
   SAD row sums and best (``u_sad_array``)       152
   Upsampler products, sums and selects          312
   Upsampler footprint                           62
   Result registers (``u_result``)               106
   Window control and input buffer               76
   Memories and registers                        20
   ============================================  =========

The west input path from ``px_valid`` reaches ``u_window_ctrl.buf_data[0][6]``
through an inverter with a fanout of 46, an AO332 and four hold buffers
(``hold9856``, ``hold9857``, ``hold10044``, ``hold10333``, 130 ps at SS) that
serve the hold of ``px_data[6]``. The worst memory input runs from the
window buffer through five small buffers and inverters over about 100 fF of
wire a stage to the source memory, with slews up to 190 ps. The worst memory
input hold at FF, timed in the same way on the FF parasitics at 889 ps, was
+17.4 ps (``u_upsampler.window_row_q[108]`` to ``u_ilwin_ram0``).

The 1.1 sources were synthesized with the flow's synthesis script at both
periods (4 threads). At 889 ps the netlist equalled the 1.1 netlist byte for
byte, with the constraints' period taken from ``CORE_PERIOD_PS``.

.. table:: Synthesis of the 1.1 sources

   ===================================  ==========  ==========
   Figure                               889 ps      800 ps
   ===================================  ==========  ==========
   Cells                                40,590      41,306
   Area with memories                   15,531.2    15,593.7
   LVT share                            10.7%       13.2%
   ===================================  ==========  ==========

The 62.5 um2 of the 800 ps netlist put its floorplan at about 7,371 um2 of
cells (52.25%), within the 7,450 um2 that the floorplan check's half point
allows. The grade is synthesized at 800 ps. The memory figures rest on the
typical-only memory views and are estimates.
