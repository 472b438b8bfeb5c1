// ============================================================================
// equalizer_collision_tb.sv    Host coefficient writes against LMS steps
// ============================================================================

`timescale 1ns / 1ps

module equalizer_collision_tb #(
    parameter int NUM_TAPS = 9
);

    localparam int MAIN_TAP    = (NUM_TAPS - 1) / 2;
    localparam int LATE        = (NUM_TAPS >= 11) ? 1 : 0;
    localparam int SELECT_EDGE = 13 + LATE;
    localparam int UPDATE_EDGE = 14 + LATE;
    localparam int FIRST_EARLY = 8;
    localparam int BURST_FIRST = 16;
    localparam int BURST_PAIRS = 12;
    localparam int EDGES       = BURST_FIRST + BURST_PAIRS + UPDATE_EDGE + 12;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [7:0]  adc_data0 = '0;
    logic [7:0]  adc_data1 = '0;
    logic [1:0]  lms_mu = 2'd1;
    logic        coef_wr_en = 1'b0;
    logic [3:0]  coef_wr_index = '0;
    logic [11:0] coef_wr_data = '0;
    logic [3:0]  coef_rd_index = '0;
    logic        early_valid = 1'b0;
    logic [3:0]  early_level0 = 4'd4;
    logic [3:0]  early_level1 = 4'd4;
    logic        eq_valid;
    logic [9:0]  eq_sample0;
    logic [9:0]  eq_sample1;
    logic [11:0] coef_rd_data;
    logic [5:0]  slicer_off_mark;
    logic [5:0]  slicer_off_space;

    always #5 clk = ~clk;

    rdc_equalizer #(
        .NUM_TAPS (NUM_TAPS)
    ) u_dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .adc_data0        (adc_data0),
        .adc_data1        (adc_data1),
        .clip_level       (7'd0),
        .lms_en           (1'b1),
        .lms_mu           (lms_mu),
        .slicer_en        (1'b0),
        .coef_wr_en       (coef_wr_en),
        .coef_wr_index    (coef_wr_index),
        .coef_wr_data     (coef_wr_data),
        .coef_rd_index    (coef_rd_index),
        .early_valid      (early_valid),
        .early_level0     (early_level0),
        .early_level1     (early_level1),
        .eq_valid         (eq_valid),
        .eq_sample0       (eq_sample0),
        .eq_sample1       (eq_sample1),
        .coef_rd_data     (coef_rd_data),
        .slicer_off_mark  (slicer_off_mark),
        .slicer_off_space (slicer_off_space)
    );

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // A burst of pairs between zeros. With the clip level at 0 the limit
    // equalizer passes every sample unchanged, so z(n) is the ADC sample.
    function automatic int sample(input int n);
        if (n < 2 * BURST_FIRST || n >= 2 * (BURST_FIRST + BURST_PAIRS)) begin
            return 0;
        end
        return ((n * 37 + 11) % 200) - 100;
    endfunction

    // Levels away from the sample keep most errors large
    function automatic int level(input int n);
        if (sample(n) == 0) begin
            return 4;
        end
        return (sample(n) > 0) ? 1 + n % 3 : 7 - n % 3;
    endfunction

    function automatic bit early_taken(input int pair);
        return pair >= FIRST_EARLY;
    endfunction

    // ------------------------------------------------------------------------
    // Reference arithmetic
    // ------------------------------------------------------------------------

    int coefficient_after [EDGES + 1][NUM_TAPS];
    int step_at [EDGES + 1][NUM_TAPS];
    int mu;

    function automatic int saturate(input int value, input int bits);
        int high;
        high = (1 << (bits - 1)) - 1;
        return (value > high) ? high : (value < -high - 1) ? -high - 1 : value;
    endfunction

    function automatic int toward_zero(input int value, input int shift);
        return (value >= 0) ? (value >>> shift) : -((-value) >>> shift);
    endfunction

    // Pair p is taken at edge p+1, and its products use the coefficients
    // held after edge p+3.
    function automatic int filtered(input int n);
        int total;
        int m;
        total = 0;
        for (int i = 0; i < NUM_TAPS; i++) begin
            m = n + MAIN_TAP - i;
            if (sample(m) != 0) begin
                total += coefficient_after[m / 2 + 3][i] * sample(m);
            end
        end
        return saturate(total >>> 8, 10);
    endfunction

    // Sum over both lanes of tz(e, 3 + MU) * tz(z, 4) for one tap
    function automatic int step(input int pair, input int tap);
        int total;
        int n;
        int error;
        total = 0;
        for (int lane = 0; lane < 2; lane++) begin
            n     = 2 * pair + lane;
            error = filtered(n) - (16 * level(n) - 64);
            total += toward_zero(error, 3 + mu) * toward_zero(sample(n + MAIN_TAP - tap), 4);
        end
        return total;
    endfunction

    // Taps at equal distance from the main tap take the mean of their two steps
    function automatic int shared_step(input int pair, input int tap);
        if (tap == MAIN_TAP) begin
            return step(pair, tap);
        end
        return toward_zero(step(pair, tap) + step(pair, 2 * MAIN_TAP - tap), 1);
    endfunction

    // Coefficient history for one host write, or none with write_edge < 0
    task automatic predict(input int write_edge, input int write_tap, input int write_value);
        int pair;
        for (int i = 0; i < NUM_TAPS; i++) begin
            coefficient_after[0][i] = (i == MAIN_TAP) ? 256 : 0;
            step_at[0][i]           = 0;
        end
        for (int e = 1; e <= EDGES; e++) begin
            pair = e - UPDATE_EDGE;
            for (int i = 0; i < NUM_TAPS; i++) begin
                step_at[e][i] = (pair >= 0 && early_taken(pair)) ? shared_step(pair, i) : 0;
                if (e == write_edge && i == write_tap) begin
                    coefficient_after[e][i] = $signed(12'(write_value));
                end else begin
                    coefficient_after[e][i] = saturate(coefficient_after[e - 1][i] - step_at[e][i], 12);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    int errors = 0;
    int cases = 0;
    int checks = 0;
    int collisions = 0;

    task automatic drive(input int edge_number, input int write_edge, input int write_tap, input int write_value);
        int pair;
        int early_pair;
        pair       = edge_number - 1;
        early_pair = edge_number - SELECT_EDGE;
        adc_data0  = 8'(sample(2 * pair));
        adc_data1  = 8'(sample(2 * pair + 1));
        if (early_pair >= 0 && early_taken(early_pair)) begin
            early_valid  = 1'b1;
            early_level0 = 4'(level(2 * early_pair));
            early_level1 = 4'(level(2 * early_pair + 1));
        end else begin
            early_valid  = 1'b0;
            early_level0 = 4'd4;
            early_level1 = 4'd4;
        end
        coef_wr_en    = (edge_number == write_edge);
        coef_wr_index = 4'(write_tap);
        coef_wr_data  = 12'(write_value);
        coef_rd_index = 4'(write_tap);
    endtask

    task automatic check(input string name, input int edge_number, input int write_tap);
        for (int i = 0; i < NUM_TAPS; i++) begin
            if ($signed(u_dut.coefficients[i]) != coefficient_after[edge_number][i]) begin
                errors++;
                if (errors < 20) begin
                    $display("MISMATCH %s: edge %0d c%0d = %0d, expected %0d", name, edge_number, i, $signed(u_dut.coefficients[i]), coefficient_after[edge_number][i]);
                end
            end
            checks++;
        end
        if ($signed(coef_rd_data) != coefficient_after[edge_number][write_tap]) begin
            errors++;
            if (errors < 20) begin
                $display("MISMATCH %s: edge %0d read port c%0d = %0d, expected %0d", name, edge_number, write_tap, $signed(coef_rd_data), coefficient_after[edge_number][write_tap]);
            end
        end
    endtask

    // Each sweep writes one tap around its LMS steps, which a run without a
    // write locates first. Loops with run-time bounds keep the simulator from
    // unrolling the reference arithmetic into every case.
    localparam int SWEEPS = 6;
    localparam int KINDS  = 8;

    int sweep_mu [SWEEPS]    = '{1, 1, 1, 1, 0, 0};
    int sweep_tap [SWEEPS]   = '{MAIN_TAP, MAIN_TAP + 1, 0, NUM_TAPS - 1, MAIN_TAP, MAIN_TAP - 1};
    int sweep_value [SWEEPS] = '{700, -900, 1500, -1200, -300, 2047};
    string kind_name [KINDS] = '{"before first step", "on first step", "after first step", "before mid step",
                                 "on mid step", "after mid step", "on last step", "after last step"};

    int sweeps = SWEEPS;
    int kinds = KINDS;

    initial begin
        int sweep;
        int kind;
        int tap;
        int value;
        int first;
        int last;
        int middle;
        int write_edge;
        bit collide;
        string name;

        sweep = 0;
        while (sweep < sweeps) begin
            mu     = sweep_mu[sweep];
            tap    = sweep_tap[sweep];
            value  = sweep_value[sweep];
            lms_mu = 2'(mu);

            // Steps of the tap without a write
            kind = -1;
            while (kind < kinds) begin
                write_edge = -1;
                collide    = 1'b0;
                if (kind >= 0) begin
                    case (kind)
                        0: write_edge = first - 1;
                        1: write_edge = first;
                        2: write_edge = first + 1;
                        3: write_edge = middle - 1;
                        4: write_edge = middle;
                        5: write_edge = middle + 1;
                        6: write_edge = last;
                        default: write_edge = last + 1;
                    endcase
                    collide = (kind == 1 || kind == 4);
                end
                predict(write_edge, tap, value);

                if (kind < 0) begin
                    first = 0;
                    last  = 0;
                    for (int e = 1; e <= EDGES; e++) begin
                        if (step_at[e][tap] != 0) begin
                            first = (first == 0) ? e : first;
                            last  = e;
                        end
                    end
                    // A tap pair's shared step can round to zero between two real
                    // steps, so the first step is taken as the first of two in a row.
                    while (first > 0 && first < last && (step_at[first][tap] == 0 || step_at[first + 1][tap] == 0)) begin
                        first++;
                    end
                    middle = (first + last) / 2;
                    while (middle < last && (step_at[middle][tap] == 0 || step_at[middle + 1][tap] == 0)) begin
                        middle++;
                    end
                    if (first == 0 || last - first < 4) begin
                        errors++;
                        $display("MISMATCH mu %0d c%0d: too few LMS steps (edges %0d to %0d)", mu, tap, first, last);
                        kind = kinds;
                    end
                end else begin
                    name = $sformatf("mu %0d c%0d %s", mu, tap, kind_name[kind]);

                    // The lost step and the next one must be real, or the case proves nothing
                    if (collide && (step_at[write_edge][tap] == 0 || step_at[write_edge + 1][tap] == 0)) begin
                        errors++;
                        $display("MISMATCH %s: no LMS step on c%0d at edge %0d or %0d", name, tap, write_edge, write_edge + 1);
                    end
                    if (step_at[write_edge][tap] != 0) begin
                        collisions++;
                    end

                    rst_n = 1'b0;
                    drive(0, -1, tap, 0);
                    repeat (3) @(negedge clk);
                    rst_n = 1'b1;
                    for (int e = 1; e <= EDGES; e++) begin
                        drive(e, write_edge, tap, value);
                        @(negedge clk);
                        check(name, e, tap);
                    end
                    $display("CASE %s: c%0d at edges %0d to %0d = %0d %0d %0d, lost step %0d", name, tap, write_edge - 1, write_edge + 1, coefficient_after[write_edge - 1][tap], coefficient_after[write_edge][tap], coefficient_after[write_edge + 1][tap], step_at[write_edge][tap]);
                    cases++;
                end
                kind++;
            end
            sweep++;
        end

        // First, middle and last step of every sweep collide with a write
        if (errors == 0 && cases == SWEEPS * KINDS && collisions >= 3 * SWEEPS) begin
            $display("PASS equalizer_collision NUM_TAPS=%0d cases=%0d collisions=%0d checks=%0d", NUM_TAPS, cases, collisions, checks);
        end else begin
            $display("FAIL equalizer_collision NUM_TAPS=%0d cases=%0d collisions=%0d mismatches=%0d", NUM_TAPS, cases, collisions, errors);
            $fatal(1);
        end
        $finish;
    end

endmodule
