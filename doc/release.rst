.. ============================================================================
.. release.rst : Hobby-ILP release notes
.. ============================================================================

===========================
Hobby-ILP release notes
===========================

Hobby-ILP is released as one block in four sign-off configurations. Release
1.0 is the block at 889 ps, and 1.1 is 1.0 with one change of function,
made as an ECO on the 1.0 routed database. Release 1.2 is the 1.25 GHz grade,
which runs clk_core at 800 ps and replaces 1.1 pin for pin where a core needs
the speed. Release 1.3 was a second layout of the grade, and 1.3.1 replaces
it, with 1.3's layout up to routing and another threshold recovery. The
releases are listed in the table below. Which release a core should take,
and why, is given in the integration notes (Hobby-ILP integration notes,
section 9.1).

.. table:: Releases

   =======  ====================  ========  =======  ===========  ==============================
   Release  Configuration         clk_core  Commit   Runs record  State
   =======  ====================  ========  =======  ===========  ==============================
   1.0      ``hobby_ilp``         889 ps    a73b782  009          Released
   1.1      ``hobby_ilp_eco``     889 ps    279a4e7  010          Released
   1.2      ``hobby_ilp_1250``    800 ps    111f2a9  014          Released, replaced by 1.3.1
   1.3      ``hobby_ilp_1250b``   800 ps    ce4e74b  017          Replaced by 1.3.1
   1.3.1    ``hobby_ilp_1250b``   800 ps    47a801a  019          Released
   =======  ====================  ========  =======  ===========  ==============================

Each release run rebuilds the earlier releases, and ``make signoff`` holds
1.0, 1.1, 1.2 and 1.3.1 to the final DEF and netlist sums of their release
runs (Hobby-ILP sign-off checks, section 3). Each section below gives a
release's sign-off, its change, its figures, what stays open and its views.

1 Release 1.3.1
===============

Release 1.3.1 of Hobby-ILP replaces release 1.3. It is the same layout of
the 1.25 GHz grade up to the routed and filled database, byte for byte, with
another threshold recovery, and it meets the leakage target that 1.3
missed. It replaces 1.2 and 1.3 pin for pin. It is built from commit
``47a801a``. ``make release`` at that commit, from a checkout without
changes and an empty ``build/``, rebuilt release 1.0, ran the 1.1 ECO, built
1.2 and 1.3.1, and signed off all four configurations with the release bars
(``signoff run --release``, version 1.6d), each followed by the project's
own checks on its layout and netlist (runs record 019). It took 135
minutes on 8 threads.

.. code-block:: text

   signoff pass signoff-run
   signoff pass pre-recovery-slack
   signoff pass recovery-check
   signoff pass check-views
   signoff pass scan-sim-final
   signoff pass xcheck-final
   signoff pass layout-check-final
   signoff pass vt-mix
   signoff pass utilization
   signoff pass release-sums
   SIGNOFF PASS hobby_ilp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff pass eco signoff-run
   signoff pass eco eco-paths
   signoff pass eco check-views
   signoff pass eco scan-sim-final
   signoff pass eco xcheck-final
   signoff pass eco layout-check-final
   signoff pass eco vt-mix
   signoff pass eco utilization
   eco SIGNOFF PASS hobby_ilp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   signoff pass grade signoff-run
   signoff pass grade pre-recovery-slack
   signoff pass grade recovery-check
   signoff pass grade check-views
   signoff pass grade lef-pins
   signoff pass grade scan-sim-final
   signoff pass grade xcheck-final
   signoff pass grade layout-check-final
   signoff pass grade vt-mix
   signoff pass grade utilization
   grade SIGNOFF PASS hobby_ilp_1250: 31 passed; not applicable: antenna, rebuilt, levels
   signoff pass grade-b signoff-run
   signoff pass grade-b signoff-views
   signoff pass grade-b pre-recovery-slack
   signoff pass grade-b recovery-check
   signoff pass grade-b check-views
   signoff pass grade-b lef-pins
   signoff pass grade-b scan-sim-final
   signoff pass grade-b xcheck-final
   signoff pass grade-b layout-check-final
   signoff pass grade-b vt-mix
   signoff pass grade-b utilization
   signoff pass grade-b clock-match
   signoff pass grade-b period-timing
   grade-b SIGNOFF PASS hobby_ilp_1250b: 31 passed; not applicable: antenna, rebuilt, levels

1.1 Change
----------

Recovery keeps register paths within 15 ps and input paths within 25 ps of
each check's worst slack, where 1.3 kept all paths within 25 ps. A swap may
bring a register path to within 12 ps of the worst but no input path into
its band, and only the cells through whose pins a band path runs are kept;
every endpoint within those widths keeps its slack after each batch
(Implementation plan, section 10.9; runs record 018). The settings sit in
``flow/grade_1250b.tcl``; the shared recovery script takes them at defaults
that leave 1.0 to 1.2 as released. ``vt-mix`` now fails when 1.3.1's cell
leakage is above 1.2's at SS, TT or FF.

1.2 Closed
----------

All four configurations passed every check that applies, with the release
bars. 1.3.1's cell leakage after recovery is 164.3 / 17.5 / 11.1 uW at SS / TT / FF
(1.2: 170.4 / 18.0 / 11.4; 1.3: 199.5 / 23.1 / 14.6), with 2.0% SLVT and
82.5% RVT cells. Its setup at SS is +26.6 ps, hold at FF +9.5 ps, and every other
figure of section 2.2 holds for it, the power at 91.8 mW (an estimate).
Releases 1.0, 1.1 and 1.2 rebuilt to their released final DEFs and netlists
byte for byte (``release-sums``). Sign-off's drc check, run alone on the
final layout with ``--seed`` 1 to 4, read four more draws of 68 windows and
passed each, with 1.3's marker counts (runs record 019).

The table below gives 1.3.1's figures from the release run at ``47a801a``
(runs record 019), against 1.2's where the target is 1.2's own figure.
Release 1.3 had the same figures except for the threshold mix and the
leakage, given in brackets, setup (+26.1 ps) and 889 ps setup (+115.1 ps).

.. table:: Figures of release 1.3.1

   ============================  ===========================  =====================================  ================================
   Target                        Required                     Measured                               Source
   ============================  ===========================  =====================================  ================================
   clk_core setup at SS, 5% OCV  800 ps, at least +11.0 ps    +26.6 ps worst slack (vprod_q)         Sign-off, func mode, goal
   Hold at FF (and SS, TT)       met, 15 ps route margin      +9.5 ps worst slack                    Sign-off, both modes
   Scan shift at 100 MHz         met                          +4.87 ns setup, +9.5 ps hold           Sign-off, shift mode
   Port budgets                  320 / 360 / 2,000 ps         met, port skew 27.5 ps                 Sign-off ``slack``, ``clocks``
   Mean clock arrival            within 5 ps of 1.2's         0.3 to 1.0 ps from 1.2's (sign-off)    ``clock-match``
   Register skew at SS (aim)     32.4 ps at most              37.9 ps, missed (1.2: 39.2 ps)         Sign-off ``clocks``
   Block interval                590 cycles (bound)           589 cycles                             Sign-off ``bench``
   Result latency                exactly 1,280 cycles         1,280 cycles                           Sign-off ``bench``
   Pins and outline of 1.2       held                         ports, pins, order, outline equal      Sign-off ``frozen``, lef-pins
   Starting utilization          52% within 0.5 point         52.32% (7,393 um2 of cells)            Utilization script
   Static IR drop                3% per rail                  2.63%; 2.88% with memory power         Sign-off ``ir``; plan 9.10
                                                              scaled (estimates)
   SLVT share                    32% at most                  2.0% (7.2% before recovery;            Vt mix script
                                                              1.3: 3.7%)
   RVT share                     30% at least                 82.5% (74.9% before recovery;          Vt mix script
                                                              1.3: 79.6%)
   No timing lost to recovery    every check                  no sign-off slack worse                Recovery check
   Cell leakage at SS / TT / FF  170.4 / 18.0 / 11.4 uW       164.3 / 17.5 / 11.1 uW (1.3:           Vt mix script
                                                              199.5 / 23.1 / 14.6, missed)
   Power, workload at TT         91.9 mW at most              91.8 mW (estimate)                     Sign-off ``power``
   Hold buffers (aim)            2,389 at most, 1,885 goal    1,560 (1.2: 3,770)                     Hold census
   889 ps timing, both modes     met at SS, TT, FF            setup +115.6 ps, hold +9.5 ps          ``period-timing``
   DRC, LVS                      clean                        0 markers beyond a stock block         Sign-off ``drc``, ``lvs``
   Cells                         none                         41,423 at synthesis, 47,639 placed     Sign-off ``size``, ``placement``
   ============================  ===========================  =====================================  ================================

1.3 Open and estimated
----------------------

Nothing stands in ``signoff/pending``. The points of section 2.3 hold for
1.3.1, except the leakage, and those of sections 3.3, 4.3 and 5.2 too. In
addition:

- The 12 ps to which a swap may bring a register path was measured on two
  recovered layouts of one floorplan (Hobby-ILP implementation plan,
  section 10.9). Another layout needs it measured again, and the recovery
  check is what holds it.
- The cell leakage at FF is 0.26 uW under 1.2's (11.14 against 11.38 uW).
- 1.3.1 starts recovery with 3,425 SLVT cells, as 1.3 did, against 1.2's
  2,887 by the recovery stage's count, because the routing stage's setup
  repair sizes every cell together. The trials that narrowed that repair
  lost setup (Hobby-ILP implementation plan, section 10.9).
- The ``px_valid`` path through the delay cell of section 2.3 reads
  +28.5 ps in 1.3.1, above the block's worst of +26.6 ps.
- The hand-off SPEF carries the time of the sign-off run that extracted it,
  so a rebuild differs from the released SPEF in that line (section 1.4).
- With ``scan_en`` at 1, OpenSTA passes no rising edge through a clock gate,
  so the flow's shift-mode scenes leave the registers behind the 30 clock
  gates untimed. Shift-mode hold repair and the hold census's shift column
  may miss paths there, which sign-off times (by reasoning; not run).
  ``period-timing`` reads run-time copies of the SEQ Liberty files without
  that condition, so that its shift runs time those registers.

1.4 Views
---------

The views below were written by the release run, under ``build/g1250b/``.
They are not committed. Their SHA-256 sums, from that run, are given in the
table. The GDS carries the date of the release commit, so a rebuild gives
the same bytes. The abstract and the constraints are 1.3's, byte for byte.

.. table:: Hand-off views of release 1.3.1

   ==============================  ======================  ================================================================
   File (under ``build/g1250b/``)  Contents                SHA-256
   ==============================  ======================  ================================================================
   ``pnr/6_final.gds``             Layout                  541aba1cd555433aea90c815c75839d713e1c8522f62d6dcec67976c9210efdd
   ``pnr/6_final.def``             Final layout (DEF)      f30fbfd430c0562728271656afa9439d6ee47a63cb92316343108986bd22eb00
   ``views/hobby_ilp.lef``         Abstract                04386f489996959c7b8ca6b9030d85341fa8f7b668cd514052452395363af6c1
   ``views/hobby_ilp.v``           Final netlist           d53cbbf60814317feb83f9943e5192b0c5bee54a27294220bb10dcf3d9701f7d
   ``views/hobby_ilp.spef``        Parasitics (sign-off)   b83f30a4e198faed041e0c3af45787d0075dea10bb3d194bf992bbe1d54876b6
   ``views/hobby_ilp.sdc``         Constraints, func mode  f8f6894a2f119db264a28cdd6e0436360ef43e70f1e4a48a0e3abcd265e8ffff
   ``views/hobby_ilp_SS.lib``      Timing model, SS        6ebcc318cfb8680d003d30da73f207fd2b1b2f1f3f65a1859a13607baaa6fec5
   ``views/hobby_ilp_TT.lib``      Timing model, TT        f852ee141de5f3c6f362891aedcd18aa4b62c401fee179b1915719197bb8be8e
   ``views/hobby_ilp_FF.lib``      Timing model, FF        64de73754f37291c520d444f6b35b6a9a17c14ef498bf4a25c00d16411102312
   ==============================  ======================  ================================================================

The views of 1.0, 1.1 and 1.2 from the same run have the sums of sections
3.4, 4.4 and 5.3, except their GDS files, which carry the date of the
release commit. Release 1.3 is rebuilt at its own commit, ``ce4e74b``, with
the sums of section 2.4.

``make signoff`` at commit ``eb56aa5`` rebuilt the final DEF, the netlist,
the abstract, the constraints and the Liberty views of 1.3.1 to these sums
(runs record 020). Its GDS carried the date of that commit, and its SPEF
differed only in the ``*DATE`` line, which sign-off's extraction sets to the
time of the run, so the SPEF sum above cannot be rebuilt, though the
parasitics can.

2 Release 1.3
=============

Release 1.3 is replaced by release 1.3.1 (section 1), which meets the
leakage target that 1.3 missed. It is kept here as it was released.

Release 1.3 of Hobby-ILP is a second layout of the 1.25 GHz grade, with
release 1.2's RTL, function, period, pins, outline and clock interface. It
replaces 1.2 pin for pin. It is built from commit ``ce4e74b``. ``make
release`` at that commit, from a checkout without changes and an empty
``build/``, rebuilt release 1.0, ran the 1.1 ECO, built 1.2 and 1.3, and
signed off all four configurations with the release bars (``signoff run
--release``, version 1.6d), each followed by the project's own checks on its
layout and netlist (runs record 017). It took 156 minutes on 8 threads.

.. code-block:: text

   signoff pass signoff-run
   signoff pass pre-recovery-slack
   signoff pass recovery-check
   signoff pass check-views
   signoff pass scan-sim-final
   signoff pass xcheck-final
   signoff pass layout-check-final
   signoff pass vt-mix
   signoff pass utilization
   signoff pass release-sums
   SIGNOFF PASS hobby_ilp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff pass eco signoff-run
   signoff pass eco eco-paths
   signoff pass eco check-views
   signoff pass eco scan-sim-final
   signoff pass eco xcheck-final
   signoff pass eco layout-check-final
   signoff pass eco vt-mix
   signoff pass eco utilization
   eco SIGNOFF PASS hobby_ilp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   signoff pass grade signoff-run
   signoff pass grade pre-recovery-slack
   signoff pass grade recovery-check
   signoff pass grade check-views
   signoff pass grade lef-pins
   signoff pass grade scan-sim-final
   signoff pass grade xcheck-final
   signoff pass grade layout-check-final
   signoff pass grade vt-mix
   signoff pass grade utilization
   grade SIGNOFF PASS hobby_ilp_1250: 31 passed; not applicable: antenna, rebuilt, levels
   signoff pass grade-b signoff-run
   signoff pass grade-b signoff-views
   signoff pass grade-b pre-recovery-slack
   signoff pass grade-b recovery-check
   signoff pass grade-b check-views
   signoff pass grade-b lef-pins
   signoff pass grade-b scan-sim-final
   signoff pass grade-b xcheck-final
   signoff pass grade-b layout-check-final
   signoff pass grade-b vt-mix
   signoff pass grade-b utilization
   signoff pass grade-b clock-match
   signoff pass grade-b period-timing
   grade-b SIGNOFF PASS hobby_ilp_1250b: 31 passed; not applicable: antenna, rebuilt, levels

2.1 Change
----------

1.3 changes the grade's layout after placement, by settings that only its
own settings file sets (``flow/grade_1250b.tcl``, Implementation plan,
section 10):

- Hold repair pads only the ends under its margin, at 15 ps on global
  routes, and may use the kit's delay cells. The router's padding of ends
  that already met the margin accounted for 1,951 of 1.2's 3,770 hold
  buffers.
- Hold buffers that setup repair put on the valid inputs' paths before they
  were marked are taken off, and hold repair pads the data branches.
- Recovery takes a 25 ps setup band, because the flow read a west input
  path 14.7 ps better than sign-off after recovery.
- The hand-off SPEF is sign-off's own extraction, and the Liberty views are
  timed on it (``signoff-views``), because the flow's extraction read long
  paths 1 to 3% slower than sign-off's.

Synthesis, floorplan, placement and the clock tree are 1.2's. The released
sums gain 1.2's final DEF and netlist, so ``make signoff`` fails when 1.0,
1.1 or 1.2 no longer rebuilds to its release.

2.2 Closed
----------

All four configurations passed every check that applies, with the release
bars. 1.3 met 800 ps at every corner in both modes: setup +26.1 ps at SS
(1.2: +11.0 ps), hold +9.5 ps at FF (1.2: +11.1 ps), scan shift +4.87 ns.
It carries 1,560 hold buffers and delay cells (1.2: 3,770), 3.7% SLVT and
79.6% RVT cells, its drop is 2.63% (2.88% with the memory share scaled, an
estimate), and its workload power is 91.8 mW (an estimate). Its mean clock
arrival lies within 1.0 ps of 1.2's for both clocks at SS and FF
(``clock-match``), and it meets setup and hold at an 889 ps clk_core period
in both modes at every corner (``period-timing``). Releases 1.0, 1.1 and
1.2 rebuilt to their released final DEFs and netlists byte for byte
(``release-sums``).

2.3 Open and estimated
----------------------

One target was missed and stood in ``signoff/pending`` at that commit:
1.3's cell leakage after recovery is 199.5 / 23.1 / 14.6 uW at SS / TT /
FF, above 1.2's 170.4 / 18.0 / 11.4 uW (runs record 016). The points of sections 3.3, 4.3
and 5.2 hold for 1.3 too. In addition:

- The register skew aim of 32.4 ps at SS is missed (37.9 ps; 1.2:
  39.2 ps).
- One delay cell (86 ps at SS) stands on a ``px_valid`` path into
  ``buf_data[0][24]`` (+28.4 ps), because only each endpoint's worst setup
  path from the valid inputs is kept from hold repair.
- Sign-off's worst hold is +9.5 ps at FF, on a scan link, where 1.2 had
  +11.1 ps.
- 1.3's SPEF and Liberty views rest on sign-off's extraction, 1.0 to 1.2's
  on the flow's.

2.4 Views
---------

The views below were written by the release run, under ``build/g1250b/``.
They are not committed. Their SHA-256 sums, from that run, are given in the
table. The GDS carries the date of the release commit, so a rebuild gives
the same bytes.

.. table:: Hand-off views of release 1.3

   ==============================  ======================  ================================================================
   File (under ``build/g1250b/``)  Contents                SHA-256
   ==============================  ======================  ================================================================
   ``pnr/6_final.gds``             Layout                  b86568a9fbeff272c83d90c0c03836f11058713aad4ab858617542f902f87dad
   ``pnr/6_final.def``             Final layout (DEF)      f09defabf0490190fcbe6ebc4046a2aa67955b281a148d48a42b64c618b3d851
   ``views/hobby_ilp.lef``         Abstract                04386f489996959c7b8ca6b9030d85341fa8f7b668cd514052452395363af6c1
   ``views/hobby_ilp.v``           Final netlist           1d5b582fb00cf48d4f8e60498e904cc884507a604efd2d825efd72f083784f30
   ``views/hobby_ilp.spef``        Parasitics (sign-off)   a44b91620c3ceed7af40213ebb6b001106e4ea72d2ead98768c14492fe53af83
   ``views/hobby_ilp.sdc``         Constraints, func mode  f8f6894a2f119db264a28cdd6e0436360ef43e70f1e4a48a0e3abcd265e8ffff
   ``views/hobby_ilp_SS.lib``      Timing model, SS        058b41e096ce698a46caa31a753e9b17c60bf59959b70169ab847c70ec6e8d9f
   ``views/hobby_ilp_TT.lib``      Timing model, TT        1d6a66c2786c146058d5c8eef1b66d090659a60d2b03e2b85cd2941053ebd600
   ``views/hobby_ilp_FF.lib``      Timing model, FF        16a94f315739d416ad3f90455d4766eef58a451f0355226bbfa5ae0d15cd8339
   ==============================  ======================  ================================================================

The views of 1.0, 1.1 and 1.2 from the same run have the sums of sections
3.4, 4.4 and 5.3, except their GDS files, which carry the date of the
release commit. 1.3's abstract has the size and pins of 1.2's
(``lef-pins``). Its SPEF carries the time of the sign-off run that extracted
it, as 1.3.1's does (section 1.4), so its sum cannot be rebuilt.

3 Release 1.2
=============

Release 1.2 of Hobby-ILP adds the 1.25 GHz grade, a second build of the
release 1.1 function for cores that run clk_core at 800 ps at SS. It is built
from commit ``111f2a9``. Releases 1.0 and 1.1 stay as they are and are part
of the same release run. ``make release`` at that commit, from a checkout
without changes and an empty ``build/``, rebuilt release 1.0, ran the 1.1
ECO, built the grade, and signed off all three configurations with the
release bars (``signoff run --release``, version 1.6d), each followed by the
project's own checks on its layout and netlist (runs record 014). It took
92 minutes on 8 threads.

.. code-block:: text

   SIGNOFF PASS hobby_ilp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff pass release-sums
   eco SIGNOFF PASS hobby_ilp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  frozen       4 of 4 items passed, 113 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  bench        16 of 16 items passed, 179 s
   PASS  faults       4 of 4 items passed, 412 s
   PASS  record       18 of 18 items passed, 0 s
   grade SIGNOFF PASS hobby_ilp_1250: 31 passed; not applicable: antenna, rebuilt, levels
   signoff pass grade signoff-run
   signoff pass grade pre-recovery-slack
   signoff pass grade recovery-check
   signoff pass grade check-views
   signoff pass grade lef-pins
   signoff pass grade scan-sim-final
   signoff pass grade xcheck-final
   signoff pass grade layout-check-final
   signoff pass grade vt-mix
   signoff pass grade utilization

3.1 Change
----------

The grade carries the function of release 1.1 at the ports, with one change
at the APB port. A kernel access held by a frame start now ends only after
IRQ_STATUS.FRAME_DONE is set and, if that bit is enabled, after ``irq`` shows
it, at any phase and ratio of the clocks (Interface specification, section
8.3). In 1.1 both acknowledges could reach pclk at one edge, so that the
access ended a cycle before ``irq`` rose, and the testbench's ``core_reset``
run failed on the 1.1 RTL at 800 ps (Hobby-ILP implementation plan,
section 9.11). The change is the patch ``grade/rtl.patch`` on the 1.1
sources, applied to a copy under ``build/g1250/src`` and reviewed in design
review findings G5 to G9. Such an access may take one more pclk cycle than in 1.1.

The grade is synthesized at 800 ps and laid out by the 1.0 flow with its own
settings (``flow/grade_1250.tcl``): SLVT cells free for repair, hold repair
kept off the valid inputs' paths, recovery from SLVT through LVT to RVT, and
the pins of the 1.1 final layout. Its outline, pins and their order are
1.1's, as sign-off's ``frozen`` check proved against the 1.1 final layout,
and its abstract has the size and pins of the 1.1 abstract (``lef-pins``).

3.2 Closed
----------

All three configurations passed every check that applies, with the release
bars. The grade met 800 ps at every corner in both modes: setup +11.0 ps at
SS, hold +11.1 ps at FF, scan shift +4.87 ns. The testbench, frozen since
release 1.1 but for the 1.1 patch, passed its twelve runs on the grade's RTL
and netlists, with a worst-case block interval of 589 cycles and every
result 1,280 cycles after its token. The grade has 2.0% SLVT and 83.0% RVT
cells, and recovery lost no sign-off figure. Its static drop is 2.63%, and
2.88% with the memory share scaled to 1.25 GHz (an estimate). Releases 1.0
and 1.1 rebuilt to their released final DEFs and netlists byte for byte
(``release-sums``).

The table below gives the grade's figures from the release run at
``111f2a9`` (runs record 014), whose layout equals that of runs record 013.
Its block interval and power come from the workload with the worst-case
block.

.. table:: Figures of release 1.2, the 1.25 GHz grade

   ============================  =====================  ===================================  ================================
   Target                        Required               Measured                             Source
   ============================  =====================  ===================================  ================================
   clk_core setup at SS, 5% OCV  800 ps                 +11.0 ps worst slack (``px_valid``)  Sign-off, func mode, goal
   Hold at FF (and SS, TT)       met                    +11.1 ps worst slack                 Sign-off, both modes
   Scan shift at 100 MHz         met                    +4.87 ns setup, +11.1 ps hold        Sign-off, shift mode
   Port budgets                  320 / 360 / 2,000 ps   met, port skew 28.3 ps               Sign-off ``slack``, ``clocks``
   Block interval                600 cycles at most     589 cycles                           Testbench workload run (1.1)
   Result latency                exactly 1,280 cycles   1,280 cycles                         Testbench workload run
   Bit-exact against the model   every block            12 of 12 runs, RTL and netlists      Sign-off ``bench``, ``gatesim``
   Pins and outline of 1.1       held                   ports, pins, order, outline equal    Sign-off ``frozen``, lef-pins
   Starting utilization          52% within 0.5 point   52.32% (7,393 um2 of cells)          Utilization script
   Static IR drop                3% per rail            2.63%; 2.88% with memory power       Sign-off ``ir``; plan 9.10
                                                        scaled (estimates)
   SLVT share                    32% at most            2.0% (5.8% before recovery)          Vt mix script
   RVT share                     30% at least           83.0% (76.4% before recovery)        Vt mix script
   No timing lost to recovery    every check            no sign-off slack worse              Recovery check
   Cell leakage at SS / TT / FF  recorded               170.4 / 17.97 / 11.38 uW (before     Vt mix script
                                                        recovery 252.7 / 31.35 / 19.87)
   DRC, LVS                      clean                  0 markers beyond a stock block       Sign-off ``drc``, ``lvs``
   Cells                         none                   41,423 at synthesis, 49,927 placed   Sign-off ``size``, ``placement``
   Hold buffers                  none                   3,770 (1.1: 2,389)                   Hold census
   Power, workload at TT         none                   91.9 mW (estimate)                   Sign-off ``power``
   ============================  =====================  ===================================  ================================

3.3 Open and estimated
----------------------

Nothing stands in ``signoff/pending``. The points of sections 4.3 and 5.2
hold for the grade too. In addition:

- The grade's worst setup path is its ``px_valid`` path (+11.0 ps), which
  still has two hold buffers behind the AO22 at its D pin. The routing
  stage's setup repair runs hold passes of its own before the valid paths
  are marked dont_touch, and those put them there (runs record 013). 1.3
  takes such buffers off after setup repair (Implementation plan, section
  10.5).
- The grade has 3,770 hold buffers (1.1: 2,389), more than half of them
  needed in no scene (Implementation plan, section 10.2), and 39.2 ps of
  register clock skew (1.1: 32.4 ps).
- Its cell leakage is 170.4 / 17.97 / 11.38 uW at SS / TT / FF, against 1.1's
  117.2 / 9.71 / 6.24 uW.
- The scaled drop of 2.88% rests on the abstract memory views and lies close
  to the 3% limit.
- Releases 1.0 and 1.1 do not guarantee the new order of a held kernel
  access, which there depends on the phase of the clocks (Hobby-ILP
  integration notes, section 9.1).

3.4 Views
---------

The views below were written by the release run, under ``build/g1250/``.
They are not committed. Their SHA-256 sums, from that run, are given in the
table. The GDS carries the date of the release commit, so a rebuild gives
the same bytes.

.. table:: Hand-off views of release 1.2, the 1.25 GHz grade

   ==============================  ======================  ================================================================
   File (under ``build/g1250/``)   Contents                SHA-256
   ==============================  ======================  ================================================================
   ``pnr/6_final.gds``             Layout                  7220318fa4fa360951f85ee90cd7cadc117004e5f278650a642a6fa8a47f11c7
   ``pnr/6_final.def``             Final layout (DEF)      17383c4a6a308806472a4286c7e1641eaa43e35d29e195c1493f1ee4258bda51
   ``views/hobby_ilp.lef``         Abstract                04386f489996959c7b8ca6b9030d85341fa8f7b668cd514052452395363af6c1
   ``views/hobby_ilp.v``           Final netlist           dc128a4d34ef3ecae34b7eac80359533f70cd333050ad95d24ce2f9846adb6ce
   ``views/hobby_ilp.spef``        Parasitics              aca2174df5eb50355079e5c2bab1e97666a4d64340d825b5154378cb23b0dd08
   ``views/hobby_ilp.sdc``         Constraints, func mode  f9aa1a93007d296550e0d5926b53a62ae7a6f3cfa9059b8635bb41ec865059db
   ``views/hobby_ilp_SS.lib``      Timing model, SS        05635ccfd27df8b422cace20ded6fda74f6b9ee73d71ab8b4c2327640f44ad06
   ``views/hobby_ilp_TT.lib``      Timing model, TT        ec777c727a1db6f5d6166cab3779db0fc0bcd2d738a5cef3340acfbe81a17807
   ``views/hobby_ilp_FF.lib``      Timing model, FF        7d08392c8c1faf759b301cf45adfa92afed43215c7301ae1f2e398b730fe3483
   ==============================  ======================  ================================================================

The 1.0 and 1.1 views from the same run have the sums of sections 4.4 and
5.3, except their GDS files, which carry the date of the release commit. The
grade's abstract differs from 1.1's only inside the outline: its size and
pins are 1.1's (``lef-pins``).

4 Release 1.1
=============

Release 1.1 of Hobby-ILP is built from commit ``279a4e7``. It changes
one function of release 1.0, as a functional ECO on the 1.0 routed database.
``make release`` at that commit, from a checkout without changes and an empty
``build/``, rebuilt release 1.0 from its RTL, ran the ECO on its final
database, and signed off both with the release bars (``signoff run
--release``, version 1.6d), then ran the project's own checks on both
layouts (runs record 010). It took 60 minutes on 8 threads.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 475 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hobby_ilp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff pass signoff-run
   signoff pass pre-recovery-slack
   signoff pass recovery-check
   signoff pass check-views
   signoff pass scan-sim-final
   signoff pass xcheck-final
   signoff pass layout-check-final
   signoff pass vt-mix
   signoff pass utilization
   PASS  frozen       7 of 7 items passed, 180 s
   PASS  bench        16 of 16 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 44 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hobby_ilp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   signoff pass eco signoff-run
   signoff pass eco eco-paths
   signoff pass eco check-views
   signoff pass eco scan-sim-final
   signoff pass eco xcheck-final
   signoff pass eco layout-check-final
   signoff pass eco vt-mix
   signoff pass eco utilization

4.1 Change
----------

In release 1.0 a STATUS_CLR write and a status event in the same clk_core
cycle lost the event: the flag read clear, LATE_COUNT missed it, and no
interrupt followed, because the flag never rose. An event a few cycles before
the clear could lose its interrupt too. Software that clears STATUS after
reading it could miss an error or a late result. In release 1.1 the event
wins over the clear, LATE_COUNT cleared in the cycle of a late event ends at
1, and every event that finds its condition clear or being cleared sets its
IRQ_STATUS bit (Interface specification, section 8.3, and Hobby-ILP design
review, findings E1 and E2). Nothing else at the ports or in the registers
changes.

The RTL, reference model and testbench of 1.0 stay as they are, and the
changes are the patches in ``eco/``, which make applies to a copy under
``build/eco/src``. The ECO stage (``flow/eco.tcl``) added
26 logic cells, one register and 11 hold buffers in free row space of the
1.0 layout, moved and removed no cell, and rerouted 88 nets. The ports, pins,
outline, clock tree and the placement of every 1.0 cell are unchanged, as
sign-off's ``frozen`` check proved against the 1.0 final layout.

4.2 Closed
----------

Both configurations passed every check that applies, with the release bars.
The 1.1 block keeps the figures of 1.0: setup +25.7 ps at SS, hold
+11.5 ps at FF in both modes, 2.47% static drop, 87.3 mW on the 1.0 workload,
0% SLVT and 87.7% RVT cells. The patched testbench passed its twelve runs on
the patched RTL and on the ECO netlist, and its new check failed 12 of its
26 rows on the 1.0 RTL. The ECO netlist was proved equal to the synthesis of
the patched RTL, register by register. The project's own checks passed on
the ECO layout and netlist: scan shift through the eight chains, the
four-state reset check, the floorplan, chain and routing-layer check, the Vt
mix, the utilization and the read-back of the views.

The table below gives release 1.1's figures from its release run, unless a
row names another source. Release 1.0 had the same figures except where the
table gives both. Figures through the memories rest on their abstract,
typical-only models and are estimates.

.. table:: Figures of release 1.1

   ============================  =====================  ===================================  ================================
   Target                        Required               Measured                             Source
   ============================  =====================  ===================================  ================================
   clk_core setup at SS, 5% OCV  889 ps                 +25.7 ps worst slack                 Sign-off, func mode
   Hold at FF (and SS, TT)       met                    +11.5 ps worst slack                 Sign-off, both modes
   Scan shift at 100 MHz         met                    +4.87 ns setup, +11.5 ps hold        Sign-off, shift mode
   Setup / hold uncertainty      27 ps / 8 ps           in the constraints, checked          Sign-off ``sdc``
   Port budgets                  320 / 360 / 2,000 ps   met, port skew 19.5 ps               Sign-off ``slack``, ``clocks``
   Block interval                600 cycles at most     589 cycles (1.0 case: 576)           Testbench workload run (1.1)
   Result latency                exactly 1,280 cycles   1,280 cycles                         Testbench workload run
   Bit-exact against the model   every block            12 of 12 runs, RTL and netlists      Sign-off ``bench``, ``gatesim``
   Outline                       31,700 to 31,800 um2   252.18 x 126.09 um, 31,797 um2       Sign-off ``goals``
   Starting utilization          52%, 2:1               52.05%                               Utilization script
   Routing layers                M1 to M7, M8/M9 power  M2 to M7 used, M8/M9 supply only     Sign-off ``routing``
   Static IR drop                3% per rail            2.47% (17.3 mV, estimate)            Sign-off ``ir``
   SLVT share                    32% at most            0.0%                                 Vt mix script
   RVT share                     30% at least           87.7% (1.0: 87.6%)                   Vt mix script
   No timing lost to recovery    every check            no sign-off slack worse              Recovery check, 1.0 build
   Cell leakage at SS / TT / FF  none                   117.2 / 9.71 / 6.24 uW               Vt mix script
   DRC, LVS                      clean                  0 markers beyond a stock block       Sign-off ``drc``, ``lvs``
   Cells                         about 50,000 (plan)    40,590 at synthesis, 47,988 placed   Sign-off ``size``, ``placement``
                                                        (1.0: 40,567 and 47,950)
   Power, workload at TT         none                   87.8 mW (1.0 case: 87.3, estimates)  Sign-off ``power``, run 014
   STATUS_CLR against an event   section 8.3            26 of 26 rows (1.0 RTL: 12 fail)     Testbench ``registers`` run
   Event in every handshake      section 8.3            3,288 of 3,288 events, 4 phases,     Status sweep, ``eco-mutants``
   cycle of a STATUS_CLR                                0.889 and 1.6 ns (1.0 RTL: 16 of
                                                        24 rows fail at each period)
   ECO cells added / removed     150 / 120 at most      38 / 0                               Sign-off ``frozen``, ``goals``
   ECO cells moved, resized      none moved             0, 0                                 Sign-off ``frozen``, ``goals``
   ECO nets rerouted             300 at most            88                                   Sign-off ``frozen``, ``goals``
   Held from 1.0                 ports, pins, outline,  unchanged, one clock sink added      Sign-off ``frozen``
                                 clock tree, placement
   ============================  =====================  ===================================  ================================

The block interval is measured by the workload run of the release 1.1
testbench, whose case ends with the worst block of the implementation plan
(Hobby-ILP implementation plan, sections 2.1 and 9.3). That run gave 589
cycles against the plan's bound of 590, in ``make eco-bench`` and in
sign-off's ``bench`` check of ``hobby_ilp_eco`` (figure
``bench_block_interval_cycles``), in a run of CI's release 1.1 function
checks in which the lock, design, bench, coverage and mutants checks all
passed. The release run measured 576 on the 1.0 case, which has no such
block.

4.3 Open and estimated
----------------------

Nothing stands in ``signoff/pending``. The points of section 5.2 hold for
release 1.1 too. In addition:

- Sign-off's DRC reads a sample of the die's 10 um windows. Each run reads 68
  of its 338 windows. The release run's draw held no window over the ECO's
  cells, so six more runs of the drc check alone (``--seed`` 1 to 6) read the
  same ECO layout. Seeds 2 and 5 covered the main group of new cells, seeds 1
  to 3 the cells at ``late_count[0]``, and none found a violation.
- The testbench places each event against the clear's cycle as found from
  a STATUS read's snapshot, because the ports do not show the clear's cycle
  (Hobby-ILP testbench, section 4). Its status clear check aligns pclk at
  one phase, and the status sweep, which runs four phases at two clk_core
  periods, runs in ``eco-mutants`` only (Mutants of the release 1.1
  interrupt logic, section 5).
- Of five hand-made mutants of the new interrupt logic, the status sweep
  catches one, and four survive. Each of the four changes only when, within
  the crossing's timing, an interrupt is set, and the bypassed LATE register
  rests on reasoning alone (Mutants of the release 1.1 interrupt logic,
  section 4).
- The ECO's new paths from the status payload (pclk) into ``late_count[0]``
  and the status snapshot missed hold by up to 66 ps in shift mode on
  global routes, and took 11 hold buffers (BUFx2, since the platform bars
  its delay cells). The ECO stage can be rerun from its routed database but
  not from its placement.

4.4 Views
---------

The views below were written by the release run, under ``build/eco/``. They
are not committed. Their SHA-256 sums, from that run, are given in the table.
The GDS carries the date of the release commit, so a rebuild gives the same
bytes: it was written again from the release run's ECO layout with that date
and gave the same sum. The abstract is the 1.0 abstract, byte for byte.

.. table:: Hand-off views of release 1.1

   ==============================  ======================  ================================================================
   File (under ``build/eco/``)     Contents                SHA-256
   ==============================  ======================  ================================================================
   ``pnr/6_final.gds``             Layout                  27ab2ed4e2357f23f077ae001e880286bf2e347f31739731121fa74f5d6f4e5d
   ``views/hobby_ilp.lef``         Abstract                e6e4adad289371c1c40aa26dd9f8bddd66dc9221b10f1301e1c0ee67a53c737b
   ``views/hobby_ilp.v``           Final netlist           7c39c230eef437340615b3d831250e8ac73aa30847889d1378a01d34568bc542
   ``views/hobby_ilp.spef``        Parasitics              eedb577077699f79e83715c06cbf42378a3bdae37a29d4b2e618ec0dc480516c
   ``views/hobby_ilp.sdc``         Constraints, func mode  51c5d273f78e54c90b6e44750bc544a1fd1a00b1f13bbb8db74ba9927a1da7fd
   ``views/hobby_ilp_SS.lib``      Timing model, SS        69e96f5ff782f822237cc05a0d9cd007ef1c7610f1dee785a465005bd7430f3b
   ``views/hobby_ilp_TT.lib``      Timing model, TT        382d1451e370624092ddd93303150deabaf30533a1f3054e80d60c5a185efa5f
   ``views/hobby_ilp_FF.lib``      Timing model, FF        a84cb30ab69367a9e439c297c533cf0ca769d8df5729153764dba58d231493c8
   ==============================  ======================  ================================================================

5 Release 1.0
=============

Release 1.0 of Hobby-ILP is the flat ASAP7 hard macro built from commit
``a73b782``. It was signed off by ``make release`` on 2026-12-25, in 39 minutes on 8 threads, which started
from a checkout without changes and an empty ``build/``, rebuilt the block
from the RTL, and ran the whole sign-off with the release bars
(``signoff run --release``, version 1.6d), then the project's own checks on
the same build. The verdict was:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 216 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  faults       8 of 8 items passed, 505 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hobby_ilp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff pass pre-recovery-slack
   signoff pass recovery-check
   signoff pass check-views
   signoff pass scan-sim-final
   signoff pass xcheck-final
   signoff pass layout-check-final
   signoff pass vt-mix
   signoff pass utilization

The RTL is that of the freeze (commit ``91f0f60``, equal to ``8933552``).
The layout is the closing layout of runs record 008, rebuilt byte for byte
(``6_final.def``, SHA-256 ``70452d3a...``).

5.1 Closed
----------

Every target of the specification is met at every corner in both modes, with
the figures of the table of section 4.2: setup +25.7 ps at SS, hold
+11.5 ps at FF, a block interval of 576 cycles against 600, the result
exactly 1,280 cycles after its token, the frozen 252.18 x 126.09 um outline,
2.47% static drop, 0% SLVT and 87.6% RVT cells. Recovery lost no sign-off
slack in any mode or corner (runs record 007). Every check of the sign-off
command that applies passed, and every fault entry ran, the release-only one
included. The project's own checks passed on the final netlist and layout:
scan shift through the eight chains, the four-state reset check, the
floorplan, chain and routing-layer check, the Vt mix, the utilization, the
recovery check and the read-back of the views.

Before recovery the 1.0 layout had 79.1% RVT cells and 142.6 / 12.47 /
7.65 uW of cell leakage at SS / TT / FF (runs record 007). The planned size
of about 50,000 cells is corrected to about 40,600 at synthesis (runs record
001), and nothing was added to reach it. The placed count includes scan,
port buffers, the clock trees and 2,389 hold buffers, down from 5,222 once
their causes were found (runs record 006).

5.2 Open and estimated
----------------------

Nothing stands in ``signoff/pending``. These points stay open or rest on
estimates:

- Every figure through a memory (its paths, power, leakage and the drop that
  its power causes) rests on the abstract, typical-only SRAM views, which
  the kit provides, and is an estimate.
- The drop is fed at the block's M9 pins. The SoC's bump pattern is not
  modelled.
- Six mutants of the RTL cannot be shown at the ports (Hobby-ILP testbench,
  section 5).
- The Liberty views give nominal clock-to-output delays, so the parent must
  derate cell delays by 0.95 and 1.05 as the block does. They are up to
  14 ps pessimistic on the APB read path (Hobby-ILP integration notes,
  section 6).
- Part of the 500 hold buffers behind the input ports is more than hold
  needs, because the flow reads port hold 8 to 17 ps worse than sign-off.
  One such D pin has 98.6 ps of hold slack at FF (runs record 008).
- ``SAD_COLUMNS`` is accepted from 6 to 12, but the workload run fails the
  600-cycle interval at 6 to 8 (Hobby-ILP implementation plan, section
  2.1).
- The pclk head of chain 0 is not ordered again after the clock tree, and
  its hop between two clock gates' branches is the worst hold path
  (+11.5 ps).
- Clocking the memories ahead of the registers lowers their write inputs'
  setup slack at SS (an estimate, from the typical-only memory views;
  Hobby-ILP implementation plan, section 7.2).
- Register clock skew rose from 22 ps to 32 ps when the memory clock
  buffers moved up the tree. The tree keeps its 7 to 8 levels and its
  padding buffers.
- The checks' own limits are given in the sign-off checks (Hobby-ILP
  sign-off checks, section 5).

5.3 Views
---------

The views below were written by the release run, under ``build/``. They are
not committed. Their SHA-256 sums, from that run, are given in the table.

.. table:: Hand-off views of release 1.0

   ==========================  ======================  ================================================================
   File (under ``build/``)     Contents                SHA-256
   ==========================  ======================  ================================================================
   ``pnr/6_final.gds``         Layout (section 5.4)    75799d9c97932a798178ebe669c69b1565c77216652ebfdb5e6579df54e7e4ec
   ``views/hobby_ilp.lef``     Abstract                e6e4adad289371c1c40aa26dd9f8bddd66dc9221b10f1301e1c0ee67a53c737b
   ``views/hobby_ilp.v``       Final netlist           f4e7cba6de390af5fbed19986b9de65c6b40ccbfd79f1da976e2234b0a58b43d
   ``views/hobby_ilp.spef``    Parasitics              e02e09b964f8907cbe4171013a49053ebade6305e0a6ef725a86e2db269edec7
   ``views/hobby_ilp.sdc``     Constraints, func mode  7fddadfce29190d6b43fce3fa73defd05012ababb2b75fe655c6814782a22ac5
   ``views/hobby_ilp_SS.lib``  Timing model, SS        a34123a27e8e550066d153f27d361aa37b194734909a51b579a37d2bb96fa0c1
   ``views/hobby_ilp_TT.lib``  Timing model, TT        47c172fe1ba987f81881098c16faf977170865bbaca5ef9358fe4bd4955dc221
   ``views/hobby_ilp_FF.lib``  Timing model, FF        fc0250dba5d50c742369d0b72d47fee07a5361766f17b11873a69caa6f0ea92d
   ==========================  ======================  ================================================================

The integration notes give what each view contains and how it was read back
against the layout.

5.4 Rebuilding
--------------

The build needs the tools and versions named in ``tools/``, the ASAP7
platform of the flow scripts in ``$FLOW_HOME/platforms/asap7``, and the
``signoff`` command. From a clone of the repository at commit
``a73b782``:

.. code-block:: text

   make release          # the whole release run: layout, views, sign-off, own checks
   make views            # the views alone, from synthesis on

The stages are repeatable: the closing run at ``1fe94f4`` and the release
run, each from an empty ``build/`` on 8 threads, gave the same
``6_final.def``, final netlist and SS timing model. A later rebuild of
release 1.0 from a clean checkout of commit ``dca2391``, by ``make signoff``
at the Makefile's default thread count, gave SIGNOFF PASS, the same figures
and the sums above for the DEF, the netlist, the LEF, SPEF, SDC and the three
Liberty views.

The GDS sum above cannot be rebuilt. The 1.0 GDS writer took the library's
and every structure's dates from the clock, so each write gave other bytes.
Two writes of the 1.0 layout differed only in their 185 date records. From
commit ``e0f7774`` on, the writer sets those dates to the time of the
checked-out commit, so a rebuild of one commit gives the same GDS, and the
release 1.1 notes give sums that a rebuild reproduces. A Liberty view that
differs can still be equal within its figures, and is then judged by
``make check-views``.

6 Rebuilding
============

The build needs the tools and versions named in ``tools/``, the ASAP7
platform of the flow scripts in ``$FLOW_HOME/platforms/asap7``, the
``signoff`` command and ``patch``. From a clone of the repository at the
release commit:

.. code-block:: text

   make release          # all four: layouts, ECO, both grade layouts, views, sign-off, own checks
   make finish views     # release 1.0 alone, under build/pnr and build/views
   make eco              # release 1.0, then the ECO and its views under build/eco
   make grade            # releases 1.0 and 1.1, then the grade and its views under build/g1250
   make grade-b          # releases 1.0 to 1.2, then release 1.3.1 and its views under build/g1250b

Release 1.3 is rebuilt by ``make grade-b`` at its own commit, ``ce4e74b``,
since 1.3.1 changed its settings file.

Release 1.0 is rebuilt from the frozen RTL at any later commit, since the
RTL, testbench and flow scripts of 1.0 stay as they are. Its views then carry
the sums of section 5.3, except the GDS, whose dates follow the commit.
