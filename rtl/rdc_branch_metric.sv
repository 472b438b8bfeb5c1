// ============================================================================
// rdc_branch_metric.sv    Squared-error branch metrics, both lanes
// ============================================================================

module rdc_branch_metric
    import rdc_pkg::*;
(
    input  logic                                                clk,
    input  logic signed [SAMPLE_WIDTH-1:0]                      sample0,
    input  logic signed [SAMPLE_WIDTH-1:0]                      sample1,
    input  logic        [NUM_PATTERNS-1:0][LEVEL_WIDTH-1:0]     levels,
    output logic        [NUM_PATTERNS-1:0][BRANCH_METRIC_WIDTH-1:0] metric0,
    output logic        [NUM_PATTERNS-1:0][BRANCH_METRIC_WIDTH-1:0] metric1
);

    // An error of 64 or more saturates, so only the low seven bits are squared.
    function automatic logic [BRANCH_METRIC_WIDTH-1:0] branch_metric(
        input logic signed [SAMPLE_WIDTH-1:0] sample,
        input logic signed [LEVEL_WIDTH-1:0]  level
    );
        logic signed [SAMPLE_WIDTH:0] error;
        logic signed [6:0]            short_error;
        logic signed [13:0]           square;
        logic                         in_range;
        error = (SAMPLE_WIDTH+1)'(sample) - (SAMPLE_WIDTH+1)'(level);
        short_error = error[6:0];
        in_range = (error > -64) && (error < 64);
        square = short_error * short_error;
        return in_range ? square[11:4] : 8'd255;
    endfunction

    // ------------------------------------------------------------------------
    // Metric registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
            metric0[pattern] <= branch_metric(sample0, levels[pattern]);
            metric1[pattern] <= branch_metric(sample1, levels[pattern]);
        end
    end

endmodule
