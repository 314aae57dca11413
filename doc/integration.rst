.. ============================================================================
.. integration.rst : notes for chip integration of the hard macro
.. ============================================================================

===============================
Hobby-ILP integration notes
===============================

1 Views
=======

Hobby-ILP is delivered as a flat hard macro. ``make views`` builds every view
below from the final layout, the GDS included, and ``make check-views`` reads
them back against that layout (section 6). The views are not committed.
Those of release 1.0 were made by its release run (runs record 009), and the
release notes give their SHA-256 sums. Release 1.1 is an ECO on the 1.0
layout (section 7), and ``make eco`` builds its views in the same form under
``build/eco/`` (``build/eco/pnr/6_final.gds`` and ``build/eco/views/``).

.. table:: Hand-off views

   ============================================  ==============================================================  ================
   File (under ``build/``)                       Contents                                                        Made by
   ============================================  ==============================================================  ================
   ``pnr/6_final.gds``                           Layout, cells merged, memories as empty cells                   ``make finish``
   ``views/hobby_ilp.lef``                       Abstract: outline, pins, obstructions up to M9                  ``make views``
   ``views/hobby_ilp.v``                         Final netlist with scan and repair cells, no fill or tap cells  ``make views``
   ``views/hobby_ilp.spef``                      Parasitics extracted from the final layout                      ``make views``
   ``views/hobby_ilp.sdc``                       Constraints of the func mode as the layout was closed           ``make views``
   ``views/hobby_ilp_SS.lib``, ``_TT``, ``_FF``  Timing models, one corner per file                              ``make views``
   ============================================  ==============================================================  ================

The netlist, abstract, parasitics and constraints are written in one session
of the router from the final layout. The constraints are written once the
extracted parasitics are loaded, because each port budget counts from the
mean clock arrival at the port registers and is written as a plain delay
against the register nearest that mean. The file therefore sources nothing
and needs no procedure of the project. It names only ports, pins of the
netlist, and cells of the ASAP7 libraries (the port driving cell and the
memories' derates).

The timing models are written in a session of their own for each corner,
from constraints without the port driving cell, so that the top level does
not count the driver twice. Their setup and hold arcs include the block's
on-chip variation derates, while their clock-to-output arcs are nominal
delays (section 4). Every figure that passes through a memory rests on its
typical-only view and is an estimate.

2 Outline and pins
==================

The macro is 252.18 x 126.09 um (31,797 um2), width to height 2:1, measured
by the sign-off run of runs record 003. Signal pins are on M4 on the west and
east edges and on M5 on the south edge. Nothing of the macro's signals is
routed above M7, so M8 and M9 over the macro belong to the supply.

.. table:: Pin edges

   =====  =====  ===========================================================================
   Edge   Layer  Pins
   =====  =====  ===========================================================================
   West   M4     ``px_*``, ``tok_*``: the fetch unit abuts here
   East   M4     ``res_*``: toward the mode decision
   South  M5     ``clk_core`` (x = 147 um), ``pclk``, resets, ``apb_*``, ``irq``, ``scan_*``
   =====  =====  ===========================================================================

Drawn shapes of the kit's cells and of the supply grid's vias reach up to
0.023 um past the outline (rails, wells and via enclosures at the die edge).
A neighbour must keep that distance from the outline, or abut with cells of
the same kit.

3 Supply
========

VDD and VSS are on an M8 and M9 mesh at a 21.6 um pitch. The abstract gives
their pins on M1, M2, M5, M6, M8 and M9 along every edge. The SoC's grid must
feed the M9 pins over the whole macro. The static drop measured at the
workload's power, fed at those pins, was 2.47% (17.3 mV) of the supply (runs
record 003), against 3% for the block. In a hierarchy the top's own drop adds
to this figure, so the SoC's share is the rest of its budget. Memory power in
that analysis is the specification's estimate.

4 Clocks, resets and budgets
============================

``clk_core`` and ``pclk`` are asynchronous, and the macro's own trees start
at their pins. Port budgets are those of the interface specification,
counted from the mean clock arrival at the port registers. The skew between
registers at port paths is 19.5 ps (sign-off, runs record 008).

The insertion delay of each clock and corner is given below as the views give
it, measured by ``make check-views`` on the views of the closing layout (runs
record 008, commit 1fe94f4). The memories are clocked about 80 ps ahead of the
registers, so the Liberty range starts at a memory's clock pin. The SoC's
trees must allow for the registers' insertion delay.

Insertion delay runs from the clock pin to the registers, midway between early
and late arrival. Liberty gives the earliest and latest clock pin, memories
included, and sign-off's mean over the registers must lie between them. The
memories are clocked ahead of the registers on purpose, so the middle of that
range is shown but not judged. The netlist and SPEF give the mean over the
registers, as sign-off's clock arrival figures do. Both include the port's
driving cell.

.. table:: Clock insertion delay

   ========  ======  ======================  ================  =====================  =============  =============================  ======
   Clock     Corner  Liberty min - max (ps)  Liberty mid (ps)  Netlist and SPEF (ps)  Sign-off (ps)  Limit (ps)                     Result
   ========  ======  ======================  ================  =====================  =============  =============================  ======
   clk_core  SS      258.0 - 366.9           312.5             340.0                  340.9          within min - max, 5 (netlist)  pass
   clk_core  TT      179.5 - 254.8           217.2             238.0                  239.0          within min - max, 5 (netlist)  pass
   clk_core  FF      134.2 - 192.2           163.2             179.9                  181.0          within min - max, 5 (netlist)  pass
   pclk      SS      173.6 - 196.5           185.0             186.0                  188.6          within min - max, 5 (netlist)  pass
   pclk      TT      118.8 - 134.3           126.6             127.2                  128.9          within min - max, 5 (netlist)  pass
   pclk      FF      87.9 - 99.4             93.6              94.0                   95.1           within min - max, 5 (netlist)  pass
   ========  ======  ======================  ================  =====================  =============  =============================  ======

A parent timed with the Liberty views must derate cell delays by 0.95 early
and 1.05 late, as the block's own constraints do, because the clock-to-output
arcs are nominal delays. Without that derate the parent saw the west and east
outputs 23 to 32 ps better than sign-off, at setup and at hold. The setup and
hold arcs already hold the derates, so the macro's timing checks must not be
derated again.

Both resets are asynchronous at the pins and are synchronized inside. The
fetch unit must share ``rst_core_n``: after a core reset it restarts with a
new token and sends the first block with all its base words, because words
carry no block identity and words taken before the reset may not have
reached the region.

5 Test
======

Eight scan chains of 1,400 or 1,401 flip-flops run from ``scan_in[i]`` to
``scan_out[i]``. In the ``shift`` mode both clock ports carry the tester's
100 MHz clock in phase, with ``scan_en`` and ``scan_mode`` at 1 and both
resets held inactive. Each scan flip-flop has only an inverted output, so
every stage of a chain inverts. One lockup latch sits in chain 0 where it
passes from pclk to clk_core flip-flops. ``scan_en`` has its own buffer tree
inside the macro.

6 Read-back of the views
========================

6.1 Method and limits
---------------------

``make check-views`` reads each view back as a parent would and compares it
with the final DEF and with the sign-off run of the same layout. It builds
nothing, and it fails on a file or report section that it cannot read. The
LEF, DEF, netlist, Liberty and GDS are read by the check itself. The netlist,
SPEF and SDC are timed flat in OpenROAD at each corner. Each Liberty view is
timed in OpenSTA inside a parent that holds only the macro, drives and loads
its ports as the block's constraints do, and gives each budget as a delay
against the clock pin: the budget plus sign-off's arrival at the reference
register (late for setup, early for hold). The worst slack of each port
group is then compared with sign-off's flat slack of the same group, and the
difference moves the Liberty arc to its flat equivalent.

The limits and their reasons are these.

.. table:: Limits of the read-back check

   =========================================  ========  ===================================================================
   Compared                                   Limit     Reason
   =========================================  ========  ===================================================================
   Pin shapes, LEF against DEF                0.001 um  The abstract copies the layout's pins, so they match to one unit
   Drawn shapes past the outline (GDS)        0.05 um   The kit's rails, wells and via enclosures reach 0.023 um past it
   Worst slack, netlist and SPEF              5 ps      The views' extraction is the router's and differs from
                                                        sign-off's by up to 3.3 ps at a register clock pin
   Port arcs, Liberty against sign-off        15 ps     The Liberty rests on the views' extraction, 1.4% slower than
                                                        sign-off's on the longest port path (APB read, 0.85 ns at
                                                        SS), which moves its arc by 13.9 ps. A parent without the
                                                        output derate differed by up to 32 ps.
   Clock insertion, netlist and SPEF          5 ps      As for the worst slack
   Clock insertion, Liberty range             in range  Liberty gives the earliest and latest clock pin, memories
                                                        included, so sign-off's mean register arrival must lie inside
   =========================================  ========  ===================================================================

Two deliberate faults are kept in ``tests/cases/faults/``: an abstract pin
moved from the west to the east edge, and a setup arc of the SS Liberty view
lengthened by 25 ps. Each makes the check fail (on the pin's side and shape,
and on the west inputs' setup at SS).

6.2 Results on the closing layout
---------------------------------

The tables below are the output of ``make check-views`` on the views built
from the closing layout, against the whole sign-off run of the same build
(runs record 008, commit 1fe94f4). All 84 rows pass with the clock rule of
section 6.1, which the closing run's first read-back failed under its older
midpoint rule. The clock insertion table is in section 4.

The LEF abstract is compared with the final DEF of the same layout.

.. table:: Abstract against the layout

   ================================  =================  =================  =====  ======
   Compared                          LEF                DEF                Limit  Result
   ================================  =================  =================  =====  ======
   Macro name                        hobby_ilp          hobby_ilp          equal  pass
   Outline (um)                      252.180 x 126.090  252.180 x 126.090  equal  pass
   Pins                              379                379                equal  pass
   Pins missing or extra             0 extra            0 missing          none   pass
   Pins of another direction or use  0                                     none   pass
   Pins on another layer             0                                     none   pass
   Pins on another side              0                                     none   pass
   Largest pin shape offset (um)     0.000                                 0.001  pass
   ================================  =================  =================  =====  ======

Every pin of the abstract is on the side and layers given here, as in the DEF.

.. table:: Pins by side

   ====  ======================  ====  ==============================================================================================================================================================================  ======
   Side  Layers                  Pins  Ports                                                                                                                                                                           Result
   ====  ======================  ====  ==============================================================================================================================================================================  ======
   E     M4                      65    res_data, res_valid                                                                                                                                                             pass
   S     M5                      104   apb_paddr, apb_penable, apb_prdata, apb_pready, apb_psel, apb_pslverr, apb_pwdata, apb_pwrite, clk_core, irq, pclk, presetn, rst_core_n, scan_en, scan_in, scan_mode, scan_out  pass
   W     M4                      208   px_addr, px_data, px_kind, px_last, px_ready, px_valid, tok_data, tok_ready, tok_valid                                                                                          pass
   WESN  M1, M2, M5, M6, M8, M9  2     VDD, VSS                                                                                                                                                                        pass
   ====  ======================  ====  ==============================================================================================================================================================================  ======

The GDS is compared with the final DEF it was streamed from.

.. table:: Layout stream against the layout

   ==========================================  =========  =========  ==========  ======
   Compared                                    GDS        DEF        Limit       Result
   ==========================================  =========  =========  ==========  ======
   Top cell                                    hobby_ilp  hobby_ilp  one, equal  pass
   Pin labels                                  379        379        equal       pass
   Pins without a label, labels without a pin  0          0          none        pass
   Labels off their pin shape                  0                     none        pass
   Drawn shapes past the outline (um)          0.023      0          0.050       pass
   ==========================================  =========  =========  ==========  ======

The netlist is compared with the final DEF, less its physical-only cells (fill and tap cells, which have no signal pins).

.. table:: Netlist against the layout

   ============================================  =======  ======  =====  ======
   Compared                                      Netlist  DEF     Limit  Result
   ============================================  =======  ======  =====  ======
   Ports                                         377      377     equal  pass
   Ports missing, extra or of another direction  0                none   pass
   Instances (DEF less 466,923 physical-only)    47,959   47,959  equal  pass
   Instances of another name or master           0                none   pass
   ============================================  =======  ======  =====  ======

Each corner's Liberty view is read whole, and its cell is compared with the DEF.

.. table:: Timing views against the layout

   ========================================================  =======================  =======================  =====  ======
   Compared                                                  Liberty                  DEF                      Limit  Result
   ========================================================  =======================  =======================  =====  ======
   SS: library and units                                     hobby_ilp_SS, 1ps, 1 fF  hobby_ilp_SS, 1ps, 1 fF  equal  pass
   SS: signal pins (missing, extra or of another direction)  377 (0)                  377                      equal  pass
   SS: supply pins                                           VDD, VSS                 VDD, VSS                 equal  pass
   TT: library and units                                     hobby_ilp_TT, 1ps, 1 fF  hobby_ilp_TT, 1ps, 1 fF  equal  pass
   TT: signal pins (missing, extra or of another direction)  377 (0)                  377                      equal  pass
   TT: supply pins                                           VDD, VSS                 VDD, VSS                 equal  pass
   FF: library and units                                     hobby_ilp_FF, 1ps, 1 fF  hobby_ilp_FF, 1ps, 1 fF  equal  pass
   FF: signal pins (missing, extra or of another direction)  377 (0)                  377                      equal  pass
   FF: supply pins                                           VDD, VSS                 VDD, VSS                 equal  pass
   ========================================================  =======================  =======================  =====  ======

The SDC of the views is read back with the netlist and SPEF at each corner, and its port budgets are compared with the interface specification.

.. table:: Constraints

   =============================================================  =======================  ===================  =====  ======
   Compared                                                       Views                    Reference            Limit  Result
   =============================================================  =======================  ===================  =====  ======
   Commands other than SDC, files or helper procs named           none                                          none   pass
   West inputs (206 ports), max / min (ps)                        320.0 / 0.0 on clk_core  320 / 0 on clk_core  equal  pass
   West outputs (2 ports), max / min (ps)                         320.0 / 0.0 on clk_core  320 / 0 on clk_core  equal  pass
   East outputs (65 ports), max / min (ps)                        360.0 / 0.0 on clk_core  360 / 0 on clk_core  equal  pass
   APB inputs (47 ports), max / min (ps)                          2000.0 / 0.0 on pclk     2000 / 0 on pclk     equal  pass
   APB outputs (35 ports), max / min (ps)                         2000.0 / 0.0 on pclk     2000 / 0 on pclk     equal  pass
   SS: messages while reading the SDC                             0                                             none   pass
   SS: loaded drivers without parasitics                          0 (279 drive nothing)                         none   pass
   SS: worst setup slack, netlist and SPEF against sign-off (ps)  21.5                     25.7                 +/- 5  pass
   SS: worst hold slack, netlist and SPEF against sign-off (ps)   37.2                     35.7                 +/- 5  pass
   TT: messages while reading the SDC                             0                                             none   pass
   TT: loaded drivers without parasitics                          0 (279 drive nothing)                         none   pass
   TT: worst setup slack, netlist and SPEF against sign-off (ps)  194.4                    196.5                +/- 5  pass
   TT: worst hold slack, netlist and SPEF against sign-off (ps)   21.3                     20.8                 +/- 5  pass
   FF: messages while reading the SDC                             0                                             none   pass
   FF: loaded drivers without parasitics                          0 (279 drive nothing)                         none   pass
   FF: worst setup slack, netlist and SPEF against sign-off (ps)  279.3                    281.3                +/- 5  pass
   FF: worst hold slack, netlist and SPEF against sign-off (ps)   11.7                     11.5                 +/- 5  pass
   =============================================================  =======================  ===================  =====  ======

The Liberty view of each corner is timed in a parent that drives and loads the ports and derates cell delays as the block's constraints do. Its worst slack in each port group is compared with the flat sign-off run at the same corner in func mode. The flat arc is the Liberty arc moved by the difference in slack.

.. table:: Port timing against sign-off

   ============  ======================  ======  ==========================  ================  =============  ================  ===================  ==========  ======
   Group         Check                   Corner  Port (views, sign-off)      Liberty arc (ps)  Flat arc (ps)  Views slack (ps)  Sign-off slack (ps)  Limit (ps)  Result
   ============  ======================  ======  ==========================  ================  =============  ================  ===================  ==========  ======
   West inputs   setup                   SS      px_valid                    144.7             140.9          32.1              35.9                 +/- 15      pass
   West inputs   setup                   TT      px_valid                    93.0              90.0           193.6             196.5                +/- 15      pass
   West inputs   setup                   FF      px_valid                    70.5              68.3           279.1             281.3                +/- 15      pass
   West inputs   hold                    SS      px_valid                    231.1             231.6          70.1              69.6                 +/- 15      pass
   West inputs   hold                    TT      px_valid                    163.6             164.3          45.8              45.2                 +/- 15      pass
   West inputs   hold                    FF      px_data[125]                127.3             127.7          30.5              30.1                 +/- 15      pass
   West outputs  clock to output, late   SS      tok_ready                   735.7             733.0          167.4             170.1                +/- 15      pass
   West outputs  clock to output, late   TT      tok_ready                   505.3             503.8          289.4             291.0                +/- 15      pass
   West outputs  clock to output, late   FF      tok_ready                   373.9             373.3          358.5             359.2                +/- 15      pass
   West outputs  clock to output, early  SS      px_ready                    500.5             497.5          183.2             180.2                +/- 15      pass
   West outputs  clock to output, early  TT      px_ready                    343.5             341.8          118.2             116.4                +/- 15      pass
   West outputs  clock to output, early  FF      px_ready                    253.7             253.2          80.0              79.4                 +/- 15      pass
   East outputs  clock to output, late   SS      res_data[39], res_data[61]  583.7             583.9          279.4             279.2                +/- 15      pass
   East outputs  clock to output, late   TT      res_data[39], res_data[61]  399.2             399.5          355.5             355.2                +/- 15      pass
   East outputs  clock to output, late   FF      res_data[39], res_data[61]  295.1             295.6          397.3             396.8                +/- 15      pass
   East outputs  clock to output, early  SS      res_data[4]                 442.3             442.2          125.0             124.9                +/- 15      pass
   East outputs  clock to output, early  TT      res_data[4]                 306.7             307.1          81.4              81.8                 +/- 15      pass
   East outputs  clock to output, early  FF      res_data[4]                 229.8             230.8          56.1              57.1                 +/- 15      pass
   APB inputs    setup                   SS      apb_paddr[7]                736.7             722.7          2,049.0           2,063.0              +/- 15      pass
   APB inputs    setup                   TT      apb_paddr[7]                478.2             469.8          2,366.0           2,374.4              +/- 15      pass
   APB inputs    setup                   FF      apb_paddr[7]                340.9             336.0          2,537.0           2,541.9              +/- 15      pass
   APB inputs    hold                    SS      apb_pwdata[17]              105.1             108.3          38.9              35.7                 +/- 15      pass
   APB inputs    hold                    TT      apb_pwdata[14]              75.0              76.4           22.2              20.8                 +/- 15      pass
   APB inputs    hold                    FF      apb_pwdata[25]              58.3              58.3           12.4              12.3                 +/- 15      pass
   APB outputs   clock to output, late   SS      apb_prdata[14]              405.8             406.0          2,749.0           2,748.8              +/- 15      pass
   APB outputs   clock to output, late   TT      apb_prdata[14]              270.9             270.7          2,827.0           2,827.2              +/- 15      pass
   APB outputs   clock to output, late   FF      apb_prdata[14]              194.7             194.2          2,871.0           2,871.5              +/- 15      pass
   APB outputs   clock to output, early  SS      irq                         294.3             294.2          132.8             132.7                +/- 15      pass
   APB outputs   clock to output, early  TT      irq                         199.9             199.7          85.8              85.5                 +/- 15      pass
   APB outputs   clock to output, early  FF      irq                         146.3             145.7          59.2              58.6                 +/- 15      pass
   ============  ======================  ======  ==========================  ================  =============  ================  ===================  ==========  ======

6.3 Known limits of the views
-----------------------------

- The views' parasitics come from the router's extraction, and sign-off
  extracts on its own. On the closing layout the Liberty view is 14 ps
  pessimistic on the APB read path at SS, and every other port group agrees
  within 4 ps (section 6.2).
- The Liberty cell area is the area of the cells, not the macro's
  footprint. Take the area from the abstract.
- The constraints of the views are those of the ``func`` mode only. Shift
  timing rests on the block's sign-off in the ``shift`` mode.
- The timing models leave out path exceptions with ``-through`` or ``-to``.
  The one-period bounds on the resets and scan ports appear as ordinary arcs,
  and those ports are not compared by the check.
- The reference register of each budget is chosen as the one nearest the
  mean arrival under each tool's own extraction, so the views' constraints
  and sign-off name different registers of the same clock.
- Sign-off lists each endpoint's worst path only, so the check sees a port's
  worst path unless a worse path from inside ends at the same register. The
  reference arrivals are read from the path excerpts of sign-off's setup and
  hold reports, and the check fails when these hold no input path of a clock.
- The check compares the ``func`` mode only.

7 Release 1.1
=============

Release 1.1 changes how a STATUS_CLR write meets a status event (Interface
specification, section 8.3). An event in the clear's clk_core cycle now wins,
so its flag ends set and LATE_COUNT ends at 1, and every event that finds its
condition clear or being cleared sets its IRQ_STATUS bit. An interrupt caused
by an event during the clear's handshake is set when the handshake ends, at
most four pclk cycles after ``apb_pready`` rises, even if software cleared
the bit after the write. Interrupt handlers that clear STATUS after reading
it need no change, and no longer miss an event.

The ports, pins, outline, supply, clock trees and budgets of sections 2 to 5
are those of release 1.0. The ECO added cells only in free row space and
moved no cell of 1.0. Built from the same 1.0 layout, the 1.1 abstract was
the same file as the 1.0 abstract, byte for byte, and the three timing models
had the same pins and arcs, with figures that differ only through the
changed logic. A parent built with the 1.0 views takes the 1.1 views without
a floorplan or constraint change.


8 Release 1.2, the 1.25 GHz grade
=================================

Release 1.2 adds a second speed grade of the macro, for cores that run
clk_core at 800 ps at SS. Release 1.1 stays as it is, and the SoC takes one
grade or the other. The grade is a drop-in replacement for 1.1 in the SoC
floorplan. Its outline is 1.1's, and its pins keep their names, edges,
layers, positions and order, which sign-off's ``frozen`` check compares with
the 1.1 final layout. ``make lef-pins`` holds the grade's abstract to the
size and pins of the 1.1 abstract. The memories keep their places, and the
supply pins and grid are 1.1's.

The function at the ports is that of release 1.1, with one change at the APB
port. A kernel access held by a frame start now ends only after
IRQ_STATUS.FRAME_DONE is set and, if that bit is enabled, after ``irq`` shows
it (Interface specification, section 8.3). Such an access may take one more
pclk cycle of wait states than in 1.1. Results, their slot and the block
interval are unchanged.

The parent must change the following for the grade:

- The clk_core period is 800 ps, at SS with the same uncertainties and
  derates. The port budgets are those of the interface specification, and
  sign-off met them at 800 ps.
- The timing models are the grade's own, one for each corner, written at
  800 ps. Their figures differ from 1.1's, because the cells on the long
  paths are faster and the tree is rebuilt.
- The clock insertion delay is the grade's, given below from ``make
  check-views`` on the grade's views (runs record 013). The parent's clk_core
  tree must be balanced to the grade's figure, not to 1.1's.
- Cell leakage is 1.5 to 1.9 times 1.1's, depending on the corner, and the
  workload's power is about 4 mW more (runs record 013). Both are estimates
  that leave the memories' own leakage out or rest on their abstract views.

.. table:: Clock insertion delay of the grade

   ========  ======  ======================  =====================  =============
   Clock     Corner  Liberty min - max (ps)  Netlist and SPEF (ps)  Sign-off (ps)
   ========  ======  ======================  =====================  =============
   clk_core  SS      261.5 - 373.5           339.0                  339.9
   clk_core  TT      185.4 - 262.9           237.3                  238.4
   clk_core  FF      142.1 - 199.8           179.7                  180.9
   pclk      SS      190.4 - 214.2           204.6                  206.1
   pclk      TT      130.7 - 147.9           140.8                  141.7
   pclk      FF      97.0 - 110.3            104.7                  105.3
   ========  ======  ======================  =====================  =============

The same derate rule as in section 4 applies to the grade's timing models.

9 Release 1.3.1, the grade's second layout
==========================================

Release 1.3.1 is a second layout of the 1.25 GHz grade with release 1.2's
RTL, function, period, pins, outline and clock interface, and it replaces
1.2 and release 1.3 wherever they are used. Its outline, pins and their
order are 1.2's, which sign-off's ``frozen`` check compares with the 1.2
final layout, and ``make lef-pins`` holds its abstract to the size and pins
of 1.2's; the abstract is 1.3's byte for byte. It carries 1,560 hold
buffers and delay cells against 1.2's 3,770, has +26.6 ps of setup slack at
SS against 1.2's +11.0 ps, and leaks less than 1.2 (164.3 / 17.5 / 11.1 uW
at SS / TT / FF against 170.4 / 18.0 / 11.4; runs record 019). 1.3 is 1.3.1
with more leakage (199.5 / 23.1 / 14.6 uW), and every figure of this
section that the two share is the same for both.

9.1 Which release to use
------------------------

.. table:: Release for each core

   ========================  =============  =================================================
   clk_core of the core      Release        Reason
   ========================  =============  =================================================
   800 ps (1.25 GHz)         1.3.1          Replaces 1.2 pin for pin, with the same clock
                                            arrival, more setup slack, fewer hold cells and
                                            less leakage
   889 ps (1.125 GHz)        1.1 or 1.3.1   1.1 has less leakage and power; 1.3.1
                                            guarantees the order of a kernel access held
                                            by a frame start, which 1.0 and 1.1 do not
   ========================  =============  =================================================

Releases 1.0 and 1.1 do not guarantee that a kernel access held by a frame
start ends after FRAME_DONE shows on ``irq``. Whether it does depends on the
phase of the two clocks (design review, finding G6). The testbench's clocks
happen to meet at a safe phase at 889 ps. A core at 889 ps whose
software relies on that order should take release 1.3.1. ``make
period-timing`` timed the 1.3.1 layout at an 889 ps clk_core period on
sign-off's parasitics, in both modes at SS, TT and FF, and every setup and
hold check passed (runs record 019; 1.3's run gave the same figures but
+115.1 ps of setup at SS, runs record 016). The table gives the worst
slacks.

.. table:: Release 1.3.1 timed at an 889 ps clk_core period

   =====  ======  ==========  =========
   Mode   Corner  Setup (ps)  Hold (ps)
   =====  ======  ==========  =========
   func   SS      +115.6      +30.9
   func   TT      +251.1      +17.2
   func   FF      +323.5      +9.5
   shift  SS      +4,872.2    +30.9
   shift  TT      +4,903.4    +17.2
   shift  FF      +4,921.4    +9.5
   =====  ======  ==========  =========

Shift mode does not take the clk_core period, so its figures are those at
800 ps.

At 889 ps the port budgets of the interface specification hold with the
margins above, since they are fixed times. The 1.3.1 views were written at
800 ps, and their arcs do not depend on the period, so a parent at 889 ps
takes them as they are. The grade's cell leakage and workload power are
higher than 1.1's (Hobby-ILP release notes, sections 1.2 and 4.2).

9.2 Clock latency
-----------------

The parent's tree was balanced to 1.2's views, and 1.3.1's mean clock arrival
at the registers stays within 5 ps of 1.2's at SS and FF for both clocks
(``make clock-match``), so a parent balanced to 1.2 needs no change. The
table gives both, from ``make check-views`` on each release's views (1.3.1's
netlist and SPEF column is timed on sign-off's SPEF). 1.3.1's figures equal
1.3's, since recovery changes no clock cell.

.. table:: Clock insertion delay of releases 1.2 and 1.3.1

   ========  ======  ======================  ======================  =============  ==============
   Clock     Corner  Liberty 1.2 (ps)        Liberty 1.3.1 (ps)      Sign-off 1.2   Sign-off 1.3.1
   ========  ======  ======================  ======================  =============  ==============
   clk_core  SS      261.5 - 373.5           263.4 - 374.9           339.9          339.3
   clk_core  TT      185.4 - 262.9           187.2 - 264.5           238.4          238.0
   clk_core  FF      142.1 - 199.8           143.8 - 201.4           180.9          180.6
   pclk      SS      190.4 - 214.2           192.8 - 217.5           206.1          207.1
   pclk      TT      130.7 - 147.9           132.2 - 150.0           141.7          142.3
   pclk      FF      97.0 - 110.3            98.0 - 111.6            105.3          105.7
   ========  ======  ======================  ======================  =============  ==============

9.3 Views
---------

1.3.1's SPEF, as 1.3's, is sign-off's own extraction of the final layout,
and its Liberty views are timed on that SPEF (``make signoff-views``, run after the
sign-off run). The flow's own extraction read long paths 1 to 3% slower than
sign-off's, which put the views' worst setup at SS 7.3 ps and the APB input
arc 19.2 ps below sign-off, outside the views check's bounds. With
sign-off's parasitics every row of the views check passes. The netlist,
abstract and constraints are written by the flow as for the other releases.
