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
registers at port paths is 11 ps (sign-off, runs record 005).

The insertion delay of each clock and corner is given below as the views give
it, measured by ``make check-views`` on the views of the layout of runs record
005 (the flow of commit 8933552). The SoC's trees must allow for it.

Insertion delay runs from the clock pin to the registers, midway between early and late arrival. Liberty gives the earliest and latest register; the netlist and SPEF give the mean over the registers, as sign-off's clock arrival figures do. Both include the port's driving cell.

.. table:: Clock insertion delay

   ========  ======  ======================  ================  =====================  =============  =============================  ======
   Clock     Corner  Liberty min - max (ps)  Liberty mid (ps)  Netlist and SPEF (ps)  Sign-off (ps)  Limit (ps)                     Result
   ========  ======  ======================  ================  =====================  =============  =============================  ======
   clk_core  SS      318.6 - 359.8           339.2             339.5                  340.1          10 (Liberty mid), 5 (netlist)  pass
   clk_core  TT      222.5 - 251.8           237.1             237.9                  238.5          10 (Liberty mid), 5 (netlist)  pass
   clk_core  FF      167.9 - 190.4           179.1             180.0                  180.8          10 (Liberty mid), 5 (netlist)  pass
   pclk      SS      173.2 - 194.7           183.9             185.2                  187.6          10 (Liberty mid), 5 (netlist)  pass
   pclk      TT      118.6 - 133.1           125.8             126.7                  128.3          10 (Liberty mid), 5 (netlist)  pass
   pclk      FF      87.8 - 98.5             93.1              93.7                   94.7           10 (Liberty mid), 5 (netlist)  pass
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
   Clock insertion, Liberty midpoint          10 ps     Liberty gives the earliest and latest register, whose midpoint
                                                        may lie up to half the 22 ps register skew off the mean
   =========================================  ========  ===================================================================

Two deliberate faults are kept in ``tests/cases/faults/``: an abstract pin
moved from the west to the east edge, and a setup arc of the SS Liberty view
lengthened by 25 ps. Each makes the check fail (on the pin's side and shape,
and on the west inputs' setup at SS).

6.2 Results on the layout of runs record 005
--------------------------------------------

The tables below are the output of ``make check-views`` on the views built
from the layout of runs record 005 (the flow of commit 8933552, rebuilt byte
for byte), against that record's sign-off run. All 84 rows pass. The clock
insertion table is in section 4.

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
   Instances (DEF less 458,073 physical-only)    50,688   50,688  equal  pass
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
   SS: loaded drivers without parasitics                          0 (239 drive nothing)                         none   pass
   SS: worst setup slack, netlist and SPEF against sign-off (ps)  15.3                     17.9                 +/- 5  pass
   SS: worst hold slack, netlist and SPEF against sign-off (ps)   35.6                     34.9                 +/- 5  pass
   TT: messages while reading the SDC                             0                                             none   pass
   TT: loaded drivers without parasitics                          0 (239 drive nothing)                         none   pass
   TT: worst setup slack, netlist and SPEF against sign-off (ps)  198.6                    199.7                +/- 5  pass
   TT: worst hold slack, netlist and SPEF against sign-off (ps)   20.7                     20.9                 +/- 5  pass
   FF: messages while reading the SDC                             0                                             none   pass
   FF: loaded drivers without parasitics                          0 (239 drive nothing)                         none   pass
   FF: worst setup slack, netlist and SPEF against sign-off (ps)  285.3                    286.0                +/- 5  pass
   FF: worst hold slack, netlist and SPEF against sign-off (ps)   12.0                     12.7                 +/- 5  pass
   =============================================================  =======================  ===================  =====  ======

The Liberty view of each corner is timed in a parent that drives and loads the ports and derates cell delays as the block's constraints do. Its worst slack in each port group is compared with the flat sign-off run at the same corner in func mode. The flat arc is the Liberty arc moved by the difference in slack.

.. table:: Port timing against sign-off

   ============  ======================  ======  ==============================  ================  =============  ================  ===================  ==========  ======
   Group         Check                   Corner  Port (views, sign-off)          Liberty arc (ps)  Flat arc (ps)  Views slack (ps)  Sign-off slack (ps)  Limit (ps)  Result
   ============  ======================  ======  ==============================  ================  =============  ================  ===================  ==========  ======
   West inputs   setup                   SS      px_valid                        138.7             135.0          33.6              37.4                 +/- 15      pass
   West inputs   setup                   TT      px_valid                        86.7              83.8           196.7             199.7                +/- 15      pass
   West inputs   setup                   FF      px_valid                        63.4              61.2           283.8             286.0                +/- 15      pass
   West inputs   hold                    SS      tok_data[24]                    233.8             232.3          71.8              73.3                 +/- 15      pass
   West inputs   hold                    TT      tok_data[24]                    170.4             169.4          41.9              42.9                 +/- 15      pass
   West inputs   hold                    FF      tok_data[24]                    134.0             133.3          26.2              26.8                 +/- 15      pass
   West outputs  clock to output, late   SS      px_ready                        765.8             759.7          137.5             143.6                +/- 15      pass
   West outputs  clock to output, late   TT      tok_ready                       519.6             516.5          275.4             278.5                +/- 15      pass
   West outputs  clock to output, late   FF      tok_ready                       382.1             380.5          350.6             352.2                +/- 15      pass
   West outputs  clock to output, early  SS      px_ready                        516.9             512.4          201.2             196.7                +/- 15      pass
   West outputs  clock to output, early  TT      px_ready                        356.1             353.4          131.7             129.0                +/- 15      pass
   West outputs  clock to output, early  FF      px_ready                        263.7             262.0          90.5              88.8                 +/- 15      pass
   East outputs  clock to output, late   SS      res_data[54]                    578.2             581.2          285.1             282.1                +/- 15      pass
   East outputs  clock to output, late   TT      res_data[54]                    395.5             397.6          359.5             357.5                +/- 15      pass
   East outputs  clock to output, late   FF      res_data[54]                    293.0             294.7          399.7             398.0                +/- 15      pass
   East outputs  clock to output, early  SS      res_data[20], res_data[4]       443.1             443.7          127.4             128.1                +/- 15      pass
   East outputs  clock to output, early  TT      res_data[4], res_data[5]        307.2             307.9          82.9              83.5                 +/- 15      pass
   East outputs  clock to output, early  FF      res_data[4], res_data[5]        230.4             231.0          57.1              57.7                 +/- 15      pass
   APB inputs    setup                   SS      apb_paddr[7]                    738.1             724.2          2,049.0           2,062.9              +/- 15      pass
   APB inputs    setup                   TT      apb_paddr[7]                    479.5             471.5          2,366.0           2,374.0              +/- 15      pass
   APB inputs    setup                   FF      apb_paddr[7]                    342.3             337.2          2,536.0           2,541.1              +/- 15      pass
   APB inputs    hold                    SS      apb_pwdata[26], apb_pwdata[19]  107.1             108.2          36.1              34.9                 +/- 15      pass
   APB inputs    hold                    TT      apb_pwdata[26], apb_pwdata[19]  76.1              75.9           20.6              20.9                 +/- 15      pass
   APB inputs    hold                    FF      apb_pwdata[26], apb_pwdata[19]  58.0              57.5           12.3              12.7                 +/- 15      pass
   APB outputs   clock to output, late   SS      apb_prdata[14]                  407.5             406.7          2,746.0           2,746.8              +/- 15      pass
   APB outputs   clock to output, late   TT      apb_prdata[14]                  272.1             271.3          2,825.0           2,825.9              +/- 15      pass
   APB outputs   clock to output, late   FF      apb_prdata[14]                  195.5             194.1          2,869.0           2,870.5              +/- 15      pass
   APB outputs   clock to output, early  SS      irq                             294.0             293.6          133.3             132.9                +/- 15      pass
   APB outputs   clock to output, early  TT      irq                             199.8             199.4          86.2              85.8                 +/- 15      pass
   APB outputs   clock to output, early  FF      irq                             146.4             145.6          59.7              58.9                 +/- 15      pass
   ============  ======================  ======  ==============================  ================  =============  ================  ===================  ==========  ======

6.3 Known limits of the views
-----------------------------

- The views' parasitics come from the router's extraction, and sign-off
  extracts on its own. The APB read path is 12 ps slower in the views at SS,
  so the Liberty view is 14 ps pessimistic there. The west outputs differ by
  up to 6 ps (pessimistic at setup, optimistic at hold), and every other port
  group agrees within 4 ps.
- The Liberty cell area (17,251 um2) is the area of the cells, not the
  macro's footprint. Take the area from the abstract.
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
