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

The RTL was frozen at commit ``91f0f60``, whose RTL equals that of commit
``8933552``, after the ``make signoff`` run of 2026-12-25 gave SIGNOFF PASS
(runs record 005). An RTL change after the freeze needs a reason from a
report, a review or a failing test, named in its commit message and in the
run record that follows it. The outline of section 4.1 was frozen with it.

2 Cycle budget
==============

2.1 Block interval
------------------

The upsampler's passes set the block interval at ``SAD_COLUMNS`` = 9. A
token is taken only once the block before has started its inter-layer
search, which waits for that block's passes, which in turn wait for its last
data word. The interval is therefore the intake of a block (from its token
to its last word), two cycles to start the upsampler, the passes, and one
cycle to admit the next token. The parts are given below for a fetch unit
that sends each block's words back to back.

.. table:: Block interval at 9 columns, in clk_core cycles

   ==========================================================  ======
   Part                                                        Cycles
   ==========================================================  ======
   Token to the last of 157 data words, one a cycle            158
   Source words held by the running search's source reads      16
   Data-done flag and upsampler start                          2
   Horizontal and vertical passes                              413
   Admission of the next token                                 1
   Interval, at most                                           590
   ==========================================================  ======

The bound is 10 cycles (1.7%) under the specification's 600. While a block's
words arrive, the only search running is the inter-layer search of the
block before. Base words never wait, because that block's passes have ended,
and temporal words never wait, because the search reads the inter-layer
window. Each of the search's 16 source reads can hold one source word for a
cycle. The workload run measured 576 cycles (runs record 001).

The passes take 413 cycles for every footprint: 12 cycles for the window
origin (a multiply of two bits a cycle), 33 slots of 12 cycles and 5 cycles
to write the last window row and signal done. In each slot one base row can
be fetched, one intermediate row written to the ring and one window row
computed. The first window row can start nine slots after the first fetch,
once eight base rows are in the ring, and the 24 window rows take one slot
each, so every step from 1 to 16 takes 33 slots.

Each SAD column computes one horizontal offset, so nine columns search a
reference in one pass of 9 offset rows by 16 source rows, one window row a
cycle. A search takes 157 cycles: one to start, 144 reads, seven pipeline
stages (read, read data, input registers, absolute differences, quarter
sums, row sum and ring head), four compare levels over 16 leaves and the
done register. The temporal search starts once the data are in and the
array is free, and ends well before the passes do.

.. table:: Schedule of a block of 157 words with no waits, in cycles after its token transfer

   ============================================  ======  ======
   Step                                          Start   End
   ============================================  ======  ======
   Previous block's inter-layer search           0       157
   Data words                                    2       158
   Temporal search                               160     317
   Horizontal and vertical passes (33 slots)     160     573
   Inter-layer search, next token admitted       574     731
   Result leaves                                 1,280
   ============================================  ======  ======

With 6 to 8 columns a reference takes two passes (288 reads) and a search
300 cycles. The array then runs one search after another, each starting a
cycle after the last has ended, so a block's two searches set the interval
at 602 cycles for any block whose words come back to back. The workload run
measured 602 at 6 and 8 columns and failed on it (runs record 001), so those
settings do not meet the specification.

2.2 Result slot
---------------

A block's result is complete when its inter-layer search ends, 157 cycles
after its passes, so at most 747 cycles after its token with back-to-back
words. Of the 1,280-cycle slot, at least 533 cycles are left for stalls of
the fetch unit. A block whose last word arrives more than about 700 cycles
after its token has no result at its slot and is sent as late.

A block holds a queue entry for 1,278 cycles, from the edge after its token
until its slot. Tokens are at least 417 cycles apart, even after an idle
period, because every token waits for the passes of the block before (the
shortest intake is a block whose only word was taken and held before its
token).
Three such intervals take 1,251 cycles and four take 1,668, so at most four
blocks hold entries at once. The queue has four entries, indexed by the
token count mod 4, and admission waits while all four are in use. That wait
could bind only at token intervals under 320 cycles (1,278 / 4), so it never
binds at 9 columns. The workload run measured a latency of 1,280 cycles for
every block (runs record 001).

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

The die and the core are one rectangle of 252.18 x 126.09 um (2:1), 31,797
um2. It was sized from the synthesized netlist at 52% starting utilization
before the freeze, and the floorplan script now sets it as given. Each
flip-flop is counted at the area of its scan twin, because the swap follows
the floorplan. The cells then take 7,308 um2 and
the nine memories 9,243 um2 (the area of their abstract views), 16,551 um2
in all. At 52% that asks for 31,829 um2, whose 2:1 height of 126.15 um
rounds to 467 rows of 0.27 um (126.09 um), with a width of twice that (4,670
sites of 0.054 um). The starting utilization is then 16,551 / 31,797 =
52.05%. The floorplan script reports this figure, the floorplan check fails
if it leaves 52% by more than half a point or if the outline or its ratio
moves, and the sign-off limits hold the die area between 31,700 and 31,800
um2.

The cell and memory areas of the block are given below. Both rows come from
the build of the ``make signoff`` run of runs record 005.

.. table:: Cell and memory area

   ===========================================  ======  ===========  ==============  ===========  =============================
   Stage                                        Cells   Cells (um2)  Memories (um2)  Utilization  Source
   ===========================================  ======  ===========  ==============  ===========  =============================
   Floorplan, flip-flops at scan-twin area      40,567  7,308        9,243           52.05%       Utilization script
   Routed block after Vt recovery               50,679  8,227        9,243           54.94%       Sign-off, utilization script
   ===========================================  ======  ===========  ==============  ===========  =============================

Without the scan twins the synthesized cells take about 6,300 um2 (15,529
um2 with the memories in runs record 001). The routed block has 10,112
cells more than the netlist: port buffers, the clock trees, one lockup
latch, electrical and setup repair, and about 5,200 hold buffers (runs
record 003).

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

Once the clock tree is built, each chain is ordered again behind its first
clk_core flip-flop. It keeps its flip-flops and its last one, the flip-flops
of one leaf buffer follow each other, and from one leaf the chain goes on to
a nearby leaf that is clocked no later. A shift hop within one leaf has about
20 ps of hold slack at FF (37 ps clock to QN, 7.5 ps hold, 8 ps
uncertainty), so a hop into a later leaf is what needs hold buffers. The
order cut such hops from 644 to 61 and the scan hold buffers from 2,366 to
306 (runs record 006).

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

7.2 Hold margins and memory clocks
----------------------------------

Hold is repaired twice. The clock-tree stage repairs to 5 ps on placement
estimates, and the routing stage to 10 ps on global routes. The margins come
from comparing the flow's hold slack with sign-off's at every endpoint of the
same layout: on global routes the flow read at most 6 ps better than
sign-off at the first percentile and 14.8 ps at the worst endpoint, and on
extracted routes at most 6.5 ps better (runs record 006). The routing
stage's margin covers the first percentile, and the endpoints that lie
further off were not the ones at the margin. Sign-off's worst hold is then
11.5 ps at FF in both modes.

Each memory clock pin has its own BUFx12, fed two levels above the leaf
buffer nearest the pin, so that the memories are clocked about 80 ps ahead of
the registers. Their inputs need about 50 ps of hold, which an on-time
memory clock would buy with some 800 hold buffers, and their setup slack at
SS falls from 117 ps to 52 ps, still above the block's worst.

7.3 Threshold voltages
----------------------

Synthesis maps to RVT and LVT cells, with flip-flops, latches and clock
buffers at RVT, and never to SLVT. The specification allows 32% SLVT and
requires 30% RVT. The routed block has no SLVT and about 79% RVT, and the
recovery stage raises that to about 88% (runs record 007).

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

8 Release 1.1 ECO
=================

8.1 Change
----------

Release 1.1 changes the status flags and their interrupts (Interface
specification, section 8.3). An event now wins over a STATUS_CLR in the same
clk_core cycle, and the pclk domain sets the interrupts that a clear could
hide. The clk_core side needs the event to take priority on three flags and
on bit 0 of LATE_COUNT, one new register that trails LATE by a cycle so that
a clear reaches pclk only after its acknowledge, and the flags that the clear
found kept in three bits of the status snapshot. The pclk side reads a
cleared condition low while the handshake ends, and takes an event that it
had not yet seen when the write completes. The error condition already
crosses through a register, so no other register is needed.

The RTL, the reference model and the testbench stay as released. Their
changes are patches in ``eco/``, which ``make`` applies to a copy under
``build/eco/src``, and the patched RTL is synthesized on its own for the
register names and for sign-off's equivalence check.

8.2 Method
----------

The change is made on the routed database of release 1.0, rebuilt by
``make``, by a script stage of its own (``flow/eco.tcl``). The new logic is
built from the outputs of named registers, since the netlist's internal nets
carry no names, and is connected by query. Each new cell is placed in free
row space beside the logic it joins. Only the fill cells under it give way,
and every existing cell is locked while the new cells are legalized. The new
register joins a chain of 1,400 flip-flops beside a clk_core flip-flop near
it, so the chains stay within one flip-flop of each other. Only the nets that
were made or changed lose their wires before incremental global and detailed
routing. Fill is then put back, and a repair pass runs only where a timing
check asks for it.

8.3 ECO goals
-------------

The plan is about 40 logic cells and one register, and about 60 new or
changed nets. Each new cell displaces up to two fill cells, which are put
back around it, and the router may re-route neighbours of a changed net. The
ECO configuration of sign-off sets the goals below on the figures of its
``frozen`` check, which compares the final layout with the 1.0 final layout.

.. table:: ECO goals

   ===================  ==========
   Figure               Bound
   ===================  ==========
   ``cells_added``      150 at most
   ``cells_removed``    120 at most
   ``cells_moved``      0
   ``nets_rerouted``    300 at most
   ===================  ==========

Ports, pins and their order, the outline, the clock tree and the placement of
every 1.0 cell are held. The ``frozen`` check leaves fill cells out, and its
one exception is the new register, which is one more sink on an existing
clock leaf.

9 Speed grade at 1.25 GHz
=========================

9.1 Targets
-----------

The grade runs clk_core at 800 ps at SS, 0.63 V and 100 C, with the same
uncertainties, derates and hold at FF. It carries the function of release
1.1 at the ports, bit for bit, with ``SAD_COLUMNS`` = 9. Every other target of
the specification holds, and the grade replaces 1.1 in the SoC floorplan: the
outline, the pin names, edges, layers, positions and order, and the memory
edges are those of the 1.1 final layout. The grade is built from the 1.1
sources by its own make under ``build/g1250`` and signed off under the
configuration ``hobby_ilp_1250``.

The 1.1 final layout was timed at 800 ps on its own sign-off parasitics
before any grade work (runs record 011). Its worst setup slack at SS was
-63.3 ps, with 1,132 failing endpoints, 229 of them by more than 40 ps, and
-29.2 ns of total negative slack. Half of them are in the SAD columns and
their row sums, and most of the rest in the upsampler's tap products and
phase selects. The west inputs read
-54.0 ps and the memory write inputs -36.6 ps.

9.2 Budgets
-----------

The budgets below follow section 7.1 at 800 ps. A register path loses 27 ps
of uncertainty, about 30 ps of setup and 13 ps of clock on the worst 1.1 path
(the vertical tap product), which leaves about 729 ps for logic and wire. The
same path takes 793 ps derated in 1.1, so it is 64 ps short, and many paths
lie within 20 ps of it.

.. table:: Setup budgets at 800 ps, SS

   ==================================  ==========  ==========  ===================
   Path                                1.1 budget  Grade       1.1 layout at 800
   ==================================  ==========  ==========  ===================
   Register to register                818 ps      729 ps      -63.3 ps
   West input to register              479 ps      390 ps      -54.0 ps
   Register to east output             439 ps      350 ps      +191.1 ps
   Register to memory input            see 9.6     see 9.6     -36.6 ps
   Memory output to register           see 9.6     see 9.6     +478.0 ps
   ==================================  ==========  ==========  ===================

The speed comes from work after the floorplan. Synthesis is given the 800 ps
period, and placement, the tree and routing repair with SLVT cells allowed
(section 9.8), sizing and buffering. The RTL is not changed, so the tables of
sections 2.1 and 2.2 stand.

9.3 Block interval
------------------

No pipeline stage is added, so the worst-case interval stays at 590 cycles
(section 2.1) with 10 cycles left under 600. A stage on the chain from a token
through the passes to admission would count against those 10 cycles, and one
that moved a ring row past its 12-cycle slot would add a whole slot and give
602. The workload run measures 576 cycles, so the release 1.1 testbench adds
the worst-case block (157 words, the first of a block row at step 16) to the
workload run, and its measured interval is the grade's figure.

9.4 Area
--------

The outline keeps 52% starting utilization within the floorplan check's half
point, so the cells at the floorplan, with flip-flops at their scan twins'
area, may take at most 7,450 um2 against 1.1's 7,308 um2. A synthesis of the
1.1 sources at 800 ps gave 41,306 cells and 62.5 um2 more than at 889 ps
(runs record 011), which puts the floorplan at about 7,371 um2 (52.25%).
Every later change of the netlist before the floorplan counts against the
79 um2 left.

9.5 Clock tree
--------------

The tree drives the same sinks in the same outline as in 1.1: 11,203
registers on the two clocks, 30 clock gates and 9 memory clock pins. The
builder clusters about 20 registers on a leaf buffer, which gives about 560
leaves, and fanouts of 4 to 6 above them take 4 levels to the root buffer.
The gated branches add 2 or 3 levels below their gates, and the free branches
are padded to match, so registers sit 7 or 8 cells below the port. At about
45 ps a level at SS that is 340 ps of insertion, as in 1.1 (341 ps mean at
SS). The skew bound stays at 30 ps, since a 20 ps bound changed nothing in
runs record 006 and the worst path's clock costs only 13 ps, so a shallower
tree gains little. The grade reports levels, buffers, mean insertion and
register skew against 1.1's 7 to 8 levels, 341 ps and 32 ps.

9.6 Memory clocks
-----------------

The memory clock buffers stay fed two levels above the nearest register leaf,
which clocks the memories 80 to 110 ps ahead of their write data's registers
at SS. Three checks bind the choice:

- Read captures have 478 ps at 800 ps on the 1.1 layout, so any advance up
  to that is free for them.
- Write-input setup reads -36.6 ps at 800 ps. The worst path runs from the
  window buffer through five small buffers and inverters over 100 fF of wire
  to the far side of the source memory, with slews of up to 190 ps, because
  repair left it alone with 52 ps in hand at 889 ps. Repair at 800 ps sizes
  these buffers, which gives back far more than the 37 ps.
- Write-input hold needs 50 ps at every corner. On the 1.1 layout the worst
  memory input had 17.4 ps of hold slack at FF with no hold buffer.

Feeding the buffers one level lower would give back about 55 ps of write
setup for about 260 more hold buffers (runs record 006), so it is kept in
hand for the case where sizing does not close the write paths. These paths
rest on the typical-only memory views and are estimates.

9.7 Ports
---------

The worst west input runs from ``px_valid`` through its port buffer and four
gates to an inverter with a fanout of 46, then an AO332 at the input buffer's
D pin and four hold buffers behind it. Those buffers serve the hold of the
``px_data`` bit that the AO332 also takes, and cost about 130 ps at SS on the
valid path. The grade keeps hold repair off every net of the paths from
``px_valid`` and ``tok_valid`` to their registers, so that the hold delay
goes onto the data branches ahead of the AO332, and leaves the valid
fan-out to setup repair, which splits it. The ready outputs stay forced low
by reset, as in 1.1. The east outputs keep 191 ps over their budget.

9.8 Threshold voltages
----------------------

Synthesis maps to RVT and LVT as before. Placement repair may swap cells to
faster flavours as one of its moves, and the tree and routing stages' repair
may too, with SLVT cells now allowed. SLVT thus goes only where a path
misses, on the critical cones of the SAD columns and the upsampler products.
Those cones hold a few thousand cells, against the specification's 32% share
of about 48,000. The recovery stage then runs twice, SLVT to LVT and then LVT
to RVT, under the rules of section 7.3, so that every cell off the paths near
each check's worst slack steps back to RVT. The RVT share must stay at 30% or
more. Leakage at SS, TT and FF is recorded before and after recovery, and
sign-off's slack figures before and after recovery are compared as for 1.0.

9.9 Hold
--------

Hold is repaired with the margins of section 7.2, 5 ps at the tree stage and
10 ps on global routes, at FF in both modes. The grade's hold census counts
the hold buffers by cause against 1.1's 2,389, the ports' among them.

9.10 Supply drop
----------------

Sign-off's static drop takes the memory powers of the specification, stated
for 1.125 GHz, and the logic power of the grade's own workload at 800 ps. The
memory share is scaled by 1.25 / 1.125 as an estimate: the grade's drop is
taken as sign-off's drop times (1 + 0.111 x memory power / total power), with
sign-off's own memory power figure. On 1.1's figures (74.4 mW of 87.3 mW in
the memories, 2.47%) and with the logic power scaled by the clock, that gives
about 2.74%, under the 3% limit. The memory powers that the specification
states add up to 46 mW, and sign-off's memory figure also holds the
memories' Liberty power. Either way the margin to 3% is small, so the grade's
own figure decides.

9.11 Kernel access after a frame start
--------------------------------------

The testbench's ``core_reset`` run starts an idle frame start, holds a kernel
read behind it, and asks that ``irq`` already show FRAME_DONE when the read's
response comes. The 1.1 RTL passes at 889 ps but failed at 800 ps with every
seed tried (runs record 012). The core performs the held access four clk_core
cycles after it raises the frame start's acknowledge, and the two
acknowledges cross to pclk through synchronizers of their own. The four
cycles (3.2 ns at 800 ps, 3.56 ns at 889 ps) are shorter than a pclk period,
so at about a third of the phases of the two clocks, at either period, both
are seen at the same pclk edge. FRAME_DONE is then set one pclk cycle later
and ``irq`` one more, while the read completes in the first of those cycles.
The testbench's clocks meet at such a phase at 800 ps and not at 889 ps, so
releases 1.0 and 1.1 never guaranteed the order either.

The grade's RTL patch (``grade/rtl.patch``, on the 1.1 sources) lets a kernel
access complete only once the frame request has dropped, which happens in the
pclk cycle in which FRAME_DONE is set. The response then comes with ``irq``
high at any phase and ratio of the clocks, and the order is now stated in the
Interface specification, section 8.3. The change is one more input to the
pclk-side completion term. The completion with ``apb_pslverr`` while the core
is seen in reset is a term of its own and is unchanged. The change adds no
clk_core cycle, so the interval table of section 2.1 stands. The patched
netlist's floorplan came to 7,393.1 um2 against 7,386.3 um2 for the unpatched
one (runs record 012), because synthesis maps the changed logic a little
differently. A kernel access held by a frame start takes at most one more
pclk cycle, and one that no frame start holds is unchanged.

9.12 Releases kept
------------------

Releases 1.0 and 1.1 are rebuilt by the same flow. The grade's period comes
from ``CORE_PERIOD_PS`` (889 ps unless given), its flavours from the grade's
make, and its layout settings from its own file (``flow/grade_1250.tcl``).
Every stage takes its 1.0 default where that file names nothing. ``make
signoff`` compares the rebuilt 1.0 and 1.1 final DEFs and netlists with their
released SHA-256 sums and fails on any difference.

10 Hold and clock recovery of the 1.25 GHz grade
================================================

10.1 Targets
------------

Release 1.3 is a second layout of the grade, with release 1.2's RTL,
function, period, pins, outline and clock interface. Every target of
section 9 holds, and no figure of 1.2 may get worse: setup at SS in func of
at least +11.0 ps, the port budgets, the Vt mix with no timing lost to
recovery, the drop (2.63%, 2.88% scaled), the 590-cycle interval bound,
workload power at TT of at most 91.9 mW, leakage after recovery of at most
170.4, 18.0 and 11.4 uW at SS, TT and FF, and the floorplan within half a
point of 52%. The aims are at most 2,389 hold buffers (1.1's count at
889 ps), about 1,885 as the goal, and register skew at SS of at most
32.4 ps. The mean clock arrival at the registers of clk_core and pclk at SS
and FF stays within 5 ps of 1.2's, because the parent's tree is balanced to
1.2's views and the port budgets count from the block's own mean arrival.

1.3 is built by its own make under ``build/g1250b`` and signed off under the
configuration ``hobby_ilp_1250b``, whose frozen start is the 1.2 final
layout. Synthesis, floorplan and placement take 1.2's settings and give
1.2's placement byte for byte, so every change below starts at the clock
tree.

10.2 Hold census of release 1.2
-------------------------------

The hold buffers of the 1.2 final layout were classed by cause and by the
mode that needs them. A chain of hold buffers, each driving the next alone,
is timed through its last output in the four scenes, and it is needed in a
scene when the slack less its own delay on that path is below zero. The
table below gives the buffers by cause and mode (``make hold-census``, runs
record 015).

.. table:: Hold buffers of release 1.2 by cause and mode

   ================  ====  ==========  ===========  =====
   Cause             Func  Shift only  Margin only  Total
   ================  ====  ==========  ===========  =====
   Logic             6     910         439          1,355
   Port inputs       415   8           560          983
   Register inputs   0     383         283          666
   Memory inputs     76    0           381          457
   Scan inputs       21    0           286          307
   Mixed             0     0           2            2
   Total             518   1,301       1,951        3,770
   ================  ====  ==========  ===========  =====

Three findings follow from it.

- 1,951 buffers are needed in no scene, and 1,522 of them leave 10 ps or
  more of slack at every corner in both modes without them. The router's
  hold repair pads ends that already meet its margin, for coupling and
  variation, up to 0.6% of the area in each call, and it is called at the
  tree stage, inside setup repair and at global route.
- 1,288 of the 1,301 shift-only buffers sit on pclk to clk_core paths, in
  133 chains of 9.5 buffers on average, 124 ps at FF. In shift mode both
  clock ports carry the tester clock, and the pclk tree's mean arrival
  (206 ps at SS, 105 ps at FF) is far below clk_core's (340 and 181 ps), so
  each crossing from the APB payload registers into the core and the kernel
  memory needs that delay. Func removes these hold checks. 709 of these
  buffers end at memory pins, whose views are typical only, so that share
  is an estimate.
- 415 of the 518 buffers that func needs are on port inputs, on the
  ``px_data`` and ``tok_data`` branches, as section 9.7 intended.

10.3 Flow against sign-off by port group
----------------------------------------

The flow's hold slack on global routes after repair (what hold repair saw)
was compared with sign-off's on the 1.2 layout, endpoint by endpoint, grouped
by sign-off's startpoint. The differences below are sign-off less flow, in ps
(``scripts/hold_correlation.py --flow-prefix``, runs record 015).

.. table:: Sign-off less flow hold slack on the 1.2 layout

   ===========  =====  ======  =====  =====  =====
   Group        Scene  Ends    Mean   p1     Min
   ===========  =====  ======  =====  =====  =====
   West ports   FF     167     15.3   -8.8   -9.0
   West ports   SS     54      20.1   14.0   14.0
   APB ports    FF     152     -2.2   -7.2   -7.2
   APB ports    SS     68      -5.8   -12.1  -12.1
   Scan ports   FF     6       7.4    -4.1   -4.1
   Registers    FF     18,640  -0.3   -5.4   -13.0
   All          FF     18,959  -0.2   -5.4   -13.0
   ===========  =====  ======  =====  =====  =====

The flow is pessimistic on the west ports on average but not at their tail
(-9.0 ps at FF), and it reads the APB ports better than sign-off does. The
port model is therefore kept as it is. On extracted routes the flow's worst
difference is -7.2 ps, at memory inputs.

10.4 Hold repair
----------------

Hold repair pads only the ends under its margin. The padding that the
router adds beyond the margin is turned off, and the routing stage's margin
rises from 10 to 15 ps instead. On global routes sign-off read up to 13.0 ps
below the flow at FF (registers) and 12.1 ps at SS (APB ports), so an end
repaired to 15 ps keeps about 2 ps at sign-off in the worst case seen, and
5 ps or more at the first percentile. The tree stage keeps its 5 ps margin,
since routing repairs again.

The kit's delay cells (HB1xp67 to HB4xp67, RVT) are freed for hold repair
alone. At FF and about 1.4 fF an HB4xp67 gives 42 ps for 0.102 um2, where a
BUFx2 gives 15 ps for 0.073 um2, so a shift-only chain of 124 ps needs three
cells instead of about nine. The cells stay barred for every other step.

Both changes were judged at global route from the 1.2 placement (runs record
015). The hold buffers after the routing stage's repair came to 2,663 with
the delay cells alone and 1,560 with the padding off as well, against 3,770
with 1.2's settings, and the flow's setup at SS rose from 9.7 to 15.1 ps,
since fewer cells stand on near-critical paths.

Hold buffers that became needless are thus not put in, rather than taken
out after recovery. The recovery check reads the routed layout before
recovery first, so nothing that recovery's floors protect is touched.

10.5 The valid inputs
---------------------

Release 1.2 marked the nets of the setup paths from ``px_valid`` and
``tok_valid`` dont_touch for hold repair, and yet its worst path carried two
hold buffers behind the AO22 at the D pin. The routing stage's setup repair
runs hold passes of its own before the nets are marked, and those placed
them (169 hold buffers in three passes in 1.2's routing stage). In 1.3 the
hold buffers whose input and output nets are both marked are taken out after
setup repair (130 at global route, 9 at the tree stage), the paths are marked
again, and hold repair pads the data branches. Ends that then still miss,
such as ``px_valid``'s own hold into ``u_window_ctrl.intake_open``, get a
second pass with the nets free. Only each endpoint's worst setup path from
the valid inputs is marked, so a branch that is not the worst on global
routes can still take a hold cell (runs record 016).

10.6 Memory clocks
------------------

The memory clock buffers stay fed two levels above the nearest register
leaf. Sign-off's write setup on the 1.2 layout is +13.5 ps at the source
memory and 47.8 to 55.6 ps at the window memories and base banks 2 and 3.
One level more (about 45 ps at SS) would take the source memory below zero,
and one level less costs about 260 hold buffers (runs record 006). Read
captures keep over 470 ps. The memory inputs' share of the hold buffers
falls with the delay cells and the repair margin alone.

10.7 Clock tree and skew
------------------------

The tree is 1.2's: the same placement, builder settings and memory taps
give the same tree, and so the same mean arrival. The builder balances the
tree to about 10 ps nominal, and sign-off's register skew of 39.2 ps comes
mostly from the 5% derates on the part of the clock paths that two registers
do not share, which is close to the whole 340 ps insertion for registers on
opposite branches of the root. A tree with less skew needs a shorter part
below the divergence and a padded trunk above it that keeps the mean
arrival, and the builder chooses its own levels. Three changes were tried
(runs record 016). A 20 ps skew bound built the same tree, since its own
skew was already under it. Clusters of up to 40 registers on a leaf gave
33.1 ps of register skew, but a pclk tree one level deeper, whose mean
arrival rose by 28.7 ps at SS, and the builder could not build the clk_core
tree alone with the clusters. Stronger clock buffers (BUFx8 to BUFx16f) made
the clk_core tree 40 ps longer. None keeps both the aim and the mean arrival,
so 1.3 keeps 1.2's tree and the skew aim stays open.

10.8 Recovery
-------------

Recovery keeps every cell on a path within a band of a check's worst slack
(section 7.3). The band must cover sign-off's slack less the flow's at the
worst path, less the lowest such difference at any endpoint near it. On the
first 1.3 layout the flow read the worst path 7.5 ps below sign-off before
recovery, and a west input path (``tok_data[27]`` into
``u_window_ctrl.blk_pv[11]``, through three BUFx2 with slews of about
120 ps) 14.7 ps above it after recovery, so the 15 ps band let recovery take
77 ps from that path and sign-off's setup at SS fell from 26.1 to 20.7 ps.
1.3 therefore takes a band of 25 ps. Cells on hold paths are left out of
the band, because a slower twin only slows the paths through it, and every
endpoint within the band of a hold check is still held to its slack after
each batch of swaps. The wider setup band leaves more fast cells, so 1.3's
leakage after recovery stayed above 1.2's (runs record 016). Release 1.3.1
replaces that band by those of section 10.9.

10.9 Recovery bands by path class
---------------------------------

The 25 ps band of section 10.8 was needed only for input paths. Release
1.3.1 gives register paths a band of 15 ps and input paths one of 25 ps, and
lets a swap bring a register path to within 12 ps of a check's worst slack
(input paths not into their band). The widths rest on the flow's slack
against sign-off's at every endpoint within 40 ps of the worst on two
recovered 1.3 layouts: relative to the worst path, the flow read register
paths at most 11.5 ps better than sign-off, input paths 18.8 ps, and hold
5.3 ps (runs record 018). Only cells through whose pins a band path runs
are kept; a cell that only loads a net of such a path may be swapped, and
the change of its input load is judged with every other effect of a batch:
every endpoint within the keep widths keeps its slack, and every check its
worst and total negative slack.
The routing stage stays as released: its all-cell sizing adds the SLVT
cells, but the trials that narrowed it lost setup; the two taken to
sign-off read +6.8 and +4.4 ps, under the +11.0 ps that 1.3 must keep
(runs record 018). ``vt-mix`` holds 1.3's
leakage to 1.2's 170.4 / 18.0 / 11.4 uW at SS / TT / FF.

10.10 Releases kept
-------------------

Every change of the shared flow is behind a setting that only
``flow/grade_1250b.tcl`` sets, and ``flow/grade_1250.tcl`` is as released.
The released sums gain 1.2's final DEF and netlist, so ``make signoff``
fails when 1.0, 1.1 or 1.2 no longer rebuilds to its release. The router's
own options stay in ``tools/``; the flow asks for them through a hook.
