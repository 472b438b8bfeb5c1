// ============================================================================
// rdc_reset_sync.sv    Reset synchronizer, asynchronous assert
// ============================================================================

module rdc_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic raw_rst_n,
    input  logic scan_mode,
    output logic rst_n
);

    logic              clear_n;
    logic [STAGES-1:0] chain;

    // Scan mode holds the chain released so that it shifts like any register
    assign clear_n = raw_rst_n | scan_mode;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            chain <= '0;
        end else begin
            chain <= {chain[STAGES-2:0], 1'b1};
        end
    end

    assign rst_n = chain[STAGES-1] | scan_mode;

endmodule
