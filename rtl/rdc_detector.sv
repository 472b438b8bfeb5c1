// ============================================================================
// rdc_detector.sv    Pattern-adaptive radix-4 Viterbi detector
// ============================================================================

module rdc_detector
    import rdc_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Equalized samples
    input  logic        eq_valid,
    input  logic [9:0]  eq_sample0,
    input  logic [9:0]  eq_sample1,

    // Early decision to the LMS
    output logic        early_valid,
    output logic [3:0]  early_level0,
    output logic [3:0]  early_level1,

    // Final decisions
    output logic        final_valid,
    output logic [1:0]  final_bits,

    // Configuration and reference levels
    input  logic        train_en,
    input  logic [1:0]  train_shift,
    input  logic        ref_wr_en,
    input  logic [3:0]  ref_wr_index,
    input  logic [9:0]  ref_wr_data,
    input  logic [3:0]  ref_rd_index,
    output logic [9:0]  ref_rd_data,

    // Survivor banks
    output logic        survivor_wr_en0,
    output logic [7:0]  survivor_wr_addr0,
    output logic [31:0] survivor_wr_data0,
    output logic        survivor_rd_en0,
    output logic [7:0]  survivor_rd_addr0,
    input  logic [31:0] survivor_rd_data0,
    output logic        survivor_wr_en1,
    output logic [7:0]  survivor_wr_addr1,
    output logic [31:0] survivor_wr_data1,
    output logic        survivor_rd_en1,
    output logic [7:0]  survivor_rd_addr1,
    input  logic [31:0] survivor_rd_data1,
    output logic        survivor_wr_en2,
    output logic [7:0]  survivor_wr_addr2,
    output logic [31:0] survivor_wr_data2,
    output logic        survivor_rd_en2,
    output logic [7:0]  survivor_rd_addr2,
    input  logic [31:0] survivor_rd_data2,
    output logic        survivor_wr_en3,
    output logic [7:0]  survivor_wr_addr3,
    output logic [31:0] survivor_wr_data3,
    output logic        survivor_rd_en3,
    output logic [7:0]  survivor_rd_addr3,
    input  logic [31:0] survivor_rd_data3,

    // History banks
    output logic        history_wr_en0,
    output logic [7:0]  history_wr_addr0,
    output logic [31:0] history_wr_data0,
    output logic        history_rd_en0,
    output logic [7:0]  history_rd_addr0,
    input  logic [31:0] history_rd_data0,
    output logic        history_wr_en1,
    output logic [7:0]  history_wr_addr1,
    output logic [31:0] history_wr_data1,
    output logic        history_rd_en1,
    output logic [7:0]  history_rd_addr1,
    input  logic [31:0] history_rd_data1
);

    // ------------------------------------------------------------------------
    // Valid tracking
    // ------------------------------------------------------------------------

    // eq_valid stays high from the first valid pair until the next reset.
    // The stages count from that pair, so the latch below only guards the
    // schedule against a later drop.
    logic sample_seen;
    logic sample_valid;
    logic metric_valid;
    logic decision_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_seen    <= 1'b0;
            metric_valid   <= 1'b0;
            decision_valid <= 1'b0;
        end else begin
            sample_seen    <= sample_valid;
            metric_valid   <= sample_valid;
            decision_valid <= metric_valid;
        end
    end

    assign sample_valid = eq_valid | sample_seen;

    // ------------------------------------------------------------------------
    // Branch metrics
    // ------------------------------------------------------------------------

    logic [NUM_PATTERNS-1:0][LEVEL_WIDTH-1:0]         levels;
    logic [NUM_PATTERNS-1:0][BRANCH_METRIC_WIDTH-1:0] metric0;
    logic [NUM_PATTERNS-1:0][BRANCH_METRIC_WIDTH-1:0] metric1;

    rdc_branch_metric u_branch_metric (
        .clk     (clk),
        .sample0 (eq_sample0),
        .sample1 (eq_sample1),
        .levels  (levels),
        .metric0 (metric0),
        .metric1 (metric1)
    );

    // ------------------------------------------------------------------------
    // Add-compare-select
    // ------------------------------------------------------------------------

    logic [NUM_STATES-1:0][PATH_METRIC_WIDTH-1:0] path_metric;
    logic [DECISION_WIDTH-1:0]                    decision;

    rdc_acs u_acs (
        .clk          (clk),
        .rst_n        (rst_n),
        .metric_valid (metric_valid),
        .metric0      (metric0),
        .metric1      (metric1),
        .path_metric  (path_metric),
        .decision     (decision)
    );

    // ------------------------------------------------------------------------
    // Best state and early decision
    // ------------------------------------------------------------------------

    logic [NUM_STATES-1:0] best_state;

    rdc_best_state u_best_state (
        .clk          (clk),
        .rst_n        (rst_n),
        .metric_valid (decision_valid),
        .path_metric  (path_metric),
        .decision     (decision),
        .best_state   (best_state),
        .early_valid  (early_valid),
        .early_level0 (early_level0),
        .early_level1 (early_level1)
    );

    // ------------------------------------------------------------------------
    // Trace-back
    // ------------------------------------------------------------------------

    logic [NUM_SURVIVOR_BANKS-1:0]                        survivor_wr_en;
    logic [NUM_SURVIVOR_BANKS-1:0][MEMORY_ADDR_WIDTH-1:0] survivor_wr_addr;
    logic [NUM_SURVIVOR_BANKS-1:0][MEMORY_DATA_WIDTH-1:0] survivor_wr_data;
    logic [NUM_SURVIVOR_BANKS-1:0]                        survivor_rd_en;
    logic [NUM_SURVIVOR_BANKS-1:0][MEMORY_ADDR_WIDTH-1:0] survivor_rd_addr;
    logic [NUM_SURVIVOR_BANKS-1:0][MEMORY_DATA_WIDTH-1:0] survivor_rd_data;

    rdc_traceback u_traceback (
        .clk              (clk),
        .rst_n            (rst_n),
        .decision_valid   (decision_valid),
        .decision         (decision),
        .best_state       (best_state),
        .survivor_wr_en   (survivor_wr_en),
        .survivor_wr_addr (survivor_wr_addr),
        .survivor_wr_data (survivor_wr_data),
        .survivor_rd_en   (survivor_rd_en),
        .survivor_rd_addr (survivor_rd_addr),
        .survivor_rd_data (survivor_rd_data),
        .final_valid      (final_valid),
        .final_bits       (final_bits)
    );

    assign survivor_wr_en0   = survivor_wr_en[0];
    assign survivor_wr_en1   = survivor_wr_en[1];
    assign survivor_wr_en2   = survivor_wr_en[2];
    assign survivor_wr_en3   = survivor_wr_en[3];
    assign survivor_wr_addr0 = survivor_wr_addr[0];
    assign survivor_wr_addr1 = survivor_wr_addr[1];
    assign survivor_wr_addr2 = survivor_wr_addr[2];
    assign survivor_wr_addr3 = survivor_wr_addr[3];
    assign survivor_wr_data0 = survivor_wr_data[0];
    assign survivor_wr_data1 = survivor_wr_data[1];
    assign survivor_wr_data2 = survivor_wr_data[2];
    assign survivor_wr_data3 = survivor_wr_data[3];
    assign survivor_rd_en0   = survivor_rd_en[0];
    assign survivor_rd_en1   = survivor_rd_en[1];
    assign survivor_rd_en2   = survivor_rd_en[2];
    assign survivor_rd_en3   = survivor_rd_en[3];
    assign survivor_rd_addr0 = survivor_rd_addr[0];
    assign survivor_rd_addr1 = survivor_rd_addr[1];
    assign survivor_rd_addr2 = survivor_rd_addr[2];
    assign survivor_rd_addr3 = survivor_rd_addr[3];
    assign survivor_rd_data  = {survivor_rd_data3, survivor_rd_data2, survivor_rd_data1, survivor_rd_data0};

    // ------------------------------------------------------------------------
    // Reference levels and training
    // ------------------------------------------------------------------------

    logic [NUM_HISTORY_BANKS-1:0]                        history_wr_en;
    logic [NUM_HISTORY_BANKS-1:0][MEMORY_ADDR_WIDTH-1:0] history_wr_addr;
    logic [NUM_HISTORY_BANKS-1:0][MEMORY_DATA_WIDTH-1:0] history_wr_data;
    logic [NUM_HISTORY_BANKS-1:0]                        history_rd_en;
    logic [NUM_HISTORY_BANKS-1:0][MEMORY_ADDR_WIDTH-1:0] history_rd_addr;
    logic [NUM_HISTORY_BANKS-1:0][MEMORY_DATA_WIDTH-1:0] history_rd_data;

    rdc_ref_train u_ref_train (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .sample_valid    (sample_valid),
        .sample0         (eq_sample0),
        .sample1         (eq_sample1),
        .final_valid     (final_valid),
        .final_bits      (final_bits),
        .train_en        (train_en),
        .train_shift     (train_shift),
        .ref_wr_en       (ref_wr_en),
        .ref_wr_index    (ref_wr_index),
        .ref_wr_data     (ref_wr_data),
        .ref_rd_index    (ref_rd_index),
        .ref_rd_data     (ref_rd_data),
        .levels          (levels),
        .history_wr_en   (history_wr_en),
        .history_wr_addr (history_wr_addr),
        .history_wr_data (history_wr_data),
        .history_rd_en   (history_rd_en),
        .history_rd_addr (history_rd_addr),
        .history_rd_data (history_rd_data)
    );

    assign history_wr_en0   = history_wr_en[0];
    assign history_wr_en1   = history_wr_en[1];
    assign history_wr_addr0 = history_wr_addr[0];
    assign history_wr_addr1 = history_wr_addr[1];
    assign history_wr_data0 = history_wr_data[0];
    assign history_wr_data1 = history_wr_data[1];
    assign history_rd_en0   = history_rd_en[0];
    assign history_rd_en1   = history_rd_en[1];
    assign history_rd_addr0 = history_rd_addr[0];
    assign history_rd_addr1 = history_rd_addr[1];
    assign history_rd_data  = {history_rd_data1, history_rd_data0};

endmodule
