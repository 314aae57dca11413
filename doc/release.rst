.. ============================================================================
.. release.rst : Hobby-ILP release notes
.. ============================================================================

===========================
Hobby-ILP release notes
===========================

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
byte for byte (``release-sums``).

1.3 Open and estimated
----------------------

Nothing stands in ``signoff/pending``. The points of section 2.3 hold for
1.3.1, except the leakage, and those of sections 3.3, 4.3 and 5.2 too. In
addition, the 12 ps to which a swap may bring a register path rests on the
flow's slack against sign-off's on two layouts of one floorplan (runs
record 018).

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
(``lef-pins``).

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
run failed on the 1.1 RTL at 800 ps. The change is the patch
``grade/rtl.patch`` on the 1.1 sources, reviewed in design review findings
G5 to G9. Such an access may take one more pclk cycle than in 1.1.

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

3.3 Open and estimated
----------------------

Nothing stands in ``signoff/pending``. The points of sections 4.3 and 5.2
hold for the grade too. In addition:

- The grade's worst setup path is its ``px_valid`` path (+11.0 ps), which
  still has two hold buffers behind its last gate, because the routing
  stage's hold repair put them there despite the setting that marks those
  nets (runs record 013).
- The grade has 3,770 hold buffers (1.1: 2,389) and 39.2 ps of register
  clock skew (1.1: 32.4 ps).
- Its cell leakage is 170.4 / 17.97 / 11.38 uW at SS / TT / FF, against 1.1's
  117.2 / 9.71 / 6.24 uW.
- The scaled drop of 2.88% rests on the abstract memory views and lies close
  to the 3% limit.
- Releases 1.0 and 1.1 do not guarantee the new order of a held kernel
  access, which there depends on the phase of the clocks.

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
changes are the patches in ``eco/``. The ECO stage (``flow/eco.tcl``) added
26 logic cells, one register and 11 hold buffers in free row space of the
1.0 layout, moved and removed no cell, and rerouted 88 nets. The ports, pins,
outline, clock tree and the placement of every 1.0 cell are unchanged, as
sign-off's ``frozen`` check proved against the 1.0 final layout.

4.2 Closed
----------

Both configurations passed every check that applies, with the release bars.
The 1.1 block keeps the figures of 1.0: setup +25.7 ps at SS, hold
+11.5 ps at FF in both modes, 2.47% static drop, 87.3 mW on the workload,
0% SLVT and 87.7% RVT cells. The patched testbench passed its twelve runs on
the patched RTL and on the ECO netlist, and its new check failed 12 of its
26 rows on the 1.0 RTL. The ECO netlist was proved equal to the synthesis of
the patched RTL, register by register. The project's own checks passed on
the ECO layout and netlist: scan shift through the eight chains, the
four-state reset check, the floorplan, chain and routing-layer check, the Vt
mix, the utilization and the read-back of the views.

4.3 Open and estimated
----------------------

Nothing stands in ``signoff/pending``. The points of section 5.2 hold for
release 1.1 too. In addition:

- Sign-off's DRC reads a sample of the die's 10 um windows. Each run reads 68
  of its 338 windows. The release run's draw held no window over the ECO's
  cells, so six more runs of the drc check alone (``--seed`` 1 to 6) read the
  same ECO layout. Seeds 2 and 5 covered the main group of new cells, seeds 1
  to 3 the cells at ``late_count[0]``, and none found a violation.
- The testbench places each event against the clear's cycle as found from a
  STATUS read's snapshot cycle, since the ports do not show the clear's
  cycle, and aligns pclk at one phase (Hobby-ILP testbench, section 4).
- Five hand-made mutants of the new interrupt logic survive the testbench.
  Each changes only when, within the crossing's timing, an interrupt is set,
  and none was shown at nine clock phases. They are listed in the README.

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
the figures of the README's targets table: setup +25.7 ps at SS, hold
+11.5 ps at FF, a block interval of 576 cycles against 600, the result
exactly 1,280 cycles after its token, the frozen 252.18 x 126.09 um outline,
2.47% static drop, 0% SLVT and 87.6% RVT cells. Recovery lost no sign-off
slack in any mode or corner (runs record 007). Every check of the sign-off
command that applies passed, and every fault entry ran, the release-only one
included. The project's own checks passed on the final netlist and layout:
scan shift through the eight chains, the four-state reset check, the
floorplan, chain and routing-layer check, the Vt mix, the utilization, the
recovery check and the read-back of the views.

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
- The scan shift simulation has zero delay. Shift timing rests on sign-off's
  ``shift`` mode.
- The Liberty views give nominal clock-to-output delays, so the parent must
  derate cell delays by 0.95 and 1.05 as the block does. They are up to
  14 ps pessimistic on the APB read path (Hobby-ILP integration notes,
  section 6).
- Part of the hold buffers behind the input ports is more than hold needs,
  because the flow reads port hold 8 to 17 ps worse than sign-off.

The README lists the rest of the known weaknesses.

5.3 Views
---------

The views below were written by the release run, under ``build/``. They are
not committed. Their SHA-256 sums, from that run, are given in the table.

.. table:: Hand-off views of release 1.0

   ==========================  ======================  ================================================================
   File (under ``build/``)     Contents                SHA-256
   ==========================  ======================  ================================================================
   ``pnr/6_final.gds``         Layout (section 4.4)    75799d9c97932a798178ebe669c69b1565c77216652ebfdb5e6579df54e7e4ec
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
