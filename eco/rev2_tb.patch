--- a/tb/clarence_rdc_tb.sv
+++ b/tb/clarence_rdc_tb.sv
@@ -631,6 +631,82 @@
     end
 
     // ========================================================================
+    // OVERFLOW as seen at the ports
+    // ========================================================================
+
+    // STATUS bit 3 is expected from what the bench knows of OVERFLOW. It is
+    // zero after a sys reset or a clear, and otherwise at least the value
+    // last read. A word can drop only once 15 are held (the 17 of the block,
+    // less two reads that the write side may not yet see). The words held
+    // are at most those completed since det_valid was last low or a ch reset
+    // emptied the FIFO, one per 8 ch_clk edges plus two, less the data words
+    // taken. When a drop is possible, a zero count becomes unknown and bit 3
+    // is not compared until OVERFLOW is read or cleared.
+    localparam logic [15:0] STATUS_DROPPED   = 16'h0008;
+    localparam int          OVERFLOW_ZERO    = 0;
+    localparam int          OVERFLOW_SET     = 1;
+    localparam int          OVERFLOW_UNKNOWN = 2;
+    localparam int          DROP_WORDS       = 15;
+
+    int     overflow_known     = OVERFLOW_ZERO;
+    longint empty_ch_edge      = 0;
+    int     words_since_empty  = 0;
+    int     drop_cycles        = 0;
+    int     status_reads_exact = 0;
+    int     status_reads_free  = 0;
+
+    always @(negedge sys_clk) begin : drop_watch
+        if (sys_edges_low == 2)
+            overflow_known = OVERFLOW_ZERO;
+        if (ch_rst_n === 1'b0 || (sys_edges_low < 0 && det_valid === 1'b0)) begin
+            empty_ch_edge     = ch_edge_number;
+            words_since_empty = 0;
+        end else if (det_valid === 1'b1 && det_ready === 1'b1 && det_resp === 1'b0) begin
+            words_since_empty++;
+        end
+        if ((ch_edge_number - empty_ch_edge) / 8 + 2 - words_since_empty >= DROP_WORDS) begin
+            drop_cycles++;
+            if (overflow_known == OVERFLOW_ZERO)
+                overflow_known = OVERFLOW_UNKNOWN;
+        end
+    end
+
+    // A read of zero or a clear is only known to hold if no drop could come
+    // while the command was under way
+    task automatic note_overflow(input bit clear, input logic [15:0] data, input int drops_before);
+        if (!clear && data != 16'h0000)
+            overflow_known = OVERFLOW_SET;
+        else if (drop_cycles == drops_before)
+            overflow_known = OVERFLOW_ZERO;
+        else
+            overflow_known = OVERFLOW_UNKNOWN;
+    endtask
+
+    function automatic logic [15:0] status_expected(input logic [15:0] wanted);
+        return overflow_known == OVERFLOW_SET ? wanted | STATUS_DROPPED : wanted;
+    endfunction
+
+    function automatic string status_text(input logic [15:0] wanted);
+        if (overflow_known == OVERFLOW_UNKNOWN)
+            return $sformatf("%h with bit 3 free", wanted);
+        return $sformatf("%h", status_expected(wanted));
+    endfunction
+
+    // wanted holds bits 2 to 0, and bit 3 is added as OVERFLOW is known
+    function automatic bit status_matches(input logic [15:0] data, input logic [15:0] wanted);
+        if (overflow_known == OVERFLOW_UNKNOWN)
+            return (data & ~STATUS_DROPPED) === wanted;
+        return data === status_expected(wanted);
+    endfunction
+
+    task automatic count_status_read();
+        if (overflow_known == OVERFLOW_UNKNOWN)
+            status_reads_free++;
+        else
+            status_reads_exact++;
+    endtask
+
+    // ========================================================================
     // Commands
     // ========================================================================
 
@@ -661,6 +737,7 @@
     localparam logic [15:0] RESET_CLIP     = 16'h0018;
     localparam logic [15:0] RESET_STEP     = 16'h0011;
     localparam logic [15:0] STATUS_RUNNING = 16'h0002;
+    localparam logic [3:0]  ID_REVISION    = 4'd2;
 
     // Ideal PR(1,2,2,2,1) levels 8 * t_j of the 16 branch patterns
     function automatic logic [15:0] ideal_level(input int j);
@@ -684,6 +761,10 @@
     int         first_pair    = 3;
     int         d_final       = 270;
 
+    function automatic logic [15:0] expected_id();
+        return {8'hc1, ID_REVISION, 4'(num_taps)};
+    endfunction
+
     // Returns 0 in taken when a sys reset came first or cmd_ready never did.
     // The word is raised just after a rising edge, so that the falling edge
     // that reads cmd_ready comes before the edge that can take it.
@@ -746,7 +827,9 @@
         logic [3:0]  tag;
         bit          ok;
         bit          clock_running;
+        int          drops_before;
 
+        drops_before = drop_cycles;
         clock_running = ch_clock_on && $realtime - clock_change_time > 300 * SYS_PERIOD_NS && ready_percent >= 100;
 
         tag = next_tag;
@@ -771,6 +854,8 @@
                             header, {opcode, tag, address}));
         status    = header[15:12];
         read_data = response;
+        if (status == STATUS_OK && address == ADDRESS_OVERFLOW)
+            note_overflow(opcode == OPCODE_WRITE, response, drops_before);
         if (status != STATUS_OK && response !== 16'h0000)
             error($sformatf("response to command %h has status %0d and data %h, not 0",
                             {opcode, tag, address}, status, response));
@@ -817,8 +902,13 @@
     task automatic expect_register(input logic [7:0] address, input logic [15:0] wanted);
         logic [15:0] data;
         read_register(address, data, STATUS_OK);
-        if (data !== wanted)
+        if (address == ADDRESS_STATUS) begin
+            count_status_read();
+            if (!status_matches(data, wanted))
+                error($sformatf("STATUS reads %h, expected %s", data, status_text(wanted)));
+        end else if (data !== wanted) begin
             error($sformatf("register %h reads %h, expected %h", address, data, wanted));
+        end
     endtask
 
     // Waits for STATUS to show the ch side running with the held set
@@ -827,20 +917,21 @@
         int tries;
         tries = 0;
         data = 16'h0000;
-        while (data !== STATUS_RUNNING && tries < limit) begin
+        while (!status_matches(data, STATUS_RUNNING) && tries < limit) begin
             read_register(ADDRESS_STATUS, data, STATUS_OK);
+            count_status_read();
             tries++;
         end
-        if (data !== STATUS_RUNNING)
-            error($sformatf("STATUS reads %h after %0d reads, expected %h", data, tries, STATUS_RUNNING));
+        if (!status_matches(data, STATUS_RUNNING))
+            error($sformatf("STATUS reads %h after %0d reads, expected %s", data, tries, status_text(STATUS_RUNNING)));
     endtask
 
     // NUM_TAPS from ID, and what follows from it
     task automatic read_identity();
         logic [15:0] data;
         read_register(ADDRESS_ID, data, STATUS_OK);
-        if (data[15:4] !== 12'hc11 || !(data[3:0] == 4'd7 || data[3:0] == 4'd9 || data[3:0] == 4'd11 || data[3:0] == 4'd13)) begin
-            error($sformatf("ID reads %h, expected C11 and NUM_TAPS 7, 9, 11 or 13", data));
+        if (data[15:4] !== {8'hc1, ID_REVISION} || !(data[3:0] == 4'd7 || data[3:0] == 4'd9 || data[3:0] == 4'd11 || data[3:0] == 4'd13)) begin
+            error($sformatf("ID reads %h, expected C1%h and NUM_TAPS 7, 9, 11 or 13", data, ID_REVISION));
             return;
         end
         num_taps   = data[3:0];
@@ -930,6 +1021,7 @@
         $display("commands: %0d sent, %0d responses; resets: %0d sys, %0d ch", commands_sent, responses_taken,
                  sys_resets, ch_resets);
         check_ecc_totals();
+        $display("status: %0d reads with bit 3 compared, %0d with OVERFLOW unknown", status_reads_exact, status_reads_free);
         if (response_header.size() != 0)
             error($sformatf("%0d responses came that no command asked for", response_header.size()));
         if (error_count == 0)
--- a/tb/clarence_rdc_tb_runs.svh
+++ b/tb/clarence_rdc_tb_runs.svh
@@ -64,6 +64,8 @@
             run_case(name);
         else if (name == "held_sys_reset")
             run_held_sys_reset();
+        else if (name == "overflow_status")
+            run_overflow_status();
         else
             error({"no run is named ", name});
     endtask
@@ -135,8 +137,13 @@
         logic [15:0] response;
         command(opcode, address, data, status, response);
         expect_status(what, status, wanted);
-        if (status === STATUS_OK && wanted === STATUS_OK && response !== wanted_data)
+        if (status === STATUS_OK && wanted === STATUS_OK && address == ADDRESS_STATUS) begin
+            count_status_read();
+            if (!status_matches(response, wanted_data))
+                error($sformatf("%s: data %h, expected %s", what, response, status_text(wanted_data)));
+        end else if (status === STATUS_OK && wanted === STATUS_OK && response !== wanted_data) begin
             error($sformatf("%s: data %h, expected %h", what, response, wanted_data));
+        end
         if (status !== STATUS_NONE && (response_cycles < low || response_cycles > high))
             error($sformatf("%s: response after %0d sys_clk cycles, expected %0d to %0d", what, response_cycles, low, high));
         if (status !== STATUS_NONE && (wanted == STATUS_CH_RESET || wanted == STATUS_CH_TIMEOUT))
@@ -390,7 +397,7 @@
         read_done = 1'b0;
         fork
             begin
-                expect_register(ADDRESS_ID, {12'hc11, 4'(num_taps)});
+                expect_register(ADDRESS_ID, expected_id());
                 read_done = 1'b1;
             end
         join_none
@@ -517,7 +524,7 @@
         write_register(ADDRESS_STATUS, 16'hffff, STATUS_READ_ONLY);
         write_register(ADDRESS_SLICER_MARK, 16'h0011, STATUS_READ_ONLY);
         write_register(ADDRESS_SLICER_SPACE, 16'h0022, STATUS_READ_ONLY);
-        expect_register(ADDRESS_ID, {12'hc11, 4'(num_taps)});
+        expect_register(ADDRESS_ID, expected_id());
         expect_register(ADDRESS_STATUS, STATUS_RUNNING);
         expect_register(ADDRESS_SLICER_MARK, 16'h0000);
         expect_register(ADDRESS_SLICER_SPACE, 16'h0000);
@@ -551,7 +558,7 @@
         read_register(ADDRESS_COEF + 8'(num_taps), data, STATUS_BAD_ADDRESS);
         write_register(ADDRESS_CLIP, 16'h0055, STATUS_OK);
         expect_register(ADDRESS_CLIP, 16'h0055);
-        expect_register(ADDRESS_ID, {12'hc11, 4'(num_taps)});
+        expect_register(ADDRESS_ID, expected_id());
         @(negedge ch_clk);
         ch_rst_n = 1'b1;
 
@@ -581,7 +588,7 @@
         int          taken;
 
         start_up(1'b0);
-        identity = {12'hc11, 4'(num_taps)};
+        identity = expected_id();
 
         // Every tag comes back
         for (int tag = 0; tag < 16; tag++) begin
@@ -1055,7 +1062,7 @@
                     if (cmd_taken_edge != 6)
                         error($sformatf("a header offered through a sys reset was taken at R%0d, not R6", cmd_taken_edge));
                     expect_response("the first command after a sys reset",
-                                    {STATUS_OK, 4'he, ADDRESS_ID}, {12'hc11, 4'(num_taps)});
+                                    {STATUS_OK, 4'he, ADDRESS_ID}, expected_id());
                 end
                 5: begin
                     // after two transfers, with the FIFO full
@@ -1248,3 +1255,197 @@
         for (int i = 0; i < num_taps; i++)
             expect_register(ADDRESS_COEF + 8'(i), i == main_tap ? 16'h0100 : 16'h0000);
     endtask
+
+    // ========================================================================
+    // overflow_status: STATUS bit 3 set by drops and cleared with OVERFLOW
+    // ========================================================================
+
+    // One word is completed every 8 ch_clk cycles, three in 16 sys_clk
+    // cycles, so with the FIFO full the drops are counted at fixed phases of
+    // a 16-cycle frame. The frame slips by 8 ps in each period, so a drop is
+    // looked for again after the clears, which are judged only if it stayed.
+    localparam int FRAME_CYCLES  = 16;
+    localparam int REFILL_CYCLES = 100;
+    localparam int FRAME_TRIES   = 4;
+
+    longint sys_edge_number = 0;
+
+    always @(posedge sys_clk)
+        sys_edge_number++;
+
+    task automatic send_at_phase(input logic [15:0] word, input int phase, output longint taken_edge);
+        bit ok;
+        sys_cycles(1);
+        while ((sys_edge_number + 1) % FRAME_CYCLES != phase)
+            sys_cycles(1);
+        send_word(word, ok);
+        taken_edge = ok ? sys_edge_number : -1;
+        if (taken_edge % FRAME_CYCLES != phase)
+            error($sformatf("word %h was taken at phase %0d, not %0d", word, taken_edge % FRAME_CYCLES, phase));
+    endtask
+
+    // Two commands with det_ready low, so that the second executes while the
+    // response of the first waits. The READ header, or the data word of the
+    // WRITE to OVERFLOW, of the first is taken at the given phase. gap is the
+    // number of edges from that word to the header of the second. Both
+    // responses are then taken and the FIFO fills again.
+    task automatic pair_at_phase(input bit clear, input logic [7:0] first_address, input logic [7:0] second_address,
+                                 input int phase, output logic [15:0] first_data, output logic [15:0] second_data,
+                                 output int gap);
+        logic [3:0]  first_tag;
+        logic [3:0]  second_tag;
+        logic [15:0] header;
+        longint      first_edge;
+        bit          ok;
+        bit          got;
+
+        first_tag  = next_tag;
+        second_tag = next_tag + 4'd7;
+        next_tag   = next_tag + 4'd14;
+        commands_sent += 2;
+        ready_percent = 0;
+
+        if (clear) begin
+            send_at_phase({OPCODE_WRITE, first_tag, first_address}, (phase + FRAME_CYCLES - 1) % FRAME_CYCLES, first_edge);
+            send_word(16'h5a5a, ok);
+            first_edge = ok && first_edge >= 0 ? sys_edge_number : -1;
+        end else begin
+            send_at_phase({OPCODE_READ, first_tag, first_address}, phase, first_edge);
+        end
+        send_word({OPCODE_READ, second_tag, second_address}, ok);
+        gap = ok && first_edge >= 0 ? int'(sys_edge_number - first_edge) : -1;
+
+        ready_percent = 100;
+        first_data  = 16'h0000;
+        second_data = 16'h0000;
+        get_response(header, first_data, got);
+        if (got && header !== {STATUS_OK, first_tag, first_address})
+            error($sformatf("response %h to the first command of a pair, expected %h", header,
+                            {STATUS_OK, first_tag, first_address}));
+        get_response(header, second_data, got);
+        if (got && header !== {STATUS_OK, second_tag, second_address})
+            error($sformatf("response %h to the second command of a pair, expected %h", header,
+                            {STATUS_OK, second_tag, second_address}));
+        ready_percent = 0;
+        overflow_known = OVERFLOW_UNKNOWN;
+        sys_cycles(REFILL_CYCLES);
+    endtask
+
+    // Drops counted at the edges after the given phase, up to the edge that
+    // takes the next READ
+    task automatic drops_after(input int phase, output int drops, output int gap);
+        logic [15:0] first_count;
+        logic [15:0] second_count;
+        pair_at_phase(1'b0, ADDRESS_OVERFLOW, ADDRESS_OVERFLOW, phase, first_count, second_count, gap);
+        drops = int'(second_count) - int'(first_count);
+    endtask
+
+    task automatic expect_status_value(input string what, input logic [15:0] data, input logic [15:0] wanted);
+        if (data !== wanted)
+            error($sformatf("STATUS reads %h %s, expected %h", data, what, wanted));
+    endtask
+
+    task automatic run_overflow_status();
+        logic [15:0] data;
+        logic [15:0] status;
+        logic [15:0] count;
+        logic [15:0] met_count;
+        logic [15:0] met_status;
+        logic [15:0] missed_count;
+        logic [15:0] missed_status;
+        int          drops;
+        int          next_drops;
+        int          read_gap;
+        int          gap;
+        int          write_gaps [0:3];
+        int          phase;
+        int          drop_phase;
+        int          start_phase;
+        bit          judged;
+
+        start_up(1'b0);
+        wait_config_synced(20);
+
+        // With det_ready high no word drops, so a clear holds
+        write_register(ADDRESS_OVERFLOW, 16'hffff, STATUS_OK);
+        expect_register(ADDRESS_OVERFLOW, 16'h0000);
+        read_register(ADDRESS_STATUS, data, STATUS_OK);
+        expect_status_value("after a clear with det_ready high", data, STATUS_RUNNING);
+
+        // A dropped word sets bit 3. At most one drop falls between the two
+        // reads, so two or more mean that STATUS saw one.
+        ready_percent = 0;
+        sys_cycles(400);
+        pair_at_phase(1'b0, ADDRESS_STATUS, ADDRESS_OVERFLOW, 0, status, count, gap);
+        $display("overflow_status: %0d words dropped, STATUS %h", count, status);
+        if (gap < 1 || gap > 4)
+            error($sformatf("two READs were taken %0d edges apart, 1 to 4 expected", gap));
+        if (count < 16'd2)
+            error($sformatf("only %0d words were dropped in 400 cycles of det_ready low", count));
+        else
+            expect_status_value($sformatf("with %0d words dropped", count), status, STATUS_RUNNING | STATUS_DROPPED);
+
+        // A drop is counted at the edge of a phase when the window after the
+        // phase before holds one and the window after the phase holds none.
+        // A WRITE whose data word is taken one edge earlier clears in the
+        // cycle of that drop, one taken at the phase clears with none.
+        judged = 1'b0;
+        start_phase = 0;
+        for (int attempt = 0; attempt < FRAME_TRIES && !judged; attempt++) begin
+            drop_phase = -1;
+            drops_after(start_phase, drops, read_gap);
+            if (read_gap < 1 || read_gap > 4)
+                error($sformatf("two READs were taken %0d edges apart, 1 to 4 expected", read_gap));
+            for (int step = 1; step <= FRAME_CYCLES + 1 && drop_phase < 0; step++) begin
+                phase = (start_phase + step) % FRAME_CYCLES;
+                drops_after(phase, next_drops, gap);
+                if (gap != read_gap)
+                    error($sformatf("two READs were taken %0d edges apart, before %0d", gap, read_gap));
+                if (drops == 1 && next_drops == 0)
+                    drop_phase = phase;
+                drops = next_drops;
+            end
+            if (drop_phase < 0) begin
+                error("no drop was found in a frame with det_ready low");
+                break;
+            end
+
+            pair_at_phase(1'b1, ADDRESS_OVERFLOW, ADDRESS_OVERFLOW, (drop_phase + FRAME_CYCLES - 1) % FRAME_CYCLES,
+                          data, met_count, write_gaps[0]);
+            pair_at_phase(1'b1, ADDRESS_OVERFLOW, ADDRESS_STATUS, (drop_phase + FRAME_CYCLES - 1) % FRAME_CYCLES,
+                          data, met_status, write_gaps[1]);
+            pair_at_phase(1'b1, ADDRESS_OVERFLOW, ADDRESS_OVERFLOW, drop_phase, data, missed_count, write_gaps[2]);
+            pair_at_phase(1'b1, ADDRESS_OVERFLOW, ADDRESS_STATUS, drop_phase, data, missed_status, write_gaps[3]);
+
+            // The results count only if the drop is still at that phase
+            drops_after((drop_phase + FRAME_CYCLES - 1) % FRAME_CYCLES, drops, gap);
+            drops_after(drop_phase, next_drops, gap);
+            if (drops != 1 || next_drops != 0) begin
+                $display("overflow_status: the drop at phase %0d moved, trying again", drop_phase);
+                start_phase = drop_phase;
+                continue;
+            end
+            judged = 1'b1;
+            $display("overflow_status: a drop is counted at phase %0d, READs %0d edges apart", drop_phase, read_gap);
+            for (int i = 0; i < 4; i++)
+                if (write_gaps[i] < 1 || write_gaps[i] > read_gap)
+                    error($sformatf("a READ was taken %0d edges after a clear, 1 to %0d expected", write_gaps[i], read_gap));
+            if (met_count !== 16'd1)
+                error($sformatf("a clear in the cycle of a drop left OVERFLOW at %0d, expected 1", met_count));
+            expect_status_value("after a clear in the cycle of a drop", met_status, STATUS_RUNNING | STATUS_DROPPED);
+            if (missed_count !== 16'd0)
+                error($sformatf("a clear with no drop left OVERFLOW at %0d, expected 0", missed_count));
+            expect_status_value("after a clear with no drop", missed_status, STATUS_RUNNING);
+        end
+        if (!judged)
+            error($sformatf("no clear met a drop in %0d tries", FRAME_TRIES));
+
+        // The FIFO empties, and a clear holds again
+        ready_percent = 100;
+        sys_cycles(REFILL_CYCLES);
+        write_register(ADDRESS_OVERFLOW, 16'h0001, STATUS_OK);
+        read_register(ADDRESS_STATUS, data, STATUS_OK);
+        expect_status_value("after the last clear", data, STATUS_RUNNING);
+        expect_register(ADDRESS_OVERFLOW, 16'h0000);
+        expect_register(ADDRESS_STATUS, STATUS_RUNNING);
+    endtask
