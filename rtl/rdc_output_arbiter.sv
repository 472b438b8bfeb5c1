// ============================================================================
// rdc_output_arbiter.sv    Response register and det port arbiter
// ============================================================================

module rdc_output_arbiter (
    input  logic        clk,
    input  logic        rst_n,

    // Response register
    input  logic        resp_load,
    input  logic [15:0] resp_word0,
    input  logic [15:0] resp_word1,
    output logic        resp_free,

    // Detected words
    input  logic        fifo_empty,
    input  logic [15:0] fifo_data,
    output logic        fifo_pop,

    // det port
    output logic        det_valid,
    output logic [15:0] det_data,
    output logic        det_resp,
    input  logic        det_ready
);

    logic        resp_valid;
    logic        resp_second;
    logic [15:0] resp_hold0;
    logic [15:0] resp_hold1;
    logic        out_free;

    assign out_free  = ~det_valid | det_ready;
    assign resp_free = ~resp_valid;
    assign fifo_pop  = out_free & ~resp_valid & ~fifo_empty;

    // ------------------------------------------------------------------------
    // Response register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (resp_load) begin
            resp_hold0 <= resp_word0;
            resp_hold1 <= resp_word1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_valid  <= 1'b0;
            resp_second <= 1'b0;
        end else if (resp_load) begin
            resp_valid <= 1'b1;
        end else if (out_free & resp_second) begin
            resp_valid  <= 1'b0;
            resp_second <= 1'b0;
        end else if (out_free & resp_valid) begin
            resp_second <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_valid <= 1'b0;
            det_data  <= 16'd0;
            det_resp  <= 1'b0;
        end else if (out_free) begin
            if (resp_second) begin
                det_valid <= 1'b1;
                det_data  <= resp_hold1;
                det_resp  <= 1'b1;
            end else if (resp_valid) begin
                det_valid <= 1'b1;
                det_data  <= resp_hold0;
                det_resp  <= 1'b1;
            end else if (!fifo_empty) begin
                det_valid <= 1'b1;
                det_data  <= fifo_data;
                det_resp  <= 1'b0;
            end else begin
                det_valid <= 1'b0;
            end
        end
    end

endmodule
