// ============================================================================
// rdc_async_fifo.sv    Detected-word FIFO, ch_clk to sys_clk
// ============================================================================

module rdc_async_fifo #(
    parameter int WIDTH = 16
) (
    // Write side, ch_clk
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             scan_en,
    input  logic             wr_valid,
    input  logic [WIDTH-1:0] wr_data,

    // Read side, sys_clk
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_pop,
    output logic             rd_empty,
    output logic [WIDTH-1:0] rd_data,
    output logic             overflow_event
);

    localparam int DEPTH = 16;

    // ------------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------------

    logic [4:0] wr_binary;
    logic [4:0] wr_gray;
    logic [4:0] wr_binary_next;
    logic [4:0] rd_gray_at_wr;
    logic [4:0] rd_gray;
    logic       full;
    logic       wr_accept;
    logic       drop_toggle;

    rdc_sync #(
        .WIDTH (5)
    ) u_rd_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_at_wr)
    );

    assign full           = (wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]});
    assign wr_accept      = wr_valid & ~full;
    assign wr_binary_next = wr_binary + 5'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary   <= 5'd0;
            wr_gray     <= 5'd0;
            drop_toggle <= 1'b0;
        end else begin
            if (wr_accept) begin
                wr_binary <= wr_binary_next;
                wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
            end
            if (wr_valid & full) begin
                drop_toggle <= ~drop_toggle;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word store
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0][WIDTH-1:0] store;

    for (genvar word = 0; word < DEPTH; word++) begin : g_word
        logic word_clk;

        rdc_clock_gate u_gate (
            .clk         (wr_clk),
            .enable      (wr_accept & (wr_binary[3:0] == 4'(word))),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        logic [WIDTH-1:0] stored;

        always_ff @(posedge word_clk) begin
            stored <= wr_data;
        end

        assign store[word] = stored;
    end

    // ------------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------------

    logic [4:0] rd_binary;
    logic [4:0] rd_binary_next;
    logic [4:0] wr_gray_at_rd;

    rdc_sync #(
        .WIDTH (5)
    ) u_wr_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_at_rd)
    );

    assign rd_empty       = (rd_gray == wr_gray_at_rd);
    assign rd_binary_next = rd_binary + 5'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= 5'd0;
            rd_gray   <= 5'd0;
        end else if (rd_pop & ~rd_empty) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // Words are read only after the write pointer that covers them has passed
    // the synchronizer, so the store is stable when it is selected.
    assign rd_data = store[rd_binary[3:0]];

    // ------------------------------------------------------------------------
    // Dropped words
    // ------------------------------------------------------------------------

    logic drop_at_rd;
    logic drop_seen;

    rdc_sync #(
        .WIDTH (1)
    ) u_drop_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (drop_toggle),
        .q     (drop_at_rd)
    );

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            drop_seen <= 1'b0;
        end else begin
            drop_seen <= drop_at_rd;
        end
    end

    assign overflow_event = drop_at_rd ^ drop_seen;

endmodule
