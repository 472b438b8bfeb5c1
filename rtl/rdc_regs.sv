// ============================================================================
// rdc_regs.sv    sys_clk register file and held set
// ============================================================================

module rdc_regs #(
    parameter int NUM_TAPS = 9
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Host access
    input  logic        write_ctrl,
    input  logic        write_clip,
    input  logic        write_step,
    input  logic        clear_overflow,
    input  logic [15:0] write_data,
    input  logic [7:0]  read_address,
    output logic [15:0] read_data,

    // Status sources
    input  logic        ch_up,
    input  logic        cfg_busy,
    input  logic        cfg_dirty,
    input  logic        ch_stalled,
    input  logic        overflow_event,

    // Held set
    output logic [2:0]  held_ctrl,
    output logic [6:0]  held_clip,
    output logic [1:0]  held_mu,
    output logic [1:0]  held_train_shift
);

    localparam logic [7:0] ADDR_ID       = 8'h00;
    localparam logic [7:0] ADDR_CTRL     = 8'h01;
    localparam logic [7:0] ADDR_CLIP     = 8'h02;
    localparam logic [7:0] ADDR_STEP     = 8'h03;
    localparam logic [7:0] ADDR_STATUS   = 8'h04;
    localparam logic [7:0] ADDR_OVERFLOW = 8'h05;

    localparam logic [15:0] ID_VALUE = {8'hC1, 4'h1, 4'(NUM_TAPS)};

    // ------------------------------------------------------------------------
    // Held set
    // ------------------------------------------------------------------------

    logic ctrl_clk;
    logic clip_clk;
    logic step_clk;

    // The gates also open during reset, so the reset value is loaded at a
    // clock edge even where a simulator starts with rst_n low and sees no
    // falling edge.

    rdc_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (write_ctrl | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
    );

    rdc_clock_gate u_clip_gate (
        .clk         (clk),
        .enable      (write_clip | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clip_clk)
    );

    rdc_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (write_step | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_ctrl <= 3'b111;
        end else begin
            held_ctrl <= write_data[2:0];
        end
    end

    always_ff @(posedge clip_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_clip <= 7'd24;
        end else begin
            held_clip <= write_data[6:0];
        end
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_mu          <= 2'd1;
            held_train_shift <= 2'd1;
        end else begin
            held_mu          <= write_data[1:0];
            held_train_shift <= write_data[5:4];
        end
    end

    // ------------------------------------------------------------------------
    // Overflow count
    // ------------------------------------------------------------------------

    logic [15:0] overflow_count;

    // A drop in the clearing cycle is kept, so no dropped word goes uncounted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_count <= 16'd0;
        end else if (clear_overflow) begin
            overflow_count <= {15'd0, overflow_event};
        end else if (overflow_event & (overflow_count != 16'hFFFF)) begin
            overflow_count <= overflow_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic config_synced;

    assign config_synced = ch_up & ~cfg_busy & ~cfg_dirty;

    always_comb begin
        case (read_address)
            ADDR_ID:       read_data = ID_VALUE;
            ADDR_CTRL:     read_data = {13'd0, held_ctrl};
            ADDR_CLIP:     read_data = {9'd0, held_clip};
            ADDR_STEP:     read_data = {10'd0, held_train_shift, 2'd0, held_mu};
            ADDR_STATUS:   read_data = {13'd0, ch_stalled, config_synced, ~ch_up};
            ADDR_OVERFLOW: read_data = overflow_count;
            default:       read_data = 16'd0;
        endcase
    end

endmodule
