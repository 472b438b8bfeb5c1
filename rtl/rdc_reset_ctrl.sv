// ============================================================================
// rdc_reset_ctrl.sv    Internal resets of both clock domains
// ============================================================================

module rdc_reset_ctrl (
    input  logic ch_clk,
    input  logic ch_rst_n,
    input  logic sys_clk,
    input  logic sys_rst_n,
    input  logic scan_mode,
    output logic ch_int_rst_n,
    output logic sys_int_rst_n,
    output logic xfer_ch_rst_n,
    output logic xfer_sys_rst_n,
    output logic ch_up
);

    // ------------------------------------------------------------------------
    // ch domain
    // ------------------------------------------------------------------------

    // Five stages stretch even a glitch on ch_rst_n to 66.7 ns, which three
    // sys_clk edges always sample.
    rdc_reset_sync #(
        .STAGES (5)
    ) u_ch_reset_sync (
        .clk       (ch_clk),
        .raw_rst_n (ch_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (ch_int_rst_n)
    );

    // ------------------------------------------------------------------------
    // sys domain
    // ------------------------------------------------------------------------

    logic sys_sampled_n;
    logic sys_stretch1_n;
    logic sys_stretch2_n;
    logic sys_held_n;

    // sys_rst_n is sampled like data, so the sys ports change only at edges
    rdc_sync #(
        .WIDTH (1)
    ) u_sys_reset_sync (
        .clk   (sys_clk),
        .rst_n (1'b1),
        .d     (sys_rst_n),
        .q     (sys_sampled_n)
    );

    // Stretch to three sys_clk cycles
    always_ff @(posedge sys_clk) begin
        sys_stretch1_n <= sys_sampled_n;
        sys_stretch2_n <= sys_stretch1_n;
        sys_held_n     <= sys_sampled_n & sys_stretch1_n & sys_stretch2_n;
    end

    assign sys_int_rst_n = sys_held_n | scan_mode;

    // ------------------------------------------------------------------------
    // FIFO and handshake reset
    // ------------------------------------------------------------------------

    logic xfer_raw_rst_n;

    assign xfer_raw_rst_n = ch_int_rst_n & sys_int_rst_n;

    rdc_reset_sync #(
        .STAGES (2)
    ) u_xfer_ch_reset_sync (
        .clk       (ch_clk),
        .raw_rst_n (xfer_raw_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (xfer_ch_rst_n)
    );

    rdc_reset_sync #(
        .STAGES (2)
    ) u_xfer_sys_reset_sync (
        .clk       (sys_clk),
        .raw_rst_n (xfer_raw_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (xfer_sys_rst_n)
    );

    // ------------------------------------------------------------------------
    // ch reset state seen from sys
    // ------------------------------------------------------------------------

    rdc_sync #(
        .WIDTH (1)
    ) u_ch_state_sync (
        .clk   (sys_clk),
        .rst_n (sys_int_rst_n),
        .d     (ch_int_rst_n),
        .q     (ch_up)
    );

endmodule
