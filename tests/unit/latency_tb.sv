// ============================================================================
// latency_tb.sv    Adaptation latency from ADC port to coefficient update
// ============================================================================

`timescale 1ns / 1ps

module latency_tb #(
    parameter int NUM_TAPS = 9
);

    localparam int LIMIT       = 15;
    localparam int IMPULSE     = 100;
    localparam int PORT_CYCLE  = 30;
    localparam int TIMEOUT     = 60;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [7:0]  adc_data0 = '0;
    logic [7:0]  adc_data1 = '0;
    logic        eq_valid;
    logic [9:0]  eq_sample0;
    logic [9:0]  eq_sample1;
    logic [11:0] coef_rd_data;
    logic [5:0]  slicer_off_mark;
    logic [5:0]  slicer_off_space;
    logic [3:0]  decided;
    logic        early_valid;

    always #5 clk = ~clk;

    // Detector stand-in: a valid early decision exactly four cycles after
    // each eq_sample, forced to the zero level so the error is the FIR output.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decided <= '0;
        end else begin
            decided <= {decided[2:0], eq_valid};
        end
    end

    assign early_valid = decided[3];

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
        .lms_mu           (2'd1),
        .slicer_en        (1'b1),
        .coef_wr_en       (1'b0),
        .coef_wr_index    (4'd0),
        .coef_wr_data     (12'd0),
        .coef_rd_index    (4'd0),
        .early_valid      (early_valid),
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
    // Measurement
    // ------------------------------------------------------------------------

    // Cycle c is the cycle before edge c+1 after reset release. The impulse
    // is at the port in cycle PORT_CYCLE, and the latency is the count of
    // edges up to the first coefficient change.
    task automatic measure(input int lane, output int latency);
        logic [NUM_TAPS-1:0][11:0] held;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        latency = -1;
        for (int cycle = 0; cycle < PORT_CYCLE + TIMEOUT; cycle++) begin
            adc_data0 = (cycle == PORT_CYCLE && lane == 0) ? 8'(IMPULSE) : 8'd0;
            adc_data1 = (cycle == PORT_CYCLE && lane == 1) ? 8'(IMPULSE) : 8'd0;
            held = u_dut.coefficients;
            @(negedge clk);
            if (latency < 0 && u_dut.coefficients != held) begin
                latency = cycle + 1 - PORT_CYCLE;
            end
        end
    endtask

    int latency0;
    int latency1;
    int worst;

    initial begin
        measure(0, latency0);
        measure(1, latency1);
        $display("LATENCY NUM_TAPS=%0d lane 0: %0d cycles, lane 1: %0d cycles", NUM_TAPS, latency0, latency1);
        worst = (latency0 > latency1) ? latency0 : latency1;
        if (latency0 > 0 && latency1 > 0 && worst <= LIMIT) begin
            $display("PASS latency NUM_TAPS=%0d worst=%0d limit=%0d", NUM_TAPS, worst, LIMIT);
        end else begin
            if (latency0 < 0 || latency1 < 0) begin
                $display("FAIL latency NUM_TAPS=%0d: no coefficient update within %0d cycles", NUM_TAPS, TIMEOUT);
            end else begin
                $display("FAIL latency NUM_TAPS=%0d worst=%0d limit=%0d", NUM_TAPS, worst, LIMIT);
            end
            $fatal(1);
        end
        $finish;
    end

endmodule
