// ============================================================================
// rdc_rll_slicer.sv    Shortest-mark amplitude correction for the detector
// ============================================================================

module rdc_rll_slicer #(
    parameter int OUTPUT_LATENCY = 7
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic signed [7:0] sample0,
    input  logic signed [7:0] sample1,
    input  logic signed [9:0] filtered0,
    input  logic signed [9:0] filtered1,
    input  logic              slicer_en,
    input  logic              update_en,
    output logic signed [9:0] corrected0,
    output logic signed [9:0] corrected1,
    output logic signed [5:0] offset_mark,
    output logic signed [5:0] offset_space
);

    // The FIR output of pair k arrives OUTPUT_LATENCY-3 cycles after its
    // limit-equalizer output. The run decision needs the polarities of pairs
    // k-1 to k+1, so the line keeps three pairs from entry LEAD on.
    localparam int LEAD  = OUTPUT_LATENCY - 5;
    localparam int DEPTH = LEAD + 3;

    // ------------------------------------------------------------------------
    // Polarity line
    // ------------------------------------------------------------------------

    logic [1:0] polarity [DEPTH];

    always_ff @(posedge clk) begin
        polarity[0] <= {~sample1[7], ~sample0[7]};
        for (int d = 1; d < DEPTH; d++) begin
            polarity[d] <= polarity[d - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Two-bit runs
    // ------------------------------------------------------------------------

    // Bit i of the window is the polarity of sample 2k-2+i
    logic [5:0] window;
    logic       short_run0;
    logic       short_run1;

    assign window = {polarity[LEAD], polarity[LEAD + 1], polarity[LEAD + 2]};

    function automatic logic two_bit_run(input logic [5:0] bits, input int centre);
        logic run_ahead;
        logic run_behind;
        run_ahead  = (bits[centre - 1] != bits[centre]) && (bits[centre] == bits[centre + 1]) && (bits[centre + 1] != bits[centre + 2]);
        run_behind = (bits[centre - 2] != bits[centre - 1]) && (bits[centre - 1] == bits[centre]) && (bits[centre] != bits[centre + 1]);
        return run_ahead | run_behind;
    endfunction

    assign short_run0 = two_bit_run(window, 2);
    assign short_run1 = two_bit_run(window, 3);

    // ------------------------------------------------------------------------
    // Correction and offset loop
    // ------------------------------------------------------------------------

    function automatic logic signed [9:0] saturate10(input logic signed [10:0] value);
        logic signed [9:0] result;
        result = value[9:0];
        if (value > 11'sd511) begin
            result = 10'sd511;
        end
        if (value < -11'sd512) begin
            result = -10'sd512;
        end
        return result;
    endfunction

    function automatic logic signed [1:0] sign_of(input logic signed [10:0] value);
        if (value > 11'sd0) begin
            return 2'sd1;
        end
        if (value < 11'sd0) begin
            return -2'sd1;
        end
        return 2'sd0;
    endfunction

    function automatic logic signed [5:0] saturate6(input logic signed [7:0] value);
        logic signed [5:0] result;
        result = value[5:0];
        if (value > 8'sd31) begin
            result = 6'sd31;
        end
        if (value < -8'sd32) begin
            result = -6'sd32;
        end
        return result;
    endfunction

    logic               mark0;
    logic               mark1;
    logic signed [10:0] difference0;
    logic signed [10:0] difference1;
    logic signed [1:0]  direction0;
    logic signed [1:0]  direction1;
    logic signed [7:0]  mark_step;
    logic signed [7:0]  space_step;

    assign mark0       = window[2];
    assign mark1       = window[3];
    assign difference0 = 11'(filtered0) - 11'(mark0 ? offset_mark : offset_space);
    assign difference1 = 11'(filtered1) - 11'(mark1 ? offset_mark : offset_space);
    assign direction0  = short_run0 ? sign_of(difference0) : 2'sd0;
    assign direction1  = short_run1 ? sign_of(difference1) : 2'sd0;
    assign mark_step   = 8'(offset_mark) + 8'(mark0 ? direction0 : 2'sd0) + 8'(mark1 ? direction1 : 2'sd0);
    assign space_step  = 8'(offset_space) + 8'(mark0 ? 2'sd0 : direction0) + 8'(mark1 ? 2'sd0 : direction1);

    always_ff @(posedge clk) begin
        corrected0 <= (slicer_en && short_run0) ? saturate10(difference0) : filtered0;
        corrected1 <= (slicer_en && short_run1) ? saturate10(difference1) : filtered1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_mark  <= 6'sd0;
            offset_space <= 6'sd0;
        end else if (slicer_en && update_en) begin
            offset_mark  <= saturate6(mark_step);
            offset_space <= saturate6(space_step);
        end
    end

endmodule
