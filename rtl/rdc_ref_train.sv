// ============================================================================
// rdc_ref_train.sv    Reference levels, sample history and level training
// ============================================================================

module rdc_ref_train
    import rdc_pkg::*;
(
    input  logic                                                       clk,
    input  logic                                                       rst_n,
    input  logic                                                       scan_en,
    input  logic                                                       sample_valid,
    input  logic signed [SAMPLE_WIDTH-1:0]                             sample0,
    input  logic signed [SAMPLE_WIDTH-1:0]                             sample1,
    input  logic                                                       final_valid,
    input  logic        [1:0]                                          final_bits,
    input  logic                                                       train_en,
    input  logic        [1:0]                                          train_shift,
    input  logic                                                       ref_wr_en,
    input  logic        [3:0]                                          ref_wr_index,
    input  logic        [LEVEL_WIDTH-1:0]                              ref_wr_data,
    input  logic        [3:0]                                          ref_rd_index,
    output logic        [LEVEL_WIDTH-1:0]                              ref_rd_data,
    output logic        [NUM_PATTERNS-1:0][LEVEL_WIDTH-1:0]            levels,
    output logic        [NUM_HISTORY_BANKS-1:0]                        history_wr_en,
    output logic        [NUM_HISTORY_BANKS-1:0][MEMORY_ADDR_WIDTH-1:0] history_wr_addr,
    output logic        [NUM_HISTORY_BANKS-1:0][MEMORY_DATA_WIDTH-1:0] history_wr_data,
    output logic        [NUM_HISTORY_BANKS-1:0]                        history_rd_en,
    output logic        [NUM_HISTORY_BANKS-1:0][MEMORY_ADDR_WIDTH-1:0] history_rd_addr,
    input  logic        [NUM_HISTORY_BANKS-1:0][MEMORY_DATA_WIDTH-1:0] history_rd_data
);

    localparam int RING_WIDTH = MEMORY_ADDR_WIDTH + 1;

    localparam logic signed [LEVEL_WIDTH+1:0] LEVEL_MAX = (1 <<< (LEVEL_WIDTH - 1)) - 1;
    localparam logic signed [LEVEL_WIDTH+1:0] LEVEL_MIN = -(1 <<< (LEVEL_WIDTH - 1));

    // The word of pair k is read back at edge k+268, when the write side
    // holds pair k+259, so that it arrives with the final bits of pair k+1.
    localparam int READ_DISTANCE = 259;

    // ------------------------------------------------------------------------
    // History ring
    // ------------------------------------------------------------------------

    logic [RING_WIDTH-1:0] history_slot;
    logic [RING_WIDTH-1:0] read_slot;
    logic                  history_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_slot  <= '0;
            history_ready <= 1'b0;
        end else if (!sample_valid) begin
            history_slot  <= '0;
            history_ready <= 1'b0;
        end else begin
            history_slot <= history_slot + 1'b1;
            if (history_slot == RING_WIDTH'(READ_DISTANCE - 1)) begin
                history_ready <= 1'b1;
            end
        end
    end

    assign read_slot = history_slot - RING_WIDTH'(READ_DISTANCE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_wr_en <= '0;
            history_rd_en <= '0;
        end else begin
            for (int bank = 0; bank < NUM_HISTORY_BANKS; bank++) begin
                history_wr_en[bank] <= sample_valid && history_slot[RING_WIDTH-1] == 1'(bank);
                history_rd_en[bank] <= history_ready && read_slot[RING_WIDTH-1] == 1'(bank);
            end
        end
    end

    // Bits 31:20 of a history word are unused and tied off.
    logic [NUM_HISTORY_BANKS-1:0][2*SAMPLE_WIDTH-1:0] history_pair;

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < NUM_HISTORY_BANKS; bank++) begin
            if (history_slot[RING_WIDTH-1] == 1'(bank)) begin
                history_wr_addr[bank] <= history_slot[MEMORY_ADDR_WIDTH-1:0];
                history_pair[bank]    <= {sample1, sample0};
            end
            history_rd_addr[bank] <= read_slot[MEMORY_ADDR_WIDTH-1:0];
        end
    end

    always_comb begin
        for (int bank = 0; bank < NUM_HISTORY_BANKS; bank++) begin
            history_wr_data[bank] = MEMORY_DATA_WIDTH'(history_pair[bank]);
        end
    end

    // ------------------------------------------------------------------------
    // Samples and windows of the pair under training
    // ------------------------------------------------------------------------

    logic [2:0]                     read_bank_delay;
    logic signed [SAMPLE_WIDTH-1:0] train_sample0;
    logic signed [SAMPLE_WIDTH-1:0] train_sample1;
    logic [MEMORY_DATA_WIDTH-1:0]   history_word;
    logic [1:0]                     previous_bits;
    logic [1:0]                     older_bits;
    logic                           previous_valid;
    logic                           older_valid;

    always_ff @(posedge clk) begin
        read_bank_delay <= {read_bank_delay[1:0], read_slot[RING_WIDTH-1]};
    end

    assign history_word = history_rd_data[read_bank_delay[2]];

    always_ff @(posedge clk) begin
        train_sample0 <= history_word[SAMPLE_WIDTH-1:0];
        train_sample1 <= history_word[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
        previous_bits <= final_bits;
        older_bits    <= previous_bits;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_valid <= 1'b0;
            older_valid    <= 1'b0;
        end else begin
            previous_valid <= final_valid;
            older_valid    <= previous_valid;
        end
    end

    // Bit 0 of each pair is the earlier sample, so the windows read
    // a(2k-2) .. a(2k+2) and a(2k-1) .. a(2k+3) with the oldest bit first.
    logic [4:0] window0;
    logic [4:0] window1;
    logic       window_valid;

    assign window0      = {older_bits[0], older_bits[1], previous_bits[0], previous_bits[1], final_bits[0]};
    assign window1      = {older_bits[1], previous_bits[0], previous_bits[1], final_bits[0], final_bits[1]};
    assign window_valid = older_valid & previous_valid & final_valid;

    // ------------------------------------------------------------------------
    // Level update
    // ------------------------------------------------------------------------

    for (genvar pattern = 0; pattern < NUM_PATTERNS; pattern++) begin : gen_level

        logic                           hit0;
        logic                           hit1;
        logic                           write_hit;
        logic                           enable;
        logic                           gated_clk;
        logic signed [LEVEL_WIDTH-1:0]  level;
        logic signed [LEVEL_WIDTH:0]    error0;
        logic signed [LEVEL_WIDTH:0]    error1;
        logic signed [LEVEL_WIDTH:0]    bias0;
        logic signed [LEVEL_WIDTH:0]    bias1;
        logic signed [LEVEL_WIDTH:0]    shifted0;
        logic signed [LEVEL_WIDTH:0]    shifted1;
        logic signed [LEVEL_WIDTH:0]    step0;
        logic signed [LEVEL_WIDTH:0]    step1;
        logic signed [LEVEL_WIDTH+1:0]  sum;
        logic signed [LEVEL_WIDTH-1:0]  trained;
        logic signed [LEVEL_WIDTH-1:0]  next_level;

        assign hit0      = window_valid && window0 == pattern_bits(pattern);
        assign hit1      = window_valid && window1 == pattern_bits(pattern);
        assign write_hit = ref_wr_en && ref_wr_index == 4'(pattern);
        // Open during reset as well, so the ideal level loads at a clock edge
        assign enable    = write_hit || (train_en && (hit0 || hit1)) || !rst_n;

        // Both increments come from the same old level and are added.
        assign error0   = (LEVEL_WIDTH+1)'(train_sample0) - (LEVEL_WIDTH+1)'(level);
        assign error1   = (LEVEL_WIDTH+1)'(train_sample1) - (LEVEL_WIDTH+1)'(level);
        // The shift rounds toward zero, because a floor shift settles every
        // level half a step low.
        assign bias0    = error0[LEVEL_WIDTH] ? (LEVEL_WIDTH+1)'((1 << (3 + train_shift)) - 1) : '0;
        assign bias1    = error1[LEVEL_WIDTH] ? (LEVEL_WIDTH+1)'((1 << (3 + train_shift)) - 1) : '0;
        assign shifted0 = (error0 + bias0) >>> (3 + train_shift);
        assign shifted1 = (error1 + bias1) >>> (3 + train_shift);
        assign step0    = hit0 ? shifted0 : '0;
        assign step1    = hit1 ? shifted1 : '0;
        assign sum      = (LEVEL_WIDTH+2)'(level) + (LEVEL_WIDTH+2)'(step0) + (LEVEL_WIDTH+2)'(step1);

        always_comb begin
            if (sum > LEVEL_MAX) begin
                trained = LEVEL_MAX[LEVEL_WIDTH-1:0];
            end else if (sum < LEVEL_MIN) begin
                trained = LEVEL_MIN[LEVEL_WIDTH-1:0];
            end else begin
                trained = sum[LEVEL_WIDTH-1:0];
            end
        end

        // A register write wins over training in the same cycle
        assign next_level = write_hit ? ref_wr_data : trained;

        rdc_clock_gate u_level_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                level <= ideal_level(pattern);
            end else begin
                level <= next_level;
            end
        end

        assign levels[pattern] = level;

    end

    // ------------------------------------------------------------------------
    // Register read-back
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_rd_data <= '0;
        end else begin
            ref_rd_data <= levels[ref_rd_index];
        end
    end

endmodule
