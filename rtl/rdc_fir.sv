// ============================================================================
// rdc_fir.sv    Two-lane transposed-form FIR
// ============================================================================

module rdc_fir #(
    parameter int NUM_TAPS = 9
) (
    input  logic                         clk,
    input  logic signed [7:0]            sample0,
    input  logic signed [7:0]            sample1,
    input  logic        [NUM_TAPS-1:0][11:0] coefficients,
    output logic signed [9:0]            filtered0,
    output logic signed [9:0]            filtered1
);

    localparam int MAIN_TAP   = (NUM_TAPS - 1) / 2;
    localparam int LAST_STAGE = NUM_TAPS / 2;
    localparam int SUM_WIDTH  = 24;
    localparam int ROW_WIDTH  = 20;

    // Every carry-save product holds c*z + PRODUCT_OFFSET, because the
    // Baugh-Wooley rows are written without sign extension. Each output
    // sums exactly NUM_TAPS products, so the chain starts from the negated
    // total offset.
    localparam logic [SUM_WIDTH-1:0] PRODUCT_OFFSET = SUM_WIDTH'((1 << 19) - (1 << 11) - (1 << 7));
    localparam logic [SUM_WIDTH-1:0] CHAIN_START    = SUM_WIDTH'(0) - SUM_WIDTH'(NUM_TAPS) * PRODUCT_OFFSET;

    // ------------------------------------------------------------------------
    // Carry-save functions
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [SUM_WIDTH-1:0] carry;
        logic [SUM_WIDTH-1:0] sum;
    } redundant_t;

    function automatic redundant_t compress(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b, input logic [SUM_WIDTH-1:0] c);
        redundant_t result;
        result.sum   = a ^ b ^ c;
        result.carry = ((a & b) | (a & c) | (b & c)) << 1;
        return result;
    endfunction

    // Returns the carry vector without its zero LSB, then the sum vector.
    // Both are below 2^20 because their sum is.
    function automatic logic [2*ROW_WIDTH-2:0] multiply(input logic [11:0] coefficient, input logic [7:0] sample);
        logic [SUM_WIDTH-1:0] rows [8];
        redundant_t           level1a;
        redundant_t           level1b;
        redundant_t           level2a;
        redundant_t           level2b;
        redundant_t           level3;
        redundant_t           level4;
        for (int j = 0; j < 8; j++) begin
            rows[j] = '0;
            for (int i = 0; i < 12; i++) begin
                if ((i == 11) != (j == 7)) begin
                    rows[j][i + j] = ~(coefficient[i] & sample[j]);
                end else begin
                    rows[j][i + j] = coefficient[i] & sample[j];
                end
            end
        end
        level1a = compress(rows[0], rows[1], rows[2]);
        level1b = compress(rows[3], rows[4], rows[5]);
        level2a = compress(level1a.sum, level1a.carry, level1b.sum);
        level2b = compress(level1b.carry, rows[6], rows[7]);
        level3  = compress(level2a.sum, level2a.carry, level2b.sum);
        level4  = compress(level3.sum, level3.carry, level2b.carry);
        return {level4.carry[ROW_WIDTH-1:1], level4.sum[ROW_WIDTH-1:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Product stage
    // ------------------------------------------------------------------------

    logic [ROW_WIDTH-1:0] product_sum0 [NUM_TAPS];
    logic [ROW_WIDTH-1:1] product_carry0 [NUM_TAPS];
    logic [ROW_WIDTH-1:0] product_sum1 [NUM_TAPS];
    logic [ROW_WIDTH-1:1] product_carry1 [NUM_TAPS];

    always_ff @(posedge clk) begin
        for (int tap = 0; tap < NUM_TAPS; tap++) begin
            {product_carry0[tap], product_sum0[tap]} <= multiply(coefficients[tap], sample0);
            {product_carry1[tap], product_sum1[tap]} <= multiply(coefficients[tap], sample1);
        end
    end

    // ------------------------------------------------------------------------
    // Transposed add chain
    // ------------------------------------------------------------------------

    // Stage j of lane l completes the output of the pair j cycles ahead.
    // It takes tap 2j+l of this pair's lane-0 product and tap 2j+l-1 of its
    // lane-1 product.
    function automatic logic [SUM_WIDTH-1:0] stage_sum(input logic [SUM_WIDTH-1:0] previous, input int stage, input int lane);
        logic [SUM_WIDTH-1:0] from_lane0_sum;
        logic [SUM_WIDTH-1:0] from_lane0_carry;
        logic [SUM_WIDTH-1:0] from_lane1_sum;
        logic [SUM_WIDTH-1:0] from_lane1_carry;
        redundant_t           first;
        redundant_t           second;
        redundant_t           third;
        int                   tap0;
        int                   tap1;
        tap0             = 2 * stage + lane;
        tap1             = 2 * stage + lane - 1;
        from_lane0_sum   = '0;
        from_lane0_carry = '0;
        from_lane1_sum   = '0;
        from_lane1_carry = '0;
        if (tap0 < NUM_TAPS) begin
            from_lane0_sum   = SUM_WIDTH'(product_sum0[tap0]);
            from_lane0_carry = SUM_WIDTH'({product_carry0[tap0], 1'b0});
        end
        if (tap1 >= 0 && tap1 < NUM_TAPS) begin
            from_lane1_sum   = SUM_WIDTH'(product_sum1[tap1]);
            from_lane1_carry = SUM_WIDTH'({product_carry1[tap1], 1'b0});
        end
        first  = compress(previous, from_lane0_sum, from_lane0_carry);
        second = compress(first.sum, first.carry, from_lane1_sum);
        third  = compress(second.sum, second.carry, from_lane1_carry);
        return third.sum + third.carry;
    endfunction

    function automatic logic signed [9:0] saturate_output(input logic [SUM_WIDTH-1:0] total);
        logic signed [15:0] scaled;
        logic signed [9:0]  result;
        scaled = total[SUM_WIDTH-1:8];
        result = scaled[9:0];
        if (scaled > 16'sd511) begin
            result = 10'sd511;
        end
        if (scaled < -16'sd512) begin
            result = -10'sd512;
        end
        return result;
    endfunction

    logic [SUM_WIDTH-1:0] partial0 [1:LAST_STAGE];
    logic [SUM_WIDTH-1:0] partial1 [1:LAST_STAGE];
    logic signed [9:0]    newest0;
    logic signed [9:0]    newest1;

    always_ff @(posedge clk) begin
        partial0[LAST_STAGE] <= stage_sum(CHAIN_START, LAST_STAGE, 0);
        partial1[LAST_STAGE] <= stage_sum(CHAIN_START, LAST_STAGE, 1);
        for (int stage = 1; stage < LAST_STAGE; stage++) begin
            partial0[stage] <= stage_sum(partial0[stage + 1], stage, 0);
            partial1[stage] <= stage_sum(partial1[stage + 1], stage, 1);
        end
        newest0 <= saturate_output(stage_sum(partial0[1], 0, 0));
        newest1 <= saturate_output(stage_sum(partial1[1], 0, 1));
    end

    // ------------------------------------------------------------------------
    // Main-cursor alignment
    // ------------------------------------------------------------------------

    // With an odd main tap the lanes swap: output n is the newest sum of
    // sample n + MAIN_TAP, so lane 0 completes one cycle before lane 1 and
    // waits one register.
    generate
        if (MAIN_TAP % 2 == 0) begin : g_even_main_tap
            assign filtered0 = newest0;
            assign filtered1 = newest1;
        end else begin : g_odd_main_tap
            logic signed [9:0] early_lane0;
            always_ff @(posedge clk) begin
                early_lane0 <= newest1;
            end
            assign filtered0 = early_lane0;
            assign filtered1 = newest0;
        end
    endgenerate

endmodule
