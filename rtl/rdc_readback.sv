// ============================================================================
// rdc_readback.sv    Read-back of ch registers to sys_clk
// ============================================================================

module rdc_readback (
    // sys side
    input  logic        sys_clk,
    input  logic        sys_rst_n,
    input  logic        start,
    input  logic [1:0]  start_kind,
    input  logic [3:0]  start_index,
    output logic        busy,
    output logic        done,
    output logic [15:0] data,

    // ch side
    input  logic        ch_clk,
    input  logic        ch_xfer_rst_n,
    input  logic        scan_en,
    output logic [3:0]  coef_rd_index,
    input  logic [11:0] coef_rd_data,
    output logic [3:0]  ref_rd_index,
    input  logic [9:0]  ref_rd_data,
    input  logic [5:0]  slicer_off_mark,
    input  logic [5:0]  slicer_off_space
);

    localparam logic [1:0] KIND_COEF = 2'd0;
    localparam logic [1:0] KIND_REF  = 2'd1;

    // ------------------------------------------------------------------------
    // sys side
    // ------------------------------------------------------------------------

    logic       request;
    logic       acknowledge;
    logic       ack_at_sys;
    logic       ack_seen;
    logic       answer;
    logic [1:0] op_kind;
    logic [3:0] op_index;

    logic [15:0] holding;

    rdc_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (sys_clk),
        .rst_n (sys_rst_n),
        .d     (acknowledge),
        .q     (ack_at_sys)
    );

    assign answer = ack_at_sys ^ ack_seen;

    always_ff @(posedge sys_clk or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            request  <= 1'b0;
            ack_seen <= 1'b0;
            busy     <= 1'b0;
            done     <= 1'b0;
            op_kind  <= KIND_COEF;
            op_index <= 4'd0;
            data     <= 16'd0;
        end else begin
            ack_seen <= ack_at_sys;
            done     <= answer;
            if (start & ~busy) begin
                request  <= ~request;
                busy     <= 1'b1;
                op_kind  <= start_kind;
                op_index <= start_index;
            end else if (answer) begin
                busy <= 1'b0;
            end
            if (answer) begin
                data <= holding;
            end
        end
    end

    // ------------------------------------------------------------------------
    // ch side
    // ------------------------------------------------------------------------

    logic       request_at_ch;
    logic       request_seen;
    logic       take;
    logic       select_wait;
    logic       capture;
    logic [1:0] ch_kind;
    logic [3:0] ch_index;

    rdc_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (ch_clk),
        .rst_n (ch_xfer_rst_n),
        .d     (request),
        .q     (request_at_ch)
    );

    assign take = request_at_ch ^ request_seen;

    // The selected register is captured two cycles after the index changes,
    // which covers a read port that is registered once.
    always_ff @(posedge ch_clk or negedge ch_xfer_rst_n) begin
        if (!ch_xfer_rst_n) begin
            request_seen <= 1'b0;
            select_wait  <= 1'b0;
            capture      <= 1'b0;
            acknowledge  <= 1'b0;
            ch_kind      <= KIND_COEF;
            ch_index     <= 4'd0;
        end else begin
            request_seen <= request_at_ch;
            select_wait  <= take;
            capture      <= select_wait;
            if (capture) begin
                acknowledge <= ~acknowledge;
            end
            if (take) begin
                ch_kind  <= op_kind;
                ch_index <= op_index;
            end
        end
    end

    assign coef_rd_index = ch_index;
    assign ref_rd_index  = ch_index;

    // ------------------------------------------------------------------------
    // Holding register
    // ------------------------------------------------------------------------

    logic        holding_clk;
    logic [15:0] selected;

    always_comb begin
        case (ch_kind)
            KIND_COEF: selected = {{4{coef_rd_data[11]}}, coef_rd_data};
            KIND_REF:  selected = {{6{ref_rd_data[9]}}, ref_rd_data};
            default:   selected = ch_index[0] ? {{10{slicer_off_space[5]}}, slicer_off_space}
                                              : {{10{slicer_off_mark[5]}}, slicer_off_mark};
        endcase
    end

    rdc_clock_gate u_holding_gate (
        .clk         (ch_clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
        holding <= selected;
    end

endmodule
