.. ============================================================================
.. 010_release_1_1_eco.rst : release 1.1, the status clear ECO
.. ============================================================================

==========================================
Run 010: release 1.1, the status clear ECO
==========================================

Release 1.1 lets a status event win over a STATUS_CLR in the same clk_core
cycle and gives every event that finds its condition clear or being cleared
an interrupt (Interface specification, section 8.3, and Hobby-ILP design
review, findings E1 and E2). It was made as a functional ECO on the routed
database of release 1.0, by the stage of plan section 8.

``make release`` ran at commit ``279a4e7`` from a checkout without
changes and an empty ``build/``, on 8 threads, in 60 minutes. It
rebuilt release 1.0 from its frozen RTL, synthesized the patched RTL, ran the
ECO stage on the 1.0 final database, and signed off both configurations with
the release bars, each followed by the project's own checks on its layout.
This run is the closing run of the ECO and its release run.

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

1.0 came out as in runs record 009 (``6_final.def`` SHA-256 ``70452d3a...``),
so the ECO started from the released database.

1 Testbench
===========

The patched testbench checks 26 rows of the model's table in the
``registers`` run: each of ERR_TOKEN, ERR_WORD and LATE (with LATE_COUNT)
one cycle before, in and one cycle after the clear's cycle, with the flag
clear and set before, clears without events and clears that leave a
condition set. On the 1.0 RTL it failed 12 rows: every event in the clear's
cycle, and the interrupts of an event one cycle before with the flag clear
and one cycle after with the flag set.

.. code-block:: text

   status clear row 1 (no flag set, ERR_TOKEN event in the clear's cycle, STATUS_CLR 00000004):
     STATUS 00000000 and IRQ_STATUS 00000000, expected 00000004 and 00000002
   BENCH FAIL: 12 errors                                    (1.0 RTL, patched testbench)
   NOTE: 26 rows of STATUS_CLR against an event run
   BENCH PASS                                               (patched RTL)

The fault entry ``clear_wins_again`` puts the 1.0 rule back for LATE into the
patched RTL in a copy of the project, and sign-off's ``bench`` then fails.

2 ECO changes
=============

The stage built the new logic from the outputs of named registers and
connected it by query, since the netlist's internal nets are anonymous. The
change report (``build/eco/pnr/eco_changes.txt``) lists every cell with its
master and place, every pin moved to another net and every net rerouted.
Its summary is below.

.. table:: Cells added by the ECO

   =====================================  =====  ===========================================================
   Cells                                  Count  Function
   =====================================  =====  ===========================================================
   AO21x1 at the flag registers' D        3      The event sets err_token, err_word and late_flag over a clear
   NOR2, AO31 at ``late_count[0]``        2      LATE_COUNT ends at 1 when cleared in a late event's cycle
   NOR3, NAND2, INV                       3      The STATUS_CLR of this cycle, from the request, acknowledge,
                                                 armed and payload registers
   AO22 at ``status_snapshot[2..4]``      3      The snapshot keeps the flags that a clear found
   ``late_crossing`` (SDFHx1), AND2, INV  3      LATE crosses to pclk one cycle behind the flag
   pclk interrupt terms                   13     The handshake's tail, the cleared conditions, the masked
                                                 levels and the unseen interrupts
   BUFx2 hold buffers                     11     Hold on the new pclk payload paths in shift mode
   =====================================  =====  ===========================================================

Eighteen pins of existing cells moved to new nets: the D pins of the three
flags, ``late_count[0]``, the three snapshot bits and ``irq_status[1..2]``,
one input of each flag's old next-state gate, the loads of both interrupt
levels, the first synchronizer stage's gate for LATE, and the scan input of
the flop that now follows ``late_crossing`` in chain 2. The register joined
chain 2 behind ``cfg_base_h_m1[10]``, 25.6 um away, so the chains hold 1,401,
1,401, 1,401 and five times 1,400 flip-flops. Fill cells gave way under the
new cells (145 removed, 18 put back), and no other cell moved.

.. image:: ../doc/images/eco_1_1.png
   :width: 600

The picture, drawn by ``make eco-image``, shows the die from 40 to 90 um in
x and from 0 to 40 um in y, with the ECO's cells in white. They stand at the
west edge of the APB registers (orange), beside the kernel memory (below)
and the flags and snapshot they feed, and the group at ``late_count[0]``
lies further east.

Sign-off's ``frozen`` check compared the ECO layout with the 1.0 final
layout and gave the figures below. Its one exception is the new register, a
sink on an existing clock leaf.

.. table:: ECO figures against the goals of plan section 8.3

   ===================  =====  ===========
   Figure               Value  Goal
   ===================  =====  ===========
   ``cells_added``      38     150 at most
   ``cells_removed``    0      120 at most
   ``cells_resized``    0      none set
   ``cells_moved``      0      0
   ``nets_rerouted``    88     300 at most
   ===================  =====  ===========

The stage destroyed the wires of 84 nets, and sign-off counts 88 as
rerouted, since the router also moved some neighbours. Incremental global
routing listed one cell of the routing grid over by one track at (152.8,
82.7) um, far from the new cells, as 1.0's global routing did next to it,
and detailed routing left no violation.

3 Paths through the changed logic
=================================

On global routes the new paths from ``status_payload_bits[3]`` and
``status_payload_clear`` (pclk) into ``late_count[0]`` and the snapshot bits
missed hold by 56.3 ps at FF and 65.8 ps at SS in shift mode, where both
clocks are in phase. The stage put 11 BUFx2 in front of the first new gates
on those paths. Without that repair the stage stops, which it did once when
the repair was left out (-58 ps).

``make eco-paths`` reported the worst paths through an output of an ECO cell
on sign-off's parasitics:

.. table:: Worst slack through the ECO's cells

   ======  =====  ======  =========  =====================================================================
   Check   Mode   Corner  Slack      Path
   ======  =====  ======  =========  =====================================================================
   Setup   func   SS      +90.7 ps   ``u_core_reset.stage2`` to ``err_token`` D through 10 hold buffers
                                     of 1.0 and the new AO21
   Setup   shift  SS      +7,181 ps  As in func mode
   Hold    func   FF      +21.8 ps   ``late_crossing`` QN to the scan input of ``taps_q[5]``
   Hold    shift  FF      +45.3 ps   ``apb_penable`` to ``irq_status[2]`` through the unseen LATE term
   ======  =====  ======  =========  =====================================================================

.. code-block:: text

   Startpoint: u_apb_regs.late_crossing$_SDFF_PP0_ (clk_core)
   Endpoint:   u_upsampler.g_phase[2].taps_q[5]$_SDFF_PP0_ (clk_core)
     170.3  170.3   clock network delay (propagated)
      48.0  218.3 v u_apb_regs.late_crossing$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
       1.9  220.2 v u_upsampler.g_phase[2].taps_q[5]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
     198.4   data required time
      21.8   slack (MET)

The block's worst setup and hold stay where they were in 1.0, away from the
changed logic. The scan hop out of the new register is its closest path, and
the next step, if it were needed, would be to place the register nearer its
successor or to give the hop a hold buffer.

4 Before and after
==================

.. table:: Release 1.0 against release 1.1 (sign-off and the Vt mix script)

   ==============================  =====================  =====================
   Figure                          1.0                    1.1
   ==============================  =====================  =====================
   Setup, worst, SS func           +25.7 ps               +25.7 ps
   Hold, worst, FF (both modes)    +11.5 ps               +11.5 ps
   Shift setup, SS                 +4.87 ns               +4.87 ns
   Cells at synthesis              40,567                 40,590
   Placed cells                    47,950                 47,988
   Registers                       11,202                 11,203
   Cell area                       7,981.9 um2            7,985.8 um2
   Wire length                     387,206 um             387,441 um
   Cell leakage SS / TT / FF       117.1 / 9.71 / 6.24    117.2 / 9.71 / 6.24
                                   uW                     uW
   RVT / SLVT share                87.6% / 0%             87.7% / 0%
   Power, workload at TT           87.3 mW (estimate)     87.3 mW (estimate)
   Static IR drop                  2.47% (estimate)       2.47% (estimate)
   Register clock skew             32.4 ps                32.4 ps
   Chain lengths                   2 x 1,401, 6 x 1,400   3 x 1,401, 5 x 1,400
   ==============================  =====================  =====================

5 Not checked
=============

Sign-off's DRC reads a sample of the die's 10 um windows. Each run reads 68 of
its 338 windows. The release run's draw held no window over the ECO's cells,
so six more runs of the drc check alone (``--seed`` 1 to 6) read the same ECO
layout. Seeds 2 and 5 covered the main group of new cells, seeds 1 to 3 the
cells at ``late_count[0]``, and none found a violation. The testbench places
its events against the clear's cycle as found from a STATUS read's snapshot
cycle and aligns pclk at one phase, and five hand-made mutants of the new
interrupt logic survive it. A status sweep added later catches one of them
(Hobby-ILP release notes, section 4.3). The ECO stage was not
rerun from its placement.
