// ============================================================================
// stall_tb.sv    det_ready stall allowance at every word phase
// ============================================================================

`timescale 1ns/1ps

module stall_tb;

    // ========================================================================
    // Run settings
    // ========================================================================

    localparam real SYS_PERIOD_NS = 20.0;
    localparam real CH_START_NS   = 1.0;
    localparam real SYS_START_NS  = 4.1;
    localparam real DRIVE_DELAY   = 1.0;
    localparam int  MAX_CYCLES    = 32768;
    localparam int  MAX_WORDS     = 4096;
    localparam int  RELEASE_EDGE  = 8;
    localparam int  SEARCH_WORDS  = 64;
    localparam int  DRAIN_CYCLES  = 30;
    localparam int  TRIAL_WORDS   = 40;
    localparam int  WAIT_LIMIT    = 400;

    string case_name     = "workload";
    real   ch_period_ns  = 11.764;
    real   ch_offset_ns  = 0.0;
    real   phase_step_ns = 0.5;
    int    phase_first   = 0;
    int    phase_stride  = 1;
    int    first_cycles  = 70;
    int    last_cycles   = 82;
    int    safe_cycles   = 70;
    int    error_count   = 0;
    int    claim_errors  = 0;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         ch_clk      = 1'b0;
    logic         ch_rst_n    = 1'b1;
    logic [7:0]   adc_data0   = 8'd0;
    logic [7:0]   adc_data1   = 8'd0;
    logic         sys_clk     = 1'b0;
    logic         sys_rst_n   = 1'b1;
    logic         cmd_valid   = 1'b0;
    logic [15:0]  cmd_data    = 16'd0;
    logic         cmd_ready;
    logic         det_valid;
    logic [15:0]  det_data;
    logic         det_resp;
    logic         det_ready   = 1'b0;
    logic         ecc_s_valid;
    logic [15:0]  ecc_s_be;
    logic [127:0] ecc_s_data;
    logic [7:0]   scan_out;

    clarence_rdc dut (
        .ch_clk      (ch_clk),
        .ch_rst_n    (ch_rst_n),
        .adc_data0   (adc_data0),
        .adc_data1   (adc_data1),
        .sys_clk     (sys_clk),
        .sys_rst_n   (sys_rst_n),
        .cmd_valid   (cmd_valid),
        .cmd_data    (cmd_data),
        .cmd_ready   (cmd_ready),
        .det_valid   (det_valid),
        .det_data    (det_data),
        .det_resp    (det_resp),
        .det_ready   (det_ready),
        .ecc_n_valid (1'b0),
        .ecc_n_be    (16'd0),
        .ecc_n_data  (128'd0),
        .ecc_s_valid (ecc_s_valid),
        .ecc_s_be    (ecc_s_be),
        .ecc_s_data  (ecc_s_data),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Reporting
    // ========================================================================

    task automatic error(input string text);
        error_count++;
        if (error_count <= 40)
            $display("ERROR %0.3f ns: %s", $realtime, text);
    endtask

    logic [31:0] random_state = 32'h2545_f491;

    function automatic logic [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    // Edges are placed from absolute times, as in the top testbench. The
    // start offset and every stretch move ch_clk against sys_clk. A stretch
    // holds ch_clk low for longer once, which the block sees as one slow
    // cycle of the front end's clock.
    real ch_shift_ns   = 0.0;
    real ch_stretch_ns = 0.0;

    initial begin : ch_clock
        longint half_count;
        half_count = 0;
        #(CH_START_NS + ch_offset_ns);
        forever begin
            half_count++;
            #(CH_START_NS + ch_offset_ns + ch_shift_ns + half_count * ch_period_ns / 2.0 - $realtime);
            ch_clk = ~ch_clk;
            if (!ch_clk) begin
                ch_shift_ns += ch_stretch_ns;
                ch_stretch_ns = 0.0;
            end
        end
    end

    initial begin : sys_clock
        longint half_count;
        half_count = 0;
        #(SYS_START_NS);
        forever begin
            half_count++;
            #(SYS_START_NS + half_count * SYS_PERIOD_NS / 2.0 - $realtime);
            sys_clk = ~sys_clk;
        end
    end

    task automatic sys_cycles(input int count);
        repeat (count) @(posedge sys_clk);
        #(DRIVE_DELAY);
    endtask

    // ========================================================================
    // Case
    // ========================================================================

    logic [15:0] case_adc   [0:MAX_CYCLES-1];
    logic [15:0] case_words [0:MAX_WORDS-1];
    int          case_cycles     = 0;
    int          case_word_count = 0;
    int          case_key_count  = 0;
    string       case_key_name  [0:63];
    int          case_key_value [0:63];

    function automatic int case_key(input string name, input int fallback);
        for (int i = 0; i < case_key_count; i++)
            if (case_key_name[i] == name)
                return case_key_value[i];
        return fallback;
    endfunction

    task automatic load_case();
        int    file;
        string key;
        string value;

        file = $fopen({"tests/cases/", case_name, ".key"}, "r");
        if (file == 0) begin
            error({"cannot open the key file of case ", case_name});
            finish_run();
        end
        while (!$feof(file) && case_key_count < 64) begin
            if ($fscanf(file, "%s %s\n", key, value) == 2) begin
                case_key_name[case_key_count]  = key;
                case_key_value[case_key_count] = value.atoi();
                case_key_count++;
            end
        end
        $fclose(file);

        case_cycles     = case_key("cycles", 0);
        case_word_count = case_key("words", 0);
        if (case_cycles <= 0 || case_cycles > MAX_CYCLES || case_word_count <= 0 || case_word_count > MAX_WORDS) begin
            error($sformatf("case %s: cycles %0d and words %0d do not fit the bench", case_name, case_cycles,
                            case_word_count));
            finish_run();
        end

        // The stream runs at the reset settings, so no register is written
        if (case_key("ctrl", 7) != 7 || case_key("clip", 24) != 24 || case_key("lms_mu", 1) != 1
                || case_key("train_shift", 1) != 1 || case_key("coef_write_index", -1) >= 0) begin
            error($sformatf("case %s needs register writes, which this bench does not make", case_name));
            finish_run();
        end

        for (int i = 0; i < case_cycles; i++)
            case_adc[i] = 16'hxxxx;
        for (int i = 0; i < case_word_count; i++)
            case_words[i] = 16'hxxxx;
        $readmemh({"tests/cases/", case_name, ".adc"}, case_adc, 0, case_cycles - 1);
        $readmemh({"tests/cases/", case_name, ".det"}, case_words, 0, case_word_count - 1);
        if ((^case_adc[case_cycles - 1]) === 1'bx || (^case_words[case_word_count - 1]) === 1'bx) begin
            error({"case ", case_name, " has fewer lines than its key file states"});
            finish_run();
        end
        $display("case %s: %0d cycles, %0d words", case_name, case_cycles, case_word_count);
    endtask

    // ========================================================================
    // Resets and ADC stream
    // ========================================================================

    // Both resets are high for eight sys_clk cycles and then fall, so that
    // every asynchronous reset sees an edge. Line 0 of the case is
    // registered at the ninth ch_clk edge that samples ch_rst_n high.
    bit      powered        = 1'b0;
    longint  ch_edge_number = 0;
    int      ch_edges_high  = -1;
    longint  line0_edge     = 0;

    initial begin : power_on_reset
        #(8 * SYS_PERIOD_NS + 0.5);
        ch_rst_n  = 1'b0;
        sys_rst_n = 1'b0;
        powered   = 1'b1;
    end

    always @(negedge ch_rst_n)
        ch_edges_high = 0;

    always @(posedge ch_clk) begin : adc_driver
        longint line;
        ch_edge_number = ch_edge_number + 1;
        if (ch_rst_n === 1'b1 && ch_edges_high >= 0 && ch_edges_high < 1000)
            ch_edges_high++;
        if (ch_edges_high == 1)
            line0_edge = ch_edge_number + RELEASE_EDGE;

        line = ch_edge_number + 1 - line0_edge;
        #(DRIVE_DELAY);
        if (ch_rst_n !== 1'b1 || ch_edges_high < RELEASE_EDGE) begin
            adc_data0 = random32();
            adc_data1 = random32();
        end else if (line >= 0 && line < case_cycles) begin
            adc_data0 = case_adc[line][7:0];
            adc_data1 = case_adc[line][15:8];
        end else begin
            adc_data0 = 8'd0;
            adc_data1 = 8'd0;
        end
    end

    // ========================================================================
    // Word completions
    // ========================================================================

    // The packer's valid is seen in the low half of ch_clk, and the FIFO
    // writes the word (or drops it when full) at the next rising edge.
    int      words_written   = 0;
    int      pass_written    = 0;
    realtime last_write_time = -1.0;
    event    word_written;

    always @(negedge ch_clk) begin : write_probe
        if (dut.word_valid === 1'b1) begin
            @(posedge ch_clk);
            words_written++;
            pass_written++;
            last_write_time = $realtime;
            -> word_written;
        end
    end

    // ========================================================================
    // det port
    // ========================================================================

    int          word_index     = 0;
    int          words_taken    = 0;
    int          words_compared = 0;
    int          words_lost     = 0;
    int          trial_lost     = 0;
    logic [15:0] response_first;
    bit          response_half  = 1'b0;
    logic [15:0] response_header [$];
    logic [15:0] response_data   [$];

    // A word that is not the next case word must be a later one, and the
    // words between were lost
    task automatic take_word(input logic [15:0] word);
        int found;
        words_taken++;
        if (word_index >= case_word_count) begin
            error($sformatf("det word %h came after the last word of case %s", word, case_name));
            return;
        end
        found = -1;
        for (int j = word_index; j < word_index + SEARCH_WORDS && j < case_word_count; j++)
            if (found < 0 && case_words[j] === word)
                found = j;
        if (found < 0) begin
            error($sformatf("det word %h matches none of case words %0d to %0d", word, word_index,
                            word_index + SEARCH_WORDS - 1));
            return;
        end
        trial_lost += found - word_index;
        words_lost += found - word_index;
        words_compared++;
        word_index = found + 1;
    endtask

    // Read at the falling edge, for the transfer at the coming rising edge
    always @(negedge sys_clk) begin : det_monitor
        if (powered && det_valid === 1'b1 && det_ready === 1'b1) begin
            if ((^{det_resp, det_data}) === 1'bx) begin
                error($sformatf("det_data %h or det_resp %b unknown in a transfer", det_data, det_resp));
            end else if (det_resp) begin
                if (!response_half) begin
                    response_first = det_data;
                    response_half  = 1'b1;
                end else begin
                    response_header.push_back(response_first);
                    response_data.push_back(det_data);
                    response_half = 1'b0;
                end
            end else begin
                if (response_half)
                    error("a detected word came between the two words of a response");
                take_word(det_data);
            end
        end
    end

    // ========================================================================
    // Commands
    // ========================================================================

    localparam logic [3:0] OPCODE_WRITE     = 4'h1;
    localparam logic [3:0] OPCODE_READ      = 4'h2;
    localparam logic [7:0] ADDRESS_ID       = 8'h00;
    localparam logic [7:0] ADDRESS_OVERFLOW = 8'h05;

    logic [3:0] next_tag = 4'd3;

    task automatic send_word(input logic [15:0] word);
        bit taken;
        int waited;
        taken  = 1'b0;
        waited = 0;
        cmd_valid = 1'b1;
        cmd_data  = word;
        while (!taken && waited < WAIT_LIMIT) begin
            @(negedge sys_clk);
            taken = cmd_ready === 1'b1;
            sys_cycles(1);
            waited++;
        end
        cmd_valid = 1'b0;
        cmd_data  = 16'd0;
        if (!taken)
            error($sformatf("cmd_ready stayed low for %0d sys_clk cycles with word %h offered", WAIT_LIMIT, word));
    endtask

    task automatic command(input logic [3:0] opcode, input logic [7:0] address, input logic [15:0] data,
                           output logic [15:0] read_data);
        logic [15:0] header;
        int          waited;

        header   = {opcode, next_tag, address};
        next_tag = next_tag + 4'd5;
        read_data = 16'hxxxx;
        send_word(header);
        if (opcode == OPCODE_WRITE)
            send_word(data);

        waited = 0;
        while (response_header.size() == 0 && waited < WAIT_LIMIT) begin
            sys_cycles(1);
            waited++;
        end
        if (response_header.size() == 0) begin
            error($sformatf("no response to command %h within %0d sys_clk cycles", header, WAIT_LIMIT));
            return;
        end
        if (response_header[0] !== {4'h0, header[11:0]})
            error($sformatf("command %h was answered with %h", header, response_header[0]));
        read_data = response_data[0];
        void'(response_header.pop_front());
        void'(response_data.pop_front());
    endtask

    // ========================================================================
    // Stall trials
    // ========================================================================

    localparam int LEAD_WORDS = 3;

    real word_ns;
    int  sweep_count;
    int  phase_count;
    int  trial_count = 0;
    int  lost_trials = 0;
    int  passes      = 1;

    // Phases and start offsets are odd picoseconds. With a half period of
    // whole even picoseconds (5.882 ns) no ch_clk edge then meets a sys_clk
    // edge in one time step. The first phase lies 0.101 ns into the word
    // cycle, so that rounding to picoseconds never moves a phase across a
    // write.
    function automatic real sweep_phase(input int index);
        longint picoseconds;
        picoseconds = longint'(index * phase_step_ns * 1000.0) + 101;
        if (picoseconds % 2 == 0)
            picoseconds++;
        return picoseconds / 1000.0;
    endfunction

    // Waits until the output register is empty with det_ready high, so the
    // FIFO holds nothing that the next stall could inherit
    task automatic wait_drained();
        int waited;
        waited = 0;
        do begin
            @(negedge sys_clk);
            waited++;
        end while (det_valid !== 1'b0 && waited < WAIT_LIMIT);
        if (det_valid !== 1'b0)
            error($sformatf("the det stream did not drain within %0d sys_clk cycles", WAIT_LIMIT));
        sys_cycles(1);
    endtask

    // Every word of the pass written by now is taken or counted as lost
    task automatic check_word_count();
        int written;
        int waited;
        written = pass_written;
        waited  = 0;
        while (word_index < written && waited < 20) begin
            sys_cycles(1);
            waited++;
        end
        if (word_index < written || word_index > pass_written)
            error($sformatf("%0d words of pass %0d were written into the FIFO, %0d were taken or lost",
                            pass_written, passes, word_index));
    endtask

    // Power-on order: sys_rst_n is released first, then ch_rst_n
    task automatic start_stream();
        logic [15:0] id;
        int          waited;

        sys_cycles(4);
        @(negedge sys_clk);
        sys_rst_n = 1'b1;
        sys_cycles(3);
        @(negedge ch_clk);
        ch_rst_n = 1'b1;
        sys_cycles(8);
        det_ready = 1'b1;

        command(OPCODE_READ, ADDRESS_ID, 16'h0000, id);
        if (id[15:4] !== 12'hc11 || int'(id[3:0]) != case_key("num_taps", 0)) begin
            error($sformatf("ID reads %h, case %s is for NUM_TAPS %0d", id, case_name, case_key("num_taps", 0)));
            finish_run();
        end

        // Steady stream before the first stall
        waited = 0;
        while (word_index < 8 && waited < 2000) begin
            sys_cycles(1);
            waited++;
        end
        if (word_index < 8) begin
            error($sformatf("only %0d detected words came in %0d sys_clk cycles", word_index, waited));
            finish_run();
        end
    endtask

    // Near the end of the case both resets start it again
    task automatic restart_stream();
        check_word_count();
        sys_cycles(2);
        ch_rst_n  = 1'b0;
        sys_rst_n = 1'b0;
        sys_cycles(8);
        word_index    = 0;
        pass_written  = 0;
        response_half = 1'b0;
        passes++;
        start_stream();
    endtask

    // A stretch of ch_clk after word write W0 places the write W, LEAD_WORDS
    // words later, phase ns before a rising sys_clk edge P1. det_ready is low
    // at P1 and the cycles - 1 edges after it. The words just before W keep
    // the steady spacing, so the FIFO enters the stall as in steady streaming.
    task automatic stall_trial(input int cycles, input real phase);
        real         stretch;
        realtime     write_time;
        realtime     first_low_edge;
        real         measured;
        logic [15:0] overflow;
        logic [15:0] unused;
        string       noun;

        if (word_index + TRIAL_WORDS > case_word_count)
            restart_stream();
        trial_lost = 0;

        @(word_written);
        write_time = last_write_time + LEAD_WORDS * word_ns;
        stretch = SYS_START_NS + SYS_PERIOD_NS / 2.0 - phase - write_time;
        stretch = stretch - SYS_PERIOD_NS * $floor(stretch / SYS_PERIOD_NS);
        stretch = $floor(stretch * 1000.0 + 0.5) / 1000.0;
        ch_stretch_ns = stretch;
        write_time += stretch;
        first_low_edge = write_time + phase;

        #(first_low_edge - SYS_PERIOD_NS + DRIVE_DELAY - $realtime);
        det_ready = 1'b0;
        @(posedge sys_clk);
        measured = $realtime - last_write_time;
        if ($realtime - first_low_edge > 0.0015 || first_low_edge - $realtime > 0.0015
                || measured - phase > 0.0015 || phase - measured > 0.0015)
            error($sformatf("stall meant for phase %0.3f ns at %0.3f ns started at %0.3f ns, %0.3f ns after a write",
                            phase, first_low_edge, $realtime, measured));
        first_low_edge = $realtime;
        repeat (cycles - 1) @(posedge sys_clk);
        #(DRIVE_DELAY);
        det_ready = 1'b1;

        // Drain, then the drop count, which a write clears
        sys_cycles(DRAIN_CYCLES);
        command(OPCODE_READ, ADDRESS_OVERFLOW, 16'h0000, overflow);
        if (overflow !== 16'h0000)
            command(OPCODE_WRITE, ADDRESS_OVERFLOW, 16'h0000, unused);
        wait_drained();

        trial_count++;
        if (trial_lost > 0)
            lost_trials++;
        $display("TRIAL cycles %0d phase %0.3f start %0.3f lost %0d overflow %0d", cycles, measured,
                 first_low_edge, trial_lost, overflow);
        if (overflow !== 16'(trial_lost))
            error($sformatf("stall of %0d cycles at phase %0.3f ns: OVERFLOW reads %0d, but %0d words were lost",
                            cycles, measured, overflow, trial_lost));
        if (trial_lost > 0 && cycles <= safe_cycles) begin
            claim_errors++;
            if (trial_lost == 1)
                noun = "word";
            else
                noun = "words";
            error($sformatf("stall of %0d sys_clk cycles at phase %0.3f ns lost %0d %s, but stalls of up to %0d cycles are taken as safe",
                            cycles, measured, trial_lost, noun, safe_cycles));
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    task automatic finish_run();
        $display("words: %0d written, %0d taken, %0d compared, %0d lost", words_written, words_taken,
                 words_compared, words_lost);
        $display("trials: %0d in %0d passes of the case, %0d with a lost word", trial_count, passes, lost_trials);
        $display("errors: %0d, %0d of them in stalls taken as safe", error_count, claim_errors);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;

        // The caller must not go on within this time step
        forever @(posedge sys_clk);
    endtask

    real watchdog_ns = 1.0e6;

    initial begin : run
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("period_ns=%f", ch_period_ns));
        void'($value$plusargs("ch_offset_ns=%f", ch_offset_ns));
        void'($value$plusargs("phase_step_ns=%f", phase_step_ns));
        void'($value$plusargs("phase_first=%d", phase_first));
        void'($value$plusargs("phase_stride=%d", phase_stride));
        void'($value$plusargs("first_cycles=%d", first_cycles));
        void'($value$plusargs("last_cycles=%d", last_cycles));
        void'($value$plusargs("safe_cycles=%d", safe_cycles));

        word_ns = 8.0 * ch_period_ns;
        sweep_count = 0;
        phase_count = 0;
        if (phase_step_ns > 0.0 && phase_first >= 0 && phase_stride >= 1)
            for (int j = 0; sweep_phase(j) < word_ns; j++) begin
                sweep_count++;
                if (j >= phase_first && (j - phase_first) % phase_stride == 0)
                    phase_count++;
            end
        watchdog_ns = 200.0e3 + (last_cycles - first_cycles + 1) * phase_count * (last_cycles + 100) * SYS_PERIOD_NS;
        $display("run stall, ch_clk %0.3f ns from %0.3f ns, sys_clk %0.3f ns, stalls of %0d to %0d cycles, safe up to %0d",
                 ch_period_ns, CH_START_NS + ch_offset_ns, SYS_PERIOD_NS, first_cycles, last_cycles, safe_cycles);
        $display("phases: %0d of %0d", phase_count, sweep_count);
        if (first_cycles < 1 || last_cycles < first_cycles || phase_count == 0) begin
            error("the sweep is empty");
            finish_run();
        end
        if (safe_cycles < first_cycles) begin
            error($sformatf("no stall of up to the safe %0d cycles is in the sweep", safe_cycles));
            finish_run();
        end

        load_case();
        wait (powered);
        start_stream();

        for (int cycles = first_cycles; cycles <= last_cycles; cycles++)
            for (int j = phase_first; sweep_phase(j) < word_ns; j += phase_stride)
                stall_trial(cycles, sweep_phase(j));

        check_word_count();
        if (words_compared == 0)
            error("no detected word was compared");
        finish_run();
    end

    initial begin : watchdog
        #1;
        #(watchdog_ns - 1.0);
        error($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        finish_run();
    end

endmodule
