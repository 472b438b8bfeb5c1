// ============================================================================
// equalizer_lms_tb.sv    Single LMS steps against hand-computed coefficients
// ============================================================================

`timescale 1ns / 1ps

module equalizer_lms_tb #(
    parameter int NUM_TAPS = 9
);

    localparam int MAIN_TAP    = (NUM_TAPS - 1) / 2;
    localparam int SAMPLE_EDGE = (NUM_TAPS >= 11) ? 9 : 8;
    localparam int UPDATE_EDGE = SAMPLE_EDGE + 6;
    localparam int EARLY_EDGE  = SAMPLE_EDGE + 4;
    localparam int FIRST_PAIR  = (NUM_TAPS - MAIN_TAP + 1) / 2;
    localparam int STEP_PAIR   = 20;
    localparam int EDGES       = 60;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [7:0]  adc_data0 = '0;
    logic [7:0]  adc_data1 = '0;
    logic        lms_en = 1'b1;
    logic [1:0]  lms_mu = 2'd1;
    logic        coef_wr_en = 1'b0;
    logic [3:0]  coef_wr_index = '0;
    logic [11:0] coef_wr_data = '0;
    logic [3:0]  coef_rd_index = '0;
    logic        early_valid = 1'b0;
    logic [3:0]  early_level0 = 4'd4;
    logic [3:0]  early_level1 = 4'd4;
    logic        eq_valid;
    logic [9:0]  eq_sample0;
    logic [9:0]  eq_sample1;
    logic [11:0] coef_rd_data;
    logic [5:0]  slicer_off_mark;
    logic [5:0]  slicer_off_space;

    always #5 clk = ~clk;

    rdc_equalizer #(
        .NUM_TAPS (NUM_TAPS)
    ) u_dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .adc_data0        (adc_data0),
        .adc_data1        (adc_data1),
        .clip_level       (7'd0),
        .lms_en           (lms_en),
        .lms_mu           (lms_mu),
        .slicer_en        (1'b0),
        .coef_wr_en       (coef_wr_en),
        .coef_wr_index    (coef_wr_index),
        .coef_wr_data     (coef_wr_data),
        .coef_rd_index    (coef_rd_index),
        .early_valid      (early_valid),
        .early_level0     (early_level0),
        .early_level1     (early_level1),
        .eq_valid         (eq_valid),
        .eq_sample0       (eq_sample0),
        .eq_sample1       (eq_sample1),
        .coef_rd_data     (coef_rd_data),
        .slicer_off_mark  (slicer_off_mark),
        .slicer_off_space (slicer_off_space)
    );

    // ------------------------------------------------------------------------
    // Scenario state
    // ------------------------------------------------------------------------

    int errors = 0;
    int steps = 0;
    int edge_count = 0;
    int step_sample0;
    int step_sample1;
    bit early_every_pair;
    int step_level0;
    int step_level1;
    int write_edge;
    int write_index;
    int write_value;
    int expected [NUM_TAPS];
    logic [NUM_TAPS-1:0][11:0] previous;

    // Inputs for the next edge. Pair p is taken at edge p+1. With the clip
    // level at 0 the limit equalizer passes samples unchanged.
    always @(posedge clk) begin
        int pair;
        int early_pair;
        edge_count <= rst_n ? edge_count + 1 : 0;
        pair       = edge_count + 1;
        early_pair = edge_count + 1 - EARLY_EDGE;
        adc_data0 <= (rst_n && pair == STEP_PAIR) ? 8'(step_sample0) : 8'd0;
        adc_data1 <= (rst_n && pair == STEP_PAIR) ? 8'(step_sample1) : 8'd0;
        if (rst_n && early_pair >= FIRST_PAIR && (early_every_pair || early_pair == STEP_PAIR)) begin
            early_valid  <= 1'b1;
            early_level0 <= (early_pair == STEP_PAIR) ? 4'(step_level0) : 4'd4;
            early_level1 <= (early_pair == STEP_PAIR) ? 4'(step_level1) : 4'd4;
        end else begin
            early_valid  <= 1'b0;
            early_level0 <= 4'd4;
            early_level1 <= 4'd4;
        end
        coef_wr_en    <= rst_n && (edge_count + 2 == write_edge);
        coef_wr_index <= 4'(write_index);
        coef_wr_data  <= 12'(write_value);
    end

    // Coefficients may change only at the host write and at the step
    always @(negedge clk) begin
        if (rst_n && edge_count > 0 && u_dut.coefficients != previous) begin
            if (edge_count != write_edge && edge_count != STEP_PAIR + UPDATE_EDGE) begin
                errors++;
                $display("MISMATCH coefficients changed at edge %0d", edge_count);
            end
        end
        previous = u_dut.coefficients;
    end

    function automatic int toward_zero(input int value, input int shift);
        return (value >= 0) ? (value >>> shift) : -((-value) >>> shift);
    endfunction

    task automatic run_step(input string name, input int sample0, input int sample1, input int level0, input int level1, input bit every_pair, input int mu, input bit enable, input int preset_edge, input int index, input int value, input int delta_low, input int delta_main, input int delta_high);
        rst_n            = 1'b0;
        step_sample0     = sample0;
        step_sample1     = sample1;
        step_level0      = level0;
        step_level1      = level1;
        early_every_pair = every_pair;
        lms_mu           = 2'(mu);
        lms_en           = enable;
        write_edge       = preset_edge;
        write_index      = index;
        write_value      = value;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (int i = 0; i < NUM_TAPS; i++) begin
            expected[i] = (i == MAIN_TAP) ? 256 : 0;
        end
        if (preset_edge < STEP_PAIR + UPDATE_EDGE) begin
            expected[index] = value;
        end
        expected[MAIN_TAP - 1] += toward_zero(delta_low + delta_high, 1);
        expected[MAIN_TAP]     += delta_main;
        expected[MAIN_TAP + 1] += toward_zero(delta_low + delta_high, 1);
        for (int i = 0; i < NUM_TAPS; i++) begin
            expected[i] = (expected[i] > 2047) ? 2047 : (expected[i] < -2048) ? -2048 : expected[i];
        end
        if (preset_edge == STEP_PAIR + UPDATE_EDGE) begin
            expected[index] = value;
        end
        repeat (EDGES) @(negedge clk);

        // Every tap through the read port, and one index past the last tap
        for (int i = 0; i <= NUM_TAPS; i++) begin
            coef_rd_index = 4'(i);
            @(negedge clk);
            if (i == NUM_TAPS) begin
                if (coef_rd_data !== 12'd0) begin
                    errors++;
                    $display("MISMATCH %s: index %0d reads %0d, expected 0", name, i, coef_rd_data);
                end
            end else if ($signed(coef_rd_data) != expected[i]) begin
                errors++;
                $display("MISMATCH %s: c%0d = %0d, expected %0d", name, i, $signed(coef_rd_data), expected[i]);
            end
        end
        steps++;
    endtask

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    // Deltas are -(e0*x(n+M-i) + e1*x(n+1+M-i)) for taps M-1, M and M+1, with
    // e = (y - 8t) >> (3 + MU) and x = z >> 4, both rounded toward zero.
    // Taps M-1 and M+1 then both take the mean of their two deltas, rounded
    // toward zero.
    initial begin
        // y = 64, -33, t = 0: e = 4, -2 and x = 4, -2. Host write to c(M+1)
        // at the step edge.
        run_step("ideal zero", 64, -33, 4, 4, 1'b1, 1, 1'b1, STEP_PAIR + UPDATE_EDGE, MAIN_TAP + 1, 291, 8, -20, 8);

        // y = -100, 127, 8t = -64: e = -36 >> 3 = -4, 191 >> 3 = 23 and
        // x = -6, 7. Host write to c(M) at the step edge.
        run_step("low levels", -100, 127, 0, 0, 1'b0, 0, 1'b1, STEP_PAIR + UPDATE_EDGE, MAIN_TAP, 170, 28, -185, 138);

        // c(M+1) preset to 2046: y = 16, 27, 8t = 0, 64: e = 1, -2 and x = 1,
        // -6. c(M+1) saturates at 2047.
        run_step("high saturation", 16, -100, 4, 8, 1'b0, 1, 1'b1, 5, MAIN_TAP + 1, 2046, 6, -13, 2);

        // c(M+1) preset to -2047: y = 16, -28, 8t = 0, -64: e = 1, 2 and
        // x = 1, 6. c(M+1) saturates at -2048.
        run_step("low saturation", 16, 100, 4, 0, 1'b0, 1, 1'b1, 5, MAIN_TAP + 1, -2047, -6, -13, -2);

        // y = -92, 112, 8t = -64: e = -28 >> 3 = -3, 176 >> 3 = 22 and
        // x = -5, 7. The pair of steps sums to -131, which halves toward zero
        // to -65, where a floor would give -66.
        run_step("odd pair sum", -92, 112, 0, 0, 1'b0, 0, 1'b1, 1000, 0, 0, 21, -169, 110);

        // Adaptation off: the same pair as the first step changes nothing
        run_step("adaptation off", 64, -33, 4, 4, 1'b1, 1, 1'b0, 1000, 0, 0, 0, 0, 0);

        if (errors == 0 && steps == 6) begin
            $display("PASS equalizer_lms NUM_TAPS=%0d steps=%0d", NUM_TAPS, steps);
        end else begin
            $display("FAIL equalizer_lms NUM_TAPS=%0d mismatches=%0d", NUM_TAPS, errors);
            $fatal(1);
        end
        $finish;
    end

endmodule
