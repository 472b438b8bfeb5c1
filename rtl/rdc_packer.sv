// ============================================================================
// rdc_packer.sv    Final decisions into 16-bit detected words
// ============================================================================

module rdc_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        out_rst_n,
    input  logic        final_valid,
    input  logic [1:0]  final_bits,
    output logic        word_valid,
    output logic [15:0] word
);

    logic [13:0] collected;
    logic [2:0]  pair_count;
    logic        last_pair;

    assign last_pair = (pair_count == 3'd7);

    // Newest pair enters at the top, so the first bit ends in bit 0
    always_ff @(posedge clk) begin
        if (final_valid) begin
            collected <= {final_bits, collected[13:2]};
        end
    end

    logic word_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= 3'd0;
            word_done  <= 1'b0;
        end else begin
            if (final_valid) begin
                pair_count <= pair_count + 3'd1;
            end
            word_done <= final_valid & last_pair;
        end
    end

    // The FIFO write side must see word_valid change only at clock edges.
    // A ch reset clears word_done between edges, so word_valid takes it
    // one edge later, under the write side's own reset, and settles there.
    // The word under a word_valid that was set is then complete.
    always_ff @(posedge clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= word_done;
        end
    end

    // The word is held for eight cycles, so the FIFO store never samples it
    // while it changes.
    always_ff @(posedge clk) begin
        if (final_valid & last_pair) begin
            word <= {final_bits, collected};
        end
    end

endmodule
