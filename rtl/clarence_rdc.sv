// ============================================================================
// clarence_rdc.sv    PRML read channel, block top
// ============================================================================

module clarence_rdc #(
    parameter int NUM_TAPS = 13
) (
    input  logic         ch_clk,
    input  logic         ch_rst_n,
    input  logic [7:0]   adc_data0,
    input  logic [7:0]   adc_data1,

    input  logic         sys_clk,
    input  logic         sys_rst_n,
    input  logic         cmd_valid,
    input  logic [15:0]  cmd_data,
    output logic         cmd_ready,
    output logic         det_valid,
    output logic [15:0]  det_data,
    output logic         det_resp,
    input  logic         det_ready,

    input  logic         ecc_n_valid,
    input  logic [15:0]  ecc_n_be,
    input  logic [127:0] ecc_n_data,
    output logic         ecc_s_valid,
    output logic [15:0]  ecc_s_be,
    output logic [127:0] ecc_s_data,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Chains are stitched after placement and drive scan_out then
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic ch_int_rst_n;
    logic sys_int_rst_n;
    logic xfer_ch_rst_n;
    logic fifo_ch_rst_n;
    logic xfer_sys_rst_n;
    logic ch_up;

    rdc_reset_ctrl u_reset_ctrl (
        .ch_clk         (ch_clk),
        .ch_rst_n       (ch_rst_n),
        .sys_clk        (sys_clk),
        .sys_rst_n      (sys_rst_n),
        .scan_mode      (scan_mode),
        .ch_int_rst_n   (ch_int_rst_n),
        .sys_int_rst_n  (sys_int_rst_n),
        .xfer_ch_rst_n  (xfer_ch_rst_n),
        .fifo_ch_rst_n  (fifo_ch_rst_n),
        .xfer_sys_rst_n (xfer_sys_rst_n),
        .ch_up          (ch_up)
    );

    // ------------------------------------------------------------------------
    // Equalizer
    // ------------------------------------------------------------------------

    logic        lms_en;
    logic        train_en;
    logic        slicer_en;
    logic [6:0]  clip_level;
    logic [1:0]  lms_mu;
    logic [1:0]  train_shift;
    logic        coef_wr_en;
    logic [3:0]  coef_wr_index;
    logic [11:0] coef_wr_data;
    logic [3:0]  coef_rd_index;
    logic [11:0] coef_rd_data;
    logic        ref_wr_en;
    logic [3:0]  ref_wr_index;
    logic [9:0]  ref_wr_data;
    logic [3:0]  ref_rd_index;
    logic [9:0]  ref_rd_data;
    logic [5:0]  slicer_off_mark;
    logic [5:0]  slicer_off_space;
    logic        early_valid;
    logic [3:0]  early_level0;
    logic [3:0]  early_level1;
    logic        eq_valid;
    logic [9:0]  eq_sample0;
    logic [9:0]  eq_sample1;

    rdc_equalizer #(
        .NUM_TAPS (NUM_TAPS)
    ) u_equalizer (
        .clk              (ch_clk),
        .rst_n            (ch_int_rst_n),
        .scan_en          (scan_en),
        .adc_data0        (adc_data0),
        .adc_data1        (adc_data1),
        .clip_level       (clip_level),
        .lms_en           (lms_en),
        .lms_mu           (lms_mu),
        .slicer_en        (slicer_en),
        .coef_wr_en       (coef_wr_en),
        .coef_wr_index    (coef_wr_index),
        .coef_wr_data     (coef_wr_data),
        .coef_rd_index    (coef_rd_index),
        .early_valid      (early_valid),
        .early_level0     (early_level0),
        .early_level1     (early_level1),
        .eq_valid         (eq_valid),
        .eq_sample0       (eq_sample0),
        .eq_sample1       (eq_sample1),
        .coef_rd_data     (coef_rd_data),
        .slicer_off_mark  (slicer_off_mark),
        .slicer_off_space (slicer_off_space)
    );

    // ------------------------------------------------------------------------
    // Detector and its memories
    // ------------------------------------------------------------------------

    logic        final_valid;
    logic [1:0]  final_bits;
    logic        survivor_wr_en0;
    logic [7:0]  survivor_wr_addr0;
    logic [31:0] survivor_wr_data0;
    logic        survivor_rd_en0;
    logic [7:0]  survivor_rd_addr0;
    logic [31:0] survivor_rd_data0;
    logic        survivor_wr_en1;
    logic [7:0]  survivor_wr_addr1;
    logic [31:0] survivor_wr_data1;
    logic        survivor_rd_en1;
    logic [7:0]  survivor_rd_addr1;
    logic [31:0] survivor_rd_data1;
    logic        survivor_wr_en2;
    logic [7:0]  survivor_wr_addr2;
    logic [31:0] survivor_wr_data2;
    logic        survivor_rd_en2;
    logic [7:0]  survivor_rd_addr2;
    logic [31:0] survivor_rd_data2;
    logic        survivor_wr_en3;
    logic [7:0]  survivor_wr_addr3;
    logic [31:0] survivor_wr_data3;
    logic        survivor_rd_en3;
    logic [7:0]  survivor_rd_addr3;
    logic [31:0] survivor_rd_data3;
    logic        history_wr_en0;
    logic [7:0]  history_wr_addr0;
    logic [31:0] history_wr_data0;
    logic        history_rd_en0;
    logic [7:0]  history_rd_addr0;
    logic [31:0] history_rd_data0;
    logic        history_wr_en1;
    logic [7:0]  history_wr_addr1;
    logic [31:0] history_wr_data1;
    logic        history_rd_en1;
    logic [7:0]  history_rd_addr1;
    logic [31:0] history_rd_data1;

    rdc_detector u_detector (
        .clk                (ch_clk),
        .rst_n              (ch_int_rst_n),
        .scan_en            (scan_en),
        .eq_valid           (eq_valid),
        .eq_sample0         (eq_sample0),
        .eq_sample1         (eq_sample1),
        .early_valid        (early_valid),
        .early_level0       (early_level0),
        .early_level1       (early_level1),
        .final_valid        (final_valid),
        .final_bits         (final_bits),
        .train_en           (train_en),
        .train_shift        (train_shift),
        .ref_wr_en          (ref_wr_en),
        .ref_wr_index       (ref_wr_index),
        .ref_wr_data        (ref_wr_data),
        .ref_rd_index       (ref_rd_index),
        .ref_rd_data        (ref_rd_data),
        .survivor_wr_en0    (survivor_wr_en0),
        .survivor_wr_addr0  (survivor_wr_addr0),
        .survivor_wr_data0  (survivor_wr_data0),
        .survivor_rd_en0    (survivor_rd_en0),
        .survivor_rd_addr0  (survivor_rd_addr0),
        .survivor_rd_data0  (survivor_rd_data0),
        .survivor_wr_en1    (survivor_wr_en1),
        .survivor_wr_addr1  (survivor_wr_addr1),
        .survivor_wr_data1  (survivor_wr_data1),
        .survivor_rd_en1    (survivor_rd_en1),
        .survivor_rd_addr1  (survivor_rd_addr1),
        .survivor_rd_data1  (survivor_rd_data1),
        .survivor_wr_en2    (survivor_wr_en2),
        .survivor_wr_addr2  (survivor_wr_addr2),
        .survivor_wr_data2  (survivor_wr_data2),
        .survivor_rd_en2    (survivor_rd_en2),
        .survivor_rd_addr2  (survivor_rd_addr2),
        .survivor_rd_data2  (survivor_rd_data2),
        .survivor_wr_en3    (survivor_wr_en3),
        .survivor_wr_addr3  (survivor_wr_addr3),
        .survivor_wr_data3  (survivor_wr_data3),
        .survivor_rd_en3    (survivor_rd_en3),
        .survivor_rd_addr3  (survivor_rd_addr3),
        .survivor_rd_data3  (survivor_rd_data3),
        .history_wr_en0     (history_wr_en0),
        .history_wr_addr0   (history_wr_addr0),
        .history_wr_data0   (history_wr_data0),
        .history_rd_en0     (history_rd_en0),
        .history_rd_addr0   (history_rd_addr0),
        .history_rd_data0   (history_rd_data0),
        .history_wr_en1     (history_wr_en1),
        .history_wr_addr1   (history_wr_addr1),
        .history_wr_data1   (history_wr_data1),
        .history_rd_en1     (history_rd_en1),
        .history_rd_addr1   (history_rd_addr1),
        .history_rd_data1   (history_rd_data1)
    );

    rdc_sram u_survivor_bank0 (
        .clk     (ch_clk),
        .scan_en (scan_en),
        .wr_en   (survivor_wr_en0),
        .wr_addr (survivor_wr_addr0),
        .wr_data (survivor_wr_data0),
        .rd_en   (survivor_rd_en0),
        .rd_addr (survivor_rd_addr0),
        .rd_data (survivor_rd_data0)
    );

    rdc_sram u_survivor_bank1 (
        .clk     (ch_clk),
        .scan_en (scan_en),
        .wr_en   (survivor_wr_en1),
        .wr_addr (survivor_wr_addr1),
        .wr_data (survivor_wr_data1),
        .rd_en   (survivor_rd_en1),
        .rd_addr (survivor_rd_addr1),
        .rd_data (survivor_rd_data1)
    );

    rdc_sram u_survivor_bank2 (
        .clk     (ch_clk),
        .scan_en (scan_en),
        .wr_en   (survivor_wr_en2),
        .wr_addr (survivor_wr_addr2),
        .wr_data (survivor_wr_data2),
        .rd_en   (survivor_rd_en2),
        .rd_addr (survivor_rd_addr2),
        .rd_data (survivor_rd_data2)
    );

    rdc_sram u_survivor_bank3 (
        .clk     (ch_clk),
        .scan_en (scan_en),
        .wr_en   (survivor_wr_en3),
        .wr_addr (survivor_wr_addr3),
        .wr_data (survivor_wr_data3),
        .rd_en   (survivor_rd_en3),
        .rd_addr (survivor_rd_addr3),
        .rd_data (survivor_rd_data3)
    );

    rdc_sram u_history_bank0 (
        .clk     (ch_clk),
        .scan_en (scan_en),
        .wr_en   (history_wr_en0),
        .wr_addr (history_wr_addr0),
        .wr_data (history_wr_data0),
        .rd_en   (history_rd_en0),
        .rd_addr (history_rd_addr0),
        .rd_data (history_rd_data0)
    );

    rdc_sram u_history_bank1 (
        .clk     (ch_clk),
        .scan_en (scan_en),
        .wr_en   (history_wr_en1),
        .wr_addr (history_wr_addr1),
        .wr_data (history_wr_data1),
        .rd_en   (history_rd_en1),
        .rd_addr (history_rd_addr1),
        .rd_data (history_rd_data1)
    );

    // ------------------------------------------------------------------------
    // Detected words
    // ------------------------------------------------------------------------

    logic        word_valid;
    logic [15:0] word;
    logic        fifo_empty;
    logic [15:0] fifo_data;
    logic        fifo_pop;
    logic        overflow_event;

    rdc_packer u_packer (
        .clk         (ch_clk),
        .rst_n       (ch_int_rst_n),
        .out_rst_n   (fifo_ch_rst_n),
        .final_valid (final_valid),
        .final_bits  (final_bits),
        .word_valid  (word_valid),
        .word        (word)
    );

    rdc_async_fifo #(
        .WIDTH (16)
    ) u_fifo (
        .wr_clk         (ch_clk),
        .wr_rst_n       (fifo_ch_rst_n),
        .scan_en        (scan_en),
        .wr_valid       (word_valid),
        .wr_data        (word),
        .rd_clk         (sys_clk),
        .rd_rst_n       (xfer_sys_rst_n),
        .rd_pop         (fifo_pop),
        .rd_empty       (fifo_empty),
        .rd_data        (fifo_data),
        .overflow_event (overflow_event)
    );

    // ------------------------------------------------------------------------
    // Commands and registers
    // ------------------------------------------------------------------------

    logic        write_ctrl;
    logic        write_clip;
    logic        write_step;
    logic        clear_overflow;
    logic [15:0] write_data;
    logic [7:0]  read_address;
    logic [15:0] read_data;
    logic [2:0]  held_ctrl;
    logic [6:0]  held_clip;
    logic [1:0]  held_mu;
    logic [1:0]  held_train_shift;
    logic        cfg_busy;
    logic        cfg_dirty;
    logic        cfg_done;
    logic        cfg_send;
    logic [1:0]  cfg_kind;
    logic [3:0]  cfg_index;
    logic [11:0] cfg_data;
    logic        rb_busy;
    logic        rb_done;
    logic [15:0] rb_data;
    logic        rb_start;
    logic [1:0]  rb_kind;
    logic [3:0]  rb_index;
    logic        ch_stalled;
    logic        resp_free;
    logic        resp_load;
    logic [15:0] resp_word0;
    logic [15:0] resp_word1;

    rdc_cmd_decoder #(
        .NUM_TAPS (NUM_TAPS)
    ) u_cmd_decoder (
        .clk            (sys_clk),
        .rst_n          (sys_int_rst_n),
        .cmd_valid      (cmd_valid),
        .cmd_data       (cmd_data),
        .cmd_ready      (cmd_ready),
        .write_ctrl     (write_ctrl),
        .write_clip     (write_clip),
        .write_step     (write_step),
        .clear_overflow (clear_overflow),
        .write_data     (write_data),
        .read_address   (read_address),
        .read_data      (read_data),
        .ch_up          (ch_up),
        .cfg_busy       (cfg_busy),
        .cfg_dirty      (cfg_dirty),
        .cfg_done       (cfg_done),
        .cfg_send       (cfg_send),
        .cfg_kind       (cfg_kind),
        .cfg_index      (cfg_index),
        .cfg_data       (cfg_data),
        .rb_busy        (rb_busy),
        .rb_done        (rb_done),
        .rb_data        (rb_data),
        .rb_start       (rb_start),
        .rb_kind        (rb_kind),
        .rb_index       (rb_index),
        .ch_stalled     (ch_stalled),
        .resp_free      (resp_free),
        .resp_load      (resp_load),
        .resp_word0     (resp_word0),
        .resp_word1     (resp_word1)
    );

    rdc_regs #(
        .NUM_TAPS (NUM_TAPS)
    ) u_regs (
        .clk              (sys_clk),
        .rst_n            (sys_int_rst_n),
        .scan_en          (scan_en),
        .write_ctrl       (write_ctrl),
        .write_clip       (write_clip),
        .write_step       (write_step),
        .clear_overflow   (clear_overflow),
        .write_data       (write_data),
        .read_address     (read_address),
        .read_data        (read_data),
        .ch_up            (ch_up),
        .cfg_busy         (cfg_busy),
        .cfg_dirty        (cfg_dirty),
        .ch_stalled       (ch_stalled),
        .overflow_event   (overflow_event),
        .held_ctrl        (held_ctrl),
        .held_clip        (held_clip),
        .held_mu          (held_mu),
        .held_train_shift (held_train_shift)
    );

    rdc_cfg_xfer u_cfg_xfer (
        .sys_clk          (sys_clk),
        .sys_rst_n        (xfer_sys_rst_n),
        .held_ctrl        (held_ctrl),
        .held_clip        (held_clip),
        .held_mu          (held_mu),
        .held_train_shift (held_train_shift),
        .send             (cfg_send),
        .send_kind        (cfg_kind),
        .send_index       (cfg_index),
        .send_data        (cfg_data),
        .busy             (cfg_busy),
        .dirty            (cfg_dirty),
        .done             (cfg_done),
        .ch_clk           (ch_clk),
        .ch_rst_n         (ch_int_rst_n),
        .ch_xfer_rst_n    (xfer_ch_rst_n),
        .scan_en          (scan_en),
        .lms_en           (lms_en),
        .train_en         (train_en),
        .slicer_en        (slicer_en),
        .clip_level       (clip_level),
        .lms_mu           (lms_mu),
        .train_shift      (train_shift),
        .coef_wr_en       (coef_wr_en),
        .coef_wr_index    (coef_wr_index),
        .coef_wr_data     (coef_wr_data),
        .ref_wr_en        (ref_wr_en),
        .ref_wr_index     (ref_wr_index),
        .ref_wr_data      (ref_wr_data)
    );

    rdc_readback u_readback (
        .sys_clk          (sys_clk),
        .sys_rst_n        (xfer_sys_rst_n),
        .start            (rb_start),
        .start_kind       (rb_kind),
        .start_index      (rb_index),
        .busy             (rb_busy),
        .done             (rb_done),
        .data             (rb_data),
        .ch_clk           (ch_clk),
        .ch_xfer_rst_n    (xfer_ch_rst_n),
        .scan_en          (scan_en),
        .coef_rd_index    (coef_rd_index),
        .coef_rd_data     (coef_rd_data),
        .ref_rd_index     (ref_rd_index),
        .ref_rd_data      (ref_rd_data),
        .slicer_off_mark  (slicer_off_mark),
        .slicer_off_space (slicer_off_space)
    );

    // ------------------------------------------------------------------------
    // Output stream
    // ------------------------------------------------------------------------

    rdc_output_arbiter u_output_arbiter (
        .clk        (sys_clk),
        .rst_n      (sys_int_rst_n),
        .resp_load  (resp_load),
        .resp_word0 (resp_word0),
        .resp_word1 (resp_word1),
        .resp_free  (resp_free),
        .fifo_empty (fifo_empty),
        .fifo_data  (fifo_data),
        .fifo_pop   (fifo_pop),
        .det_valid  (det_valid),
        .det_data   (det_data),
        .det_resp   (det_resp),
        .det_ready  (det_ready)
    );

    // ------------------------------------------------------------------------
    // ECC pass-through
    // ------------------------------------------------------------------------

    rdc_ecc_pass u_ecc_pass (
        .clk       (sys_clk),
        .scan_en   (scan_en),
        .in_valid  (ecc_n_valid),
        .in_be     (ecc_n_be),
        .in_data   (ecc_n_data),
        .out_valid (ecc_s_valid),
        .out_be    (ecc_s_be),
        .out_data  (ecc_s_data)
    );

endmodule
