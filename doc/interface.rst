.. ============================================================================
.. interface.rst : Hobby-ILP ports, registers and behaviour
.. ============================================================================

==========================================
Hobby-ILP interface specification
==========================================

1 Function
==========

Hobby-ILP (top module ``hobby_ilp``) is the inter-layer predictor and motion
search block of one encoder core. For each 16x16 luma block of an enhancement
layer it builds a 24x24 window of the base layer, upsampled by the VP9 scaled
eight-tap convolution, and searches the 81 integer positions around a predicted
vector in that window and in a 24x24 window of the previous frame. It returns
the best vector and the 16-bit sum of absolute differences (SAD) for each of the
two references. One block is accepted at most every 600 clk_core cycles, and
each result leaves exactly 1,280 clk_core cycles after its token was accepted.

Everything here is visible at the ports or through the registers, and is the
reference for the testbench and the reference model. Section 9 gives the
arithmetic, which must be bit-exact.

2 Ports
=======

The block has the ports below. Every output is launched by a flip-flop, except
that the two ready outputs are also forced low by the core reset (section 7).

.. table:: Ports

   ===============  ===  =====  =====  =========================================
   Port             Dir  Width  Edge   Description
   ===============  ===  =====  =====  =========================================
   ``px_valid``     in   1      west   Pixel word offered
   ``px_ready``     out  1      west   Pixel word taken when both are high
   ``px_data``      in   128    west   16 pixels, pixel 0 in bits 7:0
   ``px_kind``      in   2      west   Word kind (section 4)
   ``px_addr``      in   9      west   Word address, by kind (section 4)
   ``px_last``      in   1      west   Last word of the current block's data
   ``tok_valid``    in   1      west   Token offered
   ``tok_ready``    out  1      west   Token taken when both are high
   ``tok_data``     in   64     west   Block-start token (section 3)
   ``res_valid``    out  1      east   Result word valid, one cycle per result
   ``res_data``     out  64     east   Result word (section 3)
   ``clk_core``     in   1      south  Core clock, 1.125 GHz
   ``pclk``         in   1      south  APB clock, 200 MHz, asynchronous
   ``rst_core_n``   in   1      south  Core reset, active low, asynchronous
   ``presetn``      in   1      south  APB reset, active low, asynchronous
   ``apb_psel``     in   1      south  APB select
   ``apb_penable``  in   1      south  APB enable
   ``apb_pwrite``   in   1      south  APB write
   ``apb_paddr``    in   12     south  APB byte address
   ``apb_pwdata``   in   32     south  APB write data
   ``apb_prdata``   out  32     south  APB read data
   ``apb_pready``   out  1      south  APB ready
   ``apb_pslverr``  out  1      south  APB error
   ``irq``          out  1      south  Interrupt, active high level, pclk domain
   ``scan_en``      in   1      south  Scan shift enable
   ``scan_mode``    in   1      south  Scan test mode
   ``scan_in``      in   8      south  Scan chain inputs
   ``scan_out``     out  8      south  Scan chain outputs
   ===============  ===  =====  =====  =========================================

The west and east ports, ``res_valid`` included, are in the clk_core domain.
The APB ports and ``irq`` are in the pclk domain. ``px_*`` and ``tok_*`` follow
valid/ready rules: a transfer happens at a rising edge of clk_core at which
valid and ready are both high, and the sender holds valid and its data stable
until then. ``res_valid`` has no ready and is never held off.

In functional operation ``scan_en`` and ``scan_mode`` are held at 0. In the RTL
``scan_out`` is driven low; the chains are stitched during layout.

3 Token and result words
========================

The token word carries the block position, both predicted vectors and the step.
Vectors are in whole enhancement-layer pixels, x to the right and y down, as
8-bit two's complement numbers.

.. table:: Token word (``tok_data``)

   =====  ========  ========================================================
   Bits   Field     Meaning
   =====  ========  ========================================================
   7:0    blk_col   Block column, in 16-pixel units
   15:8   blk_row   Block row, in 16-pixel units
   23:16  il_pv_x   Inter-layer predicted vector x, valid range -124 to 123
   31:24  il_pv_y   Inter-layer predicted vector y, valid range -124 to 123
   39:32  tp_pv_x   Temporal predicted vector x, valid range -124 to 123
   47:40  tp_pv_y   Temporal predicted vector y, valid range -124 to 123
   52:48  step_q4   Base-layer step per enhancement pixel, 1/16 pel, 1 to 16
   63:53  reserved  Must be zero
   =====  ========  ========================================================

A token with a reserved bit set, a vector outside its valid range or a step
outside 1 to 16 is still processed, and sets ``ERR_TOKEN``. A step outside 1 to
16 (0 and 17 to 31) is taken as 16.

The result word holds absolute vectors, which are the predicted vector plus the
search offset of -4 to +4, each component formed modulo 256.

.. table:: Result word (``res_data``)

   =====  =======  ==================================
   Bits   Field    Meaning
   =====  =======  ==================================
   15:0   il_sad   Best SAD in the inter-layer window
   31:16  tp_sad   Best SAD in the temporal window
   39:32  il_mv_x  Best inter-layer vector x
   47:40  il_mv_y  Best inter-layer vector y
   55:48  tp_mv_x  Best temporal vector x
   63:56  tp_mv_y  Best temporal vector y
   =====  =======  ==================================

The largest real SAD is 16 x 16 x 255 = 65,280, so 0xFFFF never occurs for a
searched block. A result that is not complete at its slot is sent with both SAD
fields 0xFFFF and both vectors equal to the predicted vectors (section 6).

4 Pixel stream
==============

4.1 Word kinds and addresses
----------------------------

Each pixel word carries 16 pixels. Its kind and address say where they belong.

.. table:: Pixel word kinds

   ====  ===============  =========================  =====================================================================
   Kind  Contents         ``px_addr``                Pixels
   ====  ===============  =========================  =====================================================================
   0     Base layer       ``{row[4:0], slot[3:0]}``  Region row ``row``, columns 16*slot to 16*slot+15
   1     Temporal window  ``{000, row[4:0], half}``  Half 0: window columns 0 to 15. Half 1: columns 16 to 23 in bits 63:0
   2     Source block     ``{00000, row[3:0]}``      Source row ``row``, columns 0 to 15
   3     Reserved         any                        None; the word is dropped
   ====  ===============  =========================  =====================================================================

The base region holds 32 rows by 256 columns of base-layer reconstruction. The
fetch unit writes each base pixel at its frame coordinates modulo the region
size (row mod 32, column mod 256). A region word stays until it is written
again, across blocks and frames, and is not cleared by either reset. The
region must hold the frame's edge pixels when a footprint (section 9.2) reaches
past them, because border replication reads the edge pixel.

The temporal window and the source block are sent in full for every block. The
temporal window is already border-replicated by the fetch unit. Bits 127:64 of
a half-1 temporal word are ignored.

4.2 Block data
--------------

The words of a block are accepted only after its token, and up to and including
the word with ``px_last``. The three kinds may be interleaved in any order, and
rows in any order. A word sent again in the same block replaces the earlier
one. The two halves of a temporal row are consecutive among temporal words,
half 0 first; words of other kinds may come between them.

The pixel port has a two-entry input buffer, and ``px_ready`` is registered
from its occupancy. At most one word, the one offered in the cycle after the
``px_last`` transfer, may therefore be taken, and it is then held for the next
block rather than lost. ``px_ready`` is low while no block is open for data.

A word that breaks a rule below is accepted and dropped, and sets ``ERR_WORD``.
A ``px_last`` on a dropped word still ends the block's data.

.. table:: Word rules

   ========================================================================================  =============================
   Case                                                                                      Outcome
   ========================================================================================  =============================
   Kind 3                                                                                    Dropped
   Temporal word with ``px_addr[8:6]`` not zero or row 24 or more                            Dropped
   Source word with ``px_addr[8:4]`` not zero                                                Dropped
   Temporal half 1 whose previous temporal word in the block was not half 0 of the same row  Dropped
   Temporal half 0 followed by any temporal word but its half 1                              The half 0 is dropped
   Temporal half 0 still waiting when ``px_last`` arrives                                    The waiting half 0 is dropped
   ========================================================================================  =============================

A word that is missing from a block leaves the old contents of its buffer, so
the result is then undefined but still sent at its slot.

5 Block flow and throughput
===========================

A token is accepted when all of these hold: a frame is active (section 8), no
frame start is pending, the result queue has a free entry, and either no block
has been accepted since the frame became active, or the last accepted block has
started its inter-layer search. ``tok_ready`` is never high in two consecutive
cycles, so one admission lets exactly one token in. While admission is open
and no token is offered, ``tok_ready`` alternates between high and low.

With ``SAD_COLUMNS`` = 9 and a fetch unit that sends each block's words back to
back, the interval between token transfers is at most 600 cycles in steady
state. A block's data are at most 157 words: 16 source, 48 temporal and 93
base words (31 rows of three words).

6 Result slot
=============

Each result leaves at a fixed time. If a token is transferred at rising edge
*k* of clk_core, ``res_valid`` is high at rising edge *k* + 1,280 for exactly one
cycle and ``res_data`` holds that block's result word. Results therefore leave
in token order.

If the block's searches have not both finished by its slot, the slot is still
used: both SAD fields are 0xFFFF, both vectors equal the predicted vectors,
``LATE`` is set and ``LATE_COUNT`` increments. The block's result is discarded
when it completes. Outside result slots ``res_valid`` is low and ``res_data``
holds its last value.

7 Clocks and resets
===================

7.1 Clocks
----------

clk_core runs at 1.125 GHz (889 ps) and pclk at 200 MHz; they are asynchronous.
Both must run while either reset is asserted. pclk may stop while no APB
transfer is open and START reads 0. An event during the stop sets its
IRQ_STATUS bit when pclk runs again. Every transfer between the domains is a
four-phase handshake of request and acknowledge levels, each crossing through a
two-stage synchronizer, with the data held stable while the request is high.

7.2 Reset synchronization
-------------------------

Both resets are asserted and released through a two-stage synchronizer in their
own domain, so their effect starts and ends at a clock edge. Every flip-flop of
the domain is reset synchronously from the synchronized reset, which is also
forced into every clock-gate enable of that domain. The synchronized core reset
forces ``px_ready`` and ``tok_ready`` low. A reset takes hold at the third
rising edge of its clock after its pin falls. No token or pixel word is taken
at or after that edge, and ``res_valid`` is low after it. The core's reset
state also reaches the pclk domain through a synchronizer.

.. table:: Minimum reset lengths

   ==============  ===================================  ==============================================================================
   Reset           Minimum low time                     Longest path it must clear
   ==============  ===================================  ==============================================================================
   ``rst_core_n``  8 clk_core cycles and 4 pclk cycles  Core synchronizer (2), one reset edge, the core reset state into pclk (2)
   ``presetn``     4 pclk cycles and 8 clk_core cycles  pclk synchronizer (2), one reset edge, withdrawn requests seen by the core (2)
   ==============  ===================================  ==============================================================================

The first cycle after a reset is released at its pin is not yet out of reset
inside: the block leaves reset two edges later. An access may be offered in the
first cycle after release, and is then taken when the block's ready allows.
After presetn rises, an access whose setup phase is sampled before the fourth
rising pclk edge may take more wait states than section 8 gives.

7.3 Core reset alone
--------------------

``rst_core_n`` clears every block in flight without a result, empties the input
buffer, holds ``px_ready``, ``tok_ready`` and ``res_valid`` low, clears the
phase table and the frame settings (no frame is active until a new frame
start), and clears the core's status flags and ``LATE_COUNT``. The region,
window and kernel memories keep their contents. While the pclk domain sees the
core in reset, a pending frame start is withdrawn (also when its acknowledge is
seen in the same pclk cycle, so FRAME_DONE is not set), and kernel accesses,
status reads and status clears complete at once with ``apb_pslverr`` set. A
START write then also completes at once with ``apb_pslverr`` and requests no
frame start. KERNEL is still written.

The fetch unit shares ``rst_core_n``. It discards the interrupted block and
restarts with a new token and that block's first word, because words carry no
block identity. Words taken before the reset may or may not have reached the
region, so the first block after a core reset is sent with every base word of
its footprint.

7.4 APB reset alone
-------------------

``presetn`` returns every register to its reset value, drops ``irq`` and
withdraws any pending request. The core finishes its current frame with its
latched settings. A frame start that is withdrawn before the core latched its
settings leaves the core with its previous settings and frame state. A kernel
write that is withdrawn may or may not have been performed, and no other kernel
entry changes. The request payload registers are not reset, so a withdrawn
request never presents reset values to the core.

An event whose flag is set while ``presetn`` is asserted, or before the third
rising pclk edge after it rises, sets no IRQ_STATUS bit. STATUS still shows
the flag.

8 Registers
===========

8.1 Register map
----------------

The registers are 32 bits wide and word aligned. Plain register accesses take
no wait state. Accesses that cross to the core hold ``apb_pready`` low until
the core answers. An unmapped address reads 0 and gives ``apb_pslverr``.

.. table:: Register map

   ======  ==========  ======  ==========  ======================================================
   Offset  Name        Access  Reset       Fields
   ======  ==========  ======  ==========  ======================================================
   0x000   ID          RO      0x494C5001  Block identity
   0x004   CTRL        RW      0x00000000  [0] START, [5:4] KERNEL
   0x008   BASE_SIZE   RW      0x00000000  [11:0] BASE_W_M1, [27:16] BASE_H_M1
   0x00C   SCALE       RW      0x40004000  [14:0] SCALE_X, [30:16] SCALE_Y
   0x010   KADDR       RW      0x00000000  [6:0] kernel memory word address
   0x014   KDATA0      RW      0x00000000  Taps 0 to 3, tap *k* in bits 8k+7:8k
   0x018   KDATA1      RW      0x00000000  Taps 4 to 7, tap *k* in bits 8(k-4)+7:8(k-4)
   0x01C   KCMD        WO      n/a         [1:0] COMMAND (1: write KDATA to KADDR, 2: read KADDR into KDATA)
   0x020   STATUS      RO      n/a         Core status snapshot (section 8.3)
   0x024   STATUS_CLR  WO      n/a         [2] ERR_TOKEN, [3] ERR_WORD, [4] LATE, [16] LATE_COUNT
   0x028   IRQ_ENABLE  RW      0x00000000  [0] FRAME_DONE, [1] ERROR, [2] LATE
   0x02C   IRQ_STATUS  RW1C    0x00000000  [0] FRAME_DONE, [1] ERROR, [2] LATE
   ======  ==========  ======  ==========  ======================================================

Unlisted bits read 0 and ignore writes. Write-only registers read 0, and
writes to read-only registers are ignored, both without an error. An address
that is not word aligned is unmapped.

8.2 Frame start
---------------

Writing 1 to CTRL.START requests a frame start with the KERNEL value of the
same write and the current BASE_SIZE and SCALE, which are copied into the
request's payload at that write. The write takes one wait state. START reads 1
until the frame start has completed, and a START of 1 written while it reads 1
is ignored and takes no wait state, although KERNEL is still written. The core
then closes token admission at once, lets the blocks in flight leave at their
slots, and lets a late block take its remaining words and end its inter-layer
search. It then latches the settings, copies the 16 phases of the selected
kernel from the kernel memory into the phase table and reopens admission.
IRQ_STATUS.FRAME_DONE is then set and START clears. STATUS.FRAME_ACTIVE is low
from the moment the settings are latched until the copy has ended. A frame
start whose request is withdrawn by ``presetn`` after the settings were latched
still completes in the core, without FRAME_DONE.

KERNEL selects kernel memory words ``{KERNEL, phase}``. KERNEL 3 addresses words
48 to 63, which software may load with a kernel of its own.

BASE_W_M1 and BASE_H_M1 are the base-layer frame width and height minus one.
SCALE_X and SCALE_Y are the base-to-enhancement size ratios in Q14, which
software sets to ``(base_size << 14) / enhancement_size``. They place each window
in the base frame (section 9.2).

8.3 Kernel memory and status
----------------------------

A KCMD write of COMMAND 1 or 2 holds ``apb_pready`` low until the core has
performed the access (four wait states for a write and four or five for a read
at the rated clocks, unless a frame start holds the access); a read then leaves
the word in KDATA0 and KDATA1. COMMAND values 0 and 3 complete at once and do
nothing. Kernel accesses wait from a frame-start request until the phase-table
copy has ended, so a kernel write issued during a frame start never changes the
frame that is starting. A kernel write that completed before a frame start was
requested is seen by its copy. A kernel access held by a frame start that
completes with FRAME_DONE ends only after IRQ_STATUS.FRAME_DONE is set and, if
that bit is enabled, after ``irq`` shows it, at any phase and ratio of the two
clocks. Releases 1.0 and 1.1 do not guarantee this order, which depends there
on the phase of the clocks, and the 1.25 GHz grade gives it by design. A frame
start withdrawn by a reset sets no FRAME_DONE, and an access that a core reset
ends still completes with ``apb_pslverr`` as the core reset is seen.

A STATUS read holds ``apb_pready`` low while the core takes a snapshot of its
status in one clk_core cycle, which takes four wait states at the rated clocks.
A flag or counter update in that same cycle is not in the snapshot and shows at
the next read.

.. table:: STATUS fields

   =====  ============  ==========================================================
   Bits   Name          Meaning
   =====  ============  ==========================================================
   0      FRAME_ACTIVE  A frame is active in the core
   1      BUSY          A block is in flight: its token was accepted, and its slot has not yet come or, for a late block, its inter-layer search has not yet ended
   2      ERR_TOKEN     Sticky: a token broke a rule of section 3
   3      ERR_WORD      Sticky: a pixel word was dropped (section 4.2)
   4      LATE          Sticky: a result was late (section 6)
   31:16  LATE_COUNT    Late results, saturating at 0xFFFF
   =====  ============  ==========================================================

A STATUS_CLR write clears the named flags, and bit 16 clears LATE_COUNT, as
one core action in one clk_core cycle that holds ``apb_pready`` low until done.
An event in that cycle wins over the clear: its flag ends set, and LATE_COUNT
ends at 1 if a late event falls in the cycle that clears it. An event in an
earlier cycle is cleared with its flag, and one in a later cycle sets the flag
again. The table below gives the outcome for one event near the clear.

.. table:: An event near a STATUS_CLR write that names its flag

   ================  ===========  ==========  ================  ==================
   Event's cycle     Flag before  Flag after  LATE_COUNT after  IRQ_STATUS bit
   ================  ===========  ==========  ================  ==================
   Before the clear  Clear        Clear       0                 Set
   Before the clear  Set          Clear       0                 Not set
   Clear's cycle     Either       Set         1                 Set
   After the clear   Either       Set         1                 Set
   ================  ===========  ==========  ================  ==================

LATE_COUNT after is for a write that also sets bit 16. IRQ_STATUS is read
after the handshake has ended (see below), with the bit cleared by software
before the write.

IRQ_STATUS bits are set on a rising edge of their condition: FRAME_DONE when a
frame start completes, ERROR when the error condition (ERR_TOKEN or ERR_WORD)
rises in the core, and LATE when LATE rises. A STATUS_CLR write that clears
every set flag of a condition also gives the interrupts that its clear could
hide, so every event that finds its condition clear or being cleared sets the
bit, and a clear without events sets none:

- An event before the clear's cycle that the pclk domain had not yet seen sets
  the bit at the latest in the cycle in which ``apb_pready`` rises.
- An event from the clear's cycle to the end of the handshake sets the bit when
  the handshake ends, at most four pclk cycles after the cycle in which
  ``apb_pready`` rises. The bit is set then even if software cleared it after
  the write.

A write that clears only some of the set error flags leaves the error
condition set, so it gives no ERROR interrupt. An event that sets a bit in the
same cycle as a write of 1 clears it leaves the bit set. ``irq`` is high while
any bit of IRQ_STATUS AND IRQ_ENABLE is set, from the pclk cycle after the bit
is set.

9 Arithmetic
============

9.1 Kernels
-----------

The kernel memory holds 128 words of eight taps. Taps 3 and 4 are unsigned (0
to 255) and the other taps are signed (-128 to 127). Software loads words 0 to
47 with the three VP9 eight-tap kernels, ``{kernel, phase}``, in the order of the
VP9 bitstream specification's interpolation filter table (0 regular, 1 smooth,
2 sharp). Each sum below is formed exactly, in at least 20 bits, whatever the
kernel contents.

9.2 Upsampled window
--------------------

For a block, with ``step`` the token's step after section 3:

- ``ox = 16*blk_col + il_pv_x - 4`` and ``oy = 16*blk_row + il_pv_y - 4``
- ``x0 = (ox * SCALE_X) >> 10`` and ``y0 = (oy * SCALE_Y) >> 10``, arithmetic shifts, in 1/16 pel
- for output column *i* (0 to 23): ``xq = x0 + i*step``, integer column ``xq >> 4`` and phase ``xq & 15``
- for output row *j* (0 to 23): ``yq = y0 + j*step``, integer row ``yq >> 4`` and phase ``yq & 15``
- ``B(r, c)`` is the base pixel at frame row ``clamp(r, 0, BASE_H_M1)`` and
  column ``clamp(c, 0, BASE_W_M1)``, read from the region at that row mod 32 and
  column mod 256

The horizontal pass runs first, for every base row *r* from ``(y0 >> 4) - 3`` to
``((y0 + 23*step) >> 4) + 4``:

``H(r, i) = clip(( sum over k of K[xq & 15][k] * B(r, (xq >> 4) - 3 + k) + 64 ) >> 7)``

and the vertical pass then gives the window:

``U(j, i) = clip(( sum over k of K[yq & 15][k] * H((yq >> 4) - 3 + k, i) + 64 ) >> 7)``

where ``K`` is the phase table, *k* runs from 0 to 7, ``>> 7`` is arithmetic and
``clip`` limits to 0 to 255. The footprint is at most 31 rows by 31 columns.

9.3 Search
----------

``S(y, x)`` is the source block (16x16) and ``W(r, c)`` a 24x24 window: ``U`` for
the inter-layer search, and the temporal window for the temporal search. For
each offset index ``dx`` and ``dy`` from 0 to 8:

``SAD(dx, dy) = sum over y, x from 0 to 15 of |S(y, x) - W(y + dy, x + dx)|``

The best candidate has the lowest key ``{SAD, dy, dx}``, so a tie goes to the
smaller ``dy`` and then the smaller ``dx``. Its vector is
``(pv_x + dx - 4, pv_y + dy - 4)`` modulo 256.

10 Modes and test
=================

In the ``func`` mode ``scan_en`` and ``scan_mode`` are 0. In the ``shift`` mode
both clock ports carry the tester's 100 MHz clock in phase, ``scan_mode`` and
``scan_en`` are 1, the reset synchronizers are bypassed from their pins, and
every clock gate is open. The eight chains are balanced to within one
flip-flop.

11 Requests on one resource
===========================

The table below gives the outcome wherever two requests can meet on one
address or resource. Each case is also stated in its own section.

.. table:: Requests that meet

   ==============================================  ============================================================================
   Requests                                        Outcome
   ==============================================  ============================================================================
   Stream write and search read on one SRAM        The read is served. The word waits in the input buffer, and ``px_ready`` may fall
   Base word and the horizontal pass               Base words of a block are taken only after the passes of the block before have read the region
   Kernel access and phase-table copy              The access waits until the copy has ended, so it never changes the frame that is starting
   Kernel access and FRAME_DONE                    An access held by a frame start ends after its FRAME_DONE is set and shown on ``irq``
   Kernel write and a later frame start            A write that completed before the frame start was requested is seen by the copy
   Frame start and a block in flight               Admission closes at once. The core first lets the blocks in flight leave at their slots, and lets a late block take its remaining words and end its inter-layer search
   Token offer and core reset                      No token is taken at or after the edge at which the synchronized reset takes hold
   Frame-start acknowledge and core reset          The frame start counts as withdrawn, and FRAME_DONE is not set
   Result slot and a late block                    The slot is used for the late word, and the block's result is discarded when it completes
   STATUS snapshot and a flag or counter update    An update in the snapshot cycle shows at the next read
   STATUS_CLR and an event in the same cycle       The event wins, and its IRQ_STATUS bit is set (section 8.3)
   IRQ_STATUS write of 1 and an event              The event wins and the bit stays set
   ==============================================  ============================================================================
