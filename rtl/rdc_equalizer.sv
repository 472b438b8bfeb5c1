// ============================================================================
// rdc_equalizer.sv    Read-channel front end, ADC port to detector input
// ============================================================================

module rdc_equalizer #(
    parameter int NUM_TAPS = 9
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic        [7:0] adc_data0,
    input  logic        [7:0] adc_data1,
    input  logic        [6:0] clip_level,
    input  logic              lms_en,
    input  logic        [1:0] lms_mu,
    input  logic              slicer_en,
    input  logic              coef_wr_en,
    input  logic        [3:0] coef_wr_index,
    input  logic       [11:0] coef_wr_data,
    input  logic        [3:0] coef_rd_index,
    input  logic              early_valid,
    input  logic        [3:0] early_level0,
    input  logic        [3:0] early_level1,
    output logic              eq_valid,
    output logic        [9:0] eq_sample0,
    output logic        [9:0] eq_sample1,
    output logic       [11:0] coef_rd_data,
    output logic        [5:0] slicer_off_mark,
    output logic        [5:0] slicer_off_space
);

    // FIR output edge counted from the ADC register edge of the pair (edge 1)
    localparam int MAIN_TAP       = (NUM_TAPS - 1) / 2;
    localparam int OUTPUT_LATENCY = 5 + (MAIN_TAP + 1) / 2;

    // The first pair whose whole FIR window, look-ahead included, was taken
    // after reset release.
    localparam int FIRST_PAIR  = (NUM_TAPS - MAIN_TAP + 1) / 2;
    localparam int FILL_CYCLES = FIRST_PAIR + OUTPUT_LATENCY;

    // ------------------------------------------------------------------------
    // ADC input register
    // ------------------------------------------------------------------------

    logic signed [7:0] sample0;
    logic signed [7:0] sample1;

    always_ff @(posedge clk) begin
        sample0 <= adc_data0;
        sample1 <= adc_data1;
    end

    // ------------------------------------------------------------------------
    // Pipeline fill
    // ------------------------------------------------------------------------

    logic [3:0] fill_count;
    logic       pipeline_full;

    assign pipeline_full = (fill_count == 4'(FILL_CYCLES));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 4'd0;
            eq_valid   <= 1'b0;
        end else begin
            if (!pipeline_full) begin
                fill_count <= fill_count + 4'd1;
            end
            eq_valid <= pipeline_full;
        end
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    logic signed [7:0]           boosted0;
    logic signed [7:0]           boosted1;
    logic signed [9:0]           filtered0;
    logic signed [9:0]           filtered1;
    logic [NUM_TAPS-1:0][11:0]   coefficients;

    rdc_limit_eq u_limit_eq (
        .clk        (clk),
        .clip_level (clip_level),
        .sample0    (sample0),
        .sample1    (sample1),
        .boosted0   (boosted0),
        .boosted1   (boosted1)
    );

    rdc_fir #(
        .NUM_TAPS (NUM_TAPS)
    ) u_fir (
        .clk          (clk),
        .sample0      (boosted0),
        .sample1      (boosted1),
        .coefficients (coefficients),
        .filtered0    (filtered0),
        .filtered1    (filtered1)
    );

    rdc_lms #(
        .NUM_TAPS       (NUM_TAPS),
        .OUTPUT_LATENCY (OUTPUT_LATENCY)
    ) u_lms (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .sample0       (boosted0),
        .sample1       (boosted1),
        .filtered0     (filtered0),
        .filtered1     (filtered1),
        .lms_en        (lms_en),
        .lms_mu        (lms_mu),
        .early_valid   (early_valid),
        .early_level0  (early_level0),
        .early_level1  (early_level1),
        .coef_wr_en    (coef_wr_en),
        .coef_wr_index (coef_wr_index),
        .coef_wr_data  (coef_wr_data),
        .coef_rd_index (coef_rd_index),
        .coef_rd_data  (coef_rd_data),
        .coefficients  (coefficients)
    );

    rdc_rll_slicer #(
        .OUTPUT_LATENCY (OUTPUT_LATENCY)
    ) u_rll_slicer (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample0      (boosted0),
        .sample1      (boosted1),
        .filtered0    (filtered0),
        .filtered1    (filtered1),
        .slicer_en    (slicer_en),
        .update_en    (pipeline_full),
        .corrected0   (eq_sample0),
        .corrected1   (eq_sample1),
        .offset_mark  (slicer_off_mark),
        .offset_space (slicer_off_space)
    );

endmodule
