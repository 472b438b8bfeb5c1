// ============================================================================
// control_reset_tb.sv    Packer to FIFO write across ch resets
// ============================================================================

`timescale 1ns / 1ps

module control_reset_tb;

    localparam realtime CH_HALF   = 6.667;
    localparam realtime CH_PERIOD = 2 * CH_HALF;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // A rising ch_clk edge falls on an odd picosecond count and a rising
    // sys_clk edge on an even one, so the two never share a time step.
    logic ch_clk    = 1'b0;
    logic sys_clk   = 1'b0;
    logic ch_rst_n  = 1'b0;
    logic sys_rst_n = 1'b0;

    always #CH_HALF ch_clk = ~ch_clk;
    always #10.0    sys_clk = ~sys_clk;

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
    // Final decisions
    // ------------------------------------------------------------------------

    // Word n carries a scrambled n, so a stale or mixed word cannot pass for
    // a later one. Its pairs leave from registers under the ch internal
    // reset, as the detector's do, and a new word starts after every reset.
    function automatic logic [15:0] word_value(input int unsigned number);
        return 16'(number * 32'h9E37 + 32'h5A5A);
    endfunction

    logic        final_valid;
    logic [1:0]  final_bits;
    logic [2:0]  pair_index;
    logic [2:0]  startup;
    logic [15:0] current;
    logic [15:0] upcoming;
    int unsigned next_number = 1;
    int unsigned sending;

    assign upcoming = word_value(next_number);

    always_ff @(posedge ch_clk or negedge ch_int_rst_n) begin
        if (!ch_int_rst_n) begin
            startup     <= 3'd0;
            final_valid <= 1'b0;
            final_bits  <= 2'd0;
            pair_index  <= 3'd0;
        end else if (startup != 3'd5) begin
            startup <= startup + 3'd1;
        end else begin
            final_valid <= 1'b1;
            if (!final_valid | (pair_index == 3'd7)) begin
                pair_index  <= 3'd0;
                sending     <= next_number;
                current     <= upcoming;
                final_bits  <= upcoming[1:0];
                next_number <= next_number + 1;
            end else begin
                pair_index <= pair_index + 3'd1;
                final_bits <= current[2 * (int'(pair_index) + 1) +: 2];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packer, FIFO and arbiter
    // ------------------------------------------------------------------------

    logic        out_rst_n;
    logic        word_valid;
    logic [15:0] word;

    assign out_rst_n = fifo_ch_rst_n;

    // The remaining ports are connected by name, so the bench also builds
    // against a packer that has no out_rst_n port.
    rdc_packer u_packer (
        .clk   (ch_clk),
        .rst_n (ch_int_rst_n),
        .*
    );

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

    logic        det_valid;
    logic [15:0] det_data;
    logic        det_resp;
    logic        det_ready = 1'b1;
    logic        resp_free;

    rdc_output_arbiter u_output_arbiter (
        .clk        (sys_clk),
        .rst_n      (sys_int_rst_n),
        .resp_load  (1'b0),
        .resp_word0 (16'd0),
        .resp_word1 (16'd0),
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
    // Error count
    // ------------------------------------------------------------------------

    // Each kind prints its first five
    typedef enum {
        BETWEEN_EDGES,
        WRONG_EDGE,
        BAD_DELIVERY,
        OTHER
    } kind_t;

    int errors = 0;
    int count_of [4] = '{default: 0};

    task automatic error(input kind_t kind, input string message);
        if (count_of[kind] < 5) begin
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
        count_of[kind]++;
        errors++;
    endtask

    // ------------------------------------------------------------------------
    // Write inputs change only at ch_clk edges
    // ------------------------------------------------------------------------

    // last_rise is set by the edge process below
    realtime last_rise = 0.0;

    always @(word_valid or word) begin
        if ((fifo_ch_rst_n === 1'b1) && ($realtime != last_rise)) begin
            error(BETWEEN_EDGES, $sformatf("FIFO write input changed %0.3f ns after a ch_clk edge (wr_valid %b, wr_data %h), write side out of reset",
                                           $realtime - last_rise, word_valid, word));
        end
    end

    // ------------------------------------------------------------------------
    // Write edge of each completed word
    // ------------------------------------------------------------------------

    // A word is due three edges after its last pair's final decisions are
    // registered, so two after the packer takes that pair at edge X. A ch
    // reset that asserts between X and X + 1 discards it, and one that
    // asserts later leaves it to be written whole, or dropped at a full FIFO.
    typedef struct {
        int unsigned number;
        longint      due;
        realtime     taken_at;
    } pending_t;

    pending_t    pending[$];
    longint      ch_edge    = 0;
    int unsigned number_of[logic [15:0]];
    int unsigned completed  = 0;
    int unsigned written    = 0;
    int unsigned dropped    = 0;
    int unsigned late_drops = 0;
    int unsigned discarded  = 0;
    realtime     reset_time = -1.0;
    realtime     rise_times[longint];

    always @(negedge ch_int_rst_n) begin
        reset_time = $realtime;
    end

    always @(posedge ch_clk) begin
        logic     offered;
        pending_t head;
        last_rise = $realtime;
        ch_edge   = ch_edge + 1;
        rise_times[ch_edge] = $realtime;
        rise_times.delete(ch_edge - 8);
        offered = (fifo_ch_rst_n === 1'b1) & (word_valid === 1'b1);

        if (offered & u_fifo.full) begin
            dropped++;
            if (!ch_int_rst_n) begin
                late_drops++;
            end
        end

        if (ch_int_rst_n & final_valid & (pair_index == 3'd7)) begin
            pending.push_back('{sending, ch_edge + 2, $realtime});
            number_of[word_value(sending)] = sending;
            completed++;
        end

        if (pending.size() != 0 && pending[0].due == ch_edge) begin
            head = pending.pop_front();
            if (reset_time > head.taken_at && reset_time < rise_times[ch_edge - 1]) begin
                discarded++;
                if (offered) begin
                    error(WRONG_EDGE, $sformatf("word %0d offered although the ch reset asserted before the edge after it was completed",
                                                head.number));
                end
            end else if (!offered) begin
                error(WRONG_EDGE, $sformatf("word %0d not offered at edge %0d, three edges after its last pair", head.number,
                                            ch_edge));
            end else if (word != word_value(head.number)) begin
                error(WRONG_EDGE, $sformatf("word %0d offered as %h, expected %h", head.number, word, word_value(head.number)));
            end else if (!u_fifo.full) begin
                written++;
            end
        end else if (offered) begin
            error(WRONG_EDGE, $sformatf("word %h offered at edge %0d, where no word was due", word, ch_edge));
        end
    end

    // ------------------------------------------------------------------------
    // Delivered words
    // ------------------------------------------------------------------------

    int unsigned delivered   = 0;
    int unsigned last_number = 0;
    int unsigned counted     = 0;

    always @(posedge sys_clk) begin
        if (overflow_event) begin
            counted++;
        end
        if ((det_valid === 1'b1) && det_ready) begin
            if (det_resp) begin
                error(OTHER, "response word on the det port, none was sent");
            end else if (!number_of.exists(det_data)) begin
                error(BAD_DELIVERY, $sformatf("delivered word %h was never completed by the packer", det_data));
            end else if (number_of[det_data] <= last_number) begin
                error(BAD_DELIVERY, $sformatf("delivered word %0d after word %0d, stale or out of order", number_of[det_data],
                                              last_number));
            end else begin
                last_number = number_of[det_data];
            end
            delivered++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic wait_sys(input int cycles);
        repeat (cycles) @(posedge sys_clk);
    endtask

    // ch_rst_n asserts at a given offset after edge X + after, where X is the
    // edge at which the packer takes the last pair of a word.
    task automatic reset_trial(input int after, input realtime offset);
        int unsigned mark;
        do begin
            @(negedge ch_clk);
        end while (!(ch_int_rst_n & final_valid & (pair_index == 3'd7)));
        #(CH_HALF + after * CH_PERIOD + offset);
        ch_rst_n = 1'b0;
        #(2 * CH_PERIOD);
        ch_rst_n = 1'b1;

        // Delivery must resume once the write side is out of reset
        @(posedge fifo_ch_rst_n);
        mark = delivered;
        wait_sys(60);
        if (det_ready && delivered < mark + 5) begin
            error(OTHER, $sformatf("delivery did not resume after the ch reset at %0d edges and %0.3f ns", after, offset));
        end
    endtask

    int trials = 0;

    initial begin
        // Power-up reset of both domains
        #100;
        ch_rst_n  = 1'b1;
        sys_rst_n = 1'b1;
        wait_sys(100);
        if (delivered < 10) begin
            error(OTHER, $sformatf("only %0d words delivered after power-up", delivered));
        end

        // Offsets sweep the ch_clk period, the last 0.1 ns before an edge
        for (int after = 0; after < 4; after++) begin
            for (int phase = 0; phase < 18; phase++) begin
                reset_trial(after, (phase < 17) ? 0.1 + 0.8 * phase : CH_PERIOD - 0.1);
                trials++;
            end
        end
        if (dropped != 0 || counted != 0) begin
            error(OTHER, $sformatf("%0d words dropped and %0d counted with det_ready high", dropped, counted));
        end

        // The same around a full FIFO, refilled before each reset
        @(negedge sys_clk);
        det_ready = 1'b0;
        for (int after = 0; after < 2; after++) begin
            for (int phase = 0; phase < 10; phase++) begin
                wait_sys(100);
                reset_trial(after, (phase < 9) ? 0.1 + 1.6 * phase : CH_PERIOD - 0.1);
                trials++;
            end
        end
        @(negedge sys_clk);
        det_ready = 1'b1;
        wait_sys(100);

        // A drop at an edge after the ch reset asserted is counted only if it
        // reaches the sys side before the read side is reset.
        $display("ch resets %0d, words completed %0d, written %0d, dropped %0d (%0d after a ch reset asserted), counted %0d, discarded by reset %0d, delivered %0d",
                 trials, completed, written, dropped, late_drops, counted, discarded, delivered);
        if (counted > dropped || counted < dropped - late_drops) begin
            error(OTHER, $sformatf("OVERFLOW counted %0d, expected %0d to %0d", counted, dropped - late_drops, dropped));
        end
        if (discarded == 0 || late_drops == 0) begin
            error(OTHER, "no trial discarded a completed word or dropped one after a reset, so the reset phases missed the packer");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors (%0d write input changes between edges, %0d words at a wrong write edge, %0d stale or mixed words delivered)",
                     errors, count_of[BETWEEN_EDGES], count_of[WRONG_EDGE], count_of[BAD_DELIVERY]);
        end
        $finish;
    end

    initial begin
        #600000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
