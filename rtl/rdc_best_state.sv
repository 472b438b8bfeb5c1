// ============================================================================
// rdc_best_state.sv    Best state and early decision for the LMS
// ============================================================================

module rdc_best_state
    import rdc_pkg::*;
(
    input  logic                                                clk,
    input  logic                                                rst_n,
    input  logic                                                metric_valid,
    input  logic        [NUM_STATES-1:0][PATH_METRIC_WIDTH-1:0] path_metric,
    input  logic        [DECISION_WIDTH-1:0]                    decision,
    output logic        [NUM_STATES-1:0]                        best_state,
    output logic                                                early_valid,
    output logic        [LEVEL_INDEX_WIDTH-1:0]                 early_level0,
    output logic        [LEVEL_INDEX_WIDTH-1:0]                 early_level1
);

    logic [DECISION_WIDTH-1:0] previous_decision;
    logic                      previous_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_decision <= '0;
            previous_valid    <= 1'b0;
        end else begin
            previous_decision <= decision;
            previous_valid    <= metric_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Argmin of the ten metrics
    // ------------------------------------------------------------------------

    // All 45 pairs are compared at once, then each state is the minimum when
    // it wins every comparison, with ties to the lower number. That keeps the
    // stage at one comparator depth instead of a four-level tree.
    logic [NUM_STATES-1:0][NUM_STATES-1:0] not_above;
    logic [NUM_STATES-1:0]                 minimum;

    for (genvar low = 0; low < NUM_STATES; low++) begin : gen_low
        for (genvar high = 0; high < NUM_STATES; high++) begin : gen_high
            if (low < high) begin : gen_compare
                assign not_above[low][high] = $signed(path_metric[low]) <= $signed(path_metric[high]);
            end else begin : gen_mirror
                assign not_above[low][high] = 1'b1;
            end
        end
    end

    for (genvar state = 0; state < NUM_STATES; state++) begin : gen_minimum

        logic [NUM_STATES-1:0] wins;

        for (genvar other = 0; other < NUM_STATES; other++) begin : gen_other
            if (other > state) begin : gen_later
                assign wins[other] = not_above[state][other];
            end else if (other < state) begin : gen_earlier
                assign wins[other] = ~not_above[other][state];
            end else begin : gen_self
                assign wins[other] = 1'b1;
            end
        end

        assign minimum[state] = &wins;

    end

    // ------------------------------------------------------------------------
    // Two steps back along the survivors
    // ------------------------------------------------------------------------

    // newer: state after the step of the decided pair, found through the
    // newest decisions. The transition into it from its predecessor, chosen
    // by the older decisions, fixes the six bits of both sample windows.
    logic [NUM_STATES-1:0]                  newer;
    logic [NUM_STATES*MAX_PREDECESSORS-1:0] taken;
    logic [LEVEL_INDEX_WIDTH-1:0]           level0;
    logic [LEVEL_INDEX_WIDTH-1:0]           level1;

    always_comb begin
        newer = '0;
        for (int state = 0; state < NUM_STATES; state++) begin
            for (int choice = 0; choice < MAX_PREDECESSORS; choice++) begin
                if (choice < predecessor_count(state) && minimum[state] && decision[2*state +: 2] == 2'(choice)) begin
                    newer[predecessor(state, choice)] = 1'b1;
                end
            end
        end
    end

    always_comb begin
        logic [5:0] bits;
        taken  = '0;
        level0 = '0;
        level1 = '0;
        for (int state = 0; state < NUM_STATES; state++) begin
            for (int choice = 0; choice < MAX_PREDECESSORS; choice++) begin
                bits = transition_bits(state, choice);
                taken[state*MAX_PREDECESSORS+choice] = choice < predecessor_count(state) && newer[state] && previous_decision[2*state +: 2] == 2'(choice);
                if (taken[state*MAX_PREDECESSORS+choice]) begin
                    level0 = level0 | level_index(bits[5:1]);
                    level1 = level1 | level_index(bits[4:0]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_state   <= '0;
            early_valid  <= 1'b0;
            early_level0 <= '0;
            early_level1 <= '0;
        end else begin
            best_state   <= minimum;
            early_valid  <= previous_valid & metric_valid;
            early_level0 <= level0;
            early_level1 <= level1;
        end
    end

endmodule
