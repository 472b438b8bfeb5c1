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
     - COVER_O1
   * - O2
     - A lane-1 decision taken at zero depth has been seen by one sample only,
       so about one lane-1 bit in ten is wrong at the working noise level and
       the LMS gradient is biased.
     - medium
     - The early decision is taken one radix-4 step deeper, from the best state
       after the next step and the decisions of both steps. The errors against
       the nine ideal levels are computed ahead, so the coefficient update stays
       at edge 14.
     - COVER_O2
   * - O3
     - On the PR(1,2,2,2,1) FIR output an isolated 2T mark has the ideal
       samples 0 and 0, so a 2T run found there is placed right only about half
       the time.
     - medium
     - The RLL slicer finds 2T runs from the limit-equalizer output, where 2T
       marks cross zero, delayed to align with the FIR output.
     - COVER_O3
   * - O4
     - Read as clip then boost, a clip level of 16 maps a 4T plateau of +90
       and a 3T peak of +60 both to 16, so long-mark amplitude is lost.
     - medium
     - The limit equalizer adds the boost of the clipped samples to the
       unclipped centre sample, saturated to 8 bits.
     - COVER_O4
   * - O5
     - With the ECC data stages enabled by their input valid, bus data that
       changes in an idle cycle is not repeated.
     - low
     - ecc_s_valid repeats ecc_n_valid exactly. Data and byte enables repeat
       valid beats and hold between beats, as the interface document states.
     - COVER_O5
   * - L1
     - A sys reset in mid-traffic clears both ECC valid stages, so beats in
       flight and beats offered during the reset are lost although the ECC
       controller is not in reset.
     - high
     - The two ECC stages take no reset from this block and run every cycle.
     - COVER_L1
   * - L2
     - With both FIFO pointers at 9 and a ch reset, the read side can see a
       cleared or half-changed Gray pointer and count 23 or 6 words. A one-cycle
       ch reset can be missed by the sys side altogether.
     - high
     - One FIFO reset is asserted in both domains when either internal reset
       asserts and released by each side's synchronizer. Internal resets are
       stretched to three periods of the other clock.
     - COVER_L2
   * - L3
     - A ch reset between a configuration request and its acknowledge leaves
       the toggles unequal, so a write reported as failed is applied later, and
       an aborted read makes the next read complete at once with old data.
     - high
     - Both toggles of each handshake and their synchronizers clear from the
       shared reset. After either reset the sys side sends the whole held set
       once before it accepts a command that needs the ch domain.
     - COVER_L3
   * - L4
     - After a ch reset, training reads history words written before the reset
       and the packer sends words decoded from stale survivors. In a
       four-state run one unknown level reaches every coefficient.
     - medium
     - A valid flag follows each sample through history and trace-back,
       derived from counters that restart with the reset. Training and the
       packer act only on valid entries, and the levels restart from the ideal
       levels.
     - COVER_L4
   * - L5
     - sys_rst_n falling 4 ns before an edge clears det_valid and cmd_ready
       2 ns later, inside the neighbours' budgets, so a transfer can be
       counted that the block did not make.
     - medium
     - sys_rst_n is asserted and released through its synchronizer. The
       interface document gives the edge from which no transfer occurs.
     - COVER_L5
   * - B1
     - dout1 lies on the north face. With the whole channel blocked, each read
       net runs 161 to 355 um to a register, 29 to 63 fF against the macro's
       27.56 fF limit, and no buffer can be placed in the blockage.
     - high
     - Two cell rows along each data face hold that macro's capture and write
       registers within 20 um of its pins. The blockage covers the rest of the
       channel.
     - COVER_B1
   * - B2
     - Replacing a dlygate4sd3 (0.37 ns at ff) with buf_1 cells takes six
       instances, so 240 swaps use up the ECO's 3% change budget, and the 8%
       hold-area limit fails if the frozen hold cells exceed 3.6% of cell area.
     - high
     - Banned delay cells are swapped one for one to clkdlybuf4s cells, and a
       buffer is added only where a miss remains. The frozen design keeps its
       hold cells under 4% of cell area, and every run counts the instances
       the update bans.
     - COVER_B2
   * - B3
     - Two 8x12 products and a partial sum in one stage take about 12.4 ns of
       cell delay at ss_100C_1v60, and the latency table had no spare edge.
     - high
     - Clip and boost share one stage (edge 3), products are registered in
       carry-save form (edge 4) and the transposed add follows (edge 5). The
       latency stays at 14 edges, 15 at 11 and 13 taps.
     - COVER_B3
   * - B4
     - Add, compare, select and a subtraction of the reference state's new
       metric take about 10.9 ns at ss with 14-bit metrics, and 13.3 ns with
       the 22-bit metrics that full squared errors reach.
     - medium
     - The reference state's registered metric is subtracted as a fourth
       carry-save row, branch metrics saturate to 8 bits, and the metric width
       is derived in the specification.
     - COVER_B4
   * - B5
     - Sizing the outline from pre-scan, tap-free cell area gives 46.5%
       utilization rather than 45%.
     - low
     - The outline is sized from the scan-inserted netlist plus taps.
     - COVER_B5
