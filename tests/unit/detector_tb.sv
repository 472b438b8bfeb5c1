// ============================================================================
// detector_tb.sv    Detector decisions, latencies and level training
// ============================================================================

`timescale 1ns / 1ps

module detector_tb;

    import rdc_pkg::*;

    // CASE 0: ideal PR(1,2,2,2,1) samples, levels must stay ideal.
    // CASE 1: level-dependent offset and noise, training and host writes.
    // CASE 2: ideal samples with noise towards a one-bit edge shift.
    parameter int CASE = 0;

    localparam int EARLY_DELAY  = 4;
    localparam int FINAL_DELAY  = 262;
    localparam int TRAIN_DELAY  = 264;
    localparam int FIRST_PAIRS  = 1500;
    localparam int SECOND_PAIRS = 1300;
    localparam int MAX_PAIRS    = 1600;
    localparam int IDLE_CYCLES  = 7;
    localparam int NOT_STARTED  = 1 << 30;
    localparam int NUM_EVENTS   = 6;
    localparam int EVENT_PAIRS  = 35;

    // ------------------------------------------------------------------------
    // Clock, reset and device under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        eq_valid = 1'b0;
    logic [9:0]  eq_sample0 = '0;
    logic [9:0]  eq_sample1 = '0;
    logic        train_en = 1'b1;
    logic [1:0]  train_shift = 2'd1;
    logic        ref_wr_en = 1'b0;
    logic [3:0]  ref_wr_index = '0;
    logic [9:0]  ref_wr_data = '0;
    logic [3:0]  ref_rd_index = '0;
    logic        early_valid;
    logic [3:0]  early_level0;
    logic [3:0]  early_level1;
    logic        final_valid;
    logic [1:0]  final_bits;
    logic [9:0]  ref_rd_data;

    logic [5:0]       wr_en;
    logic [5:0][7:0]  wr_addr;
    logic [5:0][31:0] wr_data;
    logic [5:0]       rd_en;
    logic [5:0][7:0]  rd_addr;
    logic [5:0][31:0] rd_data;

    always #5 clk = ~clk;

    rdc_detector u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .eq_valid          (eq_valid),
        .eq_sample0        (eq_sample0),
        .eq_sample1        (eq_sample1),
        .early_valid       (early_valid),
        .early_level0      (early_level0),
        .early_level1      (early_level1),
        .final_valid       (final_valid),
        .final_bits        (final_bits),
        .train_en          (train_en),
        .train_shift       (train_shift),
        .ref_wr_en         (ref_wr_en),
        .ref_wr_index      (ref_wr_index),
        .ref_wr_data       (ref_wr_data),
        .ref_rd_index      (ref_rd_index),
        .ref_rd_data       (ref_rd_data),
        .survivor_wr_en0   (wr_en[0]),
        .survivor_wr_addr0 (wr_addr[0]),
        .survivor_wr_data0 (wr_data[0]),
        .survivor_rd_en0   (rd_en[0]),
        .survivor_rd_addr0 (rd_addr[0]),
        .survivor_rd_data0 (rd_data[0]),
        .survivor_wr_en1   (wr_en[1]),
        .survivor_wr_addr1 (wr_addr[1]),
        .survivor_wr_data1 (wr_data[1]),
        .survivor_rd_en1   (rd_en[1]),
        .survivor_rd_addr1 (rd_addr[1]),
        .survivor_rd_data1 (rd_data[1]),
        .survivor_wr_en2   (wr_en[2]),
        .survivor_wr_addr2 (wr_addr[2]),
        .survivor_wr_data2 (wr_data[2]),
        .survivor_rd_en2   (rd_en[2]),
        .survivor_rd_addr2 (rd_addr[2]),
        .survivor_rd_data2 (rd_data[2]),
        .survivor_wr_en3   (wr_en[3]),
        .survivor_wr_addr3 (wr_addr[3]),
        .survivor_wr_data3 (wr_data[3]),
        .survivor_rd_en3   (rd_en[3]),
        .survivor_rd_addr3 (rd_addr[3]),
        .survivor_rd_data3 (rd_data[3]),
        .history_wr_en0    (wr_en[4]),
        .history_wr_addr0  (wr_addr[4]),
        .history_wr_data0  (wr_data[4]),
        .history_rd_en0    (rd_en[4]),
        .history_rd_addr0  (rd_addr[4]),
        .history_rd_data0  (rd_data[4]),
        .history_wr_en1    (wr_en[5]),
        .history_wr_addr1  (wr_addr[5]),
        .history_wr_data1  (wr_data[5]),
        .history_rd_en1    (rd_en[5]),
        .history_rd_addr1  (rd_addr[5]),
        .history_rd_data1  (rd_data[5])
    );

    for (genvar bank = 0; bank < 6; bank++) begin : gen_bank
        detector_memory #(
            .SEED (17 + 31 * bank)
        ) u_bank (
            .clk     (clk),
            .wr_en   (wr_en[bank]),
            .wr_addr (wr_addr[bank]),
            .wr_data (wr_data[bank]),
            .rd_en   (rd_en[bank]),
            .rd_addr (rd_addr[bank]),
            .rd_data (rd_data[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int random_state = 12345;

    function automatic int next_random(input int range);
        random_state = random_state * 1103515245 + 12345;
        return ((random_state >>> 8) & 32'h7fffff) % range;
    endfunction

    // Channel bits a(n) sit at bits[n + 2], so windows of sample 0 are full.
    logic [2*MAX_PAIRS+5:0] bits;
    int                     samples [2*MAX_PAIRS];

    function automatic logic [4:0] window_of(input int n);
        return {bits[n], bits[n+1], bits[n+2], bits[n+3], bits[n+4]};
    endfunction

    task automatic make_data();
        int position;
        int run;
        logic value;
        position = 0;
        value = next_random(2) == 1;
        while (position < $bits(bits)) begin
            run = 2 + next_random(6);
            for (int i = 0; i < run && position < $bits(bits); i++) begin
                bits[position] = value;
                position++;
            end
            value = ~value;
        end
        for (int n = 0; n < 2 * MAX_PAIRS; n++) begin
            int level;
            level = 16 * int'(level_index(window_of(n))) - 64;
            if (CASE == 1) begin
                level = level + ((level > 0) ? 5 : -3) + next_random(5) - 2;
            end
            samples[n] = level;
        end
        if (CASE == 2) begin
            place_events();
        end
    endtask

    // ------------------------------------------------------------------------
    // Edge-shift events
    // ------------------------------------------------------------------------

    // Moving a run boundary by one bit changes five samples by 1, 2, 2, 2, 1
    // level steps. Each event adds noise towards that wrong path, and every
    // variant keeps the correct path nearer in true squared distance. Equal
    // noise of 14 would tie, and 31 would make the wrong path the nearer one.
    // The third variant puts 63 on the first sample, the largest error below
    // the metric's saturation, with the paths 32 apart in squared distance.
    // With the metric unscaled, min((y' - r)^2, 255), events 0 to 3 decode
    // the wrong path.
    function automatic string variant_name(input int variant);
        case (variant)
            0:       return "review";
            1:       return "equal 13";
            default: return "edge 63";
        endcase
    endfunction

    function automatic int variant_noise(input int variant, input int i);
        case (variant)
            0:       return (i == 3) ? 0 : 16;
            1:       return 13;
            default: return (i == 0) ? 63 : (i == 4) ? 48 : 0;
        endcase
    endfunction

    int event_boundary [NUM_EVENTS];
    int event_checked [NUM_EVENTS];
    int event_wrong [NUM_EVENTS];

    function automatic int level_of(input logic [4:0] window);
        return 16 * int'(level_index(window)) - 64;
    endfunction

    function automatic int design_metric(input int difference);
        if (difference >= 64 || difference <= -64) begin
            return 255;
        end
        return (difference * difference) >>> 4;
    endfunction

    function automatic int unscaled_metric(input int difference);
        return (difference * difference > 255) ? 255 : difference * difference;
    endfunction

    // Boundary at sample m between runs of at least three bits. The later
    // run keeps two bits when a(m) moves to the earlier one. After a run of
    // two, another path is nearer than the correct one in the edge variant.
    function automatic logic is_boundary(input int m);
        logic value;
        value = bits[m+2];
        return bits[m-1] != value && bits[m] != value && bits[m+1] != value
            && bits[m+3] == value && bits[m+4] == value;
    endfunction

    task automatic place_events();
        for (int index = 0; index < NUM_EVENTS; index++) begin
            int noise [5];
            int m;
            int direction;
            int correct_square;
            int wrong_square;
            int correct_metric;
            int wrong_metric;
            int correct_unscaled;
            int wrong_unscaled;
            m = 2 * EVENT_PAIRS * (index + 1) + index % 2;
            while (!is_boundary(m) && m < 2 * EVENT_PAIRS * (index + 1) + 40) begin
                m += 2;
            end
            event_boundary[index] = m;
            event_checked[index]  = 0;
            event_wrong[index]    = 0;
            if (!is_boundary(m)) begin
                error($sformatf("no boundary found for event %0d", index));
                continue;
            end

            for (int i = 0; i < 5; i++) begin
                noise[i] = variant_noise(index / 2, i);
            end
            direction = bits[m+2] ? -1 : 1;
            correct_square   = 0;
            wrong_square     = 0;
            correct_metric   = 0;
            wrong_metric     = 0;
            correct_unscaled = 0;
            wrong_unscaled   = 0;
            for (int i = 0; i < 5; i++) begin
                int n;
                int correct_level;
                int wrong_level;
                n = m - 2 + i;
                correct_level = level_of(window_of(n));
                wrong_level   = level_of(window_of(n) ^ (5'b1 << i));
                samples[n] = correct_level + direction * noise[i];
                correct_square   += (samples[n] - correct_level) ** 2;
                wrong_square     += (samples[n] - wrong_level) ** 2;
                correct_metric   += design_metric(samples[n] - correct_level);
                wrong_metric     += design_metric(samples[n] - wrong_level);
                correct_unscaled += unscaled_metric(samples[n] - correct_level);
                wrong_unscaled   += unscaled_metric(samples[n] - wrong_level);
            end
            $display("event %0d %s noise %0d %0d %0d %0d %0d at samples %0d..%0d, boundary in lane %0d: squared distance %0d correct, %0d wrong; metric sum %0d correct, %0d wrong; unscaled sum %0d correct, %0d wrong",
                     index, variant_name(index / 2), noise[0], noise[1], noise[2], noise[3], noise[4],
                     m - 2, m + 2, m % 2, correct_square, wrong_square, correct_metric, wrong_metric,
                     correct_unscaled, wrong_unscaled);
            if (correct_square >= wrong_square || correct_metric >= wrong_metric) begin
                error($sformatf("event %0d does not favour the correct path", index));
            end
        end
    endtask

    function automatic int event_of_pair(input int k);
        for (int index = 0; index < NUM_EVENTS; index++) begin
            if (2 * k + 1 >= event_boundary[index] - 4 && 2 * k <= event_boundary[index] + 4) begin
                return index;
            end
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Reference of the level training
    // ------------------------------------------------------------------------

    int   model_level [NUM_PATTERNS];
    logic observed_valid [MAX_PAIRS];
    logic [1:0] observed_bits [MAX_PAIRS];

    task automatic reset_model();
        for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
            model_level[pattern] = int'(ideal_level(pattern));
        end
        for (int k = 0; k < MAX_PAIRS; k++) begin
            observed_valid[k] = 1'b0;
        end
    endtask

    // Training moves a level only 264 pairs after a noisy sample, so every
    // event must still meet the reset levels.
    task automatic check_reset_levels(input int k);
        for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
            if (model_level[pattern] != int'(ideal_level(pattern))) begin
                error($sformatf("level %0d is %0d when pair %0d of an event passes", pattern, model_level[pattern], k));
                break;
            end
        end
    endtask

    function automatic int saturate10(input int value);
        if (value > 511) begin
            return 511;
        end
        if (value < -512) begin
            return -512;
        end
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int   errors = 0;
    int   first_edge = NOT_STARTED;
    int   fed_pairs = 0;
    int   edge_count = 0;
    int   early_checked = 0;
    int   early_misses = 0;
    int   final_checked = 0;
    int   train_updates = 0;
    int   double_updates = 0;
    int   write_collisions = 0;
    int   level_checks = 0;
    logic in_reset = 1'b1;
    logic reset_seen = 1'b0;

    // Inputs as the device saw them at the last edge
    logic       seen_train_en;
    logic [1:0] seen_train_shift;
    logic       seen_wr_en;
    logic [3:0] seen_wr_index;
    logic [9:0] seen_wr_data;
    logic [3:0] seen_rd_index;

    task automatic error(input string message);
        errors++;
        if (errors <= 20) begin
            $display("MISMATCH edge %0d: %s", edge_count, message);
        end
    endtask

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        seen_train_en    <= train_en;
        seen_train_shift <= train_shift;
        seen_wr_en       <= ref_wr_en;
        seen_wr_index    <= ref_wr_index;
        seen_wr_data     <= ref_wr_data;
        seen_rd_index    <= ref_rd_index;
    end

    always @(negedge clk) begin
        int relative;
        int k;
        int expected0;
        int expected1;
        logic expect_valid;
        int event_index;
        relative = edge_count - first_edge;

        // Early decision
        expect_valid = !in_reset && relative >= EARLY_DELAY;
        if (reset_seen && early_valid !== expect_valid) begin
            error($sformatf("early_valid %b, expected %b", early_valid, expect_valid));
        end else if (expect_valid && relative - EARLY_DELAY < fed_pairs - 1) begin
            k = relative - EARLY_DELAY;
            expected0 = int'(level_index(window_of(2 * k)));
            expected1 = int'(level_index(window_of(2 * k + 1)));
            early_checked++;
            if (int'(early_level0) != expected0 || int'(early_level1) != expected1) begin
                early_misses++;
                if (CASE == 0) begin
                    error($sformatf("early levels of pair %0d are %0d %0d, expected %0d %0d", k, early_level0, early_level1, expected0, expected1));
                end
            end
        end

        // Final decisions
        expect_valid = !in_reset && relative >= FINAL_DELAY;
        if (reset_seen && final_valid !== expect_valid) begin
            error($sformatf("final_valid %b, expected %b", final_valid, expect_valid));
        end else if (expect_valid) begin
            k = relative - FINAL_DELAY;
            final_checked++;
            observed_valid[k] = 1'b1;
            observed_bits[k]  = final_bits;
            event_index = (CASE == 2) ? event_of_pair(k) : -1;
            if (event_index >= 0) begin
                event_checked[event_index]++;
            end
            if (final_bits !== {bits[2*k+3], bits[2*k+2]}) begin
                error($sformatf("final bits of pair %0d are %b, expected %b", k, final_bits, {bits[2*k+3], bits[2*k+2]}));
                if (event_index >= 0) begin
                    event_wrong[event_index]++;
                end
            end
        end

        // Register read-back shows the levels before this edge
        if (!in_reset) begin
            level_checks++;
            if (int'($signed(ref_rd_data)) != model_level[seen_rd_index]) begin
                error($sformatf("level %0d reads %0d, expected %0d", seen_rd_index, $signed(ref_rd_data), model_level[seen_rd_index]));
            end
        end

        // Training registered at this edge
        if (!in_reset) begin
            int increment [NUM_PATTERNS];
            logic hit [NUM_PATTERNS];
            for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
                increment[pattern] = 0;
                hit[pattern] = 1'b0;
            end
            k = relative - TRAIN_DELAY;
            if (k >= 1 && k + 1 < MAX_PAIRS && observed_valid[k-1] && observed_valid[k] && observed_valid[k+1]) begin
                logic [5:0] six;
                six = {observed_bits[k-1][0], observed_bits[k-1][1], observed_bits[k][0], observed_bits[k][1], observed_bits[k+1][0], observed_bits[k+1][1]};
                for (int lane = 0; lane < 2; lane++) begin
                    int pattern;
                    int difference;
                    int shift;
                    pattern = pattern_index(lane == 0 ? six[5:1] : six[4:0]);
                    if (pattern >= 0) begin
                        difference = samples[2*k+lane] - model_level[pattern];
                        shift = 3 + int'(seen_train_shift);

                        // Step rounded toward zero
                        if (difference < 0) begin
                            increment[pattern] = increment[pattern] - ((-difference) >>> shift);
                        end else begin
                            increment[pattern] = increment[pattern] + (difference >>> shift);
                        end
                        if (hit[pattern] && seen_train_en) begin
                            double_updates++;
                        end
                        hit[pattern] = 1'b1;
                    end
                end
            end
            for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
                if (seen_wr_en && seen_wr_index == 4'(pattern)) begin
                    if (hit[pattern] && seen_train_en) begin
                        write_collisions++;
                    end
                    model_level[pattern] = int'($signed(seen_wr_data));
                end else if (hit[pattern] && seen_train_en) begin
                    train_updates++;
                    model_level[pattern] = saturate10(model_level[pattern] + increment[pattern]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge. Samples set after edge e are the
    // samples that the equalizer registers at edge e.
    task automatic run_pairs(input int pairs);
        for (int k = 0; k < pairs; k++) begin
            @(negedge clk);
            eq_valid   <= 1'b1;
            eq_sample0 <= 10'(samples[2*k]);
            eq_sample1 <= 10'(samples[2*k+1]);
            if (k == 0) begin
                first_edge = edge_count;
            end
            fed_pairs = k + 1;
            if (CASE == 2 && 2 * k <= event_boundary[NUM_EVENTS-1] + 6) begin
                check_reset_levels(k);
            end
            ref_rd_index <= 4'(next_random(16));
            ref_wr_en    <= 1'b0;
            if (CASE == 1 && next_random(40) == 0) begin
                int index;
                index = next_random(16);
                ref_wr_en    <= 1'b1;
                ref_wr_index <= 4'(index);
                ref_wr_data  <= 10'(model_level[index] + next_random(5) - 2);
            end
        end
    endtask

    task automatic start_after_reset(input int cycles);
        // Asserted between edges, as the reset is asynchronous
        @(posedge clk);
        #1;
        rst_n      = 1'b0;
        in_reset   = 1'b1;
        eq_valid   = 1'b0;
        ref_wr_en  = 1'b0;
        repeat (cycles) @(negedge clk);
        reset_seen = 1'b1;
        make_data();
        reset_model();
        first_edge = NOT_STARTED;
        fed_pairs  = 0;
        rst_n      <= 1'b1;
        for (int i = 0; i < IDLE_CYCLES; i++) begin
            @(negedge clk);
            in_reset   = 1'b0;
            eq_sample0 <= 10'(next_random(1024));
            eq_sample1 <= 10'(next_random(1024));
        end
    endtask

    task automatic report_events();
        for (int index = 0; index < NUM_EVENTS; index++) begin
            $display("event %0d: %0d final pairs around sample %0d checked, %0d wrong",
                     index, event_checked[index], event_boundary[index], event_wrong[index]);
            if (event_checked[index] < 4) begin
                error($sformatf("event %0d was not decided", index));
            end
        end
    endtask

    initial begin
        $display("detector_tb CASE=%0d", CASE);
        reset_model();
        start_after_reset(3);
        run_pairs(FIRST_PAIRS);
        if (CASE == 2) begin
            report_events();
        end

        // Reset in mid-traffic: outputs are flowing and the banks hold old words
        start_after_reset(2);
        run_pairs(SECOND_PAIRS);
        @(negedge clk);
        if (CASE == 2) begin
            report_events();
        end

        $display("early decisions checked %0d, differing %0d", early_checked, early_misses);
        $display("final pairs checked %0d", final_checked);
        $display("level updates %0d, double updates %0d, write collisions %0d, level reads %0d", train_updates, double_updates, write_collisions, level_checks);
        if (final_checked < FIRST_PAIRS + SECOND_PAIRS - 2 * FINAL_DELAY - 8) begin
            error("too few final pairs were checked");
        end
        if (CASE == 1 && (train_updates == 0 || double_updates == 0)) begin
            error("no training, or no level updated twice in one cycle");
        end
        if (errors == 0) begin
            $display("PASS detector_tb CASE=%0d", CASE);
        end else begin
            $display("FAIL detector_tb CASE=%0d: %0d errors", CASE, errors);
        end
        $finish;
    end

endmodule
