// ============================================================================
// equalizer_step_tb.sv    STEP writes through the held set to LMS
// ============================================================================

`timescale 1ns / 1ps

module equalizer_step_tb #(
    parameter int NUM_TAPS = 13
);

    localparam int MAIN_TAP    = (NUM_TAPS - 1) / 2;
    localparam int LATE        = (NUM_TAPS >= 11) ? 1 : 0;
    localparam int SELECT_EDGE = 13 + LATE;
    localparam int UPDATE_EDGE = 14 + LATE;
    localparam int REACH       = (NUM_TAPS - MAIN_TAP + 1) / 2;
    localparam int FIRST_EARLY = 8;
    localparam int BURSTS      = 3;
    localparam int BURST_PAIRS = 10;
    localparam int MAX_EDGES   = 600;

    localparam logic [7:0]  ADDRESS_CLIP = 8'h02;
    localparam logic [7:0]  ADDRESS_STEP = 8'h03;
    localparam logic [15:0] RESET_STEP   = 16'h0011;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // ch_clk is offset by 3 ns so that no edge of the two clocks coincides
    logic sys_clk = 1'b0;
    logic ch_clk = 1'b0;
    logic sys_rst_n = 1'b0;
    logic ch_rst_n = 1'b0;

    always #10 sys_clk = ~sys_clk;

    initial begin
        #3;
        forever #6.6665 ch_clk = ~ch_clk;
    end

    // ------------------------------------------------------------------------
    // Held set, transfer and equalizer
    // ------------------------------------------------------------------------

    logic        write_clip = 1'b0;
    logic        write_step = 1'b0;
    logic [15:0] write_data = '0;
    logic [7:0]  read_address = ADDRESS_STEP;
    logic [15:0] read_data;
    logic        send = 1'b0;
    logic [2:0]  held_ctrl;
    logic [6:0]  held_clip;
    logic [1:0]  held_mu;
    logic [1:0]  held_train_shift;
    logic        busy;
    logic        dirty;
    logic        done;

    logic        lms_en;
    logic        train_en;
    logic        slicer_en;
    logic [6:0]  clip_level;
    logic [1:0]  lms_mu;
    logic [1:0]  train_shift;
    logic        coef_wr_en;
    logic [3:0]  coef_wr_index;
    logic [11:0] coef_wr_data;
    logic        ref_wr_en;
    logic [3:0]  ref_wr_index;
    logic [9:0]  ref_wr_data;

    logic [7:0]  adc_data0 = '0;
    logic [7:0]  adc_data1 = '0;
    logic        early_valid = 1'b0;
    logic [3:0]  early_level0 = 4'd4;
    logic [3:0]  early_level1 = 4'd4;
    logic        eq_valid;
    logic [9:0]  eq_sample0;
    logic [9:0]  eq_sample1;
    logic [11:0] coef_rd_data;
    logic [5:0]  slicer_off_mark;
    logic [5:0]  slicer_off_space;

    rdc_regs #(
        .NUM_TAPS (NUM_TAPS)
    ) u_regs (
        .clk              (sys_clk),
        .rst_n            (sys_rst_n),
        .scan_en          (1'b0),
        .write_ctrl       (1'b0),
        .write_clip       (write_clip),
        .write_step       (write_step),
        .clear_overflow   (1'b0),
        .write_data       (write_data),
        .read_address     (read_address),
        .read_data        (read_data),
        .ch_up            (1'b1),
        .cfg_busy         (busy),
        .cfg_dirty        (dirty),
        .ch_stalled       (1'b0),
        .overflow_event   (1'b0),
        .held_ctrl        (held_ctrl),
        .held_clip        (held_clip),
        .held_mu          (held_mu),
        .held_train_shift (held_train_shift)
    );

    rdc_cfg_xfer u_cfg_xfer (
        .sys_clk          (sys_clk),
        .sys_rst_n        (sys_rst_n),
        .held_ctrl        (held_ctrl),
        .held_clip        (held_clip),
        .held_mu          (held_mu),
        .held_train_shift (held_train_shift),
        .send             (send),
        .send_kind        (2'd0),
        .send_index       (4'd0),
        .send_data        (12'd0),
        .busy             (busy),
        .dirty            (dirty),
        .done             (done),
        .ch_clk           (ch_clk),
        .ch_rst_n         (ch_rst_n),
        .ch_xfer_rst_n    (ch_rst_n),
        .scan_en          (1'b0),
        .lms_en           (lms_en),
        .train_en         (train_en),
        .slicer_en        (slicer_en),
        .clip_level       (clip_level),
        .lms_mu           (lms_mu),
        .train_shift      (train_shift),
        .coef_wr_en       (coef_wr_en),
        .coef_wr_index    (coef_wr_index),
        .coef_wr_data     (coef_wr_data),
        .ref_wr_en        (ref_wr_en),
        .ref_wr_index     (ref_wr_index),
        .ref_wr_data      (ref_wr_data)
    );

    rdc_equalizer #(
        .NUM_TAPS (NUM_TAPS)
    ) u_equalizer (
        .clk              (ch_clk),
        .rst_n            (ch_rst_n),
        .scan_en          (1'b0),
        .adc_data0        (adc_data0),
        .adc_data1        (adc_data1),
        .clip_level       (clip_level),
        .lms_en           (lms_en),
        .lms_mu           (lms_mu),
        .slicer_en        (slicer_en),
        .coef_wr_en       (coef_wr_en),
        .coef_wr_index    (coef_wr_index),
        .coef_wr_data     (coef_wr_data),
        .coef_rd_index    (4'd0),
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

    int burst_first [BURSTS] = '{MAX_EDGES, MAX_EDGES, MAX_EDGES};
    int burst_mu [BURSTS];
    int burst_request = -1;
    int errors = 0;

    // Bursts of pairs between zeros, with the clip level at 0, so that z(n)
    // is the ADC sample
    function automatic int sample(input int n);
        int pair;
        pair = n >>> 1;
        for (int b = 0; b < BURSTS; b++) begin
            if (pair >= burst_first[b] && pair < burst_first[b] + BURST_PAIRS) begin
                return ((n * (29 + 8 * b) + 7) % 200) - 100;
            end
        end
        return 0;
    endfunction

    function automatic int level(input int n);
        if (sample(n) == 0) begin
            return 4;
        end
        return (sample(n) > 0) ? 1 + n % 3 : 7 - n % 3;
    endfunction

    // A pair whose window reaches no burst takes no LMS step at any MU
    function automatic int mu_of_pair(input int pair);
        for (int b = 0; b < BURSTS; b++) begin
            if (pair + REACH >= burst_first[b] && pair - REACH < burst_first[b] + BURST_PAIRS) begin
                return burst_mu[b];
            end
        end
        return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Reference arithmetic
    // ------------------------------------------------------------------------

    int coefficient_after [MAX_EDGES + 1][NUM_TAPS];
    int steps_taken [BURSTS];

    function automatic int saturate(input int value, input int bits);
        int high;
        high = (1 << (bits - 1)) - 1;
        return (value > high) ? high : (value < -high - 1) ? -high - 1 : value;
    endfunction

    function automatic int toward_zero(input int value, input int shift);
        return (value >= 0) ? (value >>> shift) : -((-value) >>> shift);
    endfunction

    // Pair p is taken at ch edge p+1, and its products use the coefficients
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

    function automatic int step(input int pair, input int tap);
        int total;
        int n;
        int error;
        total = 0;
        for (int lane = 0; lane < 2; lane++) begin
            n     = 2 * pair + lane;
            error = filtered(n) - (16 * level(n) - 64);
            total += toward_zero(error, 3 + mu_of_pair(pair)) * toward_zero(sample(n + MAIN_TAP - tap), 4);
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

    // ------------------------------------------------------------------------
    // ch side
    // ------------------------------------------------------------------------

    int ch_edges = 0;
    int ch_checked = 0;

    always @(posedge ch_clk or negedge ch_rst_n) begin
        if (!ch_rst_n) begin
            ch_edges <= 0;
        end else begin
            ch_edges <= ch_edges + 1;
        end
    end

    // Model and check the edge just passed, then drive the next one
    always @(negedge ch_clk) begin
        int pair;
        int early_pair;
        int delta;
        if (ch_edges >= MAX_EDGES) begin
            $display("FAIL equalizer_step NUM_TAPS=%0d: ran past %0d ch edges", NUM_TAPS, MAX_EDGES);
            $fatal(1);
        end
        if (ch_edges == 0) begin
            for (int i = 0; i < NUM_TAPS; i++) begin
                coefficient_after[0][i] = (i == MAIN_TAP) ? 256 : 0;
            end
        end else begin
            pair = ch_edges - UPDATE_EDGE;
            for (int i = 0; i < NUM_TAPS; i++) begin
                delta = (pair >= FIRST_EARLY) ? shared_step(pair, i) : 0;
                coefficient_after[ch_edges][i] = saturate(coefficient_after[ch_edges - 1][i] - delta, 12);
                for (int b = 0; b < BURSTS; b++) begin
                    if (delta != 0 && pair + REACH >= burst_first[b] && pair - REACH < burst_first[b] + BURST_PAIRS) begin
                        steps_taken[b]++;
                    end
                end
                if ($signed(u_equalizer.coefficients[i]) != coefficient_after[ch_edges][i]) begin
                    errors++;
                    if (errors < 20) begin
                        $display("MISMATCH ch edge %0d (pair %0d, mu %0d): c%0d = %0d, expected %0d", ch_edges, pair, mu_of_pair(pair), i, $signed(u_equalizer.coefficients[i]), coefficient_after[ch_edges][i]);
                    end
                end
            end
            ch_checked++;
        end

        pair = ch_edges;
        if (burst_request >= 0) begin
            burst_first[burst_request] = pair;
            burst_request = -1;
        end
        adc_data0  = 8'(sample(2 * pair));
        adc_data1  = 8'(sample(2 * pair + 1));
        early_pair = ch_edges + 1 - SELECT_EDGE;
        if (early_pair >= FIRST_EARLY) begin
            early_valid  = 1'b1;
            early_level0 = 4'(level(2 * early_pair));
            early_level1 = 4'(level(2 * early_pair + 1));
        end else begin
            early_valid  = 1'b0;
            early_level0 = 4'd4;
            early_level1 = 4'd4;
        end
    end

    // ------------------------------------------------------------------------
    // sys side
    // ------------------------------------------------------------------------

    logic [15:0] step_expected = RESET_STEP;
    int          sys_checked = 0;

    // STEP reads its old value up to the rising edge that ends the write
    // cycle. It is sampled 1 ns ahead of every rising edge.
    always @(negedge sys_clk) begin
        #9;
        if (sys_rst_n) begin
            if (read_data !== step_expected) begin
                errors++;
                if (errors < 20) begin
                    $display("MISMATCH %0d ns: STEP reads 0x%04h ahead of the rising edge, expected 0x%04h", $time, read_data, step_expected);
                end
            end
            sys_checked++;
        end
    end

    // Held register WRITE as the command decoder makes it: the write and the
    // transfer start in one cycle with no transfer in flight, driven 1 ns
    // after the rising edge.
    task automatic write_held(input logic [7:0] address, input logic [15:0] value);
        @(posedge sys_clk);
        #1;
        while (busy) begin
            @(posedge sys_clk);
            #1;
        end
        write_data = value;
        write_clip = (address == ADDRESS_CLIP);
        write_step = (address == ADDRESS_STEP);
        send       = 1'b1;
        @(posedge sys_clk);
        if (address == ADDRESS_STEP) begin
            step_expected = value & 16'h0033;
        end
        #1;
        write_clip = 1'b0;
        write_step = 1'b0;
        send       = 1'b0;
        do begin
            @(posedge sys_clk);
            #1;
        end while (!done);
    endtask

    task automatic run_burst(input int burst, input logic [15:0] step_value);
        int last_edge;
        write_held(ADDRESS_STEP, step_value);

        // The new MU must be in the ch copy once the transfer answers
        if (lms_mu !== step_value[1:0] || train_shift !== step_value[5:4]) begin
            errors++;
            $display("MISMATCH STEP 0x%04h: ch copy mu %0d shift %0d when the transfer answers", step_value, lms_mu, train_shift);
        end

        burst_mu[burst] = step_value[1:0];
        burst_request   = burst;
        while (burst_request >= 0) begin
            @(posedge sys_clk);
        end
        last_edge = burst_first[burst] + BURST_PAIRS + REACH + UPDATE_EDGE + 2;
        while (ch_edges < last_edge) begin
            @(posedge sys_clk);
        end
        $display("CASE STEP 0x%04h: burst of pairs %0d to %0d with mu %0d, %0d tap steps", step_value, burst_first[burst], burst_first[burst] + BURST_PAIRS - 1, burst_mu[burst], steps_taken[burst]);
    endtask

    initial begin
        #21;
        sys_rst_n = 1'b1;
        #5;
        ch_rst_n = 1'b1;

        // Held set sent after reset, then the clip level cleared
        do begin
            @(posedge sys_clk);
            #1;
        end while (busy || dirty);
        write_held(ADDRESS_CLIP, 16'h0000);

        run_burst(0, 16'h0010);
        run_burst(1, 16'h0022);
        run_burst(2, 16'h0031);

        // Every burst must take steps, or its MU went unchecked
        if (errors == 0 && steps_taken[0] > 20 && steps_taken[1] > 20 && steps_taken[2] > 20) begin
            $display("PASS equalizer_step NUM_TAPS=%0d ch edges=%0d sys edges=%0d steps=%0d %0d %0d", NUM_TAPS, ch_checked, sys_checked, steps_taken[0], steps_taken[1], steps_taken[2]);
        end else begin
            $display("FAIL equalizer_step NUM_TAPS=%0d mismatches=%0d steps=%0d %0d %0d", NUM_TAPS, errors, steps_taken[0], steps_taken[1], steps_taken[2]);
            $fatal(1);
        end
        $finish;
    end

endmodule
