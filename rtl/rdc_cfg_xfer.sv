// ============================================================================
// rdc_cfg_xfer.sv    Held configuration set, sys_clk to ch_clk
// ============================================================================

module rdc_cfg_xfer (
    // sys side
    input  logic        sys_clk,
    input  logic        sys_rst_n,
    input  logic [2:0]  held_ctrl,
    input  logic [6:0]  held_clip,
    input  logic [1:0]  held_mu,
    input  logic [1:0]  held_train_shift,
    input  logic        send,
    input  logic [1:0]  send_kind,
    input  logic [3:0]  send_index,
    input  logic [11:0] send_data,
    output logic        busy,
    output logic        dirty,
    output logic        done,

    // ch side
    input  logic        ch_clk,
    input  logic        ch_rst_n,
    input  logic        ch_xfer_rst_n,
    input  logic        scan_en,
    output logic        lms_en,
    output logic        train_en,
    output logic        slicer_en,
    output logic [6:0]  clip_level,
    output logic [1:0]  lms_mu,
    output logic [1:0]  train_shift,
    output logic        coef_wr_en,
    output logic [3:0]  coef_wr_index,
    output logic [11:0] coef_wr_data,
    output logic        ref_wr_en,
    output logic [3:0]  ref_wr_index,
    output logic [9:0]  ref_wr_data
);

    localparam logic [1:0] KIND_NONE = 2'd0;
    localparam logic [1:0] KIND_COEF = 2'd1;
    localparam logic [1:0] KIND_REF  = 2'd2;

    // ------------------------------------------------------------------------
    // sys side
    // ------------------------------------------------------------------------

    logic        request;
    logic        acknowledge;
    logic        ack_at_sys;
    logic        ack_seen;
    logic        answer;
    logic        start;
    logic [1:0]  op_kind;
    logic [3:0]  op_index;
    logic [11:0] op_data;

    rdc_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (sys_clk),
        .rst_n (sys_rst_n),
        .d     (acknowledge),
        .q     (ack_at_sys)
    );

    assign answer = ack_at_sys ^ ack_seen;
    assign start  = ~busy & (send | dirty);

    // dirty resets to 1 so that the whole set is sent once after every reset
    always_ff @(posedge sys_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            request  <= 1'b0;
            ack_seen <= 1'b0;
            busy     <= 1'b0;
            done     <= 1'b0;
            dirty    <= 1'b1;
            op_kind  <= KIND_NONE;
            op_index <= 4'd0;
            op_data  <= 12'd0;
        end else begin
            ack_seen <= ack_at_sys;
            done     <= answer;
            if (start) begin
                request  <= ~request;
                busy     <= 1'b1;
                dirty    <= 1'b0;
                op_kind  <= send ? send_kind : KIND_NONE;
                op_index <= send_index;
                op_data  <= send_data;
            end else if (answer) begin
                busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // ch side handshake
    // ------------------------------------------------------------------------

    logic request_at_ch;
    logic request_seen;
    logic take;
    logic apply;

    rdc_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (ch_clk),
        .rst_n (ch_xfer_rst_n),
        .d     (request),
        .q     (request_at_ch)
    );

    assign take = request_at_ch ^ request_seen;

    always_ff @(posedge ch_clk or negedge ch_xfer_rst_n) begin
        if (!ch_xfer_rst_n) begin
            request_seen <= 1'b0;
            apply        <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            request_seen <= request_at_ch;
            apply        <= take;
            if (apply) begin
                acknowledge <= ~acknowledge;
            end
        end
    end

    // ------------------------------------------------------------------------
    // ch copy of the held set
    // ------------------------------------------------------------------------

    logic       copy_clk;
    logic [1:0] copy_kind;

    // Open during reset as well, for a simulator that starts with ch_rst_n
    // low and sees no falling edge
    rdc_clock_gate u_copy_gate (
        .clk         (ch_clk),
        .enable      (take | ~ch_rst_n),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge ch_rst_n) begin
        if (!ch_rst_n) begin
            lms_en        <= 1'b1;
            train_en      <= 1'b1;
            slicer_en     <= 1'b1;
            clip_level    <= 7'd24;
            lms_mu        <= 2'd1;
            train_shift   <= 2'd1;
            copy_kind     <= KIND_NONE;
            coef_wr_index <= 4'd0;
            coef_wr_data  <= 12'd0;
        end else begin
            lms_en        <= held_ctrl[0];
            train_en      <= held_ctrl[1];
            slicer_en     <= held_ctrl[2];
            clip_level    <= held_clip;
            lms_mu        <= held_mu;
            train_shift   <= held_train_shift;
            copy_kind     <= op_kind;
            coef_wr_index <= op_index;
            coef_wr_data  <= op_data;
        end
    end

    // The write lands one cycle after the copy, at the edge that toggles the
    // acknowledge, so it is in effect before the sys side sees the answer.
    assign coef_wr_en   = apply & (copy_kind == KIND_COEF);
    assign ref_wr_en    = apply & (copy_kind == KIND_REF);
    assign ref_wr_index = coef_wr_index;
    assign ref_wr_data  = coef_wr_data[9:0];

endmodule
