.. ==========================================================================
.. design_review.rst -- design review findings and their cover
.. ==========================================================================

=====================================
Clarence-RDC design review findings
=====================================

1 Findings
==========

The plan was reviewed against the requirements before any design work. Each
finding was shown with a failing case worked through the plan, and the plan was
fixed before the specification was written. The findings fall into three classes: ordinary operation (O), limits,
errors and mode changes (L), and budgets (B).

The following table gives each finding, its severity, the fix in the
specification and the test or run that covers it. A cover marked open has not
been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - With e = y - t and the update c = c + e*x, a main tap 10% high on a
       long mark gives e > 0 with x > 0, so every tap grows until it
       saturates.
     - high
     - The update subtracts the product: c(i) = c(i) - trunc(e) * trunc(x).
       Only the error term is taken from the adaptive PR equalizer paper.
     - Bench run adapt (c_6 written to 333, read back into the model's band). Model study ``studies.py lms``. Front-end LMS unit test with a flipped sign.
   * - O2
     - A lane-1 decision taken at zero depth has been seen by one sample only,
       so about one lane-1 bit in ten is wrong at the working noise level and
       the LMS gradient is biased.
     - medium
     - The early decision is taken one radix-4 step deeper, from the best state
       after the next step and the decisions of both steps. The errors against
       the nine ideal levels are computed ahead, so the coefficient update stays
       at edge 14.
     - Model study ``studies.py early`` (lane-1 level errors 2.35e-2 at zero depth, 5.42e-4 one step deeper). Every bench run matches the model. Latency test: 15 cycles at 13 taps.
   * - O3
     - On the PR(1,2,2,2,1) FIR output an isolated 2T mark has the ideal
       samples 0 and 0, so a 2T run found there is placed right only about half
       the time.
     - medium
     - The RLL slicer finds 2T runs from the limit-equalizer output, where 2T
       marks cross zero, delayed to align with the FIR output.
     - Bench run iso2t (2T marks with noise and asymmetry, exact words).
   * - O4
     - Read as clip then boost, a clip level of 16 maps a 4T plateau of +90
       and a 3T peak of +60 both to 16, so long-mark amplitude is lost.
     - medium
     - The limit equalizer adds the boost of the clipped samples to the
       unclipped centre sample, saturated to 8 bits.
     - Front-end limit-equalizer unit test (4T plateau of 90 stays 90 at clip 16). Bench run workload.
   * - O5
     - With the ECC data stages enabled by their input valid, bus data that
       changes in an idle cycle is not repeated.
     - low
     - ecc_s_valid repeats ecc_n_valid exactly. Data and byte enables repeat
       valid beats and hold between beats, as the interface document states.
     - Bench run ecc, and the ECC monitor in every run (data changing in idle cycles).
   * - L1
     - A sys reset in mid-traffic clears both ECC valid stages, so beats in
       flight and beats offered during the reset are lost although the ECC
       controller is not in reset.
     - high
     - The two ECC stages take no reset from this block and run every cycle.
     - Bench runs ecc (sys resets in bursts at four phases) and sys_reset.
   * - L2
     - With both FIFO pointers at 9 and a ch reset, the read side can see a
       cleared or half-changed Gray pointer and count 23 or 6 words. A one-cycle
       ch reset can be missed by the sys side altogether.
     - high
     - One FIFO reset is asserted in both domains when either internal reset
       asserts and released by each side's synchronizer. Internal resets are
       stretched to three periods of the other clock.
     - Bench runs ch_reset, ch_reset_short (one-period and 3 ns resets, one with the FIFO full) and sys_reset. Control FIFO unit test.
   * - L3
     - A ch reset between a configuration request and its acknowledge leaves
       the toggles unequal, so a write reported as failed is applied later, and
       an aborted read makes the next read complete at once with old data.
     - high
     - Both toggles of each handshake and their synchronizers clear from the
       shared reset. After either reset the sys side sends the whole held set
       once before it accepts a command that needs the ch domain.
     - Bench runs ch_reset (write cut between request and acknowledge, eight trials) and sys_reset. Control command unit test.
   * - L4
     - After a ch reset, training reads history words written before the reset
       and the packer sends words decoded from stale survivors. In a
       four-state run one unknown level reaches every coefficient.
     - medium
     - A valid flag follows each sample through history and trace-back,
       derived from counters that restart with the reset. Training and the
       packer act only on valid entries, and the levels restart from the ideal
       levels.
     - Four-state reset check on RTL, synthesized and final netlists. Bench restarts over memories that hold the previous stream. Gate simulation from random and all-ones starts (sign-off R05).
   * - L5
     - sys_rst_n falling 4 ns before an edge clears det_valid and cmd_ready
       2 ns later, inside the neighbours' budgets, so a transfer can be
       counted that the block did not make.
     - medium
     - sys_rst_n is asserted and released through its synchronizer. The
       interface document gives the edge from which no transfer occurs.
     - Bench run sys_reset (six phases) and every sys reset of every run.
   * - B1
     - dout1 lies on the north face. With the whole channel blocked, each read
       net runs 161 to 355 um to a register, 29 to 63 fF against the macro's
       27.56 fF limit, and no buffer can be placed in the blockage.
     - high
     - Two cell rows along each data face hold that macro's capture and write
       registers within 20 um of its pins. The blockage covers the rest of the
       channel.
     - Floorplan check capture_registers (120 read loads within 20 um). Sign-off electrical check (R05).
   * - B2
     - Replacing a dlygate4sd3 (0.37 ns at ff) with buf_1 cells takes six
       instances, so 240 swaps use up the ECO's 3% change budget, and the 8%
       hold-area limit fails if the frozen hold cells exceed 3.6% of cell area.
     - high
     - Banned delay cells are swapped one for one to clkdlybuf4s cells, and a
       buffer is added only where a miss remains. The frozen design keeps its
       hold cells under 4% of cell area, and every run counts the instances
       the update bans.
     - Hold-cell share script on every layout (0.09%, R05 and R08). The ECO (R09) swapped the one banned delay cell, added no hold buffer and left the share at 0.09%.
   * - B3
     - Two 8x12 products and a partial sum in one stage take about 12.4 ns of
       cell delay at ss_100C_1v60, and the latency table had no spare edge.
     - high
     - Clip and boost share one stage (edge 3), products are registered in
       carry-save form (edge 4) and the transposed add follows (edge 5). The
       latency stays at 14 edges, 15 at 11 and 13 taps.
     - Sign-off setup slack +1.224 ns at ss (R05). Latency test at 7, 9 and 13 taps.
   * - B4
     - Add, compare, select and a subtraction of the reference state's new
       metric take about 10.9 ns at ss with 14-bit metrics, and 13.3 ns with
       the 22-bit metrics that full squared errors reach.
     - medium
     - The reference state's registered metric is subtracted as a fourth
       carry-save row, branch metrics saturate to 8 bits, and the metric width
       is derived in the specification.
     - ACS unit test of the 1530 metric bound. Sign-off setup slack at ss (R05).
   * - B5
     - Sizing the outline from pre-scan, tap-free cell area gives 46.5%
       utilization rather than 45%.
     - low
     - The outline is sized from the scan-inserted netlist plus taps.
     - Outline derived from the scan-inserted netlist plus taps (specification section 7.1), utilization 45.49% routed (R05).

2 Second review
===============

A second review of the plan worked four more cases through it. Each was run as
a directed test on the frozen design (RTL of commit 295c3b0) and again after
the fix. The following table gives each case that held for the plan, in the
same form as section 1. Case S4 did not fail on the frozen design, because its
sys side takes an answer only from a change of the synchronized acknowledge,
never from equal toggles. The fix for S1 would have opened a related path,
which its priority rule closes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - A ch reset alone asserts the shared FIFO and handshake reset at once
       in the sys domain, so the read pointer, the empty flag, the word and
       the busy flags of both handshakes change inside a sys_clk period,
       where the output register and the command decoder, which are not in
       reset, sample them.
     - high
     - The shared reset is a sys_clk register one edge behind STATUS.ch_reset,
       so the sys side clears only at sys_clk edges. The FIFO write side
       takes only that reset. The ch reset is stretched to eight edges, so it
       outlasts the four sys_clk edges in which the shared reset asserts.
     - Control unit bench: no sys-side signal of the FIFO or the handshakes
       changes off a sys_clk edge, over 24 reset phases (the frozen design
       fails 23 of them). Bench run ch_reset: the held det word survives and
       every word delivered was written.
   * - S2
     - With squared errors saturated to 8 bits and no scaling, every error of
       16 or more gives 255, so noise of 16 towards a one-bit edge shift
       gives the wrong path the smaller sum (765 against 1020).
     - high
     - Already in the specification: the square is scaled by 1/16 before
       saturation, so a metric saturates only at four level steps. The sums
       of that case are 64 for the right path and 96 for the wrong one.
     - Detector unit case 2 (the case, noise of 13 on all five samples, and
       63 below saturation, in both lanes). It fails on a copy with the
       unscaled metric. Model self-test of the metric over its whole range.
   * - S3
     - ch_clk stops with ch_rst_n high. A command that needs the ch domain
       waits for an acknowledge that never comes, and every later command,
       sys registers included, waits behind it. A sys reset does not help,
       because the held set sent after it waits too.
     - high
     - A command that waits 256 sys_clk cycles on the ch side ends with
       status 5. The request stays posted, STATUS.ch_stalled is set, and ch
       commands end with status 5 at once until it answers. Commands on sys
       and held registers go on.
     - Control unit bench and bench run commands: stops in mid-traffic,
       during a READ and a WRITE, after a sys reset, and a ch reset in a
       stop (the frozen design hangs in both benches).
   * - S4
     - A ch reset clears both toggles of a waiting read-back at once. Equal
       toggles look like a finished handshake, so the sys side returns the
       old holding register with status 0.
     - medium
     - The frozen design already took an answer only from a toggle change.
       With the ch ends now cleared ahead of the sys end, a cleared toggle
       can look like an answer, so a waiting command gives STATUS.ch_reset
       priority, and the answer passes one register more than it.
     - Control unit bench and bench run ch_reset: READs and WRITEs cut by a
       ch reset at offsets a third of a ch_clk period apart give the right
       value with status 0 or status 4, on both designs.

3 Closure before hand-off
=========================

Before hand-off, every row of the interface document's table of concurrent
requests (section 6.4) that no run checked, and every mutant that survived
the sign-off bench, was given a directed test exact to the cycle. None of
the tests failed on the design as frozen, so no fix followed. The following
table gives each case, the outcome stated for it, and the test that covers
it. The unit benches run in ``make unit``, the bench runs in the sign-off
bench, and both in continuous integration. Each test was seen to fail on a
copy of the RTL with the fault or the mutant put in by hand. With these
tests the sign-off's mutant check caught 28 of 30 mutants over all modules
and 20 of 20 in control logic in run R10, against 26 and 19 in R08.

.. list-table::
   :header-rows: 1
   :widths: 5 30 27 38

   * - Id
     - Case
     - Stated outcome
     - Cover
   * - C1
     - Host write to a coefficient in the cycle in which LMS updates it,
       and in the cycles just before and after
     - the host value wins, the step of that cycle is lost, and LMS goes on
       from the written value
     - Equalizer unit bench ``equalizer_collision_tb``: taps M, M+1, 0 and
       N-1 at two step sizes, writes before, on and after the first, middle
       and last step, every coefficient checked at every edge, at 7, 9, 11
       and 13 taps. Fails when adaptation wins or the step is kept.
   * - C2
     - Host write to a reference level in the cycle in which training
       updates it, before and after it, and at a double update
     - the host value wins and training goes on from it; two updates in one
       cycle add both increments, each from the old value
     - Detector unit bench ``detector_model_tb`` case 2, every level checked
       at every edge against the model. Fails when training wins, and when a
       double update adds one increment (which case 1 of ``detector_tb``
       did not see).
   * - C3
     - OVERFLOW saturation, and a drop in the cycle of a WRITE or a READ of
       OVERFLOW
     - the count stops at 0xFFFF and stays, the newest words are dropped;
       the WRITE clears and the drop is counted (reads 1); the READ returns
       the count before the drop
     - Control unit bench ``control_overflow_tb``, with the oldest 17 words
       delivered in order and 14 drop offsets for each command. Fails with
       the saturation removed, a full FIFO that overwrites, and either
       command rule changed.
   * - C4
     - Held-register WRITE whose transfer a ch reset cuts
     - status 0, the sys copy holds the value, and the ch copy takes it
       with the held set sent after the reset
     - Control unit bench ``control_held_tb``: ch resets 0 to 200 ns after
       the header for CTRL, CLIP and STEP, 24 of them in the cut branch,
       the ch copy checked cycle by cycle. Fails when that branch answers
       status 4.
   * - C5
     - Branch-metric near-ties with trained levels off the 16-count grid
     - decoded as the reference model decodes them
     - Detector unit bench ``detector_model_tb`` case 3: six one-bit edge
       shifts meeting the right path at gaps of 0, +1 and -1 counts, bits,
       metrics and levels equal to the model.
   * - M6
     - Mutant 6: bit 0 of state 8's metric inverted in the compare of
       states 4 and 8 in the best-state search
     - the lower state wins an exact tie
     - Detector unit bench ``detector_model_tb`` case 0 (exact ties at the
       minimum at three pairs) and bench case ``directed``, in which the tie
       reaches the early decision and moves the coefficients.
   * - M8
     - Mutant 8: the STEP register's clock gate clocked by the inverted
       sys_clk
     - STEP changes at the edge that ends its WRITE
     - Equalizer unit bench ``equalizer_step_tb`` samples STEP before every
       sys_clk edge. No port can show this mutant: STEP is loaded half a
       cycle early, and its only readers, the transfer and a later READ,
       take it one or more edges after both versions hold the new value.
   * - M16
     - Mutant 16: the branch-metric limit 64 read as 96 in lane 0
     - a branch 64 counts or more from its level gives 255
     - Detector unit bench ``detector_model_tb`` case 1 (samples 64 above a
       level in both lanes) and bench case ``directed``. Case 2 of
       ``detector_tb`` missed it, because its only such branch was the
       survivor of no state.
   * - M21
     - Mutant 21: metric_valid in the detector without its reset
     - none at the ports
     - No input sequence in mode func shows it. The detector's reset rises
       only at a ch_clk edge after at least seven edges low, at which
       eq_valid is 0, so metric_valid is 0 from the release on. Only
       scan_mode rising while the reset is held shows it at the detector's
       ports (unit case 4), and none of that reaches a block port.
   * - M101
     - Mutant 101: the ch configuration copy's gate open in every cycle
     - the ch copy keeps the held set through a sys reset until the
       transfer after it
     - Bench run held_sys_reset (after sys_reset in its run): CTRL written
       0, a sys reset through the data, every coefficient still at reset.
       Control unit bench ``control_held_tb`` too.

4 Compact derivative plan
=========================

The plan of the compact derivative (specification section 9) was reviewed
against the requirements and the derivative's limits before its first
recorded layout, with a trial placement and route of the first draft at
hand. The review hunted failures against the budgets and stopped at five
serious findings. The plan was fixed as the following table gives, with the
run or test that closes each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - Id
     - Finding
     - Fix
     - Cover
   * - D1
     - The logic is 3.5 times as dense as in Release 1.0 (478,000 um2 of
       free core at 0.65 against 1,719,000 um2 at 0.18), not twice, and the
       trial overflowed global routing at the west mouths of the face
       channels, where R04 had overflowed.
     - The density is restated from the placer's count. The west side
       channel is widened to 30 um, the ECC stages are placed away from the
       banks' side pins and across the south band's wiring, and the whole
       ECC channel is kept free of other cells.
     - R12: global routing left one edge one track over (from 27 in the
       first trial) and detailed routing finished with no violation; the
       sign-off DRC of R13. An overflow of zero was not reached, and the
       record says so.
   * - D2
     - Clock latency and the register spread of the trial tree (about
       0.43 ns) were not stated against any target, the ECC first stage's
       sys_clk arrival lay about 0.26 ns from the mean, and the typical
       clock slew had no estimate.
     - The targets of section 9.5 (skew bound, slew limits, 0.5 ns for port
       registers) are stated, and the first stage is placed at the channel's
       north end inside the sys_clk tree's reach.
     - The sign-off clock checks and the project's port-skew check on the
       routed database, R13: skew 0.314 ns, slew 104 ps at tt, port
       registers at most 0.127 ns from the mean.
   * - D3
     - With the first stage near the north pins, the 1500 um of wire that
       gave its inputs hold margin in Release 1.0 is gone, so hold at ff on
       those inputs rests on the repair margin and on a port buffer.
     - Section 9.5 says so; hold is repaired at ff with the 0.15 ns margin
       like the other input paths.
     - Sign-off hold at ff on extracted parasitics for every ecc_n path,
       and the view check at ff, R13: +0.088 ns on the ECC inputs, view
       check passed.
   * - D4
     - The adaptation loop from the early decision of the best-state search
       to the LMS gradient was the worst path at placement (0.60 ns), and
       the plan gave it no budget. It cannot be pipelined, because of the
       15-cycle adaptation latency.
     - The loop is held to the same setup target as every path, with the
       datapath kept together in the west strip by timing-driven placement.
     - Sign-off setup at ss, R13: +0.973 ns, the loop not the worst path.
   * - D5
     - The IR estimate scaled the drop by 2 where the density rose 3.5
       times, and the plan did not say which figure the integration notes
       give to the chip grid's share.
     - Section 9.4 estimates about 0.15% and takes the derivative's own
       figure from its sign-off into the integration notes.
     - The sign-off IR check, R13, and the integration notes: 0.044%, set
       at a macro's supply connection as in Release 1.0.

5 Top bench from any power-up state
===================================

The compact derivative's sign-off R13 failed nine gate-level runs of its
final netlist from random start 1, and reruns of the sign-off's bench
binaries from other random starts failed on the RTL and on Release 1.0's
frozen final netlist too. The fault was the bench's, not the design's: the
bench raised det_ready when its power-on reset fell and took the words of
the first sys_clk edges, and judged the held-word rule before any reset,
while the interface (section 7.1) lets det_valid keep its power-up value
until E2 of the first sys reset. Release 1.0's sign-off passed only because
its starts (all ones and starts 1 to 3) happened not to power up with
det_valid set on the RTL and its netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - Id
     - Failing case
     - Fix
     - Cover
   * - B1
     - Start 1, compact final netlist: det word e501 taken at 184.1 ns, so
       every later word is compared one place off (nine runs). Start 69,
       RTL: word c757 at 184.1 ns (nine of twelve runs). Starts 26, 42 and
       73, Release 1.0's frozen final netlist: word 0c64 at 184.1 ns. Start
       16, compact synthesized netlist: "det word ... changed ... before it
       was taken" at 44.1 ns, before any reset. The RTL also failed every
       run from starts 28, 31 and 47 of starts 1 to 50 (a held word changed
       at 44.1 ns), the same in the sign-off's own RTL bench.
     - From power-on until E2 of the first sys reset the bench keeps
       det_ready low, takes no transfer and judges no rule on the det and
       cmd ports; from then on every rule applies as before, mid-run resets
       included. Nothing else in the bench changed.
     - ``make powerup`` (the RTL from starts 1 to 50, every run),
       ``make powerup-ci`` in continuous integration (the starts that had
       failed), ``make powerup-netlist`` on each netlist that had failed,
       and ``make powerup-faults`` (two RTL copies with a det port fault,
       both caught). Results in the run record R15.

Two more weaknesses of the bench were found while the power-up starts were
brought to the project's simulator. They were not changed with the power-up
fix, which touches nothing else, and stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - Id
     - Finding
     - Effect
     - State
   * - B2
     - ``load_case`` reads each key value with ``atoi()``, which the
       project's simulator and Icarus read without a sign, where Verilator
       takes the sign.
     - In the project's simulator every run that checks the final
       coefficients, levels or slicer spacing fails on each negative key
       value (for example COEF 2 reads -5, key read as 0), while the words
       match. The sign-off's simulator is not affected.
     - Open. Reading the value with ``$sscanf`` and ``%d`` made the RTL and
       the compact final netlist pass in the project's simulator, in a copy
       of the bench.
   * - B3
     - The ECC driver and the command filler both draw from the one
       generator at the same time step after a sys_clk edge, and their order
       is free.
     - The ECC stimulus differs between simulators from the first command
       on (2483 against 2489 beats in run adapt). The checks still hold,
       since the ECC check compares with the beats that were driven.
     - Open. Separate generators would give every simulator the same
       stimulus.

6 Spare cells and revision 2
============================

The plan of the spare base and revision 2 (specification section 10) was
reviewed twice. The first review, of the plan's first draft, found four
faults (S1 to S4). The second was made by one reviewer who had only the
requirements and the plan, and found six more (R1 to R6). The plan was
fixed as the following table gives, with the run or test that covers each
finding. R17 is the spare base's sign-off and R18 revision 2's, both in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - Id
     - Failing case
     - Fix
     - Cover
   * - S1
     - Every run reads ID in its start-up task, which fails unless
       ID[15:4] is C11. On revision 2 (0xC12D) it logs the error and leaves
       NUM_TAPS at 9, so the case runs stop with "case is for NUM_TAPS 13,
       the block has 9", and five more runs compare the same value.
     - The revision-2 bench patch sets the expected revision as one value
       (ID_REVISION), used at every ID compare.
     - The revision-2 bench on its RTL, 14 of 14 runs from start 1 and 72
       of 72 from the power-up starts of continuous integration. The
       released bench on the revision-2 RTL fails with "ID reads c12d,
       expected C11" (``make rev2-cross``). The sign-off's gate-level runs
       of the revision-2 netlist (R18).
   * - S2
     - The commands run holds det_ready low for about 122 sys_clk cycles,
       so words drop and OVERFLOW is left not zero. Revision 2 then reads
       0x000E, 0x000C and 0x000A where the bench expects 0x0006, 0x0004 and
       0x0002, and the wait for config_synced times out. A host that polls
       for exactly 0x0002 hangs after the first dropped word.
     - The revision-2 bench expects bit 3 at every STATUS compare from what
       it knows of OVERFLOW at the ports (zero after a reset or a clear
       with no drop possible, set after a read of a count that is not
       zero), and adds the overflow_status run. The interface and the
       integration notes tell a host to mask bit 3 when it polls.
     - The released bench on the revision-2 RTL fails with "data 000e,
       expected 0006", and the revision-2 bench on the released RTL with
       "STATUS reads 0002 with 31 words dropped, expected 000a". In the 72
       power-up runs every one of 6,318 STATUS compares had OVERFLOW known.
   * - S3
     - The scan shift check counts every flip-flop and fails on one outside
       the chains, and the floorplan check fails on an unreplaced one. A
       spare flip-flop that a change used would need a clock-tree sink,
       which the frozen check's clock_tree keep rejects.
     - Spares are combinational only. The integration notes state that a
       change needing state cannot be made in metal.
     - The spare check (no spare sequential, in a chain or on a scan net),
       the scan shift on both levels, and revision 2's frozen check with
       clock_tree kept (R17, R18).
   * - S4
     - Laying out revision 1 with spares under the compact derivative's
       level, configuration and build folder would make its views and
       final DEF differ from R13's and R16's under the same names, so a
       chip that took Release 1.1 could not rebuild its views.
     - The spare base is its own level, ``clarence_rdc_compact_spare``,
       with its own configuration, build folder and targets, and revision 2
       starts from its DEF. The compact derivative's files are unchanged.
     - The release run compares the compact final DEF with R13's.
   * - R1
     - The patched nets had no slew or load budget. A nor4_2 into 30 fF
       rises in 1.25 ns at ss against the 1.5 ns limit, so an output that
       crosses two group pitches (about 56 fF) would miss it, and the
       register outputs that the change loads gain wire too.
     - Each cell of the change is the free spare of its kind nearest the
       middle of its inputs' drivers and its loads, a cell on an old D net
       stands beside that net's driver, and every nor4 or nand4 output over
       70 um (any other over 200 um) is driven on by a buf_4 of its group.
       The new D5 is a mux2, so the old D5 gets no inverter.
     - The first layout of revision 2, with neither rule, failed the
       sign-off's electrical check at ss (spare_g012_nor4_0/Y 2.41 ns on
       64.3 fF), and the second an old D5 driver (47.9 fF against 26.6 fF).
       With both rules, electrical and slack pass at every corner (R18).
   * - R2
     - The exactness of the change rested on facts of the RTL that the plan
       did not state. A decode by word address, or a tag that turned a READ
       into an error, would have made the change differ from the
       revision-2 RTL at result_data[3] to [5].
     - Specification section 10.6 states the decode (the whole 8-bit
       address), the tag's part (none), the decode status of a READ of 0x00
       and 0x04 (OK in every state) and when result_data takes read_data
       (only in DECODE).
     - The revision-2 final netlist is proved equal to the revision-2 RTL
       (``make rev2-equiv-final``), and the same proof against the released
       RTL fails at result_data[3], [4] and [5] (R18). The sign-off's equiv
       and rtl checks of revision 2.
   * - R3
     - The frozen check keeps met5 and via4 only. A moved met4 strap, rail
       or via stack below met5 would pass it, and the drop (0.044% against
       3%) and LVS would not show it either.
     - A project check compares every shape of the supply nets in the
       base's DEF and in revision 2's (``scripts/special_nets.py``, in
       ``make rev2-check``).
     - It passes on revision 2 (VDD and VSS unchanged on met1 to met5) and
       fails on a copy with one met4 via stack deleted (R18).
   * - R4
     - A clear that meets a drop only by chance passes whether the
       increment or the clear wins. The bench never sets the upper bits of
       OVERFLOW alone, and the plan did not say whether OVERFLOW saturates.
     - The overflow_status run places a drop at a known sys_clk edge by
       reading OVERFLOW at successive phases, then clears exactly in that
       cycle and one cycle later, and fails after four tries without a
       coincidence. The specification states that OVERFLOW saturates at
       0xFFFF.
     - A copy of the RTL whose clear drops the word fails the run ("a clear
       in the cycle of a drop left OVERFLOW at 0, expected 1"). The upper
       nibbles of the count are not set by any run. They are covered by the
       equivalence proofs only, and this stays open.
   * - R5
     - The logic alone fills 65.5% of the free core at a placement density
       of 0.65, and the spares' 12,150 um2 raise it to about 68%, in the
       areas where the derivative's global routing was at its reserve.
     - The density stays 0.65. The spare base's utilization and routing
       figures are recorded against R13.
     - R17: 71.4% utilization at placement, three gcell edges one track
       over the reserve after global routing (one in R13), no violation
       after detailed routing. The edges over the reserve stay open, as for
       the compact derivative.
   * - R6
     - Each tie net holds 39 inputs and is dont-touch, so repair leaves it
       alone, and its slew, load and fanout were not checked by the early
       trial.
     - None needed if the sign-off's electrical check passes.
     - The spare base's electrical check, 19 of 19 items, every tie net
       included (R17).

7 Fast speed grade
==================

The plan of the fast grade (specification section 11) was reviewed before
the layout. Two findings changed the plan. The following table gives each
with its failing case, the fix and the run or test that covers it. R20 and
R21 are the fast grade's closure and sign-off, both in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 32

   * - Id
     - Failing case
     - Fix
     - Cover
   * - F1
     - The released interface lets det_ready stay low for 80 sys_clk
       cycles. At 85 MHz a word completes every 94.1 ns, and the output
       register and the 16-word FIFO hold 17. With det_ready low from edge
       P1 to P80 after word j is taken at P0, word j+18 is written 1594 to
       1634 ns after P0, before the slot freed at P81 reaches the write side
       (1643.5 ns or later), so it is dropped at every clock phase. The
       locked bench holds det_ready low for 70 cycles, so no run of it would
       show the drop. A deeper FIFO would change when a word drops, which
       the proof of equality with the released RTL rejects.
     - The fast grade states its own allowance: det_ready low for at most
       70 sys_clk cycles (1.4 us) at a time and high in at least 22% of the
       cycles over a long interval (interface section 9, integration notes).
       A chip takes the fast grade only with a demodulator that meets it.
     - The directed stall run at 11.764 ns (``make stall-fast``, R20):
       2,457 stalls of 70 to 82 cycles from 189 phases of the word cycle.
       No word is lost at 74 cycles or less, at every phase. A 75-cycle
       stall drops a word at 7 phases, where the stall starts just after a
       word has been loaded into the output register, so the worst safe
       stall is 74 cycles, not the 76 of the failing case, and the 70-cycle
       allowance keeps 4 cycles. 80 cycles drop a word at every phase. The
       same sweep claiming 80 cycles safe fails (``make
       stall-fast-bad``).
   * - F2
     - The plan let the macro field and its channels move for timing. The
       ECC pins stand over x = 682 to 774 um with the ECC channel (677 to
       779 um) under them. Moving the west column east by more than 1.7 um
       takes the channel under 100 um, moving the channel makes the 145 ECC
       wires cross a bank, and a vertical move must keep the 4.34 um
       clearance to the fixed met5 straps.
     - The macro field and the channels keep their compact places and the
       datapath its 167 um strip (specification section 11.2). Closure
       comes from synthesis and placement at the new period, sizing,
       restructuring and clock skew.
     - The fast grade's floorplan checks, which are the compact ones, in
       continuous integration and at sign-off (R21). The fast grade closed
       with the compact floorplan unchanged (R20).

8 Defects found after Release 1.3
=================================

Two design defects were found after Release 1.3. Each was shown with a failing
case, and the specification, the reference model and the RTL were fixed
together. The following table gives each defect with its severity, the fix and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - Seed 1 of the test channel at 22 dB with 13 taps and the reset
       settings (CTRL 7, CLIP 24, STEP 0x11). Every tap took a step of its
       own, and nothing held the equalizer's delay. From about pair 48,000
       the taps had drifted to a response one sample off, which decoded as
       well, and the loop held that solution to the end of the run: 26 of 37
       windows of 4,000 pairs had more than 8 wrong bits, 59,334 of 291,784
       bits were wrong, and the main tap ended at 78. Over seeds 1 to 32 of
       150,000 pairs, 4 seeds at 9 taps, 10 at 11 and 12 at 13 had a window
       out of lock, none at 7 taps.
     - high
     - Taps at equal distance from the main tap take one shared step, the
       mean of their two steps rounded toward zero, and the main tap keeps
       its own (specification section 3.4). The reset coefficients are
       symmetric, so the equalizer stays centred on the main tap. No
       register is added, and the adaptation latency stays at 15 cycles at
       13 taps.
     - Model self-test: seeds 1 and 7 at 13 taps and seed 1 at 9 taps, with
       at most 8 wrong bits in every 4,000-pair window, fail with the old
       update. Lock study ``studies.py lock`` (R23): no window out of lock
       in 32 seeds at 7, 9, 11 and 13 taps. Equalizer unit benches
       ``equalizer_lms_tb``, ``equalizer_step_tb`` and
       ``equalizer_collision_tb``, which fail on the old RTL.
   * - D2
     - Detected words flow with det_ready high. At ch_clk edge X the packer
       took the last pair of a word W and set word_valid, for a write into
       slot s at X + 1. ch_rst_n fell 0.1 ns before X + 1. The ch internal
       reset cleared word_valid at once, while the FIFO write side stayed out
       of reset until the shared reset, 2 to 4 sys_clk edges later. wr_accept
       therefore fell inside the setup window of wr_binary, wr_gray,
       drop_toggle and the slot gate latches at X + 1, so wr_gray could
       advance while slot s took no write or a runt one, and the read side
       delivered the word written 16 words earlier, or a mix, with no flag.
       Neither zero-delay simulation nor timing analysis shows it.
     - high
     - word_valid is a register under the FIFO write side's own reset. It
       takes word_done, set under the ch internal reset, one edge later, so
       the FIFO's write inputs change only at ch_clk edges while the write
       side is out of reset, and the word under them is complete. The write
       moves from k + D_final + 2 to k + D_final + 3 (interface section 3.2).
       Interface sections 3.3, 7.2 and 7.3, specification sections 5.2 and
       5.3 and the reset crossing entry of every sign-off configuration state
       the new path.
     - Unit bench ``control_reset_tb`` in ``make unit``: 92 ch resets at 18
       phases after the edges around a word's completion and at a full FIFO.
       It asserts that the write inputs change only at ch_clk edges, the
       write edge or discard of each word, that delivered words are completed
       ones in order, and the bounds of OVERFLOW. It fails on the packer of
       Release 1.3 (28 write-input changes between edges, 2,970 words at a
       wrong write edge) and passes with the fix. The stale word itself needs
       gate delays, so the bench checks the condition that prevents it.

The other paths from the ch internal reset into logic under another reset, or
under none, were read in the RTL. None puts a wrong value at a port after a ch
reset. The read-back holding register can load in part, but the command then
ends with status 4 and data 0, and every later READ captures again. The cleared
acknowledge toggles pass one register more than STATUS.ch_reset. An SRAM write
cut by the reset is always written again before it is read.

Two paths in the other direction are not mended. A sys reset alone asserts the
handshakes' ch reset between ch_clk edges. If it falls in the cycle of a take,
the ch copy of CTRL, CLIP and STEP can load in part, and it stays so until the
transfer after the reset writes the set again. If it falls in the cycle that
applies a coefficient or reference-level write, that register can take a mix of
the host's value and the adapted one, which stays while lms_en or train_en is 0
until the host writes it again. Both need the sys reset within the setup window
of one ch_clk edge. The second path would close if the write enables came from
a register under the ch internal reset loaded with the transfer's take, in
place of apply, which keeps the transfer's timing. No test covers either path.
