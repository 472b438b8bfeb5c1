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
    output logic fifo_ch_rst_n,
    output logic xfer_sys_rst_n,
    output logic ch_up
);

    // ------------------------------------------------------------------------
    // ch domain
    // ------------------------------------------------------------------------

    // Eight stages hold even a glitch on ch_rst_n for seven periods
    // (93.3 ns). That outlasts the four sys_clk edges after which the shared
    // reset below has asserted, so the ch ends of the handshakes are never
    // released in between.
    rdc_reset_sync #(
        .STAGES (8)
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

    // ------------------------------------------------------------------------
    // FIFO and handshake reset
    // ------------------------------------------------------------------------

    // The shared reset starts from a sys_clk register one edge behind ch_up.
    // The sys side therefore clears only at sys_clk edges, and the command
    // logic sees a ch reset before the handshake toggles are cleared.
    logic xfer_held_n;

    always_ff @(posedge sys_clk or negedge sys_int_rst_n) begin
        if (!sys_int_rst_n) begin
            xfer_held_n <= 1'b0;
        end else begin
            xfer_held_n <= ch_up;
        end
    end

    assign xfer_sys_rst_n = xfer_held_n | scan_mode;

    // The ch ends of the handshakes also clear at once on a ch reset, so that
    // nothing is captured from registers in reset.
    logic xfer_ch_raw_rst_n;

    assign xfer_ch_raw_rst_n = ch_int_rst_n & xfer_held_n;

    rdc_reset_sync #(
        .STAGES (2)
    ) u_xfer_ch_reset_sync (
        .clk       (ch_clk),
        .raw_rst_n (xfer_ch_raw_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (xfer_ch_rst_n)
    );

    // The FIFO write side waits for the shared reset. Clearing its pointer
    // earlier would let the read side see a pointer jump before it is reset.
    rdc_reset_sync #(
        .STAGES (2)
    ) u_fifo_ch_reset_sync (
        .clk       (ch_clk),
        .raw_rst_n (xfer_held_n),
        .scan_mode (scan_mode),
        .rst_n     (fifo_ch_rst_n)
    );

endmodule
