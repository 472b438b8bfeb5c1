// ============================================================================
// equalizer_limit_tb.sv    Limit equalizer on long and short marks
// ============================================================================

`timescale 1ns / 1ps

module equalizer_limit_tb #(
    parameter int NUM_TAPS = 9
);

    localparam int SAMPLES = 4000;

    logic              clk = 1'b0;
    logic        [6:0] clip_level = 7'd16;
    logic signed [7:0] sample0 = '0;
    logic signed [7:0] sample1 = '0;
    logic signed [7:0] boosted0;
    logic signed [7:0] boosted1;

    always #5 clk = ~clk;

    rdc_limit_eq u_dut (
        .clk        (clk),
        .clip_level (clip_level),
        .sample0    (sample0),
        .sample1    (sample1),
        .boosted0   (boosted0),
        .boosted1   (boosted1)
    );

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    int samples [SAMPLES];
    int outputs [SAMPLES];
    int clip;

    function automatic int clamp(input int value);
        return (value > clip) ? clip : (value < -clip) ? -clip : value;
    endfunction

    function automatic int expected(input int n);
        int value;
        value = samples[n] + ((2 * clamp(samples[n]) - clamp(samples[n - 1]) - clamp(samples[n + 1])) >>> 2);
        return (value > 127) ? 127 : (value < -128) ? -128 : value;
    endfunction

    // Pair p is presented in the cycle before edge p+1 and leaves at edge p+2
    task automatic run(input int count);
        for (int p = 0; p < count / 2 + 1; p++) begin
            sample0 <= 8'((2 * p < count) ? samples[2 * p] : 0);
            sample1 <= 8'((2 * p + 1 < count) ? samples[2 * p + 1] : 0);
            @(negedge clk);
            if (p >= 1) begin
                outputs[2 * p - 2] = boosted0;
                outputs[2 * p - 1] = boosted1;
            end
        end
    endtask

    int errors = 0;
    int checked = 0;

    task automatic compare(input string name, input int count);
        for (int n = 1; n < count - 1; n++) begin
            checked++;
            if (outputs[n] != expected(n)) begin
                errors++;
                if (errors < 10) begin
                    $display("MISMATCH %s sample %0d: x %0d, z %0d, expected %0d", name, n, samples[n], outputs[n], expected(n));
                end
            end
        end
    endtask

    task automatic expect_value(input string name, input int n, input int value);
        if (outputs[n] != value) begin
            errors++;
            $display("MISMATCH %s sample %0d: z %0d, expected %0d", name, n, outputs[n], value);
        end
    endtask

    // ------------------------------------------------------------------------
    // Marks
    // ------------------------------------------------------------------------

    // Runs of length 4, 3, 2, 2 and 5 at +-90 and +-60, clip level 16
    int marks [24] = '{-90, -90, -90, -90, 90, 90, 90, 90, -90, -90, -90, 60, 60, 60, -90, -90,
                       30, 30, -90, -90, 10, 10, -90, -90};

    initial begin
        @(negedge clk);
        clip_level = 7'd16;
        clip = 16;
        foreach (marks[n]) begin
            samples[n] = marks[n];
        end
        run(24);
        compare("marks", 24);

        // Hand values: a long plateau keeps its full amplitude, and the
        // edges of a mark gain the boost of the clipped step.
        expect_value("4T plateau", 5, 90);
        expect_value("4T plateau", 6, 90);
        expect_value("4T leading edge", 4, 98);
        expect_value("3T peak", 12, 60);
        expect_value("3T edge", 11, 68);
        expect_value("2T mark", 16, 38);
        expect_value("2T small mark", 20, 16);
        expect_value("long space", 2, -90);

        // Random samples over the whole range at several clip levels
        for (int level = 0; level < 128; level += 9) begin
            clip_level = 7'(level);
            clip = level;
            for (int n = 0; n < SAMPLES; n++) begin
                samples[n] = $signed(8'($urandom));
            end
            run(SAMPLES);
            compare("random", SAMPLES);
        end

        if (errors == 0 && checked > 10 * SAMPLES) begin
            $display("PASS equalizer_limit samples=%0d", checked);
        end else begin
            $display("FAIL equalizer_limit samples=%0d mismatches=%0d", checked, errors);
            $fatal(1);
        end
        $finish;
    end

endmodule
