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

    // ch_clk stops low when ch_clock_on is cleared, as it does while the
    // front end relocks
    bit ch_clock_on = 1'b1;

    always #6.6665 if (ch_clock_on | ch_clk) ch_clk = ~ch_clk;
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

    realtime coef3_write_time   = -1.0;
    logic [11:0] coef3_write_data;
    realtime ch_reset_fall_time = -1.0;

    always @(negedge ch_int_rst_n) begin
        ch_reset_fall_time = $realtime;
    end

    always @(posedge ch_clk) begin
        if (ch_int_rst_n & coef_wr_en & (coef_wr_index == 4'd3)) begin
            coef3_write_time = $realtime;
            coef3_write_data = coef_wr_data;
        end
    end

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

    // A word offered while the FIFO write side is in reset is lost uncounted
    int unsigned words_discarded = 0;

    always @(posedge ch_clk) begin
        if (word_valid & ~fifo_ch_rst_n) begin
            words_discarded <= words_discarded + 1;
        end
    end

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
    logic        ch_stalled;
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
    realtime     response_times [$];
    realtime     last_cmd_time = 0.0;
    int unsigned cmd_words_taken = 0;
    realtime     clock_restart_time = 0.0;

    always @(posedge sys_clk) begin
        if (cmd_valid & cmd_ready) begin
            last_cmd_time   = $realtime;
            cmd_words_taken = cmd_words_taken + 1;
        end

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
                    response_times.push_back($realtime);
                    if ((det_data[15:12] == 4'd5) & ch_clock_on & ($realtime - clock_restart_time > 6000.0)) begin
                        $display("ERROR %0t: status 5 with ch_clk running for 300 cycles", $time);
                        errors++;
                    end
                end
                expect_word1 <= ~expect_word1;
            end else begin
                if (32'(det_data) >= word_count) begin
                    $display("ERROR %0t: detected word %0d was never written", $time, det_data);
                    errors++;
                end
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
    // Changes between sys_clk edges
    // ------------------------------------------------------------------------

    // The FIFO read side and the sys ends of both handshakes feed sys_clk
    // logic that a ch reset does not reset, so they may change only in the
    // time step of a rising sys_clk edge. rd_data is exempt while rd_empty
    // is high, because a write into the slot at the read pointer is normal
    // then and nothing samples it.
    realtime last_sys_rise = -1.0;
    int      off_edge_count = 0;

    always @(posedge sys_clk) begin
        last_sys_rise = $realtime;
    end

    task automatic check_edge(input string name);
        if (($realtime > 100.0) && ($realtime != last_sys_rise)) begin
            off_edge_count++;
            errors++;
            if (off_edge_count <= 10) begin
                $display("ERROR %0t: %s changed %0.3f ns after a sys_clk edge", $time, name,
                         $realtime - last_sys_rise);
            end
        end
    endtask

    always @(fifo_empty)     check_edge("FIFO rd_empty");
    always @(overflow_event) check_edge("FIFO overflow event");
    always @(cfg_busy)       check_edge("configuration busy");
    always @(cfg_dirty)      check_edge("configuration dirty");
    always @(cfg_done)       check_edge("configuration done");
    always @(rb_busy)        check_edge("read-back busy");
    always @(rb_done)        check_edge("read-back done");
    always @(rb_data)        check_edge("read-back data");
    always @(xfer_sys_rst_n) check_edge("xfer_sys_rst_n");
    always @(ch_up)          check_edge("ch_up");
    always @(cmd_ready or det_valid or det_data or det_resp) check_edge("a cmd or det port output");

    always @(fifo_data) begin
        if (!fifo_empty) begin
            check_edge("FIFO rd_data with rd_empty low");
        end
    end

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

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

    // Latency counts sys_clk cycles from the edge that took the last word of
    // the command to the edge that took word 0 of its response
    int response_cycles;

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
            response_cycles = -1;
        end else begin
            word0 = response_queue.pop_front();
            word1 = response_queue.pop_front();
            response_cycles = int'((response_times.pop_front() - last_cmd_time) / 20.0);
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

    // Changed at a falling edge, so that the block and the monitor see the
    // same value at the next rising edge
    task automatic set_det_ready(input logic value);
        @(negedge sys_clk);
        det_ready = value;
    endtask

    // ------------------------------------------------------------------------
    // Timed commands, ch_clk stops and cut handshakes
    // ------------------------------------------------------------------------

    localparam logic [11:0] COEF3_KNOWN = 12'h5A5;
    localparam logic [11:0] COEF3_NEW   = 12'h2C7;

    // Command whose response must come within low to high cycles
    task automatic timed_command(input string name, input logic [15:0] header, input bit with_data,
                                 input logic [15:0] value, input logic [3:0] status, input logic [15:0] data,
                                 input int low, input int high);
        send_word(header);
        if (with_data) begin
            send_word(value);
        end
        check_response(name, header[11:8], header[7:0], status, data);
        if (status >= 4'd4) begin
            $display("%s: status %0d after %0d cycles", name, status, response_cycles);
        end
        if ((response_cycles < low) || (response_cycles > high)) begin
            $display("ERROR %s: response after %0d cycles, expected %0d to %0d", name, response_cycles, low, high);
            errors++;
        end
    endtask

    task automatic stop_ch_clock();
        ch_clock_on = 1'b0;
        if (ch_clk) begin
            @(negedge ch_clk);
        end
    endtask

    task automatic start_ch_clock();
        ch_clock_on        = 1'b1;
        clock_restart_time = $realtime;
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

    task automatic expect_no_response(input string name);
        if (response_queue.size() != 0) begin
            $display("ERROR %s: %0d response words that no command asked for", name, response_queue.size());
            errors++;
            response_queue.delete();
            response_times.delete();
        end
    endtask

    // One ch reset that cuts a command: kind 0 sends none, 1 a READ of
    // COEF 3 holding COEF3_KNOWN, 2 a WRITE of COEF3_NEW to it. ch_rst_n
    // falls delay_ns after the edge that takes the last command word, or
    // after the next sys_clk edge for kind 0. With hold_det, det_ready is
    // low from 60 cycles before the reset until 20 after it reached sys.
    string       cut_outcome;
    bit          pulse_done;
    int          pulse_kind;
    int unsigned pulse_taken;
    real         pulse_delay;
    real         pulse_length;

    task automatic cut_by_ch_reset(input string name, input int kind, input real delay_ns, input real length_ns,
                                   input bit stop_clock, input bit hold_det);
        logic [15:0] word0;
        logic [15:0] word1;
        logic [3:0]  tag;

        cut_outcome = "none";
        wait_synced(name);
        if (kind == 1) begin
            write_register({name, ": known value"}, 8'h13, {4'h0, COEF3_KNOWN}, 4'd0);
        end
        coef3_write_time = -1.0;
        if (hold_det) begin
            set_det_ready(1'b0);
            wait_sys(60);
            if (!det_valid | fifo_empty) begin
                $display("ERROR %s: det word and queued words expected before the reset", name);
                errors++;
            end
        end
        if (stop_clock) begin
            stop_ch_clock();
        end

        // The forked process reads module variables, because the simulator
        // loses a task's automatic variables inside a join_none branch
        tag          = 4'($urandom);
        pulse_kind   = kind;
        pulse_taken  = cmd_words_taken + ((kind == 2) ? 1 : 0);
        pulse_delay  = delay_ns;
        pulse_length = length_ns;
        pulse_done   = 1'b0;
        fork
            begin
                if (pulse_kind == 0) begin
                    @(posedge sys_clk);
                end else begin
                    wait (cmd_words_taken > pulse_taken);
                end
                #(pulse_delay);
                ch_rst_n = 1'b0;
                #(pulse_length);
                if (!ch_clock_on) begin
                    start_ch_clock();
                end
                ch_rst_n   = 1'b1;
                pulse_done = 1'b1;
            end
        join_none
        if (kind == 1) begin
            send_word({4'h2, tag, 8'h13});
        end else if (kind == 2) begin
            send_word({4'h1, tag, 8'h13});
            send_word({4'h0, COEF3_NEW});
        end

        wait (pulse_done);
        wait (!ch_up);
        if (hold_det) begin
            wait_sys(20);
            if (!det_valid) begin
                $display("ERROR %s: det_valid fell with det_ready low", name);
                errors++;
            end
            set_det_ready(1'b1);
        end
        if (kind != 0) begin
            get_response(word0, word1);
            if (word0 == {4'd4, tag, 8'h13} && word1 == 16'd0) begin
                if (kind == 1) begin
                    cut_outcome = "status 4";
                end else if ((coef3_write_time >= 0.0) && (coef3_write_time < ch_reset_fall_time)) begin
                    cut_outcome = "status 4, applied";
                end else begin
                    cut_outcome = "status 4, not applied";
                end
            end else if ((kind == 1) && (word0 == {4'd0, tag, 8'h13}) && (word1 == {{4{COEF3_KNOWN[11]}}, COEF3_KNOWN})) begin
                cut_outcome = "status 0";
            end else if ((kind == 2) && (word0 == {4'd0, tag, 8'h13}) && (word1 == 16'd0)) begin
                cut_outcome = "status 0";
                if (!((coef3_write_time >= 0.0) && (coef3_write_time < ch_reset_fall_time) &&
                      (coef3_write_data == COEF3_NEW))) begin
                    $display("ERROR %s: WRITE answered with status 0 but not applied before the ch reset", name);
                    errors++;
                    cut_outcome = "status 0, not applied";
                end
            end else begin
                $display("ERROR %s: response %04h %04h", name, word0, word1);
                errors++;
                cut_outcome = $sformatf("bad %04h %04h", word0, word1);
            end
        end

        // Nothing from before the reset may reach the ch registers after it
        wait_synced(name);
        if (kind != 0) begin
            if (coef3_write_time > ch_reset_fall_time) begin
                $display("ERROR %s: COEF 3 written after the ch reset", name);
                errors++;
            end
            read_register({name, ": COEF 3 after the reset"}, 8'h13, 4'd0, 16'h0000);
        end
    endtask

    // Offsets with one outcome are printed as one line
    string cut_outcomes [$];
    real   cut_offsets  [$];

    task automatic print_cut_summary(input string name);
        int first = 0;
        for (int i = 1; i <= cut_outcomes.size(); i++) begin
            if ((i == cut_outcomes.size()) || (cut_outcomes[i] != cut_outcomes[first])) begin
                $display("%s cut at %6.1f to %6.1f ns: %s (%0d)", name, cut_offsets[first], cut_offsets[i - 1],
                         cut_outcomes[first], i - first);
                first = i;
            end
        end
        cut_outcomes.delete();
        cut_offsets.delete();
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
    real         phase;
    int          edges_before;
    int          trial_edges;
    string       clock_states [2] = '{"running", "stopped"};
    real         offset;
    real         boundary;
    int unsigned words_before_stop;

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
        set_det_ready(1'b0);
        wait_sys(10);
        send_word(16'h2504);
        wait_sys(300);
        set_det_ready(1'b1);
        check_response("status under back-pressure", 4'h5, 8'h04, 4'd0, 16'h0002);
        wait_sys(60);
        send_word(16'h2605);
        get_response(word0, word1);
        overflow_read = 32'(word1);
        if ((overflow_read == 0) || (overflow_read != words_missing - words_discarded)) begin
            $display("ERROR overflow: count %0d, words missing %0d, lost in reset %0d", overflow_read,
                     words_missing, words_discarded);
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
        response_times.delete();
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

        // ch reset at 20 phases of sys_clk, and at 4 with ch_clk stopped,
        // with a det word held and words queued. Every third trial has a
        // READ and every third a WRITE in its handshake.
        edges_before = off_edge_count;
        for (int trial = 0; trial < 24; trial++) begin
            phase = (trial < 20) ? real'(trial) : 0.5 + 5.0 * (trial - 20);
            trial_edges = off_edge_count;
            cut_by_ch_reset($sformatf("ch reset at sys phase %0.1f ns", phase), trial % 3,
                            ((trial % 3) == 0) ? phase : 60.0 + phase, (trial < 20) ? 26.7 : 100.0,
                            trial >= 20, 1'b1);
            if (off_edge_count != trial_edges) begin
                $display("ch reset at sys phase %4.1f ns, ch_clk %s: %0d changes between sys_clk edges", phase,
                         clock_states[trial >= 20], off_edge_count - trial_edges);
            end
        end
        $display("phase sweep: %0d changes between sys_clk edges", off_edge_count - edges_before);

        // READ and WRITE of COEF 3 cut by a ch reset every third of a ch_clk
        // period from the edge that takes the last word, then at 1 ns steps
        // across the sys_clk cycle before the first offset that answered
        // with status 0
        for (int kind = 1; kind <= 2; kind++) begin
            boundary = -1.0;
            for (int step = 0; step < 155; step++) begin
                offset = (step < 135) ? step * 13.333 / 3.0 : boundary - 15.0 + (step - 135);
                cut_by_ch_reset($sformatf("%s cut at %0.1f ns", (kind == 1) ? "READ" : "WRITE", offset), kind,
                                offset, 26.7, 1'b0, 1'b0);
                cut_outcomes.push_back(cut_outcome);
                cut_offsets.push_back(offset);
                if ((step < 135) && (boundary < 0.0) && (cut_outcome == "status 0")) begin
                    boundary = offset;
                end
                if ((step == 134) || (step == 154)) begin
                    print_cut_summary((kind == 1) ? "READ " : "WRITE");
                end
            end
        end

        // ch_clk stops with ch_rst_n high in mid-traffic. A ch READ ends
        // with status 5 after 256 cycles, and while its handshake is posted
        // later ch commands end with status 5 at once.
        wait_synced("clock stop");
        write_register("coef 5 before the stop", 8'h15, 16'h0011, 4'd0);
        stop_ch_clock();
        timed_command("READ in the stop", 16'h2313, 1'b0, 16'd0, 4'd5, 16'd0, 256, 265);
        timed_command("WRITE while posted", 16'h1412, 1'b1, 16'h0123, 4'd5, 16'd0, 3, 8);
        timed_command("REF read while posted", 16'h2525, 1'b0, 16'd0, 4'd5, 16'd0, 3, 8);
        timed_command("ID in the stop", 16'h2600, 1'b0, 16'd0, 4'd0, 16'hC119, 3, 8);
        timed_command("STATUS in the stop", 16'h2704, 1'b0, 16'd0, 4'd0, 16'h0006, 3, 8);
        timed_command("OVERFLOW in the stop", 16'h2805, 1'b0, 16'd0, 4'd0, 16'h0000, 3, 8);
        timed_command("CLIP in the stop", 16'h2902, 1'b0, 16'd0, 4'd0, 16'h0018, 3, 8);

        // A held WRITE finds the transfer idle, is posted and times out. The
        // next one finds it busy and ends at once without effect.
        timed_command("CLIP write in the stop", 16'h1A02, 1'b1, 16'h002A, 4'd5, 16'd0, 256, 265);
        timed_command("CLIP after the posted write", 16'h2B02, 1'b0, 16'd0, 4'd0, 16'h002A, 3, 8);
        timed_command("STATUS with the transfer posted", 16'h2C04, 1'b0, 16'd0, 4'd0, 16'h0004, 3, 8);
        timed_command("CTRL write while posted", 16'h1D01, 1'b1, 16'h0005, 4'd5, 16'd0, 3, 8);
        timed_command("CTRL after the refused write", 16'h2E01, 1'b0, 16'd0, 4'd0, 16'h0007, 3, 8);

        // The posted transfers complete when ch_clk runs again
        start_ch_clock();
        wait_sys(30);
        expect_no_response("clock restart");
        timed_command("STATUS after the restart", 16'h2F04, 1'b0, 16'd0, 4'd0, 16'h0002, 3, 8);
        if ((clip_level != 7'h2A) || ({slicer_en, train_en, lms_en} != 3'b111)) begin
            $display("ERROR clock restart: ch copy clip %0h ctrl %b", clip_level, {slicer_en, train_en, lms_en});
            errors++;
        end
        timed_command("COEF 2 after the refused write", 16'h2012, 1'b0, 16'd0, 4'd0, 16'h0000, 5, 40);
        timed_command("COEF 5 after the restart", 16'h2115, 1'b0, 16'd0, 4'd0, 16'h0011, 5, 40);

        // ch_clk stops while a READ waits for its handshake
        fork
            begin
                wait (cmd_words_taken > words_before_stop);
                wait_sys(2);
                stop_ch_clock();
            end
        join_none
        words_before_stop = cmd_words_taken;
        timed_command("READ cut by the stop", 16'h2215, 1'b0, 16'd0, 4'd5, 16'd0, 256, 265);
        timed_command("READ after it", 16'h2315, 1'b0, 16'd0, 4'd5, 16'd0, 3, 8);
        start_ch_clock();
        wait_sys(30);
        expect_no_response("restart after a cut READ");
        timed_command("READ after the restart", 16'h2415, 1'b0, 16'd0, 4'd0, 16'h0011, 5, 40);

        // ch_clk stops as a coefficient WRITE is taken, so the write is
        // posted and lands after the restart
        words_before_stop = cmd_words_taken + 1;
        fork
            begin
                wait (cmd_words_taken > words_before_stop);
                stop_ch_clock();
            end
        join_none
        timed_command("WRITE cut by the stop", 16'h1515, 1'b1, 16'h0456, 4'd5, 16'd0, 256, 265);
        if (coefficient[5] != 12'h011) begin
            $display("ERROR WRITE cut by the stop: COEF 5 is %03h while ch_clk is stopped", coefficient[5]);
            errors++;
        end
        timed_command("STATUS with the WRITE posted", 16'h2604, 1'b0, 16'd0, 4'd0, 16'h0004, 3, 8);
        start_ch_clock();
        wait_sys(30);
        expect_no_response("restart after a cut WRITE");
        timed_command("STATUS after the posted WRITE", 16'h2704, 1'b0, 16'd0, 4'd0, 16'h0002, 3, 8);
        timed_command("COEF 5 after the posted WRITE", 16'h2815, 1'b0, 16'd0, 4'd0, 16'h0456, 5, 40);

        // A ch reset ends a waiting command with status 4, and refuses ch
        // commands with 4 while a handshake is posted
        stop_ch_clock();
        fork
            begin
                wait_sys(100);
                ch_rst_n = 1'b0;
            end
        join_none
        timed_command("READ with a ch reset in the stop", 16'h2915, 1'b0, 16'd0, 4'd4, 16'd0, 100, 110);
        timed_command("READ in the ch reset", 16'h2A15, 1'b0, 16'd0, 4'd4, 16'd0, 3, 8);
        start_ch_clock();
        @(negedge ch_clk);
        ch_rst_n = 1'b1;
        wait_synced("ch reset in the stop");
        stop_ch_clock();
        timed_command("READ before a ch reset", 16'h2B15, 1'b0, 16'd0, 4'd5, 16'd0, 256, 265);
        ch_rst_n = 1'b0;
        wait_sys(4);
        timed_command("READ in a ch reset while posted", 16'h2C15, 1'b0, 16'd0, 4'd4, 16'd0, 3, 8);
        timed_command("WRITE in a ch reset while posted", 16'h1D15, 1'b1, 16'h0777, 4'd4, 16'd0, 3, 8);
        start_ch_clock();
        @(negedge ch_clk);
        ch_rst_n = 1'b1;
        wait_synced("ch reset while posted");
        expect_no_response("ch reset while posted");
        timed_command("COEF 5 after the ch resets", 16'h2E15, 1'b0, 16'd0, 4'd0, 16'h0000, 5, 40);

        // sys reset with ch_clk stopped: the held set is posted once, a ch
        // command times out, sys commands work
        write_register("clip before the sys reset", 8'h02, 16'h0033, 4'd0);
        stop_ch_clock();
        @(negedge sys_clk);
        sys_rst_n = 1'b0;
        in_sys_reset = 1'b1;
        wait_sys(4);
        @(negedge sys_clk);
        sys_rst_n = 1'b1;
        wait_sys(10);
        in_sys_reset = 1'b0;
        response_queue.delete();
        response_times.delete();
        expect_word1 = 1'b0;
        timed_command("ID after a sys reset in the stop", 16'h2F00, 1'b0, 16'd0, 4'd0, 16'hC119, 3, 8);
        timed_command("CLIP after a sys reset in the stop", 16'h2002, 1'b0, 16'd0, 4'd0, 16'h0018, 3, 8);
        timed_command("STATUS after a sys reset in the stop", 16'h2104, 1'b0, 16'd0, 4'd0, 16'h0000, 3, 8);
        timed_command("COEF after a sys reset in the stop", 16'h2213, 1'b0, 16'd0, 4'd5, 16'd0, 256, 265);
        timed_command("COEF again", 16'h2313, 1'b0, 16'd0, 4'd5, 16'd0, 3, 8);
        start_ch_clock();
        wait_sys(30);
        expect_no_response("restart after a sys reset");
        timed_command("STATUS after the restart", 16'h2404, 1'b0, 16'd0, 4'd0, 16'h0002, 3, 8);
        if (clip_level != 7'd24) begin
            $display("ERROR restart after a sys reset: ch copy of clip %0d, expected 24", clip_level);
            errors++;
        end
        timed_command("COEF after the restart", 16'h2513, 1'b0, 16'd0, 4'd0, 16'h0000, 5, 40);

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
