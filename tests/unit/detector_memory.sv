// ============================================================================
// detector_memory.sv    Cycle model of one SRAM bank for unit tests
// ============================================================================

// Same timing as the bank wrapper: address and write flops are taken by the
// memory at the next edge, and read data is registered one edge after that.
// The contents start random, because the macros keep old data over a reset.
module detector_memory #(
    parameter int SEED = 1
) (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic [31:0] storage [256];
    logic        read_pending;
    logic [7:0]  read_address;
    int          collisions;

    initial begin
        int state;
        state = SEED;
        for (int address = 0; address < 256; address++) begin
            storage[address] = $urandom(state);
            state = state * 1103515245 + 12345;
        end
        collisions = 0;
    end

    always @(posedge clk) begin
        if (wr_en && rd_en && wr_addr == rd_addr) begin
            collisions <= collisions + 1;
        end
        if (wr_en) begin
            storage[wr_addr] <= wr_data;
        end
        read_pending <= rd_en;
        if (rd_en) begin
            read_address <= rd_addr;
        end
        if (read_pending) begin
            rd_data <= storage[read_address];
        end
    end

endmodule
