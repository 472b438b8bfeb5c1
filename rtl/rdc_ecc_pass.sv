// ============================================================================
// rdc_ecc_pass.sv    ECC write bus, two sys_clk stages
// ============================================================================

module rdc_ecc_pass (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [15:0]  in_be,
    input  logic [127:0] in_data,
    output logic         out_valid,
    output logic [15:0]  out_be,
    output logic [127:0] out_data
);

    // No reset here: the stages belong to the ECC controller's path and must
    // keep every beat through a reset of this block.

    // ------------------------------------------------------------------------
    // Valid stages
    // ------------------------------------------------------------------------

    logic stage1_valid;

    always_ff @(posedge clk) begin
        stage1_valid <= in_valid;
        out_valid    <= stage1_valid;
    end

    // ------------------------------------------------------------------------
    // Data stages
    // ------------------------------------------------------------------------

    logic         stage1_clk;
    logic         stage2_clk;
    logic [15:0]  stage1_be;
    logic [127:0] stage1_data;

    rdc_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_be   <= in_be;
        stage1_data <= in_data;
    end

    rdc_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        out_be   <= stage1_be;
        out_data <= stage1_data;
    end

endmodule
