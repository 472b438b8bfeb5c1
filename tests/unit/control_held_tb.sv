// ============================================================================
// control_held_tb.sv    Held register set across ch and sys resets
// ============================================================================

`timescale 1ns / 1ps

module control_held_tb;

    localparam int NUM_TAPS = 9;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // A rising ch_clk edge falls on an odd picosecond count and a rising
    // sys_clk edge on an even one, so the two never share a time step.
    logic ch_clk    = 1'b0;
    logic sys_clk   = 1'b0;
    logic ch_rst_n  = 1'b0;
    logic sys_rst_n = 1'b0;

    always #6.667 ch_clk = ~ch_clk;
    always #10.0  sys_clk = ~sys_clk;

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
    logic        ch_stalled;
    logic        resp_free;
    logic        resp_load;
    logic [15:0] resp_word0;
    logic [15:0] resp_word1;
    logic        fifo_pop;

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
        .ch_stalled       (ch_stalled),
        .overflow_event   (1'b0),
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
        .coef_rd_data     (12'h100),
        .ref_rd_index     (ref_rd_index),
        .ref_rd_data      (10'd0),
        .slicer_off_mark  (6'd0),
        .slicer_off_space (6'd0)
    );

    rdc_output_arbiter u_output_arbiter (
        .clk        (sys_clk),
        .rst_n      (sys_int_rst_n),
        .resp_load  (resp_load),
        .resp_word0 (resp_word0),
        .resp_word1 (resp_word1),
        .resp_free  (resp_free),
        .fifo_empty (1'b1),
        .fifo_data  (16'd0),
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
    int unsigned cmd_words_taken = 0;
    bit          in_sys_reset = 1'b0;

    always @(posedge sys_clk) begin
        if (cmd_valid & cmd_ready) begin
            cmd_words_taken++;
        end
        if (det_valid & det_ready & det_resp & ~in_sys_reset) begin
            response_queue.push_back(det_data);
        end
    end

    // ------------------------------------------------------------------------
    // ch copy of the held set
    // ------------------------------------------------------------------------

    localparam logic [12:0] RESET_SET = {3'b111, 7'd24, 2'd1, 2'd1};

    logic [12:0] copy_set;

    assign copy_set = {slicer_en, train_en, lms_en, clip_level, lms_mu, train_shift};

    // The sys side starts a transfer at the edge where cfg_busy rises. The
    // request passes two synchronizer flops, and the copy loads at the third
    // ch_clk edge after that sys_clk edge, counted from the release of the
    // ch end of the handshake where that comes later. From the start of a
    // watch until then the copy must hold watch_before, and from then on
    // watch_after.
    longint      ch_edges         = 0;
    longint      ch_edges_at_sys  = 0;
    longint      xfer_release     = 0;
    bit          watch_on         = 1'b0;
    bit          watch_started    = 1'b0;
    bit          watch_done       = 1'b0;
    longint      watch_take       = -1;
    int          watch_errors     = 0;
    logic [12:0] watch_before;
    logic [12:0] watch_after;
    string       watch_name;

    always @(posedge ch_clk) begin
        ch_edges++;
    end

    always @(posedge xfer_ch_rst_n) begin
        xfer_release = ch_edges;
    end

    always @(posedge sys_clk) begin
        ch_edges_at_sys = ch_edges;
    end

    task automatic start_watch(input string name, input logic [12:0] old_set, input logic [12:0] new_set);
        watch_name    = name;
        watch_before  = old_set;
        watch_after   = new_set;
        watch_take    = -1;
        watch_errors  = 0;
        watch_started = 1'b0;
        watch_done    = 1'b0;
        watch_on      = 1'b1;
        if (cfg_busy) begin
            $display("ERROR %s: a transfer is in flight as the watch starts", name);
            errors++;
        end
    endtask

    always @(negedge sys_clk) begin
        if (watch_on & ~watch_started & cfg_busy) begin
            watch_started = 1'b1;
            watch_take    = ((xfer_release > ch_edges_at_sys) ? xfer_release : ch_edges_at_sys) + 3;
        end else if (watch_on & watch_started & ~cfg_busy) begin
            watch_on   = 1'b0;
            watch_done = 1'b1;
            if (copy_set != watch_after) begin
                $display("ERROR %s: ch copy %04h when the answer reached the sys side, expected %04h",
                         watch_name, copy_set, watch_after);
                errors++;
            end
        end
    end

    always @(negedge ch_clk) begin
        logic [12:0] expected;
        if (watch_on & ch_int_rst_n) begin
            expected = ((watch_take >= 0) && (ch_edges >= watch_take)) ? watch_after : watch_before;
            if (copy_set != expected) begin
                watch_errors++;
                errors++;
                if (watch_errors <= 3) begin
                    $display("ERROR %s: ch copy %04h after ch_clk edge %0d, expected %04h (transfer taken at edge %0d)",
                             watch_name, copy_set, ch_edges, expected, watch_take);
                end
            end
        end
    end

    task automatic wait_watch(input string name);
        int waited = 0;
        while (!watch_done && (waited < 400)) begin
            @(posedge sys_clk);
            waited++;
        end
        if (!watch_done) begin
            $display("ERROR %s: no held-set transfer within 400 cycles", name);
            errors++;
            watch_on = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

    task automatic wait_sys(input int cycles);
        repeat (cycles) @(posedge sys_clk);
    endtask

    task automatic send_word(input logic [15:0] value);
        int waited = 0;
        @(negedge sys_clk);
        cmd_valid = 1'b1;
        cmd_data  = value;
        @(posedge sys_clk);
        while (!cmd_ready && (waited < 600)) begin
            @(posedge sys_clk);
            waited++;
        end
        if (!cmd_ready) begin
            $display("ERROR %0t: cmd_ready low for 600 cycles, word %04h withdrawn", $time, value);
            errors++;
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
            $display("ERROR %0t: no response within 400 cycles", $time);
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

    task automatic read_register(input string name, input logic [7:0] address, input logic [15:0] data);
        logic [3:0] tag;
        tag = 4'($urandom);
        send_word({4'h2, tag, address});
        check_response(name, tag, address, 4'd0, data);
    endtask

    task automatic write_register(input string name, input logic [7:0] address, input logic [15:0] value);
        logic [3:0] tag;
        tag = 4'($urandom);
        send_word({4'h1, tag, address});
        send_word(value);
        check_response(name, tag, address, 4'd0, 16'd0);
    endtask

    task automatic wait_synced(input string name);
        int waited = 0;
        while (!(ch_up & ~cfg_busy & ~cfg_dirty & ~rb_busy) && (waited < 400)) begin
            @(posedge sys_clk);
            waited++;
        end
        if (waited >= 400) begin
            $display("ERROR %s: ch side not synced after 400 cycles", name);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Held set model
    // ------------------------------------------------------------------------

    logic [2:0] model_ctrl  = 3'b111;
    logic [6:0] model_clip  = 7'd24;
    logic [1:0] model_mu    = 2'd1;
    logic [1:0] model_shift = 2'd1;

    function automatic logic [12:0] model_set();
        return {model_ctrl, model_clip, model_mu, model_shift};
    endfunction

    function automatic logic [15:0] model_read(input logic [7:0] address);
        case (address)
            8'h01:   return {13'd0, model_ctrl};
            8'h02:   return {9'd0, model_clip};
            default: return {10'd0, model_shift, 2'd0, model_mu};
        endcase
    endfunction

    task automatic model_write(input logic [7:0] address, input logic [15:0] value);
        case (address)
            8'h01:   model_ctrl = value[2:0];
            8'h02:   model_clip = value[6:0];
            default: begin
                model_mu    = value[1:0];
                model_shift = value[5:4];
            end
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Decoder paths of a held WRITE
    // ------------------------------------------------------------------------

    // A held WRITE ends in one of three ways: the ch reset is seen before
    // the transfer starts, the transfer is cut by the ch reset (the case
    // under test), or the transfer is answered before the reset.
    localparam int PATH_NONE     = 0;
    localparam int PATH_IN_RESET = 1;
    localparam int PATH_CUT      = 2;
    localparam int PATH_ANSWERED = 3;

    // Entries name the sys_clk edge that ends the cycle in which they are
    // seen. A WRITE that sees STATUS.ch_reset read 1 ends in that cycle, and
    // its response is loaded at the next edge.
    int     path       = PATH_NONE;
    longint sys_edges  = 0;
    longint path_edge  = -1;
    longint load_edge  = -1;

    always @(posedge sys_clk) begin
        sys_edges++;
    end

    always @(negedge sys_clk) begin
        if (resp_load) begin
            load_edge = sys_edges + 1;
        end
        if (path == PATH_NONE) begin
            path_edge = sys_edges + 1;
            if ((u_cmd_decoder.state == u_cmd_decoder.WAIT_HELD) & ~cfg_busy & ~ch_up) begin
                path = PATH_IN_RESET;
            end else if ((u_cmd_decoder.state == u_cmd_decoder.WAIT_CFG) & ~ch_up) begin
                path = PATH_CUT;
            end else if ((u_cmd_decoder.state == u_cmd_decoder.WAIT_CFG) & cfg_done) begin
                path = PATH_ANSWERED;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held WRITE cut by a ch reset
    // ------------------------------------------------------------------------

    // ch_rst_n falls delay_ns after the sys_clk edge that takes the header
    // and stays low for two ch_clk periods. Whatever the path, the
    // WRITE answers with status 0, the sys copy reads back the new value,
    // and after the reset the ch copy holds the reset values until the
    // held set is sent, then the whole held set.
    bit          pulse_done;
    int unsigned pulse_taken;
    real         pulse_delay;
    bit          watch_on_release = 1'b0;

    always @(posedge ch_int_rst_n) begin
        if (watch_on_release) begin
            watch_on_release = 1'b0;
            if (xfer_sys_rst_n) begin
                $display("ERROR %s: sys end of the handshake not in reset as the ch reset ends", watch_name);
                errors++;
            end
            start_watch(watch_name, RESET_SET, model_set());
        end
    end

    task automatic cut_held_write(input string name, input logic [7:0] address, input logic [15:0] value,
                                  input real delay_ns, output int taken_path);
        logic [3:0] tag;

        wait_synced(name);
        model_write(address, value);
        tag              = 4'($urandom);
        watch_name       = name;
        watch_done       = 1'b0;
        watch_on_release = 1'b1;
        pulse_taken      = cmd_words_taken;
        pulse_delay      = delay_ns;
        pulse_done       = 1'b0;
        path             = PATH_NONE;
        fork
            begin
                wait (cmd_words_taken > pulse_taken);
                #(pulse_delay);
                ch_rst_n = 1'b0;
                #26.7;
                ch_rst_n   = 1'b1;
                pulse_done = 1'b1;
            end
        join_none
        send_word({4'h1, tag, address});
        send_word(value);
        check_response(name, tag, address, 4'd0, 16'd0);
        if (((path == PATH_CUT) || (path == PATH_IN_RESET)) && (load_edge != path_edge + 1)) begin
            $display("ERROR %s: response loaded %0d sys_clk edges after the WRITE saw the ch reset, expected 1",
                     name, load_edge - path_edge);
            errors++;
        end
        wait (pulse_done);
        wait_watch(name);
        read_register({name, ", sys copy"}, address, model_read(address));
        read_register({name, ", STATUS"}, 8'h04, 16'h0002);
        taken_path = path;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string       path_names [4] = '{"none", "ch reset seen before the transfer", "transfer cut by the ch reset",
                                    "transfer answered before the ch reset"};
    logic [7:0]  addresses [3]  = '{8'h01, 8'h02, 8'h03};
    string       register_names [3] = '{"CTRL", "CLIP", "STEP"};
    logic [15:0] value;
    int          taken_path;
    int          first;
    int          paths [$];
    real         delays [$];
    int          cut_count;

    initial begin
        #100;
        ch_rst_n  = 1'b1;
        sys_rst_n = 1'b1;
        wait_sys(20);
        read_register("CTRL reset value", 8'h01, 16'h0007);
        read_register("STATUS after reset", 8'h04, 16'h0002);
        if (copy_set != RESET_SET) begin
            $display("ERROR ch copy %04h after reset, expected %04h", copy_set, RESET_SET);
            errors++;
        end

        // Every held register, with the ch reset swept across its transfer
        for (int r = 0; r < 3; r++) begin
            cut_count = 0;
            for (int step = 0; step < 41; step++) begin
                case (r)
                    0:       value = 16'hFFF8 | 16'(step % 7);
                    1:       value = 16'hFF80 | 16'(25 + 3 * step);
                    default: value = 16'hFFCC | 16'((step % 3) + 2) | (16'((step / 3) % 4) << 4);
                endcase
                cut_held_write($sformatf("%s write of %04h, ch reset %0d ns after its header",
                                         register_names[r], value, 5 * step),
                               addresses[r], value, 5.0 * step, taken_path);
                paths.push_back(taken_path);
                delays.push_back(5.0 * step);
                if (taken_path == PATH_CUT) begin
                    cut_count++;
                end
            end

            first = 0;
            for (int i = 1; i <= paths.size(); i++) begin
                if ((i == paths.size()) || (paths[i] != paths[first])) begin
                    $display("%s write, ch reset at %5.1f to %5.1f ns: %s (%0d)", register_names[r], delays[first],
                             delays[i - 1], path_names[paths[first]], i - first);
                    first = i;
                end
            end
            paths.delete();
            delays.delete();
            if (cut_count == 0) begin
                $display("ERROR %s: no ch reset cut the transfer of a WRITE", register_names[r]);
                errors++;
            end
        end

        // A sys reset puts the held set back to its reset values. The ch
        // copy keeps the written set until the transfer after the reset.
        write_register("CTRL before the sys reset", 8'h01, 16'h0002);
        write_register("CLIP before the sys reset", 8'h02, 16'h002A);
        write_register("STEP before the sys reset", 8'h03, 16'h0023);
        wait_synced("sys reset");
        if (copy_set != {3'b010, 7'h2A, 2'd3, 2'd2}) begin
            $display("ERROR sys reset: ch copy %04h before the reset", copy_set);
            errors++;
        end
        @(negedge sys_clk);
        start_watch("sys reset", {3'b010, 7'h2A, 2'd3, 2'd2}, RESET_SET);
        sys_rst_n    = 1'b0;
        in_sys_reset = 1'b1;
        wait_sys(40);
        @(negedge sys_clk);
        sys_rst_n = 1'b1;
        wait_sys(8);
        in_sys_reset = 1'b0;
        wait_watch("sys reset");
        read_register("CTRL after the sys reset", 8'h01, 16'h0007);
        read_register("CLIP after the sys reset", 8'h02, 16'h0018);
        read_register("STEP after the sys reset", 8'h03, 16'h0011);
        read_register("STATUS after the sys reset", 8'h04, 16'h0002);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
