// ============================================================================
// equalizer_fir_tb.sv    Equalizer output against the datapath formulas
// ============================================================================

`timescale 1ns / 1ps

module equalizer_fir_tb #(
    parameter int NUM_TAPS = 9
);

    localparam int MAIN_TAP    = (NUM_TAPS - 1) / 2;
    localparam int SAMPLE_EDGE = (NUM_TAPS >= 11) ? 9 : 8;
    localparam int PAIRS       = 600;
    localparam int EDGES       = PAIRS + 40;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [7:0]  adc_data0 = '0;
    logic [7:0]  adc_data1 = '0;
    logic [6:0]  clip_level = 7'd24;
    logic        slicer_en = 1'b0;
    logic        coef_wr_en = 1'b0;
    logic [3:0]  coef_wr_index = '0;
    logic [11:0] coef_wr_data = '0;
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
        .clip_level       (clip_level),
        .lms_en           (1'b0),
        .lms_mu           (2'd1),
        .slicer_en        (slicer_en),
        .coef_wr_en       (coef_wr_en),
        .coef_wr_index    (coef_wr_index),
        .coef_wr_data     (coef_wr_data),
        .coef_rd_index    (4'd0),
        .early_valid      (1'b0),
        .early_level0     (4'd4),
        .early_level1     (4'd4),
        .eq_valid         (eq_valid),
        .eq_sample0       (eq_sample0),
        .eq_sample1       (eq_sample1),
        .coef_rd_data     (coef_rd_data),
        .slicer_off_mark  (slicer_off_mark),
        .slicer_off_space (slicer_off_space)
    );

    // ------------------------------------------------------------------------
    // Reference formulas
    // ------------------------------------------------------------------------

    int samples [2 * PAIRS];
    int coefficient_after [EDGES][NUM_TAPS];
    int clip;

    function automatic int clamp(input int value);
        if (value > clip) begin
            return clip;
        end
        if (value < -clip) begin
            return -clip;
        end
        return value;
    endfunction

    function automatic int saturate(input int value, input int bits);
        int high;
        high = (1 << (bits - 1)) - 1;
        if (value > high) begin
            return high;
        end
        if (value < -high - 1) begin
            return -high - 1;
        end
        return value;
    endfunction

    function automatic int boosted(input int n);
        int boost;
        boost = (2 * clamp(samples[n]) - clamp(samples[n - 1]) - clamp(samples[n + 1])) >>> 2;
        return saturate(samples[n] + boost, 8);
    endfunction

    // Pair p is taken at edge p+1 and its products use the coefficients
    // held after edge p+3.
    function automatic int filtered(input int n);
        int total;
        int m;
        total = 0;
        for (int i = 0; i < NUM_TAPS; i++) begin
            m = n + MAIN_TAP - i;
            total += coefficient_after[m / 2 + 3][i] * boosted(m);
        end
        return saturate(total >>> 8, 10);
    endfunction

    // RLL slicer, with the offsets of the previous pair
    int offset_mark;
    int offset_space;
    int corrections = 0;
    int offset_peak = 0;

    function automatic bit polarity(input int n);
        return boosted(n) >= 0;
    endfunction

    function automatic bit short_run(input int n);
        bit s [5];
        for (int d = 0; d < 5; d++) begin
            s[d] = polarity(n - 2 + d);
        end
        return (s[1] != s[2] && s[2] == s[3] && s[3] != s[4]) || (s[0] != s[1] && s[1] == s[2] && s[2] != s[3]);
    endfunction

    function automatic int sign_of(input int value);
        return (value > 0) ? 1 : (value < 0) ? -1 : 0;
    endfunction

    task automatic slice_pair(input int pair, output int corrected0, output int corrected1);
        int mark_step;
        int space_step;
        int offset;
        int value;
        int n;
        int corrected [2];
        mark_step  = 0;
        space_step = 0;
        for (int lane = 0; lane < 2; lane++) begin
            n      = 2 * pair + lane;
            value  = filtered(n);
            offset = polarity(n) ? offset_mark : offset_space;
            corrected[lane] = value;
            if (slicer_en && short_run(n)) begin
                corrected[lane] = saturate(value - offset, 10);
                corrections++;
                if (polarity(n)) begin
                    mark_step += sign_of(value - offset);
                end else begin
                    space_step += sign_of(value - offset);
                end
            end
        end
        offset_mark  = saturate(offset_mark + mark_step, 6);
        offset_space = saturate(offset_space + space_step, 6);
        corrected0   = corrected[0];
        corrected1   = corrected[1];
        offset_peak  = (offset_mark > offset_peak) ? offset_mark : (-offset_space > offset_peak) ? -offset_space : offset_peak;
    endtask

    function automatic bit window_taken(input int pair);
        return (2 * pair + MAIN_TAP - NUM_TAPS >= 0);
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int errors = 0;
    int checked = 0;
    int edge_count = 0;
    int coefficient_now [NUM_TAPS];

    function automatic int channel_sample(input int n, input int style);
        if (style == 0) begin
            return $signed(8'($urandom));
        end
        // Runs of 2T to 6T with amplitude and noise
        return ((n / (2 + (n / 7) % 5)) % 2 == 0 ? 70 : -70) + $signed(8'($urandom)) / 8;
    endfunction

    task automatic write_coefficient(input int index, input int value);
        coef_wr_en    <= 1'b1;
        coef_wr_index <= 4'(index);
        coef_wr_data  <= 12'(value);
        coefficient_now[index] = $signed(12'(value));
    endtask

    task automatic run_segment(input int clip_value, input int style, input int coefficient_range, input bit slicer);
        rst_n      <= 1'b0;
        slicer_en  <= slicer;
        clip_level <= 7'(clip_value);
        clip = clip_value;
        repeat (3) @(negedge clk);
        for (int i = 0; i < NUM_TAPS; i++) begin
            coefficient_now[i] = (i == MAIN_TAP) ? 256 : 0;
        end
        for (int n = 0; n < 2 * PAIRS; n++) begin
            samples[n] = channel_sample(n, style);
        end
        rst_n <= 1'b1;
        for (int e = 0; e < EDGES - 1; e++) begin
            coef_wr_en <= 1'b0;
            if (e < PAIRS) begin
                adc_data0 <= 8'(samples[2 * e]);
                adc_data1 <= 8'(samples[2 * e + 1]);
            end
            // Host writes while the data streams, one tap every few cycles
            if (e % 3 == 0 && e < PAIRS - 20) begin
                write_coefficient($urandom_range(NUM_TAPS - 1), $urandom_range(2 * coefficient_range) - coefficient_range);
            end
            for (int i = 0; i < NUM_TAPS; i++) begin
                coefficient_after[e + 1][i] = coefficient_now[i];
            end
            @(negedge clk);
        end
        coef_wr_en <= 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        edge_count <= rst_n ? edge_count + 1 : 0;
    end

    always @(negedge clk) begin
        int pair;
        int expected [2];
        pair = edge_count - SAMPLE_EDGE;
        if (!rst_n) begin
            offset_mark  = 0;
            offset_space = 0;
        end
        if (rst_n && pair >= 0 && pair < PAIRS - 4) begin
            if (eq_valid !== window_taken(pair)) begin
                errors++;
                $display("MISMATCH pair %0d eq_valid %b, expected %b", pair, eq_valid, window_taken(pair));
            end
            if (eq_valid === 1'b1) begin
                slice_pair(pair, expected[0], expected[1]);
                checked++;
                if ($signed(eq_sample0) != expected[0] || $signed(eq_sample1) != expected[1]) begin
                    errors++;
                    if (errors < 10) begin
                        $display("MISMATCH pair %0d eq_sample %0d %0d, expected %0d %0d", pair, $signed(eq_sample0), $signed(eq_sample1), expected[0], expected[1]);
                    end
                end
                if ($signed(slicer_off_mark) != offset_mark || $signed(slicer_off_space) != offset_space) begin
                    errors++;
                    if (errors < 10) begin
                        $display("MISMATCH pair %0d offsets %0d %0d, expected %0d %0d", pair, $signed(slicer_off_mark), $signed(slicer_off_space), offset_mark, offset_space);
                    end
                end
            end
        end
    end

    initial begin
        run_segment(24, 1, 400, 1'b0);
        run_segment(0, 0, 2048, 1'b0);
        run_segment(127, 0, 600, 1'b0);
        run_segment(16, 1, 2048, 1'b0);
        run_segment(5, 0, 300, 1'b0);
        run_segment(24, 1, 400, 1'b1);
        run_segment(12, 0, 2048, 1'b1);
        // The slicer segments must reach corrections and move the offsets
        if (errors == 0 && checked > 6 * PAIRS && corrections > 100 && offset_peak > 2) begin
            $display("PASS equalizer_fir NUM_TAPS=%0d pairs=%0d corrections=%0d", NUM_TAPS, checked, corrections);
        end else begin
            $display("FAIL equalizer_fir NUM_TAPS=%0d pairs=%0d mismatches=%0d corrections=%0d offset peak=%0d", NUM_TAPS, checked, errors, corrections, offset_peak);
            $fatal(1);
        end
        $finish;
    end

endmodule
