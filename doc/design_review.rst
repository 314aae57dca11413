.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

=========================
Hobby-ILP design review
=========================

1 Findings
==========

The plan was reviewed against the statement of work by working concrete cases
through it, before any design work. Each finding below gives the failing case,
its severity, the fix that is now in the specification or the plan, and the
testbench run or flow step that covers it. The testbench runs are named as in
the testbench's run list. Findings E1 and E2 came after release 1.0 and are
fixed in release 1.1 by a functional ECO (Interface specification, section
8.3). E1 was raised against the released block, and E2 was found while the fix
was worked out. Findings G1 to G4 were raised against the plan of the 1.25 GHz grade
(Implementation plan, section 9) and are fixed in that plan. G5 to G9 came from
the review of that plan's RTL change (section 9.11), made on the requirements,
the plan and the interface specification only. Findings H1 to H5 were raised
against the plan of the grade's second layout, release 1.3 (Implementation
plan, section 10), and are fixed in that plan.

.. table:: Review findings

   =====  ========  ===========================================================  ===========================================================  ==============================
   ID     Severity  Failing case                                                 Fix                                                          Covered by
   =====  ========  ===========================================================  ===========================================================  ==============================
   R1     Critical  A finished sum left its accumulator ring only when the       Each sum goes from the adder output to the compare at        Runs ``workload`` (last block)
                    slot was reused by the next pass, so the last block before   y = 15, and the ring entry restarts at y = 0.                and ``late`` (single block
                    a pause never finished and was sent as late.                                                                              after idle)
   R2     Critical  One segment register loaded in 2 cycles and filtered in      A staging register loads the next base row while the         Run ``workload`` (block 8 at
                    12, so rows took 14 cycles against a 12-cycle ring, and      current row filters, so every row takes 12 cycles. The       step 16 with 93 base words,
                    the first block of a block row at step 16 ended its passes   worst block is 157 words.                                    interval within 600)
                    after cycle 600.
   R3     Critical  Registered readies stayed high in the cycle after a          ``tok_ready`` pulses once per admission. The pixel port has  Runs ``workload`` and
                    transfer, so a held ``tok_valid`` let a second token in,     a two-entry input buffer with ``px_ready`` from its          ``stalls`` (valid held high
                    and the word after ``px_last`` was lost.                     occupancy.                                                   across ``px_last``)
   R4     Critical  Toggle synchronizers made a false frame start after a core   Four-phase level handshakes, each side reset in its own      Runs ``core_reset`` and
                    reset that followed an odd number of frame starts, and       domain, and the core's reset state crosses to pclk and       ``apb_reset`` (each reset in
                    could acknowledge a kernel write that never happened.        withdraws pending requests.                                  every handshake cycle)
   R5     Major     A frame start waited for an idle core that a steady token    A frame-start request closes admission at once, the blocks   Run ``kernels`` (frame start
                    stream never gave.                                           in flight drain, then settings latch and the phase table     mid-stream, kernel write
                                                                                 loads.                                                       during the drain)
   R6     Major     Clamping word addresses at the frame edge gave p0..p7 where  Segment position j is loaded from column clamp(start + j)    Run ``borders``
                    p0 p0 p0 p0 p1 was needed.                                   in one aligning stage.
   R7     Major     Lane 1 at a fixed offset from lane 0 is wrong at step 11,    Lane 1's taps take a 2:1 select over nine pixels from bit    Run ``steps`` (steps 1 to 16)
                    where it is 0 or 1 pixel behind on alternate pairs.          4 of the position difference.
   R8     Major     Steps 17 to 31 need up to 53 rows and columns, which alias   A step outside 1 to 16 is taken as 16 and sets ERR_TOKEN.    Runs ``steps`` and ``errors``
                    in the 32-row region.
   R9     Major     With synchronous resets, flops behind a closed clock gate    Each domain's reset is forced into every clock-gate enable   Runs ``core_reset``,
                    kept old values, and a ready still high at the reset edge    and forces both readies low.                                 ``both_resets``; four-state
                    completed a transfer into logic in reset.                                                                                 reset simulation
   R10    Major     ``u_source_ram`` (84 um) under ``u_tpwin_ram`` (46.8 um)     ``u_source_ram`` moves east of ``u_tpwin_ram``, with one     Floorplan check in CI; placed
                    needs 130.8 um in a 125 um core.                             more register stage on its output.                           timing of the source path
   R11    Minor     Keeping the first equal sum returned (dy 2, dx 0) where the  Compare key ``{SAD, dy, dx}``, lowest wins.                  Run ``ties``
                    rule gives (dy 1, dx 8), because pass 0 ends first.
   R12    Minor     The kernel memory's pins cannot face north-east, since they  MY, pins east toward the phase table.                        Floorplan check in CI
                    run on horizontal M4.
   S1     Critical  The window origin was a multiple of the rounded step, so at  SCALE_X and SCALE_Y hold the exact ratio in Q14 from frame   Runs ``kernels`` (scale 3:2)
                    3:2 a block at column 239 sat 159 base pixels left of its    start. The origin comes from them, and the token's step      and ``random``
                    place, and the model shared the error.                       only steps within the window.
   S2     Major     An asynchronous reset assertion reached synchronous D        Both resets are asserted and released through their          Runs ``core_reset`` and
                    inputs inside their setup window, so a kernel write could    synchronizer, and the minimum lengths include the two        ``both_resets``
                    land at a mixed address.                                     stages.
   S3     Major     After a core reset in mid-block, the fetch unit's leftover   ``rst_core_n`` also resets the fetch unit's streams, which   Run ``core_reset`` (the
                    words became the next block's data.                          restart from a new token.                                    fetch model restarts)
   S4     Major     A pclk reset cleared the request payload while the core      The payload registers are not reset by ``presetn`` and load  Run ``apb_reset`` (settings
                    still saw the request, so it could latch reset-value         only when request and acknowledge are both low. A            never at reset values)
                    settings.                                                    withdrawn frame start keeps the old settings.
   S5     Major     A dropped word carrying ``px_last`` hung the block, and      ``px_last`` ends the data even on a dropped word. Temporal   Run ``errors``
                    "consecutive" halves were read as adjacent in the stream.    halves are consecutive among temporal words.
   E1     Major     A STATUS_CLR write and an event in the same clk_core cycle   The event wins over the clear, and LATE_COUNT cleared in     Run ``registers`` (release 1.1
                    lost the event: the flag read clear, LATE_COUNT missed it,   the cycle of a late event ends at 1. A cleared condition     bench: each event in the
                    and no interrupt followed, because the flag never rose.      reads low in the pclk domain until the handshake ends, so    clear's cycle, flag clear and
                                                                                 an event in or after the clear's cycle sets its IRQ_STATUS   set before)
                                                                                 bit then.
   E2     Minor     An event a few cycles before the clear raised its flag for   The clear keeps the flags it found in the status snapshot,   Run ``registers`` (release 1.1
                    less time than the pclk synchronizer needs, so its           and an event that pclk had not yet seen sets its IRQ_STATUS  bench: each event one cycle
                    interrupt was lost at random when the clear followed.        bit when the write completes. LATE reaches pclk through a    before and after the clear's
                                                                                 register one cycle behind the flag, as the error condition   cycle)
                                                                                 does.
   G1     Major     The west and east ports had 480 and 440 ps. The 1.1 path     About 390 ps (west) and 350 ps (east) are budgeted. Hold     The grade's placed and signed-
                    from ``px_valid`` to the input buffer's enables, +35.9 ps    repair is kept off the valid inputs' paths, so the hold      off port paths at SS, with the
                    at 889 ps, has about -53 ps at 800 ps, because uncertainty,  delay of ``px_data`` goes onto its own branches, and setup   ``px_valid`` path before and
                    setup and the capture clock take about 90 ps and four        repair splits the valid fan-out of 46.                       after
                    ``px_data`` hold buffers sit on its D segment.
   G2     Major     A pipeline stage was budgeted against the 1,280-cycle slot.  Added cycles are budgeted against the 10 cycles left in the  The worst-case block (157
                    The worst-case interval is 590 cycles in 33 slots of 12      worst-case interval, and the plan restates the interval for  words, first of a block row at
                    cycles, so a stage that pushes a ring row past its slot      the grade.                                                   step 16) in the workload run,
                    gives 602, while the workload run reads 576 plus the stage                                                                reporting the interval
                    and passes.
   G3     Major     The outline holds 52% starting utilization within half a     Cells at the floorplan are held to about 7,450 um2, the      The floorplan check and the
                    point only, 142 um2 of cells, and a mid-tree cut of the      speed comes mainly from work after the floorplan, and every  utilization script on the
                    vertical product adds about 280 um2 (52.93%).                netlist change counts against that area.                     grade's floorplan
   G4     Major     A grade setting that reached the 1.0 flow would change its   The grade's settings live in their own file or in variables  ``make release-sums`` in
                    final DEF, and both release configurations would still       whose defaults build 1.0, and ``make signoff`` fails when    ``make signoff``, seen to fail
                    pass, since the record check allows 2% of the period and     1.0 or 1.1 does not rebuild to its released final DEF and    on a moved pin
                    the 1.1 frozen check compares with the rebuilt 1.0 DEF.      netlist.
   G5     Major     Read as one completion term with the core reset in it, the   No change. The completion with pslverr while the core is     Runs ``core_reset`` (access
                    new input would also delay the pslverr completion of an      seen in reset is a term of its own, ahead of the new one,    held by a frame start drain,
                    access behind a frame start, so a minimum core reset could   and is unchanged. The plan now says so.                      pslverr) and ``apb_reset`` on
                    end before the request dropped and the core would perform                                                                 the grade's RTL and netlists
                    an access that software saw fail.
   G6     Major     The plan and the specification blamed the 800 ps period. At  The specification says that releases 1.0 and 1.1 do not      Specification section 8.3;
                    889 ps the four cycles take 3.56 ns, also under one pclk     guarantee the order, and the plan gives the phase as the     runs record 012
                    period, so both acknowledges meet at one pclk edge at about  cause.
                    29% of phases.
   G7     Minor     The new rule read without conditions, but a frame start      The rule covers a frame start that completes with            Specification sections 8.3 and
                    withdrawn by either reset sets no FRAME_DONE, and irq shows  FRAME_DONE, and irq only when FRAME_DONE is enabled.         11
                    FRAME_DONE only when it is enabled.
   G8     Minor     The area bound of 7,451 um2 gives 52.501% and fails the      The plan states 7,450 um2 and 79 um2 of headroom.            Utilization script on the
                    floorplan check. The true bound is 7,450.4 um2.                                                                           grade's floorplan
   G9     Minor     The specification's memory powers add up to 46 mW, not the   The plan names sign-off's memory figure as the one used and  Sign-off's ``ir`` check on the
                    74.4 mW used for the drop estimate, which leaves less room   says that the grade's own drop decides.                      grade and the scaled estimate
                    for logic power before 3%.                                                                                                in its run record
   H1     Major     A capture register at the west pins was offered. At 52.5%    The option is dropped. The RTL stays 1.2's, and the hold     The utilization script and the
                    the cells may take 7,450.6 um2 and 1.2 takes 7,393.1 um2,    delay of the west inputs is fixed in the layout.             floorplan check on the 1.3
                    so 57.5 um2 remain, while 206 scan flip-flops take 75.1 um2                                                               floorplan
                    and a third input buffer entry brings the change to about
                    126 um2 (52.72%).
   H2     Major     The ports' flow hold was taken as 8 to 17 ps pessimistic,    The flow's hold on global routes is compared with sign-      The comparison by port group
                    but the flow reads hold better than sign-off overall and     off's on the 1.2 layout by port group first (Implementation  in runs record 015, and sign-
                    1.2's worst hold is an APB input (+11.1 ps), so a relaxed    plan, section 10.3). The west ports are pessimistic on       off's hold at FF and SS in
                    port model gives about +3 to -6 ps there.                    average but not at the tail, and the APB ports are           both modes on 1.3
                                                                                 optimistic, so the port model is kept.
   H3     Major     Hold buffers removed after recovery sit on the ends that     No buffer is removed after recovery. The needless buffers    ``recovery-check`` and ``vt-
                    recovery slowed, so taking them down to the 10 ps margin     came from the router's padding beyond the margin, which is   mix`` on the 1.3 layout
                    leaves hold below the worst before recovery and the          turned off, so they are never put in.
                    recovery check fails, as on a 1 ps loss in runs record 007.
   H4     Major     1.2 is built with its own settings, so a fix of the          Every 1.3 change of shared flow code is behind a setting     ``make release-sums`` with the
                    dont_touch fault in shared code would drop 1.2's two hold    that only the 1.3 settings file sets, 1.2's file is as       1.2 rows, seen to fail on a
                    buffers and change its final DEF, and the released sums      released, and 1.2's final DEF and netlist join the released  changed 1.2 DEF, and ``make
                    held rows for 1.0 and 1.1 only.                              sums.                                                        signoff`` from a clean
                                                                                                                                              checkout
   H5     Major     The port budgets count from the block's own mean clock       The mean arrival of both clocks at SS and FF stays within 5  ``make clock-match`` on the
                    arrival, so a tree one level shallower (about 295 ps at SS)  ps of 1.2's, with root padding if the tree changes.          1.3 views check against 1.2's,
                    passes sign-off, while a parent balanced to 1.2 loses about                                                               and the Liberty views' clock
                    34 ps of west-input setup and 24 ps of east-output hold at                                                                latency
                    FF.
   =====  ========  ===========================================================  ===========================================================  ==============================
