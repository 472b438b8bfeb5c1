// ============================================================================
// rdc_limit_eq.sv    Limit equalizer with fixed high-frequency boost
// ============================================================================

module rdc_limit_eq (
    input  logic              clk,
    input  logic        [6:0] clip_level,
    input  logic signed [7:0] sample0,
    input  logic signed [7:0] sample1,
    output logic signed [7:0] boosted0,
    output logic signed [7:0] boosted1
);

    // ------------------------------------------------------------------------
    // Clipping stage
    // ------------------------------------------------------------------------

    logic signed [7:0]  level;
    logic signed [7:0]  clipped0;
    logic signed [7:0]  clipped1;
    logic signed [7:0]  previous_clipped1;
    logic signed [11:0] scaled_sum0;
    logic signed [11:0] scaled_partial1;

    assign level = $signed({1'b0, clip_level});

    function automatic logic signed [7:0] clamp(input logic signed [7:0] value, input logic signed [7:0] limit);
        logic signed [7:0] result;
        result = value;
        if (value > limit) begin
            result = limit;
        end
        if (value < -limit) begin
            result = -limit;
        end
        return result;
    endfunction

    assign clipped0 = clamp(sample0, level);
    assign clipped1 = clamp(sample1, level);

    // Both sums carry the centre sample times four, so a later shift by two
    // adds the unclipped sample to the floored boost exactly.
    always_ff @(posedge clk) begin
        previous_clipped1 <= clipped1;
        scaled_sum0       <= 12'(4 * sample0) + 12'(2 * clipped0) - 12'(previous_clipped1) - 12'(clipped1);
        scaled_partial1   <= 12'(4 * sample1) + 12'(2 * clipped1) - 12'(clipped0);
    end

    // ------------------------------------------------------------------------
    // Boost stage
    // ------------------------------------------------------------------------

    function automatic logic signed [7:0] saturate_quarter(input logic signed [11:0] value);
        logic signed [9:0] quarter;
        logic signed [7:0] result;
        quarter = value[11:2];
        result  = quarter[7:0];
        if (quarter > 10'sd127) begin
            result = 8'sd127;
        end
        if (quarter < -10'sd128) begin
            result = -8'sd128;
        end
        return result;
    endfunction

    // The look-ahead sample of the next pair arrives in this stage. The three
    // outcomes of its clamp are formed in parallel with the comparison so that
    // the clamp does not sit in series with the subtraction.
    logic signed [7:0]  lookahead;
    logic               lookahead_high;
    logic               lookahead_low;
    logic signed [11:0] minus_sample;
    logic signed [11:0] minus_level;
    logic signed [11:0] plus_level;
    logic signed [7:0]  lane1_mid;
    logic signed [7:0]  lane1_high;
    logic signed [7:0]  lane1_low;

    assign lookahead      = sample0;
    assign lookahead_high = lookahead > level;
    assign lookahead_low  = lookahead < -level;
    assign minus_sample   = scaled_partial1 - 12'(lookahead);
    assign minus_level    = scaled_partial1 - 12'(level);
    assign plus_level     = scaled_partial1 + 12'(level);
    assign lane1_mid      = saturate_quarter(minus_sample);
    assign lane1_high     = saturate_quarter(minus_level);
    assign lane1_low      = saturate_quarter(plus_level);

    always_ff @(posedge clk) begin
        boosted0 <= saturate_quarter(scaled_sum0);
        if (lookahead_high) begin
            boosted1 <= lane1_high;
        end else if (lookahead_low) begin
            boosted1 <= lane1_low;
        end else begin
            boosted1 <= lane1_mid;
        end
    end

endmodule
