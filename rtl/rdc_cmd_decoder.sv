// ============================================================================
// rdc_cmd_decoder.sv    Command packet decoder and sequencer
// ============================================================================

module rdc_cmd_decoder #(
    parameter int NUM_TAPS = 9
) (
    input  logic        clk,
    input  logic        rst_n,

    // Command stream
    input  logic        cmd_valid,
    input  logic [15:0] cmd_data,
    output logic        cmd_ready,

    // Register file
    output logic        write_ctrl,
    output logic        write_clip,
    output logic        write_step,
    output logic        clear_overflow,
    output logic [15:0] write_data,
    output logic [7:0]  read_address,
    input  logic [15:0] read_data,

    // ch domain
    input  logic        ch_up,
    input  logic        cfg_busy,
    input  logic        cfg_dirty,
    input  logic        cfg_done,
    output logic        cfg_send,
    output logic [1:0]  cfg_kind,
    output logic [3:0]  cfg_index,
    output logic [11:0] cfg_data,
    input  logic        rb_busy,
    input  logic        rb_done,
    input  logic [15:0] rb_data,
    output logic        rb_start,
    output logic [1:0]  rb_kind,
    output logic [3:0]  rb_index,
    output logic        ch_stalled,

    // Response register
    input  logic        resp_free,
    output logic        resp_load,
    output logic [15:0] resp_word0,
    output logic [15:0] resp_word1
);

    localparam logic [3:0] OPCODE_WRITE = 4'h1;
    localparam logic [3:0] OPCODE_READ  = 4'h2;

    localparam logic [3:0] STATUS_OK         = 4'd0;
    localparam logic [3:0] STATUS_OPCODE     = 4'd1;
    localparam logic [3:0] STATUS_ADDRESS    = 4'd2;
    localparam logic [3:0] STATUS_READ_ONLY  = 4'd3;
    localparam logic [3:0] STATUS_CH_RESET   = 4'd4;
    localparam logic [3:0] STATUS_CH_TIMEOUT = 4'd5;

    localparam logic [1:0] CFG_NONE = 2'd0;
    localparam logic [1:0] CFG_COEF = 2'd1;
    localparam logic [1:0] CFG_REF  = 2'd2;

    localparam logic [1:0] RB_COEF   = 2'd0;
    localparam logic [1:0] RB_REF    = 2'd1;
    localparam logic [1:0] RB_SLICER = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        DATA,
        DECODE,
        WAIT_HELD,
        WAIT_CH,
        WAIT_CFG,
        WAIT_READ,
        RESPOND
    } state_t;

    state_t state;
    state_t state_next;

    // ------------------------------------------------------------------------
    // Packet capture
    // ------------------------------------------------------------------------

    logic        transfer;
    logic [15:0] header;
    logic [15:0] data_word;

    assign transfer = cmd_valid & cmd_ready;

    always_ff @(posedge clk) begin
        if (transfer & (state == IDLE)) begin
            header <= cmd_data;
        end
        if (transfer & (state == DATA)) begin
            data_word <= cmd_data;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic [3:0] opcode;
    logic [7:0] address;
    logic       is_write;
    logic       is_read;
    logic       at_sys;
    logic       at_held;
    logic       at_overflow;
    logic       at_coef;
    logic       at_ref;
    logic       at_slicer;
    logic       mapped;
    logic       read_only;
    logic       needs_ch;
    logic [3:0] decode_status;

    assign opcode      = header[15:12];
    assign address     = header[7:0];
    assign is_write    = (opcode == OPCODE_WRITE);
    assign is_read     = (opcode == OPCODE_READ);
    assign at_sys      = (address == 8'h00) | (address == 8'h04);
    assign at_held     = (address >= 8'h01) & (address <= 8'h03);
    assign at_overflow = (address == 8'h05);
    assign at_coef     = (address >= 8'h10) & (address < 8'(8'h10 + NUM_TAPS));
    assign at_ref      = (address[7:4] == 4'h2);
    assign at_slicer   = (address == 8'h30) | (address == 8'h31);
    assign mapped      = at_sys | at_held | at_overflow | at_coef | at_ref | at_slicer;
    assign read_only   = at_sys | at_slicer;
    assign needs_ch    = at_coef | at_ref | at_slicer;

    always_comb begin
        if (!(is_write | is_read)) begin
            decode_status = STATUS_OPCODE;
        end else if (!mapped) begin
            decode_status = STATUS_ADDRESS;
        end else if (is_write & read_only) begin
            decode_status = STATUS_READ_ONLY;
        end else if (needs_ch & ~ch_up) begin
            decode_status = STATUS_CH_RESET;
        end else begin
            decode_status = STATUS_OK;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic       ch_ready;
    logic       waiting;
    logic       timeout;
    logic       stalled;
    logic [7:0] wait_count;
    logic       write_held;
    logic       finish;
    logic [3:0] finish_status;
    logic [3:0] result_status;
    logic [15:0] result_data;

    // ch commands wait for the held set to be in place after a reset
    assign ch_ready = ch_up & ~cfg_busy & ~cfg_dirty & ~rb_busy;

    // A handshake that has not answered after 256 cycles of waiting ends its
    // command with status 5, because ch_clk can stop with ch_rst_n high. The
    // request stays posted, and ch commands are refused until it answers.
    assign waiting = (state == WAIT_HELD) | (state == WAIT_CH) |
                     (state == WAIT_CFG) | (state == WAIT_READ);
    assign timeout = (wait_count == 8'hFF);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 8'd0;
            stalled    <= 1'b0;
        end else begin
            wait_count <= waiting ? wait_count + 8'd1 : 8'd0;
            if (finish & (finish_status == STATUS_CH_TIMEOUT)) begin
                stalled <= 1'b1;
            end else if (!cfg_busy & !rb_busy) begin
                stalled <= 1'b0;
            end
        end
    end

    always_comb begin
        state_next     = state;
        write_held     = 1'b0;
        cfg_send       = 1'b0;
        rb_start       = 1'b0;
        clear_overflow = 1'b0;
        finish         = 1'b0;
        finish_status  = STATUS_OK;
        resp_load      = 1'b0;

        case (state)
            IDLE: begin
                if (transfer & (cmd_data[15:12] == OPCODE_WRITE)) begin
                    state_next = DATA;
                end else if (transfer) begin
                    state_next = DECODE;
                end
            end

            DATA: begin
                if (transfer) begin
                    state_next = DECODE;
                end
            end

            DECODE: begin
                if (decode_status != STATUS_OK) begin
                    finish        = 1'b1;
                    finish_status = decode_status;
                end else if (needs_ch) begin
                    state_next = WAIT_CH;
                end else if (is_write & at_held) begin
                    state_next = WAIT_HELD;
                end else begin
                    clear_overflow = is_write & at_overflow;
                    finish         = 1'b1;
                end
            end

            // The held set may change only while no transfer is in flight
            WAIT_HELD: begin
                if (!cfg_busy) begin
                    write_held = 1'b1;
                    if (ch_up) begin
                        cfg_send   = 1'b1;
                        state_next = WAIT_CFG;
                    end else begin
                        finish = 1'b1;
                    end
                end else if (ch_up & (stalled | timeout)) begin
                    finish        = 1'b1;
                    finish_status = STATUS_CH_TIMEOUT;
                end
            end

            WAIT_CH: begin
                if (!ch_up) begin
                    finish        = 1'b1;
                    finish_status = STATUS_CH_RESET;
                end else if (ch_ready & is_write) begin
                    cfg_send   = 1'b1;
                    state_next = WAIT_CFG;
                end else if (ch_ready) begin
                    rb_start   = 1'b1;
                    state_next = WAIT_READ;
                end else if (stalled | timeout) begin
                    finish        = 1'b1;
                    finish_status = STATUS_CH_TIMEOUT;
                end
            end

            // A ch reset ends the wait with status 4 even in the cycle that
            // an answer arrives. The ch end of the handshake clears at once,
            // and its toggle can look like an answer. That answer passes one
            // register more than ch_up, so it never arrives first.
            WAIT_CFG: begin
                if (!ch_up) begin
                    finish        = 1'b1;
                    finish_status = at_held ? STATUS_OK : STATUS_CH_RESET;
                end else if (cfg_done) begin
                    finish = 1'b1;
                end else if (timeout) begin
                    finish        = 1'b1;
                    finish_status = STATUS_CH_TIMEOUT;
                end
            end

            WAIT_READ: begin
                if (!ch_up) begin
                    finish        = 1'b1;
                    finish_status = STATUS_CH_RESET;
                end else if (rb_done) begin
                    finish = 1'b1;
                end else if (timeout) begin
                    finish        = 1'b1;
                    finish_status = STATUS_CH_TIMEOUT;
                end
            end

            RESPOND: begin
                if (resp_free) begin
                    resp_load  = 1'b1;
                    state_next = IDLE;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase

        if (finish) begin
            state_next = RESPOND;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            cmd_ready <= 1'b0;
        end else begin
            state     <= state_next;
            cmd_ready <= (state_next == IDLE) | (state_next == DATA);
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (finish) begin
            result_status <= finish_status;
        end
        if (finish & (state == DECODE)) begin
            result_data <= (decode_status == STATUS_OK) & is_read ? read_data : 16'd0;
        end else if (finish & (state == WAIT_READ)) begin
            result_data <= (finish_status == STATUS_OK) ? rb_data : 16'd0;
        end else if (finish) begin
            result_data <= 16'd0;
        end
    end

    assign resp_word0 = {result_status, header[11:8], address};
    assign resp_word1 = result_data;

    // ------------------------------------------------------------------------
    // Register and handshake requests
    // ------------------------------------------------------------------------

    assign read_address = address;
    assign write_data   = data_word;
    assign write_ctrl   = write_held & (address == 8'h01);
    assign write_clip   = write_held & (address == 8'h02);
    assign write_step   = write_held & (address == 8'h03);

    // A held-register write sends the whole held set and no ch register
    always_comb begin
        if (at_coef) begin
            cfg_kind = CFG_COEF;
        end else if (at_ref) begin
            cfg_kind = CFG_REF;
        end else begin
            cfg_kind = CFG_NONE;
        end
    end
    assign cfg_index = address[3:0];
    assign cfg_data  = data_word[11:0];

    always_comb begin
        if (at_coef) begin
            rb_kind = RB_COEF;
        end else if (at_ref) begin
            rb_kind = RB_REF;
        end else begin
            rb_kind = RB_SLICER;
        end
    end

    assign rb_index = address[3:0];

    assign ch_stalled = stalled;

endmodule
