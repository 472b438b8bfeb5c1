// ============================================================================
// control_overflow_tb.sv    OVERFLOW count, saturation and concurrent access
// ============================================================================

`timescale 1ns / 1ps

module control_overflow_tb;

    localparam int NUM_TAPS = 9;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // Edges fall on whole picoseconds, and a rising ch_clk edge (odd count)
    // never meets a rising sys_clk edge (even count), so no two processes
    // race on one time step.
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
    // Word writer
    // ------------------------------------------------------------------------

    // Words are offered one at a time, at most one every eight ch_clk
    // cycles, as the packer completes them. Word n carries n.
    logic        word_valid = 1'b0;
    logic [15:0] word       = 16'd0;
    int unsigned words_offered = 0;
    longint      ch_edges      = 0;
    longint      last_offer    = -100;

    always @(posedge ch_clk) begin
        ch_edges++;
    end

    task automatic offer_word();
        while (ch_edges < last_offer + 7) begin
            @(posedge ch_clk);
        end
        #1;
        words_offered++;
        word_valid = 1'b1;
        word       = 16'(words_offered);
        @(posedge ch_clk);
        #1;
        last_offer = ch_edges;
        word_valid = 1'b0;
    endtask

    task automatic offer_words(input int count);
        repeat (count) begin
            offer_word();
        end
    endtask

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
    logic [15:0] word_queue [$];
    int unsigned events_seen = 0;
    longint      sys_edges = 0;

    always @(posedge sys_clk) begin
        sys_edges++;
        if (det_valid & det_ready) begin
            if (det_resp) begin
                response_queue.push_back(det_data);
            end else begin
                word_queue.push_back(det_data);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Count and command cycles
    // ------------------------------------------------------------------------

    // Read in the second half of each sys_clk cycle, so that an entry names
    // the rising edge that ends the cycle: the edge at which a drop is
    // counted, OVERFLOW is cleared, or a READ takes the register.
    longint event_edge   = -1;
    longint clear_edge   = -1;
    longint capture_edge = -1;

    always @(negedge sys_clk) begin
        if (overflow_event) begin
            events_seen++;
            event_edge = sys_edges + 1;
        end
        if (clear_overflow) begin
            clear_edge = sys_edges + 1;
        end
        if ((u_cmd_decoder.state == u_cmd_decoder.DECODE) & (read_address == 8'h05)
                & (u_cmd_decoder.opcode == 4'h2)) begin
            capture_edge = sys_edges + 1;
        end
    end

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

    task automatic set_det_ready(input logic value);
        @(negedge sys_clk);
        det_ready = value;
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

    task automatic read_overflow(input string name, input logic [15:0] count);
        logic [3:0] tag;
        tag = 4'($urandom);
        send_word({4'h2, tag, 8'h05});
        check_response(name, tag, 8'h05, 4'd0, count);
    endtask

    task automatic clear_count(input string name);
        logic [3:0] tag;
        tag = 4'($urandom);
        send_word({4'h1, tag, 8'h05});
        send_word(16'hA5C3);
        check_response(name, tag, 8'h05, 4'd0, 16'd0);
    endtask

    // Takes every waiting word and response, then checks that exactly
    // words first to first + count - 1 came, in order
    task automatic drain(input string name, input int unsigned first, input int count);
        int quiet = 0;
        set_det_ready(1'b1);
        while (quiet < 40) begin
            @(posedge sys_clk);
            quiet = det_valid ? 0 : quiet + 1;
        end
        if (word_queue.size() != count) begin
            $display("ERROR %s: %0d words delivered, expected %0d", name, word_queue.size(), count);
            errors++;
        end
        for (int i = 0; i < word_queue.size(); i++) begin
            if (word_queue[i] != 16'(first + i)) begin
                $display("ERROR %s: delivered word %0d is %0d, expected %0d", name, i, word_queue[i],
                         16'(first + i));
                errors++;
                break;
            end
        end
        word_queue.delete();
    endtask

    // det_ready is low and the FIFO empty. The output register takes the
    // first word, so 17 words fit and every later one is dropped.
    task automatic fill_and_drop(input string name, input int drops);
        int unsigned first;
        int unsigned events_before;
        first         = words_offered + 1;
        events_before = events_seen;
        set_det_ready(1'b0);
        offer_words(17 + drops);
        wait_sys(8);
        if (events_seen - events_before != drops) begin
            $display("ERROR %s: %0d drop events for %0d words offered to a full FIFO", name,
                     events_seen - events_before, drops);
            errors++;
        end
        drain(name, first, 17);
    endtask

    // ------------------------------------------------------------------------
    // One drop against one command
    // ------------------------------------------------------------------------

    // The FIFO is filled with det_ready low, then a word is offered at the
    // given ch_clk edge after a reference edge of sys_clk, while a WRITE or
    // a READ of OVERFLOW is sent four sys_clk cycles after that reference.
    // Sweeping the edge moves the drop across the command's cycle.
    int          drop_edge;
    logic [15:0] count_now;
    string       outcomes [$];

    task automatic drop_against(input bit write, input int edge_offset, output int relation);
        logic [3:0]  tag;
        logic [15:0] expected;
        longint      command_edge;
        int unsigned first;
        string       name;
        string       command_name;
        string       when;

        command_name = write ? "WRITE" : "READ";
        name = $sformatf("%s with a drop at ch edge %0d", command_name, edge_offset);
        first = words_offered + 1;
        set_det_ready(1'b0);
        offer_words(17);
        wait_sys(8);
        event_edge   = -1;
        clear_edge   = -1;
        capture_edge = -1;
        tag          = 4'($urandom);

        drop_edge = edge_offset;
        @(posedge sys_clk);
        fork
            begin
                repeat (drop_edge) @(posedge ch_clk);
                offer_word();
            end
        join_none
        wait_sys(3);
        send_word({write ? 4'h1 : 4'h2, tag, 8'h05});
        if (write) begin
            send_word(16'hFFFF);
        end
        wait_sys(10);

        command_edge = write ? clear_edge : capture_edge;
        if ((event_edge < 0) || (command_edge < 0)) begin
            $display("ERROR %s: drop at edge %0d, command at edge %0d", name, event_edge, command_edge);
            errors++;
            relation = 2;
        end else begin
            relation = (event_edge < command_edge) ? -1 : (event_edge == command_edge) ? 0 : 1;
        end

        // A drop counted before a clear is cleared with the rest. One counted
        // at the clear or after it stays, so the count then reads 1. A READ
        // returns the count before a drop of its own cycle.
        if (write) begin
            expected = (relation < 0) ? 16'd0 : 16'd1;
            drain(name, first, 17);
            check_response(name, tag, 8'h05, 4'd0, 16'd0);
        end else begin
            expected = count_now + 16'd1;
            drain(name, first, 17);
            check_response(name, tag, 8'h05, 4'd0, (relation < 0) ? count_now + 16'd1 : count_now);
        end
        read_overflow({name, ", count after"}, expected);
        count_now = expected;
        when = (relation < 0) ? "before" : (relation == 0) ? "in" : "after";
        outcomes.push_back($sformatf("%s: drop counted %s the command's cycle", name, when));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int    relation;
    int    relations [3];
    string command_name;

    initial begin
        #100;
        ch_rst_n  = 1'b1;
        sys_rst_n = 1'b1;
        wait_sys(20);
        read_overflow("reset value", 16'h0000);

        // Each dropped word is counted, and the oldest 17 are delivered
        fill_and_drop("three drops", 3);
        read_overflow("three drops", 16'd3);

        // Count up to one below the maximum, then to it, then past it
        fill_and_drop("drops up to 0xFFFE", 65531);
        read_overflow("drops up to 0xFFFE", 16'hFFFE);
        fill_and_drop("drop to 0xFFFF", 1);
        read_overflow("drop to 0xFFFF", 16'hFFFF);
        fill_and_drop("drops at 0xFFFF", 40);
        read_overflow("drops at 0xFFFF", 16'hFFFF);
        read_overflow("0xFFFF read again", 16'hFFFF);

        // A clear leaves saturation, and counting starts over
        clear_count("clear at 0xFFFF");
        read_overflow("after the clear", 16'h0000);
        fill_and_drop("two drops after the clear", 2);
        read_overflow("two drops after the clear", 16'd2);
        count_now = 16'd2;

        // A WRITE of OVERFLOW, then a READ of it, in or next to a drop's cycle
        for (int write = 1; write >= 0; write--) begin
            relations = '{0, 0, 0};
            for (int edge_offset = 0; edge_offset <= 13; edge_offset++) begin
                drop_against(write == 1, edge_offset, relation);
                if (relation <= 1) begin
                    relations[relation + 1]++;
                end
            end
            command_name = (write == 1) ? "WRITE" : "READ";
            if ((relations[0] == 0) || (relations[1] == 0) || (relations[2] == 0)) begin
                $display("ERROR %s sweep: drops before, in and after the command's cycle: %0d, %0d, %0d",
                         command_name, relations[0], relations[1], relations[2]);
                errors++;
            end
        end
        foreach (outcomes[i]) begin
            $display("%s", outcomes[i]);
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #12000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
