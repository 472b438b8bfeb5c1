// ============================================================================
// rdc_lms.sv    Decision-directed LMS coefficient update
// ============================================================================

module rdc_lms #(
    parameter int NUM_TAPS       = 9,
    parameter int OUTPUT_LATENCY = 7
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic signed [7:0]            sample0,
    input  logic signed [7:0]            sample1,
    input  logic signed [9:0]            filtered0,
    input  logic signed [9:0]            filtered1,
    input  logic                         lms_en,
    input  logic        [1:0]            lms_mu,
    input  logic                         early_valid,
    input  logic        [3:0]            early_level0,
    input  logic        [3:0]            early_level1,
    input  logic                         coef_wr_en,
    input  logic        [3:0]            coef_wr_index,
    input  logic        [11:0]           coef_wr_data,
    input  logic        [3:0]            coef_rd_index,
    output logic        [11:0]           coef_rd_data,
    output logic        [NUM_TAPS-1:0][11:0] coefficients
);

    localparam int MAIN_TAP     = (NUM_TAPS - 1) / 2;
    localparam int OLDEST_PAIR  = (MAIN_TAP - NUM_TAPS + 1) >>> 1;
    localparam int SAMPLE_DEPTH = OUTPUT_LATENCY + 2 - OLDEST_PAIR;
    localparam int OUTPUT_DELAY = 4;

    // ------------------------------------------------------------------------
    // Truncated sample line
    // ------------------------------------------------------------------------

    // Entry d holds the pair that left the limit equalizer d+1 cycles ago.
    // Sample 2k+offset of the pair k in the selection stage is in entry
    // OUTPUT_LATENCY+1-floor(offset/2).
    logic signed [3:0] truncated0 [SAMPLE_DEPTH];
    logic signed [3:0] truncated1 [SAMPLE_DEPTH];

    // Both truncations round toward zero. A floor would turn every small
    // negative value into -1 and bias all taps negative.
    function automatic logic signed [3:0] truncated_sample(input logic signed [7:0] sample);
        logic signed [7:0] biased;
        biased = sample + (sample[7] ? 8'sd15 : 8'sd0);
        return biased[7:4];
    endfunction

    always_ff @(posedge clk) begin
        truncated0[0] <= truncated_sample(sample0);
        truncated1[0] <= truncated_sample(sample1);
        for (int d = 1; d < SAMPLE_DEPTH; d++) begin
            truncated0[d] <= truncated0[d - 1];
            truncated1[d] <= truncated1[d - 1];
        end
    end

    function automatic logic signed [3:0] window_sample(input int offset);
        int pair;
        pair = offset >>> 1;
        if (offset % 2 == 0) begin
            return truncated0[OUTPUT_LATENCY + 1 - pair];
        end
        return truncated1[OUTPUT_LATENCY + 1 - pair];
    endfunction

    // ------------------------------------------------------------------------
    // Error candidates
    // ------------------------------------------------------------------------

    logic signed [9:0] delayed0 [OUTPUT_DELAY];
    logic signed [9:0] delayed1 [OUTPUT_DELAY];

    always_ff @(posedge clk) begin
        delayed0[0] <= filtered0;
        delayed1[0] <= filtered1;
        for (int d = 1; d < OUTPUT_DELAY; d++) begin
            delayed0[d] <= delayed0[d - 1];
            delayed1[d] <= delayed1[d - 1];
        end
    end

    // One truncated error for each of the nine ideal levels 8*t = 16*q - 64,
    // so the early decision only selects in the next stage.
    function automatic logic signed [7:0] truncated_error(input logic signed [9:0] filtered, input int level, input logic [1:0] mu);
        logic signed [10:0] error;
        logic signed [10:0] biased;
        logic signed [10:0] shifted;
        error   = 11'(filtered) - 11'(16 * level - 64);
        biased  = error + (error[10] ? 11'((8 << mu) - 1) : 11'sd0);
        shifted = biased >>> (3 + mu);
        return shifted[7:0];
    endfunction

    logic signed [7:0] errors0 [9];
    logic signed [7:0] errors1 [9];

    always_ff @(posedge clk) begin
        for (int level = 0; level < 9; level++) begin
            errors0[level] <= truncated_error(delayed0[OUTPUT_DELAY - 1], level, lms_mu);
            errors1[level] <= truncated_error(delayed1[OUTPUT_DELAY - 1], level, lms_mu);
        end
    end

    // ------------------------------------------------------------------------
    // Error selection and error-sample products
    // ------------------------------------------------------------------------

    // A level outside 0..8 never comes from the detector and selects no error.
    logic signed [7:0] selected0;
    logic signed [7:0] selected1;

    assign selected0 = (early_level0 < 4'd9) ? errors0[early_level0] : 8'sd0;
    assign selected1 = (early_level1 < 4'd9) ? errors1[early_level1] : 8'sd0;

    // Taps at equal distance from the main tap share one step, the mean of
    // their two steps, so the equalizer stays symmetric about the main tap
    // and cannot slide to a response one sample off.
    logic signed [10:0] gradient0 [NUM_TAPS];
    logic signed [10:0] gradient1 [NUM_TAPS];
    logic               update_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= early_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int tap = 0; tap < NUM_TAPS; tap++) begin
            gradient0[tap] <= 11'(selected0) * 11'(window_sample(MAIN_TAP - tap));
            gradient1[tap] <= 11'(selected1) * 11'(window_sample(MAIN_TAP + 1 - tap));
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient registers
    // ------------------------------------------------------------------------

    // The shared step is halved toward zero, as the reference model does
    function automatic logic [11:0] adapted(input logic [11:0] coefficient, input logic signed [13:0] step,
                                            input logic shared);
        logic signed [13:0] halved;
        logic signed [15:0] total;
        logic        [11:0] result;
        halved = (step + $signed({13'd0, step[13]})) >>> 1;
        total  = 16'($signed(coefficient)) - 16'(shared ? halved : step);
        result = total[11:0];
        if (total > 16'sd2047) begin
            result = 12'h7ff;
        end
        if (total < -16'sd2048) begin
            result = 12'h800;
        end
        return result;
    endfunction

    logic signed [13:0] pair_steps [MAIN_TAP + 1];

    always_comb begin
        pair_steps[0] = 14'(gradient0[MAIN_TAP]) + 14'(gradient1[MAIN_TAP]);
        for (int distance = 1; distance <= MAIN_TAP; distance++) begin
            pair_steps[distance] = 14'(gradient0[MAIN_TAP - distance]) + 14'(gradient1[MAIN_TAP - distance])
                                 + 14'(gradient0[MAIN_TAP + distance]) + 14'(gradient1[MAIN_TAP + distance]);
        end
    end

    logic adapt;

    assign adapt = update_valid & lms_en;

    generate
        for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : g_tap
            localparam int DISTANCE = (tap < MAIN_TAP) ? MAIN_TAP - tap : tap - MAIN_TAP;

            logic        host_write;
            logic        gated_clk;
            logic [11:0] value;

            assign host_write = coef_wr_en & (coef_wr_index == 4'(tap));

            // The clock also runs during reset, so the reset value is loaded
            // where a simulator starts with the reset already low and sees
            // no reset edge.
            rdc_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (host_write | adapt | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            // The host value wins over an adaptation step in the same cycle
            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= (tap == MAIN_TAP) ? 12'd256 : 12'd0;
                end else if (host_write) begin
                    value <= coef_wr_data;
                end else begin
                    value <= adapted(value, pair_steps[DISTANCE], DISTANCE != 0);
                end
            end

            assign coefficients[tap] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Host read
    // ------------------------------------------------------------------------

    assign coef_rd_data = (coef_rd_index < 4'(NUM_TAPS)) ? coefficients[coef_rd_index] : 12'd0;

endmodule
