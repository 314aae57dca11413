.. ============================================================================
.. plan.rst : Hobby-ILP implementation plan
.. ============================================================================

==================================
Hobby-ILP implementation plan
==================================

1 Design
========

Hobby-ILP is a flat hard macro on ASAP7 that holds six units and nine SRAMs
and runs at 1.125 GHz on clk_core. Each 16x16 block of an enhancement layer
arrives as a token and a burst of pixel words on the west edge. The block
builds a 24x24 upsampled window of the base layer, searches it and a 24x24
temporal window at 81 offsets each, and sends one result word east exactly
1,280 cycles after the token. The behaviour at the ports is specified in the
interface specification. This document gives the sizes, the schedule, the
floorplan, the clocks and the power grid that implement it.

2 Cycle budget
==============

2.1 Block interval
------------------

The search sets the block interval. With ``SAD_COLUMNS`` = 8, each reference
takes two passes of 9 offset rows by 16 source rows, so 288 cycles, and the
two references take 576. The specification allows 600, which leaves 24 cycles
(4%) for the hand-over between searches.

.. table:: Block schedule in steady state, cycles after the token transfer

   ============================================  ======  ============
   Step                                          Start   End
   ============================================  ======  ============
   Previous block's inter-layer search           0       288
   Data words, at most 157                       1       158
   Horizontal and vertical passes (33 slots)     158     571
   Temporal search                               288     576
   Inter-layer search, next token admitted       576     864
   Result ready after the compare                        about 880
   Result leaves                                 1,280
   ============================================  ======  ============

The passes take 413 cycles for every footprint: the origin multiply (about
12 cycles), 33 slots of 12 cycles, one intermediate row and one output row
per slot, and a short tail. A block with all 157 data words therefore ends
its passes near cycle 571, ahead of its inter-layer search at 576. A fetch
unit that sends only the words that are new to the region ends them earlier.

2.2 Result slot
---------------

A result is ready about 880 cycles after its token, so about 400 cycles of
the 1,280-cycle slot absorb stalls of the fetch unit. Tokens are at least 576
cycles apart in steady state, and about 360 apart after an idle period (the
data of one block and its temporal search). At most three results therefore
wait for their slots. The queue has four entries, indexed by the token count
mod 4, and admission waits while all four are in use, which never binds at 8
columns.

2.3 Throughput
--------------

A 3840x2160 layer at 30 frames per second has 32,400 blocks a frame, so
972,000 blocks a second. At 600 cycles a block that needs 583 MHz, which is
52% of clk_core, and leaves the rest for multi-stream calls.

3 Clocks and resets
===================

3.1 Clocks
----------

clk_core (889 ps) clocks everything but the APB register bank, which runs on
pclk (5 ns). The two are asynchronous. Three request channels cross from pclk
to clk_core (frame start, kernel access, status), each a four-phase handshake
of level request and acknowledge through ``ilp_sync2``. The payload registers
of a request are pclk flip-flops that only load while request and
acknowledge are both low, and the core samples them while it sees the
request. The core's reset level, its error flag and its late flag reach pclk
through their own synchronizers. Every path between the clocks is bounded to
one clk_core period with its hold check removed.

The clock gates are ``ICGx1`` cells behind ``ilp_clock_gate``: one for each
phase of the phase table, one for the upsampler lanes, one for each SAD column,
one each for the SAD input, source and compare registers, one for the APB
register bank and one for each SRAM read capture. Each enable is ORed with its
domain's reset.

3.2 Resets
----------

Both reset pins go through a two-stage synchronizer in their own domain, for
assertion and release. In scan mode an ``AO22`` cell selects the pin instead,
which keeps the raw pin off every functional path while ``scan_mode`` is 0.
Every flip-flop that holds control state resets synchronously. Datapath
registers that are always written before they are read have no reset.

4 Floorplan
===========

4.1 Outline
-----------

The core is 249.48 x 124.74 um (2:1), sized by the floorplan script from the
synthesized cell area at 52% utilization, with each flip-flop counted at the
area of its scan twin. The nine memories take 9,242 um2 and the cells about
6,300 um2 after synthesis.

4.2 Memories
------------

The memories are placed in the order of the data flow, from west to east. Each
pin edge faces its reader and keeps a 10 um channel for access and hold
buffers. The table below gives the placement that the floorplan script uses.

.. table:: Memory placement

   ================  ===============  ======  =====  ===========  =====================
   Instance          Macro            x (um)  Edge   Orientation  Pins face
   ================  ===============  ======  =====  ===========  =====================
   ``u_base_bank0``  fakeram_256x64   0.0     North  MY           East, horizontal pass
   ``u_base_bank1``  fakeram_256x64   32.9    North  MY           East
   ``u_base_bank2``  fakeram_256x64   0.0     South  MY           East
   ``u_base_bank3``  fakeram_256x64   32.9    South  MY           East
   ``u_kernel_ram``  fakeram7_128x64  65.9    South  MY           East, phase table
   ``u_ilwin_ram0``  fakeram7_64x256  98.8    North  MY           East, SAD input
   ``u_ilwin_ram1``  fakeram7_64x256  98.8    South  MY           East
   ``u_tpwin_ram``   fakeram7_64x256  152.1   North  R0           West, SAD input
   ``u_source_ram``  fakeram_256x128  195.4   South  R0           West
   ================  ===============  ======  =====  ===========  =====================

The memories are at least 16.2 um apart, so that the rows between them are
long enough for taps, and the facing pin edges of the window buffers keep a
20 um channel for the SAD input register. ``u_source_ram`` is 84 um tall and
sits east of ``u_tpwin_ram``, whose pin channel it keeps clear.

4.3 Pins
--------

The west edge carries ``px_*`` and ``tok_*`` on M4, the east edge ``res_*`` on
M4, and the south edge the clocks, resets, APB, ``irq`` and scan pins on M5.
``clk_core`` is at x = 147 um, the nearest free stretch to the middle, which
lies under ``u_ilwin_ram1`` and its channel. Every switching port has its own
buffer beside the pin.

4.4 Power grid
--------------

The grid has M1 and M2 follow-pin rails, M5 and M6 straps at a 5.4 um pitch,
M7 straps at 21.6 um, and an M8 and M9 mesh at 21.6 um that carries the
block's VDD and VSS pins on M9. Over each memory, M5 and M6 straps reach its
M4 supply bars. No signal is routed above M7.

5 Units
=======

5.1 Partition
-------------

The block has six units, each one module, below the top ``hobby_ilp``. The
footprint address generator sits inside the upsampler, which is its only
client. SRAMs, clock gates and synchronizers are behind the wrappers
``ilp_sram``, ``ilp_clock_gate``, ``ilp_sync2`` and ``ilp_reset_sync``.

.. table:: Units

   ===================  ================================================================================================================================
   Module               Contents
   ===================  ================================================================================================================================
   ``ilp_apb_regs``     APB registers, request handshakes to the core, core-side frame control, kernel memory port, status flags, interrupt
   ``ilp_window_ctrl``  Token and pixel intake, admission, block sequencing, buffer ownership by parity, every SRAM port mux except the kernel memory's
   ``ilp_footprint``    Window origin from the frame scale, column and row positions, clamping, phases, bank addresses
   ``ilp_upsampler``    Phase table, base row segment, horizontal lanes, intermediate row ring, vertical lanes, window row assembly
   ``ilp_sad_array``    Window source select, ``SAD_COLUMNS`` columns of 16 absolute differences, adder trees, accumulator rings, best-candidate compare
   ``ilp_result``       Result queue, slot counters, result word, late handling
   ===================  ================================================================================================================================

5.2 Internal interfaces
-----------------------

Every unit signal below is in the clk_core domain and every unit resets
synchronously from ``rst`` (active high). A pulse is high for one cycle.
Read data from an ``ilp_sram`` wrapper are registered and appear two cycles
after the request cycle (three for ``u_source_ram``, which has one more stage),
and hold until the next read.

The window control and the upsampler connect as follows.

.. table:: Window control and upsampler

   ==================  ====  ===================================================================================================
   Signal              From  Meaning
   ==================  ====  ===================================================================================================
   ``up_start``        wc    Pulse: start the passes of one block; issued only while the upsampler is idle and a frame is active
   ``up_blk_col/row``  wc    Token block position, stable from ``up_start`` to ``up_done``
   ``up_pv_x/y``       wc    Token inter-layer predicted vector, stable likewise
   ``up_step``         wc    Step 1 to 16 after the rule of the interface specification, section 3
   ``up_done``         up    Pulse: the last window row has been written
   ``bank_rd_en[b]``   up    Read of base bank *b* in this cycle; always granted
   ``bank_rd_addr``    up    Bank *b* address in bits 8b+7:8b, ``{row[4:0], word_column[4:2]}``
   ``bank_rdata``      wrap  Bank *b* word in bits 64b+63:64b, two cycles after the read
   ``ilw_we``          up    Write of one window row into the buffer of the block's parity
   ``ilw_row``         up    Window row 0 to 23
   ``ilw_data``        up    24 pixels, pixel *i* in bits 8i+7:8i
   ==================  ====  ===================================================================================================

The base region's word column is an 8-pixel unit (0 to 31). A pixel word of
slot *s* holds word columns 2s and 2s+1 and is written into two banks in one
cycle. The window control issues no base write while the upsampler is busy.

The window control and the SAD array connect as follows. The window control
grants each read in the cycle it is asked for, and stream writes to the same
SRAM wait.

.. table:: Window control and SAD array

   ==================  ====  ==========================================================================================================
   Signal              From  Meaning
   ==================  ====  ==========================================================================================================
   ``srch_start``      wc    Pulse: start one search; issued only while ``srch_busy`` is low
   ``srch_ref``        wc    0 temporal, 1 inter-layer; stable until ``srch_done``
   ``srch_parity``     wc    Buffer parity of the block; stable until ``srch_done``
   ``srch_tag``        wc    Block tag (token count mod 4); stable until ``srch_done``
   ``srch_busy``       sad   High from the cycle after ``srch_start`` up to and including ``srch_done``
   ``srch_done``       sad   Pulse: ``srch_sad``, ``srch_dx`` and ``srch_dy`` (indexes 0 to 8) are final, and held until the next start
   ``win_rd``          sad   Read window row ``win_row`` (0 to 23) of the selected reference and parity
   ``ilwin0/1_rdata``  wrap  Inter-layer window rows, bits 191:0, two cycles after ``win_rd``
   ``tpwin_rdata``     wrap  Temporal window row, bits 191:0, two cycles after ``win_rd``
   ``src_rd``          sad   Read source row ``src_row`` (0 to 15) of the block's slot
   ``src_rdata``       wrap  Source row, three cycles after ``src_rd``
   ==================  ====  ==========================================================================================================

The result formatter takes a block at its admission and a sum at the end of
each search. Its queue has four entries, and the entry of a block is its tag.

.. table:: Result formatter

   ===============  ====  ============================================================================
   Signal           From  Meaning
   ===============  ====  ============================================================================
   ``blk_accept``   wc    Pulse in the cycle after the token transfer edge
   ``blk_tag``      wc    Block tag, with ``blk_accept``
   ``blk_pv``       wc    ``tok_data[47:16]``: il_pv_x, il_pv_y, tp_pv_x, tp_pv_y, with ``blk_accept``
   ``res_pending``  res   A block has been accepted and its slot has not yet come
   ``res_full``     res   Every queue entry holds a block; admission waits
   ``ev_late``      res   Pulse: a result left late
   ===============  ====  ============================================================================

The register file's core side runs frame control.

.. table:: Frame control

   ================  ====  ==========================================================================
   Signal            From  Meaning
   ================  ====  ==========================================================================
   ``frame_active``  apb   A frame is active: settings latched and phase table loaded
   ``frame_hold``    apb   A frame start is pending in the core: admission closed
   ``core_idle``     wc    No block in flight in the window control and ``res_pending`` low
   ``cfg_*``         apb   Latched frame settings, changed only while ``core_idle``
   ``pt_we``         apb   Phase table write of ``pt_taps`` at ``pt_phase``, only while ``core_idle``
   ``ev_err_token``  wc    Pulse: a token broke a rule
   ``ev_err_word``   wc    Pulse: a pixel word was dropped
   ``kram_*``        apb   Kernel memory port, read data two cycles after the request
   ================  ====  ==========================================================================

6 Scan
======

Every flip-flop is swapped for its scan twin (``SDFH``) after the floorplan,
and eight chains are stitched by location after global placement: eight
horizontal bands, each a serpentine split at gaps wider than 20 um. The pclk
flip-flops head chain 0, followed by one lockup latch (``DLLx1``) before its
clk_core flip-flops. Every synchronizer's first stage is followed by its own
second stage. The chains hold 1,400 or 1,401 flip-flops each.

7 Timing
========

7.1 Budgets
-----------

A clk_core path at SS has 889 ps less 27 ps of setup uncertainty, and every
cell and wire on it is derated by 5%, so the logic between two registers has
about 820 ps. Each memory output is registered before any logic, because its
clock-to-output is 218 ps at its only (typical) corner and takes a 10%
derate, which leaves about 600 ps for the read capture's wire. The west and
east ports have 889 less 320 or 360 ps, counted from the mean clock arrival
at the port registers, so every port is registered next to its pin.

The long paths named in the plan are pipelined in the RTL: the SAD column
registers its absolute differences, then four quarter sums, then the row
sum, and the 16-bit accumulate is one adder with no select. The upsampler
registers the phase-table select ahead of its tap products, and the products
ahead of their sum. The compare across columns is a registered tree.

7.2 Threshold voltages
----------------------

Synthesis maps to RVT and LVT cells, with flip-flops, latches and clock
buffers at RVT, and never to SLVT. The specification allows 32% SLVT and
requires 30% RVT. The routed block has no SLVT and about 79% RVT, and the
recovery stage raises that to about 88% (runs record 006).

The specification accepts the block with the Vt mix met and no timing lost
to recovery. No timing is lost when none of the figures below is worse after
recovery than before it, each measured by sign-off on the routed block before
recovery and on the final block, in both modes (func and shift).

.. table:: Figures that recovery must not make worse

   ==================================  ===========
   Figure                              Corners
   ==================================  ===========
   Worst setup slack of the mode       SS
   Total negative setup slack          SS
   Worst hold slack of the mode        FF and SS
   ==================================  ===========

The recovery stage swaps LVT cells for their RVT twins on the routed block.
The twins share footprint and pins, so the routing stays. At its start the
stage times the block in the four scenes of both modes, and each of the
figures above becomes a floor in its own timing. Setup at FF is held as
well, so that the setup figures at TT and FF stay with SS. Cells on the clock
network are never swapped. Nor is any cell that is on a path within 15 ps of
a check's worst slack or loads a net of such a path, and no swap may bring a
path into that band or take slack from an endpoint in it. For each check the
band must cover the worst path's slack in sign-off less its slack in the
stage, less the lowest such difference at any other endpoint near it, so
that a path kept outside the band stays above sign-off's worst. On the
routed block that came to about 8 ps in func mode and 12.6 ps for setup in
shift mode.
Candidates are swapped in order of their leakage saving at TT, the corner of
sign-off's power figures. The stage prints each figure before and after and
stops if any is worse. The recovery check then compares every setup and hold
figure of both sign-off runs, mode by mode and corner by corner, and fails
on any loss or on a figure that is missing.
