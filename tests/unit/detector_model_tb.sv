// ============================================================================
// detector_model_tb.sv    Directed detector cases against the reference model
// ============================================================================

`timescale 1ns / 1ps

module detector_model_tb;

    import rdc_pkg::*;

    // CASE 0: states 4 and 8 tie at the minimum of the best-state search.
    // CASE 1: samples 64 above the level of pattern 6 in both lanes.
    // CASE 2: host writes to a level around and at its training updates.
    // CASE 3: near ties between two paths on trained, off-grid levels.
    // CASE 4: case 0 twice, with a reset pulse between two clock edges.
    parameter int CASE = 0;

    localparam int EARLY_DELAY  = 4;
    localparam int FINAL_DELAY  = 262;
    localparam int METRIC_DELAY = 2;
    localparam int BEST_DELAY   = 3;
    localparam int MAX_PAIRS    = 2048;
    localparam int IDLE_CYCLES  = 7;

    function automatic string case_name(input int number);
        case (number)
            0:       return "detector_tie";
            1:       return "detector_saturation";
            2:       return "detector_collision";
            3:       return "detector_near_tie";
            default: return "detector_tie";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Clock, reset and device under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        eq_valid = 1'b0;
    logic [9:0]  eq_sample0 = '0;
    logic [9:0]  eq_sample1 = '0;
    logic        train_en = 1'b0;
    logic [1:0]  train_shift = 2'd1;
    logic        ref_wr_en = 1'b0;
    logic [3:0]  ref_wr_index = '0;
    logic [9:0]  ref_wr_data = '0;
    logic [3:0]  ref_rd_index = '0;
    logic        early_valid;
    logic [3:0]  early_level0;
    logic [3:0]  early_level1;
    logic        final_valid;
    logic [1:0]  final_bits;
    logic [9:0]  ref_rd_data;

    logic [5:0]       wr_en;
    logic [5:0][7:0]  wr_addr;
    logic [5:0][31:0] wr_data;
    logic [5:0]       rd_en;
    logic [5:0][7:0]  rd_addr;
    logic [5:0][31:0] rd_data;

    always #5 clk = ~clk;

    rdc_detector u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .eq_valid          (eq_valid),
        .eq_sample0        (eq_sample0),
        .eq_sample1        (eq_sample1),
        .early_valid       (early_valid),
        .early_level0      (early_level0),
        .early_level1      (early_level1),
        .final_valid       (final_valid),
        .final_bits        (final_bits),
        .train_en          (train_en),
        .train_shift       (train_shift),
        .ref_wr_en         (ref_wr_en),
        .ref_wr_index      (ref_wr_index),
        .ref_wr_data       (ref_wr_data),
        .ref_rd_index      (ref_rd_index),
        .ref_rd_data       (ref_rd_data),
        .survivor_wr_en0   (wr_en[0]),
        .survivor_wr_addr0 (wr_addr[0]),
        .survivor_wr_data0 (wr_data[0]),
        .survivor_rd_en0   (rd_en[0]),
        .survivor_rd_addr0 (rd_addr[0]),
        .survivor_rd_data0 (rd_data[0]),
        .survivor_wr_en1   (wr_en[1]),
        .survivor_wr_addr1 (wr_addr[1]),
        .survivor_wr_data1 (wr_data[1]),
        .survivor_rd_en1   (rd_en[1]),
        .survivor_rd_addr1 (rd_addr[1]),
        .survivor_rd_data1 (rd_data[1]),
        .survivor_wr_en2   (wr_en[2]),
        .survivor_wr_addr2 (wr_addr[2]),
        .survivor_wr_data2 (wr_data[2]),
        .survivor_rd_en2   (rd_en[2]),
        .survivor_rd_addr2 (rd_addr[2]),
        .survivor_rd_data2 (rd_data[2]),
        .survivor_wr_en3   (wr_en[3]),
        .survivor_wr_addr3 (wr_addr[3]),
        .survivor_wr_data3 (wr_data[3]),
        .survivor_rd_en3   (rd_en[3]),
        .survivor_rd_addr3 (rd_addr[3]),
        .survivor_rd_data3 (rd_data[3]),
        .history_wr_en0    (wr_en[4]),
        .history_wr_addr0  (wr_addr[4]),
        .history_wr_data0  (wr_data[4]),
        .history_rd_en0    (rd_en[4]),
        .history_rd_addr0  (rd_addr[4]),
        .history_rd_data0  (rd_data[4]),
        .history_wr_en1    (wr_en[5]),
        .history_wr_addr1  (wr_addr[5]),
        .history_wr_data1  (wr_data[5]),
        .history_rd_en1    (rd_en[5]),
        .history_rd_addr1  (rd_addr[5]),
        .history_rd_data1  (rd_data[5])
    );

    for (genvar bank = 0; bank < 6; bank++) begin : gen_bank
        detector_memory #(
            .SEED (29 + 13 * bank)
        ) u_bank (
            .clk     (clk),
            .wr_en   (wr_en[bank]),
            .wr_addr (wr_addr[bank]),
            .wr_data (wr_data[bank]),
            .rd_en   (rd_en[bank]),
            .rd_addr (rd_addr[bank]),
            .rd_data (rd_data[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Case file
    // ------------------------------------------------------------------------

    int pairs;
    int file_train_en;
    int file_train_shift;
    int sample0 [MAX_PAIRS];
    int sample1 [MAX_PAIRS];
    int write_en [MAX_PAIRS];
    int write_index [MAX_PAIRS];
    int write_data [MAX_PAIRS];
    int early0 [MAX_PAIRS];
    int early1 [MAX_PAIRS];
    int final0 [MAX_PAIRS];
    int final1 [MAX_PAIRS];
    int best [MAX_PAIRS];
    int metric [MAX_PAIRS][NUM_STATES];
    int level [MAX_PAIRS][NUM_PATTERNS];

    // relative counts rising edges from the falling edge that drives pair 0,
    // so at a falling edge it is the number of the edge just passed.
    int relative = 0;
    int errors = 0;
    int early_errors = 0;
    int final_errors = 0;
    int metric_errors = 0;
    int level_errors = 0;
    int idle_errors = 0;

    task automatic error(input string message);
        errors++;
        if (errors <= 20) begin
            $display("MISMATCH edge %0d: %s", relative, message);
        end
    endtask

    // Decimal fields of one line, count -1 where a field is not a number
    int field [40];

    task automatic split_numbers(input string line, output int count);
        logic in_number;
        logic negative;
        int   digits;
        int   value;
        byte  letter;
        count     = 0;
        in_number = 1'b0;
        negative  = 1'b0;
        digits    = 0;
        value     = 0;
        for (int i = 0; i <= line.len(); i++) begin
            letter = (i < line.len()) ? line[i] : " ";
            if (letter == " " || letter == "\n" || letter == "\t" || letter == "\r") begin
                if (in_number) begin
                    if (digits == 0) begin
                        count = -1;
                        return;
                    end
                    if (count < 40) begin
                        field[count] = negative ? -value : value;
                    end
                    count++;
                end
                in_number = 1'b0;
            end else if (letter >= "0" && letter <= "9") begin
                if (!in_number) begin
                    negative = 1'b0;
                    digits   = 0;
                    value    = 0;
                end
                in_number = 1'b1;
                digits++;
                value = value * 10 + int'(letter - "0");
            end else if (letter == "-" && !in_number) begin
                in_number = 1'b1;
                negative  = 1'b1;
                digits    = 0;
                value     = 0;
            end else begin
                count = -1;
                return;
            end
        end
    endtask

    task automatic read_case(input string path);
        int    handle;
        int    count;
        int    k;
        string line;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s", path);
            $finish;
        end
        pairs = -1;
        k = 0;
        while ($fgets(line, handle) > 0) begin
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
                continue;
            end
            split_numbers(line, count);
            if (pairs < 0) begin
                if (count != 3 || field[2] < 0 || field[2] > MAX_PAIRS) begin
                    $display("FAIL bad settings line in %s: %s", path, line);
                    $finish;
                end
                file_train_en    = field[0];
                file_train_shift = field[1];
                pairs            = field[2];
                continue;
            end
            if (count != 37 || field[0] != k || k >= pairs) begin
                $display("FAIL unparsed line in %s: %s", path, line);
                $finish;
            end
            sample0[k]     = field[1];
            sample1[k]     = field[2];
            write_en[k]    = field[3];
            write_index[k] = field[4];
            write_data[k]  = field[5];
            early0[k]      = field[6];
            early1[k]      = field[7];
            final0[k]      = field[8];
            final1[k]      = field[9];
            best[k]        = field[10];
            for (int state = 0; state < NUM_STATES; state++) begin
                metric[k][state] = field[11 + state];
            end
            for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
                level[k][pattern] = field[21 + pattern];
            end
            k++;
        end
        $fclose(handle);
        if (pairs < 0 || k != pairs) begin
            $display("FAIL %s holds %0d pairs, its settings line %0d", path, k, pairs);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int   early_checked = 0;
    int   final_checked = 0;
    int   metric_checked = 0;
    int   level_checked = 0;
    int   read_checked = 0;
    logic running = 1'b0;
    logic [3:0] seen_rd_index;

    always @(posedge clk) begin
        if (running) begin
            relative <= relative + 1;
        end
        seen_rd_index <= ref_rd_index;
    end

    always @(negedge clk) begin
        int k;
        if (running && relative >= 1) begin

            // Early decisions
            k = relative - EARLY_DELAY;
            if (early_valid !== (k >= 0)) begin
                error($sformatf("early_valid %b", early_valid));
            end else if (k >= 0 && k < pairs && early0[k] >= 0) begin
                early_checked++;
                if (int'(early_level0) != early0[k] || int'(early_level1) != early1[k]) begin
                    early_errors++;
                    error($sformatf("early levels of pair %0d are %0d %0d, the model gives %0d %0d",
                                    k, early_level0, early_level1, early0[k], early1[k]));
                end
            end

            // Final decisions
            k = relative - FINAL_DELAY;
            if (final_valid !== (k >= 0)) begin
                error($sformatf("final_valid %b", final_valid));
            end else if (k >= 0 && k < pairs && final0[k] >= 0) begin
                final_checked++;
                if (final_bits !== {1'(final1[k]), 1'(final0[k])}) begin
                    final_errors++;
                    error($sformatf("final bits of pair %0d are %b, the model gives %0d%0d",
                                    k, final_bits, final1[k], final0[k]));
                end
            end

            // Path metrics after the step of pair k
            k = relative - METRIC_DELAY;
            if (k >= 0 && k < pairs) begin
                metric_checked++;
                for (int state = 0; state < NUM_STATES; state++) begin
                    if (int'($signed(u_dut.path_metric[state])) != metric[k][state]) begin
                        metric_errors++;
                        error($sformatf("metric of state %0d after pair %0d is %0d, the model gives %0d",
                                        state, k, $signed(u_dut.path_metric[state]), metric[k][state]));
                    end
                end
            end

            // Best state after the step of pair k
            k = relative - BEST_DELAY;
            if (k >= 0 && k < pairs && u_dut.best_state !== NUM_STATES'(1) << best[k]) begin
                metric_errors++;
                error($sformatf("best states after pair %0d are %b, the model gives state %0d",
                                k, u_dut.best_state, best[k]));
            end

            // Levels after this edge, and the read port one edge behind
            k = relative;
            if (k < pairs) begin
                level_checked++;
                for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
                    if (int'($signed(u_dut.levels[pattern])) != level[k][pattern]) begin
                        level_errors++;
                        error($sformatf("level %0d is %0d, the model gives %0d",
                                        pattern, $signed(u_dut.levels[pattern]), level[k][pattern]));
                    end
                end
                read_checked++;
                if (int'($signed(ref_rd_data)) != level[k-1][seen_rd_index]) begin
                    level_errors++;
                    error($sformatf("level %0d reads %0d, the model gives %0d",
                                    seen_rd_index, $signed(ref_rd_data), level[k-1][seen_rd_index]));
                end
            end
        end
    end

    // Between a reset and the first pair nothing is valid, no survivor word
    // is written and the metrics stay at zero.
    logic idle_check = 1'b0;

    always @(negedge clk) begin
        if (idle_check) begin
            if (early_valid !== 1'b0 || final_valid !== 1'b0 || wr_en[3:0] !== 4'b0000) begin
                idle_errors++;
                error($sformatf("before the first pair: early_valid %b, final_valid %b, survivor writes %b",
                                early_valid, final_valid, wr_en[3:0]));
            end
            for (int state = 0; state < NUM_STATES; state++) begin
                if (u_dut.path_metric[state] !== '0) begin
                    idle_errors++;
                    error($sformatf("before the first pair: metric of state %0d is %0d", state, $signed(u_dut.path_metric[state])));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic idle_cycles();
        idle_check = 1'b1;
        for (int i = 0; i < IDLE_CYCLES; i++) begin
            @(negedge clk);
            eq_sample0 <= 10'($urandom_range(1023));
            eq_sample1 <= 10'($urandom_range(1023));
        end
        idle_check = 1'b0;
    endtask

    // The write on line k is driven with pair k and taken at edge k + 1.
    task automatic run_pairs();
        for (int k = 0; k < pairs; k++) begin
            @(negedge clk);
            running      = 1'b1;
            eq_valid     <= 1'b1;
            eq_sample0   <= 10'(sample0[k]);
            eq_sample1   <= 10'(sample1[k]);
            ref_wr_en    <= write_en[k] != 0;
            ref_wr_index <= 4'(write_index[k]);
            ref_wr_data  <= 10'(write_data[k]);
            ref_rd_index <= 4'((k * 7) % NUM_PATTERNS);
        end
        @(negedge clk);
    endtask

    initial begin
        string directory;
        string path;
        int    runs;
        if (!$value$plusargs("case_dir=%s", directory)) begin
            directory = "tests/cases";
        end
        path = {directory, "/", case_name(CASE), ".txt"};
        $display("detector_model_tb CASE=%0d %s", CASE, path);
        read_case(path);
        train_en    = file_train_en != 0;
        train_shift = 2'(file_train_shift);

        // Asserted between edges, as the reset is asynchronous
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        idle_cycles();
        run_pairs();

        // The reset is released before the next edge, so no edge falls in_number it.
        if (CASE == 4) begin
            #1;
            rst_n    = 1'b0;
            eq_valid = 1'b0;
            running  = 1'b0;
            relative = 0;
            #2;
            rst_n = 1'b1;
            idle_cycles();
            run_pairs();
        end

        $display("pairs %0d: early decisions %0d, final pairs %0d, metric steps %0d, level edges %0d, reads %0d",
                 pairs, early_checked, final_checked, metric_checked, level_checked, read_checked);
        $display("mismatches: early %0d, final %0d, metrics %0d, levels %0d, idle %0d",
                 early_errors, final_errors, metric_errors, level_errors, idle_errors);
        runs = (CASE == 4) ? 2 : 1;
        if (early_checked < runs * (pairs - 8) || final_checked < runs * (pairs - 2 * FINAL_DELAY)
                || metric_checked < runs * (pairs - 4)) begin
            error("too few pairs were checked");
        end
        if (errors == 0) begin
            $display("PASS detector_model_tb CASE=%0d", CASE);
        end else begin
            $display("FAIL detector_model_tb CASE=%0d: %0d errors", CASE, errors);
        end
        $finish;
    end

endmodule
