// ============================================================================
// rdc_traceback.sv    Four-bank survivor trace-back and output reversal
// ============================================================================

module rdc_traceback
    import rdc_pkg::*;
(
    input  logic                                                        clk,
    input  logic                                                        rst_n,
    input  logic                                                        decision_valid,
    input  logic        [DECISION_WIDTH-1:0]                            decision,
    input  logic        [NUM_STATES-1:0]                                best_state,
    output logic        [NUM_SURVIVOR_BANKS-1:0]                        survivor_wr_en,
    output logic        [NUM_SURVIVOR_BANKS-1:0][MEMORY_ADDR_WIDTH-1:0] survivor_wr_addr,
    output logic        [NUM_SURVIVOR_BANKS-1:0][MEMORY_DATA_WIDTH-1:0] survivor_wr_data,
    output logic        [NUM_SURVIVOR_BANKS-1:0]                        survivor_rd_en,
    output logic        [NUM_SURVIVOR_BANKS-1:0][MEMORY_ADDR_WIDTH-1:0] survivor_rd_addr,
    input  logic        [NUM_SURVIVOR_BANKS-1:0][MEMORY_DATA_WIDTH-1:0] survivor_rd_data,
    output logic                                                        final_valid,
    output logic        [1:0]                                           final_bits
);

    localparam int POSITION_WIDTH = $clog2(BLOCK_LENGTH);
    localparam int SLOT_WIDTH     = POSITION_WIDTH + 2;
    localparam int READ_LATENCY   = 2;

    // One survivor step back: each state's decision names its predecessor.
    function automatic logic [NUM_STATES-1:0] step_back(
        input logic [NUM_STATES-1:0]     current,
        input logic [DECISION_WIDTH-1:0] word
    );
        logic [NUM_STATES-1:0] previous;
        previous = '0;
        for (int state = 0; state < NUM_STATES; state++) begin
            for (int choice = 0; choice < MAX_PREDECESSORS; choice++) begin
                if (choice < predecessor_count(state) && current[state] && word[2*state +: 2] == 2'(choice)) begin
                    previous[predecessor(state, choice)] = 1'b1;
                end
            end
        end
        return previous;
    endfunction

    // Bits 3 and 2 of a state after step k are a(2k) and a(2k+1).
    function automatic logic [1:0] pair_bits(input logic [NUM_STATES-1:0] current);
        logic [1:0] bits;
        logic [3:0] value;
        bits = '0;
        for (int state = 0; state < NUM_STATES; state++) begin
            value = state_bits(state);
            if (current[state]) begin
                bits = bits | {value[2], value[3]};
            end
        end
        return bits;
    endfunction

    // ------------------------------------------------------------------------
    // Block schedule
    // ------------------------------------------------------------------------

    // slot is the pair number of the registered decisions, modulo four
    // blocks, counted from the first valid pair: bank in the top two bits,
    // address in the rest. block_count saturates once the first decoded
    // block reaches the output.
    logic [SLOT_WIDTH-1:0]     slot;
    logic [2:0]                block_count;
    logic [1:0]                write_bank;
    logic [1:0]                trace_bank;
    logic [1:0]                decode_bank;
    logic [POSITION_WIDTH-1:0] position;
    logic [POSITION_WIDTH-1:0] read_address;
    logic                      trace_ready;
    logic                      decode_ready;
    logic                      output_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot        <= '0;
            block_count <= '0;
        end else if (!decision_valid) begin
            slot        <= '0;
            block_count <= '0;
        end else begin
            slot <= slot + 1'b1;
            if (&slot[POSITION_WIDTH-1:0] && block_count != 3'd4) begin
                block_count <= block_count + 1'b1;
            end
        end
    end

    assign write_bank   = slot[SLOT_WIDTH-1:POSITION_WIDTH];
    assign trace_bank   = write_bank - 2'd1;
    assign decode_bank  = write_bank + 2'd1;
    assign position     = slot[POSITION_WIDTH-1:0];
    assign read_address = ~position;
    assign trace_ready  = decision_valid && block_count >= 3'd1;
    assign decode_ready = decision_valid && block_count >= 3'd3;
    assign output_ready = decision_valid && block_count == 3'd4;

    // ------------------------------------------------------------------------
    // Survivor memory ports
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            survivor_wr_en <= '0;
            survivor_rd_en <= '0;
        end else begin
            for (int bank = 0; bank < NUM_SURVIVOR_BANKS; bank++) begin
                survivor_wr_en[bank] <= decision_valid && write_bank == 2'(bank);
                survivor_rd_en[bank] <= (trace_ready && trace_bank == 2'(bank)) || (decode_ready && decode_bank == 2'(bank));
            end
        end
    end

    // Only the low 64 words and the 20 decision bits are used, so the
    // unused address and data bits are tied off rather than registered.
    logic [NUM_SURVIVOR_BANKS-1:0][POSITION_WIDTH-1:0] write_position;
    logic [NUM_SURVIVOR_BANKS-1:0][DECISION_WIDTH-1:0] write_word;
    logic [NUM_SURVIVOR_BANKS-1:0][POSITION_WIDTH-1:0] read_position_port;

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < NUM_SURVIVOR_BANKS; bank++) begin
            if (write_bank == 2'(bank)) begin
                write_position[bank] <= position;
                write_word[bank]     <= decision;
            end
            read_position_port[bank] <= read_address;
        end
    end

    always_comb begin
        for (int bank = 0; bank < NUM_SURVIVOR_BANKS; bank++) begin
            survivor_wr_addr[bank] = MEMORY_ADDR_WIDTH'(write_position[bank]);
            survivor_wr_data[bank] = MEMORY_DATA_WIDTH'(write_word[bank]);
            survivor_rd_addr[bank] = MEMORY_ADDR_WIDTH'(read_position_port[bank]);
        end
    end

    // ------------------------------------------------------------------------
    // Trace start
    // ------------------------------------------------------------------------

    // At the first pair of a block the best-state register holds the best
    // state after the last pair of the block before.
    logic [NUM_STATES-1:0] trace_start;

    always_ff @(posedge clk) begin
        if (position == '0) begin
            trace_start <= best_state;
        end
    end

    // ------------------------------------------------------------------------
    // Schedule delayed to the read data
    // ------------------------------------------------------------------------

    logic [READ_LATENCY:0][SLOT_WIDTH-1:0] slot_delay;
    logic [READ_LATENCY:0]                 output_delay;
    logic [SLOT_WIDTH-1:0]                 read_slot;
    logic [1:0]                            read_bank;
    logic [POSITION_WIDTH-1:0]             read_position;
    logic                                  read_output;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_delay   <= '0;
            output_delay <= '0;
        end else begin
            slot_delay   <= {slot_delay[READ_LATENCY-1:0], slot};
            output_delay <= {output_delay[READ_LATENCY-1:0], output_ready};
        end
    end

    assign read_slot     = slot_delay[READ_LATENCY];
    assign read_bank     = read_slot[SLOT_WIDTH-1:POSITION_WIDTH];
    assign read_position = read_slot[POSITION_WIDTH-1:0];
    assign read_output   = output_delay[READ_LATENCY];

    // ------------------------------------------------------------------------
    // Trace and decode recursions
    // ------------------------------------------------------------------------

    logic [MEMORY_DATA_WIDTH-1:0] trace_read;
    logic [MEMORY_DATA_WIDTH-1:0] decode_read;
    logic [DECISION_WIDTH-1:0]    trace_word;
    logic [DECISION_WIDTH-1:0]    decode_word;
    logic                         block_start;
    logic [NUM_STATES-1:0]        trace_current;
    logic [NUM_STATES-1:0]        decode_current;
    logic [NUM_STATES-1:0]        trace_state;
    logic [NUM_STATES-1:0]        decode_state;

    assign trace_read     = survivor_rd_data[read_bank - 2'd1];
    assign decode_read    = survivor_rd_data[read_bank + 2'd1];
    assign trace_word     = trace_read[DECISION_WIDTH-1:0];
    assign decode_word    = decode_read[DECISION_WIDTH-1:0];
    assign block_start    = read_position == '0;
    assign trace_current  = block_start ? trace_start : trace_state;
    assign decode_current = block_start ? trace_state : decode_state;

    always_ff @(posedge clk) begin
        trace_state  <= step_back(trace_current, trace_word);
        decode_state <= step_back(decode_current, decode_word);
    end

    // ------------------------------------------------------------------------
    // Reversal buffer
    // ------------------------------------------------------------------------

    // Each entry is read and rewritten at the same address. The address runs
    // up in even blocks and down in odd ones, so a block written backwards is
    // read forwards in the next block.
    logic [BLOCK_LENGTH-1:0][1:0] reversal;
    logic [POSITION_WIDTH-1:0]    reversal_address;

    assign reversal_address = read_bank[0] ? ~read_position : read_position;

    always_ff @(posedge clk) begin
        reversal[reversal_address] <= pair_bits(decode_current);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_valid <= 1'b0;
            final_bits  <= '0;
        end else begin
            final_valid <= read_output;
            final_bits  <= read_output ? reversal[reversal_address] : 2'b00;
        end
    end

endmodule
