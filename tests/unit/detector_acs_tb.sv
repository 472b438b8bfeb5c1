// ============================================================================
// detector_acs_tb.sv    Trellis tables and path metric bound of the ACS
// ============================================================================

`timescale 1ns / 1ps

module detector_acs_tb;

    import rdc_pkg::*;

    parameter int CASE = 0;

    localparam int STEPS_PER_PHASE = 3000;
    localparam int PHASES          = 4;
    localparam int TRIALS          = 16;
    localparam int CANDIDATE_MAX   = PATH_METRIC_BOUND + 2 * 255;

    logic                                                clk = 1'b0;
    logic                                                rst_n = 1'b1;
    logic                                                metric_valid = 1'b0;
    logic [NUM_PATTERNS-1:0][BRANCH_METRIC_WIDTH-1:0]    metric0 = '0;
    logic [NUM_PATTERNS-1:0][BRANCH_METRIC_WIDTH-1:0]    metric1 = '0;
    logic [NUM_STATES-1:0][PATH_METRIC_WIDTH-1:0]        path_metric;
    logic [DECISION_WIDTH-1:0]                           decision;

    always #5 clk = ~clk;

    rdc_acs u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .metric_valid (metric_valid),
        .metric0      (metric0),
        .metric1      (metric1),
        .path_metric  (path_metric),
        .decision     (decision)
    );

    int errors = 0;

    task automatic error(input string message);
        errors++;
        if (errors <= 20) begin
            $display("MISMATCH %s", message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Trellis derived from the d=1 rule
    // ------------------------------------------------------------------------

    function automatic logic run_length_ok(input int value, input int width);
        logic ok;
        int   triple;
        ok = 1'b1;
        for (int bit_index = 0; bit_index + 2 < width; bit_index++) begin
            triple = (value >> bit_index) & 7;
            if (triple == 3'b010 || triple == 3'b101) begin
                ok = 1'b0;
            end
        end
        return ok;
    endfunction

    int state_value [NUM_STATES];

    task automatic check_tables();
        int pattern;
        int state;
        pattern = 0;
        for (int value = 0; value < 32; value++) begin
            if (run_length_ok(value, 5)) begin
                int q;
                q = ((value >> 4) & 1) + 2 * ((value >> 3) & 1) + 2 * ((value >> 2) & 1) + 2 * ((value >> 1) & 1) + (value & 1);
                if (int'(pattern_bits(pattern)) != value) begin
                    error($sformatf("pattern %0d is %b, expected %b", pattern, pattern_bits(pattern), 5'(value)));
                end
                if (int'(ideal_level(pattern)) != 16 * q - 64) begin
                    error($sformatf("ideal level of pattern %0d", pattern));
                end
                pattern++;
            end
        end
        if (pattern != NUM_PATTERNS) begin
            error($sformatf("%0d patterns, expected %0d", pattern, NUM_PATTERNS));
        end
        state = 0;
        for (int value = 0; value < 16; value++) begin
            if (run_length_ok(value, 4)) begin
                state_value[state] = value;
                if (int'(state_bits(state)) != value) begin
                    error($sformatf("state %0d is %b, expected %b", state, state_bits(state), 4'(value)));
                end
                state++;
            end
        end
        for (int target = 0; target < NUM_STATES; target++) begin
            int choice;
            choice = 0;
            for (int source = 0; source < NUM_STATES; source++) begin
                int six;
                six = (state_value[source] << 2) | (state_value[target] & 3);
                if ((state_value[source] & 3) == (state_value[target] >> 2) && run_length_ok(six, 6)) begin
                    if (predecessor(target, choice) != source) begin
                        error($sformatf("predecessor %0d of state %0d is %0d, expected %0d", choice, target, predecessor(target, choice), source));
                    end
                    if (int'(pattern_bits(lane0_pattern(target, choice))) != (six >> 1) || int'(pattern_bits(lane1_pattern(target, choice))) != (six & 31)) begin
                        error($sformatf("windows of transition %0d -> %0d", source, target));
                    end
                    choice++;
                end
            end
            if (predecessor_count(target) != choice) begin
                error($sformatf("state %0d has %0d predecessors, expected %0d", target, predecessor_count(target), choice));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference recursion in full-width integers
    // ------------------------------------------------------------------------

    int model [NUM_STATES];
    int model_decision [NUM_STATES];
    int largest_metric = 0;
    int largest_candidate = 0;
    int smallest_candidate = 0;

    int branch0 [NUM_PATTERNS];
    int branch1 [NUM_PATTERNS];
    int trial0 [NUM_PATTERNS];
    int trial1 [NUM_PATTERNS];

    // Spread after one step with the trial metrics, metrics unchanged
    task automatic trial_spread(output int spread);
        int low;
        int high;
        low = 1 << 30;
        high = -(1 << 30);
        for (int target = 0; target < NUM_STATES; target++) begin
            int best;
            best = 1 << 30;
            for (int choice = 0; choice < predecessor_count(target); choice++) begin
                int candidate;
                candidate = model[predecessor(target, choice)] + trial0[lane0_pattern(target, choice)] + trial1[lane1_pattern(target, choice)];
                if (candidate < best) begin
                    best = candidate;
                end
            end
            if (best < low) begin
                low = best;
            end
            if (best > high) begin
                high = best;
            end
        end
        spread = high - low;
    endtask

    int next_model [NUM_STATES];

    task automatic model_step();
        for (int target = 0; target < NUM_STATES; target++) begin
            int best;
            best = 1 << 30;
            for (int choice = 0; choice < predecessor_count(target); choice++) begin
                int candidate;
                candidate = model[predecessor(target, choice)] + branch0[lane0_pattern(target, choice)] + branch1[lane1_pattern(target, choice)] - model[0];
                if (candidate > largest_candidate) begin
                    largest_candidate = candidate;
                end
                if (candidate < smallest_candidate) begin
                    smallest_candidate = candidate;
                end
                if (candidate < best) begin
                    best = candidate;
                    model_decision[target] = choice;
                end
            end
            next_model[target] = best;
        end
        for (int target = 0; target < NUM_STATES; target++) begin
            model[target] = next_model[target];
            if (next_model[target] > largest_metric) begin
                largest_metric = next_model[target];
            end
            if (-next_model[target] > largest_metric) begin
                largest_metric = -next_model[target];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Branch metric choice per phase
    // ------------------------------------------------------------------------

    int random_state = 777;

    function automatic int next_random(input int range);
        random_state = random_state * 1103515245 + 12345;
        return ((random_state >>> 8) & 32'h7fffff) % range;
    endfunction

    // Phase 0: saturated or zero at random. Phase 1: uniform. Phase 2: the
    // saturated choice that widens the spread most, out of TRIALS. Phase 3:
    // zero only into one state that moves every three steps.
    task automatic choose_metrics(input int phase, input int step);
        int best_spread;
        case (phase)
            0: begin
                for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
                    branch0[pattern] = 255 * next_random(2);
                    branch1[pattern] = 255 * next_random(2);
                end
            end
            1: begin
                for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
                    branch0[pattern] = next_random(256);
                    branch1[pattern] = next_random(256);
                end
            end
            2: begin
                best_spread = -1;
                for (int trial = 0; trial < TRIALS; trial++) begin
                    int spread;
                    for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
                        trial0[pattern] = 255 * next_random(2);
                        trial1[pattern] = 255 * next_random(2);
                    end
                    trial_spread(spread);
                    if (spread > best_spread) begin
                        best_spread = spread;
                        for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
                            branch0[pattern] = trial0[pattern];
                            branch1[pattern] = trial1[pattern];
                        end
                    end
                end
            end
            default: begin
                int favourite;
                favourite = (step / 3) % NUM_STATES;
                for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
                    branch0[pattern] = 255;
                    branch1[pattern] = 255;
                end
                for (int choice = 0; choice < predecessor_count(favourite); choice++) begin
                    branch0[lane0_pattern(favourite, choice)] = 0;
                    branch1[lane1_pattern(favourite, choice)] = 0;
                end
            end
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        $display("detector_acs_tb");
        check_tables();

        #1;
        rst_n = 1'b0;
        #20;
        rst_n = 1'b1;
        for (int target = 0; target < NUM_STATES; target++) begin
            model[target] = 0;
        end

        @(negedge clk);
        for (int phase = 0; phase < PHASES; phase++) begin
            for (int step = 0; step < STEPS_PER_PHASE; step++) begin
                choose_metrics(phase, step);
                for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
                    metric0[pattern] = 8'(branch0[pattern]);
                    metric1[pattern] = 8'(branch1[pattern]);
                end
                metric_valid = 1'b1;
                model_step();
                @(negedge clk);
                for (int target = 0; target < NUM_STATES; target++) begin
                    if (int'($signed(path_metric[target])) != model[target]) begin
                        error($sformatf("phase %0d step %0d: metric of state %0d is %0d, expected %0d", phase, step, target, $signed(path_metric[target]), model[target]));
                    end
                    if (int'(decision[2*target +: 2]) != model_decision[target]) begin
                        error($sformatf("phase %0d step %0d: decision of state %0d is %0d, expected %0d", phase, step, target, decision[2*target +: 2], model_decision[target]));
                    end
                end
            end
            $display("phase %0d: largest |metric| %0d, candidates %0d .. %0d", phase, largest_metric, smallest_candidate, largest_candidate);
        end

        $display("BOUND largest |metric| %0d of %0d, candidates %0d .. %0d of %0d .. %0d", largest_metric, PATH_METRIC_BOUND, smallest_candidate, largest_candidate, -PATH_METRIC_BOUND, CANDIDATE_MAX);
        if (largest_metric > PATH_METRIC_BOUND || largest_candidate > CANDIDATE_MAX || smallest_candidate < -PATH_METRIC_BOUND) begin
            error("metric bound exceeded");
        end
        if (errors == 0) begin
            $display("PASS detector_acs_tb");
        end else begin
            $display("FAIL detector_acs_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
