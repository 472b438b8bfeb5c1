// ============================================================================
// rdc_acs.sv    Radix-4 add-compare-select with relative metrics
// ============================================================================

module rdc_acs
    import rdc_pkg::*;
(
    input  logic                                                    clk,
    input  logic                                                    rst_n,
    input  logic                                                    metric_valid,
    input  logic        [NUM_PATTERNS-1:0][BRANCH_METRIC_WIDTH-1:0] metric0,
    input  logic        [NUM_PATTERNS-1:0][BRANCH_METRIC_WIDTH-1:0] metric1,
    output logic        [NUM_STATES-1:0][PATH_METRIC_WIDTH-1:0]     path_metric,
    output logic        [DECISION_WIDTH-1:0]                        decision
);

    localparam int W = PATH_METRIC_WIDTH;

    logic [NUM_STATES-1:0][W-1:0] next_metric;
    logic [DECISION_WIDTH-1:0]    next_decision;
    logic [W-1:0]                 reference_row;

    // Subtracting the old metric of state 0 as ~x + 1 puts the +1 into the
    // free carry-in bit of the first compressor row.
    assign reference_row = ~path_metric[0];

    // ------------------------------------------------------------------------
    // Candidates and selection per state
    // ------------------------------------------------------------------------

    for (genvar state = 0; state < NUM_STATES; state++) begin : gen_state

        localparam int COUNT = predecessor_count(state);

        logic [COUNT-1:0][W-1:0] candidate;

        for (genvar choice = 0; choice < COUNT; choice++) begin : gen_choice

            localparam int SOURCE = predecessor(state, choice);
            localparam int FIRST  = lane0_pattern(state, choice);
            localparam int SECOND = lane1_pattern(state, choice);

            logic [W-1:0] row_metric;
            logic [W-1:0] row_first;
            logic [W-1:0] row_second;
            logic [W-1:0] sum_a;
            logic [W-1:0] carry_a;
            logic [W-1:0] sum_b;
            logic [W-1:0] carry_b;

            assign row_metric = path_metric[SOURCE];
            assign row_first  = W'(metric0[FIRST]);
            assign row_second = W'(metric1[SECOND]);

            // 4:2 carry-save reduction
            assign sum_a   = row_metric ^ row_first ^ row_second;
            assign carry_a = {(row_metric[W-2:0] & row_first[W-2:0]) | (row_metric[W-2:0] & row_second[W-2:0]) | (row_first[W-2:0] & row_second[W-2:0]), 1'b1};
            assign sum_b   = sum_a ^ carry_a ^ reference_row;
            assign carry_b = {(sum_a[W-2:0] & carry_a[W-2:0]) | (sum_a[W-2:0] & reference_row[W-2:0]) | (carry_a[W-2:0] & reference_row[W-2:0]), 1'b0};

            // Single carry-propagate add
            assign candidate[choice] = sum_b + carry_b;

        end

        // Ties go to the lower predecessor number
        if (COUNT == 2) begin : gen_two

            logic take_second;

            assign take_second = $signed(candidate[1]) < $signed(candidate[0]);
            assign next_metric[state] = take_second ? candidate[1] : candidate[0];
            assign next_decision[2*state +: 2] = {1'b0, take_second};

        end else begin : gen_three

            logic first_le_second;
            logic first_le_third;
            logic second_le_third;
            logic take_first;
            logic take_second;
            logic take_third;

            assign first_le_second = $signed(candidate[0]) <= $signed(candidate[1]);
            assign first_le_third  = $signed(candidate[0]) <= $signed(candidate[2]);
            assign second_le_third = $signed(candidate[1]) <= $signed(candidate[2]);
            assign take_first  = first_le_second & first_le_third;
            assign take_second = ~first_le_second & second_le_third;
            assign take_third  = ~take_first & ~take_second;
            assign next_metric[state] = ({W{take_first}} & candidate[0]) | ({W{take_second}} & candidate[1]) | ({W{take_third}} & candidate[2]);
            assign next_decision[2*state +: 2] = {take_third, take_second};

        end

    end

    // ------------------------------------------------------------------------
    // Metric and decision registers
    // ------------------------------------------------------------------------

    // Held at zero until the first valid branch metrics, so that the
    // recursion starts from a known state and never carries unknown values.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_metric <= '0;
            decision    <= '0;
        end else if (!metric_valid) begin
            path_metric <= '0;
            decision    <= '0;
        end else begin
            path_metric <= next_metric;
            decision    <= next_decision;
        end
    end

endmodule
