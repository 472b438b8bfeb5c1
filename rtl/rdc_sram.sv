// ============================================================================
// rdc_sram.sv    SRAM macro and its read capture register
// ============================================================================

module rdc_sram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic [31:0] macro_dout0;
    logic [31:0] macro_dout1;

    // Port 0 writes, port 1 reads
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (wr_addr),
        .din0   (wr_data),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (rd_addr),
        .dout1  (macro_dout1)
    );

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    logic read_pending;
    logic capture_clk;

    always_ff @(posedge clk) begin
        read_pending <= rd_en;
    end

    // The capture register is gated rather than muxed, so no cell sits between
    // dout1 and its D pins. dout1 is valid from the falling edge.
    rdc_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rd_data <= macro_dout1;
    end

endmodule
