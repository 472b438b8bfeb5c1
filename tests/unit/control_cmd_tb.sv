// ============================================================================
// control_cmd_tb.sv    Commands, registers and handshakes across resets
// ============================================================================

`timescale 1ns / 1ps

module control_cmd_tb;

    localparam int NUM_TAPS = 9;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic ch_clk    = 1'b0;
    logic sys_clk   = 1'b0;
    logic ch_rst_n  = 1'b0;
    logic sys_rst_n = 1'b0;

    always #6.6665 ch_clk = ~ch_clk;
    always #10.0   sys_clk = ~sys_clk;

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
        .scan_mode      (1'b0),
        .ch_int_rst_n   (ch_int_rst_n),
        .sys_int_rst_n  (sys_int_rst_n),
        .xfer_ch_rst_n  (xfer_ch_rst_n),
        .fifo_ch_rst_n  (fifo_ch_rst_n),
        .xfer_sys_rst_n (xfer_sys_rst_n),
        .ch_up          (ch_up)
    );

    // ------------------------------------------------------------------------
    // ch registers, a behavioural stand-in for the datapath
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
    logic        ref_wr_en;
    logic [3:0]  ref_wr_index;
    logic [9:0]  ref_wr_data;
    logic [3:0]  coef_rd_index;
    logic [3:0]  ref_rd_index;
    logic [9:0]  ref_rd_data;
    logic [11:0] coefficient [NUM_TAPS];
    logic [9:0]  level [16];

    always @(posedge ch_clk or negedge ch_int_rst_n) begin
        if (!ch_int_rst_n) begin
            for (int i = 0; i < NUM_TAPS; i++) begin
                coefficient[i] <= (i == (NUM_TAPS - 1) / 2) ? 12'h100 : 12'h000;
            end
            for (int j = 0; j < 16; j++) begin
                level[j] <= 10'(j * 4);
            end
            ref_rd_data <= 10'd0;
        end else begin
            if (coef_wr_en) begin
                coefficient[coef_wr_index] <= coef_wr_data;
            end
            if (ref_wr_en) begin
                level[ref_wr_index] <= ref_wr_data;
            end
            ref_rd_data <= level[ref_rd_index];
        end
    end

    // ------------------------------------------------------------------------
    // Detected words, one every eight ch_clk cycles
    // ------------------------------------------------------------------------

    logic        word_valid = 1'b0;
    logic [15:0] word       = 16'd0;
    int unsigned word_phase = 0;
    int unsigned word_count = 1;

    always @(posedge ch_clk) begin
        word_phase <= (word_phase == 7) ? 0 : word_phase + 1;
        word_valid <= (word_phase == 7) & ch_int_rst_n;
        if ((word_phase == 7) & ch_int_rst_n) begin
            word       <= 16'(word_count);
            word_count <= word_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Control units under test
    // ------------------------------------------------------------------------

    logic        cmd_valid = 1'b0;
    logic [15:0] cmd_data  = 16'd0;
    logic        cmd_ready;
    logic        det_valid;
    logic [15:0] det_data;
    logic        det_resp;
    logic        det_ready = 1'b1;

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
    logic        resp_free;
    logic        resp_load;
    logic [15:0] resp_word0;
    logic [15:0] resp_word1;
    logic        fifo_empty;
    logic [15:0] fifo_data;
    logic        fifo_pop;
    logic        overflow_event;

    rdc_async_fifo #(
        .WIDTH (16)
    ) u_fifo (
        .wr_clk         (ch_clk),
        .wr_rst_n       (fifo_ch_rst_n),
        .scan_en        (1'b0),
        .wr_valid       (word_valid),
        .wr_data        (word),
        .rd_clk         (sys_clk),
        .rd_rst_n       (xfer_sys_rst_n),
        .rd_pop         (fifo_pop),
        .rd_empty       (fifo_empty),
        .rd_data        (fifo_data),
        .overflow_event (overflow_event)
    );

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
        .scan_en          (1'b0),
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
        .scan_en          (1'b0),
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
        .scan_en          (1'b0),
        .coef_rd_index    (coef_rd_index),
        .coef_rd_data     (coefficient[coef_rd_index]),
        .ref_rd_index     (ref_rd_index),
        .ref_rd_data      (ref_rd_data),
        .slicer_off_mark  (6'h3B),
        .slicer_off_space (6'h05)
    );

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
    // det port monitor
    // ------------------------------------------------------------------------

    int          errors = 0;
    logic [15:0] response_queue [$];
    logic [6:0]  clip_at_response [$];
    logic [11:0] coef3_at_response [$];
    logic        expect_word1 = 1'b0;
    logic        held_valid = 1'b0;
    logic [16:0] held_word;
    int unsigned last_word = 0;
    int unsigned words_seen = 0;
    int unsigned words_missing = 0;
    logic        in_sys_reset = 1'b0;

    always @(posedge sys_clk) begin
        // A word once offered stays until taken, except across a sys reset
        if (held_valid & ~in_sys_reset) begin
            if (!det_valid | ({det_resp, det_data} != held_word)) begin
                $display("ERROR %0t: det word withdrawn or changed before det_ready", $time);
                errors++;
            end
        end
        held_valid <= det_valid & ~det_ready;
        held_word  <= {det_resp, det_data};

        if (det_valid & det_ready) begin
            if (expect_word1 & ~det_resp) begin
                $display("ERROR %0t: detected word between response words", $time);
                errors++;
            end
            if (det_resp) begin
                response_queue.push_back(det_data);
                if (!expect_word1) begin
                    clip_at_response.push_back(clip_level);
                    coef3_at_response.push_back(coefficient[3]);
                end
                expect_word1 <= ~expect_word1;
            end else begin
                if (32'(det_data) <= last_word) begin
                    $display("ERROR %0t: detected word %0d after %0d", $time, det_data, last_word);
                    errors++;
                end else begin
                    words_missing <= words_missing + 32'(det_data) - last_word - 1;
                end
                last_word  <= 32'(det_data);
                words_seen <= words_seen + 1;
            end
        end else if (expect_word1 & ~det_valid & ~in_sys_reset) begin
            $display("ERROR %0t: det_valid low between response words", $time);
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

    task automatic send_word(input logic [15:0] value);
        @(negedge sys_clk);
        cmd_valid = 1'b1;
        cmd_data  = value;
        @(posedge sys_clk);
        while (!cmd_ready) begin
            @(posedge sys_clk);
        end
        @(negedge sys_clk);
        cmd_valid = 1'b0;
    endtask

    task automatic get_response(output logic [15:0] word0, output logic [15:0] word1);
        int waited = 0;
        while ((response_queue.size() < 2) && (waited < 400)) begin
            @(posedge sys_clk);
            waited++;
        end
        if (response_queue.size() < 2) begin
            $display("ERROR %0t: no response", $time);
            errors++;
            word0 = 16'hDEAD;
            word1 = 16'hDEAD;
        end else begin
            word0 = response_queue.pop_front();
            word1 = response_queue.pop_front();
        end
    endtask

    task automatic check_response(input string name, input logic [3:0] tag, input logic [7:0] address,
                                  input logic [3:0] status, input logic [15:0] data);
        logic [15:0] word0;
        logic [15:0] word1;
        get_response(word0, word1);
        if ((word0 != {status, tag, address}) || (word1 != data)) begin
            $display("ERROR %s: response %04h %04h, expected %04h %04h", name, word0, word1,
                     {status, tag, address}, data);
            errors++;
        end
    endtask

    task automatic read_register(input string name, input logic [7:0] address, input logic [3:0] status,
                                 input logic [15:0] data);
        logic [3:0] tag;
        tag = 4'($urandom);
        send_word({4'h2, tag, address});
        check_response(name, tag, address, status, data);
    endtask

    task automatic write_register(input string name, input logic [7:0] address, input logic [15:0] value,
                                  input logic [3:0] status);
        logic [3:0] tag;
        tag = 4'($urandom);
        send_word({4'h1, tag, address});
        send_word(value);
        check_response(name, tag, address, status, 16'd0);
    endtask

    task automatic wait_sys(input int cycles);
        repeat (cycles) @(posedge sys_clk);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [15:0] word0;
    logic [15:0] word1;
    logic [6:0]  clip_seen;
    logic [11:0] coef_seen;
    int          low_edges;
    int          ready_edge;
    int unsigned overflow_read;

    initial begin
        #100;
        ch_rst_n  = 1'b1;
        sys_rst_n = 1'b1;
        wait_sys(20);

        // Reset values
        read_register("id", 8'h00, 4'd0, 16'hC119);
        read_register("ctrl", 8'h01, 4'd0, 16'h0007);
        read_register("clip", 8'h02, 4'd0, 16'h0018);
        read_register("step", 8'h03, 4'd0, 16'h0011);
        read_register("status", 8'h04, 4'd0, 16'h0002);
        read_register("coef main", 8'h14, 4'd0, 16'h0100);

        // Held register in effect before its response
        write_register("clip write", 8'h02, 16'h0030, 4'd0);
        clip_seen = clip_at_response.pop_back();
        if (clip_seen != 7'h30) begin
            $display("ERROR clip write: ch copy %0h when the response left", clip_seen);
            errors++;
        end
        read_register("clip read", 8'h02, 4'd0, 16'h0030);
        write_register("ctrl write", 8'h01, 16'hFFF2, 4'd0);
        read_register("ctrl read", 8'h01, 4'd0, 16'h0002);
        if ({slicer_en, train_en, lms_en} != 3'b010) begin
            $display("ERROR ctrl write: ch copy %b", {slicer_en, train_en, lms_en});
            errors++;
        end

        // ch registers
        write_register("coef write", 8'h13, 16'hF123, 4'd0);
        coef_seen = coef3_at_response.pop_back();
        if (coef_seen != 12'h123) begin
            $display("ERROR coef write: coefficient %0h when the response left", coef_seen);
            errors++;
        end
        read_register("coef read", 8'h13, 4'd0, 16'h0123);
        write_register("coef negative", 8'h13, 16'h0800, 4'd0);
        read_register("coef negative read", 8'h13, 4'd0, 16'hF800);
        write_register("ref write", 8'h25, 16'h03F0, 4'd0);
        read_register("ref read", 8'h25, 4'd0, 16'hFFF0);
        read_register("ref other", 8'h26, 4'd0, 16'h0018);
        read_register("slicer mark", 8'h30, 4'd0, 16'hFFFB);
        read_register("slicer space", 8'h31, 4'd0, 16'h0005);

        // Errors
        send_word(16'h7A42);
        check_response("unknown opcode", 4'hA, 8'h42, 4'd1, 16'd0);
        send_word(16'h0B43);
        check_response("opcode zero", 4'hB, 8'h43, 4'd1, 16'd0);
        read_register("after unknown", 8'h00, 4'd0, 16'hC119);
        read_register("bad address", 8'h06, 4'd2, 16'd0);
        read_register("coef beyond taps", 8'h19, 4'd2, 16'd0);
        read_register("slicer beyond", 8'h32, 4'd2, 16'd0);
        write_register("write id", 8'h00, 16'h1234, 4'd3);
        write_register("write slicer", 8'h30, 16'h1234, 4'd3);
        read_register("id after", 8'h00, 4'd0, 16'hC119);

        // Back-pressure with a response waiting, then the drop count
        det_ready = 1'b0;
        wait_sys(10);
        send_word(16'h2504);
        wait_sys(300);
        det_ready = 1'b1;
        check_response("status under back-pressure", 4'h5, 8'h04, 4'd0, 16'h0002);
        wait_sys(60);
        send_word(16'h2605);
        get_response(word0, word1);
        overflow_read = 32'(word1);
        if ((overflow_read == 0) || (overflow_read != words_missing)) begin
            $display("ERROR overflow: count %0d, words missing %0d", overflow_read, words_missing);
            errors++;
        end
        write_register("overflow clear", 8'h05, 16'h0000, 4'd0);
        read_register("overflow cleared", 8'h05, 4'd0, 16'h0000);

        // ch reset held: ch commands fail, held writes complete at once
        @(negedge ch_clk);
        ch_rst_n = 1'b0;
        wait_sys(5);
        read_register("status in ch reset", 8'h04, 4'd0, 16'h0001);
        read_register("coef in ch reset", 8'h13, 4'd4, 16'd0);
        write_register("ref in ch reset", 8'h25, 16'h0001, 4'd4);
        write_register("clip in ch reset", 8'h02, 16'h0011, 4'd0);
        read_register("clip read in ch reset", 8'h02, 4'd0, 16'h0011);
        ch_rst_n = 1'b1;

        // First command after the ch reset waits for the held set
        @(posedge ch_up);
        read_register("coef after ch reset", 8'h13, 4'd0, 16'h0000);
        if (clip_level != 7'h11) begin
            $display("ERROR ch reset: held clip not sent, ch copy %0h", clip_level);
            errors++;
        end

        // ch reset between request and acknowledge
        send_word(16'h1C13);
        send_word(16'h0555);
        wait_sys(2);
        @(negedge ch_clk);
        ch_rst_n = 1'b0;
        @(negedge ch_clk);
        ch_rst_n = 1'b1;
        get_response(word0, word1);
        if ((word0[15:12] != 4'd4) && (word0[15:12] != 4'd0)) begin
            $display("ERROR write cut by ch reset: status %0d", word0[15:12]);
            errors++;
        end
        wait_sys(20);
        read_register("coef after cut write", 8'h13, 4'd0, 16'h0000);
        read_register("status after cut write", 8'h04, 4'd0, 16'h0002);

        // Short ch reset with no command, then an immediate ch read
        @(negedge ch_clk);
        ch_rst_n = 1'b0;
        @(negedge ch_clk);
        ch_rst_n = 1'b1;
        send_word(16'h2214);
        get_response(word0, word1);
        if (!((word0 == 16'h4214) || ((word0 == 16'h0214) && (word1 == 16'h0100)))) begin
            $display("ERROR read across short ch reset: %04h %04h", word0, word1);
            errors++;
        end

        // sys reset in mid-command: ports idle from E2 to R5
        send_word(16'h1302);
        @(negedge sys_clk);
        sys_rst_n = 1'b0;
        in_sys_reset = 1'b1;
        low_edges = 0;
        repeat (3) @(posedge sys_clk);
        #1;
        if (cmd_ready | det_valid) begin
            $display("ERROR sys reset: cmd_ready or det_valid high after E2");
            errors++;
        end
        @(negedge sys_clk);
        sys_rst_n = 1'b1;
        ready_edge = 0;
        while (!cmd_ready && ready_edge < 20) begin
            @(posedge sys_clk);
            #1;
            ready_edge++;
            if (det_valid) begin
                $display("ERROR sys reset: det_valid high before cmd_ready returns");
                errors++;
            end
        end
        if (ready_edge != 6) begin
            $display("ERROR sys reset: cmd_ready rose %0d edges after release, expected at R5", ready_edge);
            errors++;
        end
        in_sys_reset = 1'b0;
        response_queue.delete();
        expect_word1 = 1'b0;

        // First cycle after the sys reset: held set back at reset values
        read_register("ctrl after sys reset", 8'h01, 4'd0, 16'h0007);
        read_register("coef after sys reset", 8'h13, 4'd0, 16'h0000);
        if (clip_level != 7'd24) begin
            $display("ERROR sys reset: ch copy of clip %0d, expected 24", clip_level);
            errors++;
        end
        if (words_seen < 100) begin
            $display("ERROR only %0d detected words delivered", words_seen);
            errors++;
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #400000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
