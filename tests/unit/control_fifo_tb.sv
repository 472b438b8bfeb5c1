// ============================================================================
// control_fifo_tb.sv    Detected-word FIFO across resets
// ============================================================================

`timescale 1ns / 1ps

module control_fifo_tb;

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
    // FIFO
    // ------------------------------------------------------------------------

    logic        wr_valid = 1'b0;
    logic [15:0] wr_data  = 16'd0;
    logic        rd_pop;
    logic        rd_empty;
    logic [15:0] rd_data;
    logic        overflow_event;
    logic        reader_enable = 1'b1;

    rdc_async_fifo #(
        .WIDTH (16)
    ) u_fifo (
        .wr_clk         (ch_clk),
        .wr_rst_n       (fifo_ch_rst_n),
        .scan_en        (1'b0),
        .wr_valid       (wr_valid),
        .wr_data        (wr_data),
        .rd_clk         (sys_clk),
        .rd_rst_n       (xfer_sys_rst_n),
        .rd_pop         (rd_pop),
        .rd_empty       (rd_empty),
        .rd_data        (rd_data),
        .overflow_event (overflow_event)
    );

    // ------------------------------------------------------------------------
    // Writer, one word every eight ch_clk cycles
    // ------------------------------------------------------------------------

    int unsigned next_sequence = 1;
    int unsigned last_before_reset = 0;
    int unsigned phase_count = 0;
    int unsigned discarded = 0;

    // A word offered while the write side is in reset is discarded uncounted
    always @(posedge ch_clk) begin
        if (wr_valid & ~fifo_ch_rst_n) begin
            discarded <= discarded + 1;
        end
    end

    always @(posedge ch_clk) begin
        phase_count <= (phase_count == 7) ? 0 : phase_count + 1;
        wr_valid    <= (phase_count == 7) & ch_int_rst_n;
        if ((phase_count == 7) & ch_int_rst_n) begin
            wr_data       <= 16'(next_sequence);
            next_sequence <= next_sequence + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Reader and scoreboard
    // ------------------------------------------------------------------------

    int unsigned last_read   = 0;
    int unsigned delivered   = 0;
    int unsigned missing     = 0;
    int unsigned dropped     = 0;
    int          errors      = 0;
    logic        after_reset = 1'b0;

    assign rd_pop = reader_enable & ~rd_empty;

    always @(posedge sys_clk) begin
        if (overflow_event) begin
            dropped <= dropped + 1;
        end
        if (rd_pop) begin
            delivered <= delivered + 1;
            if (after_reset) begin
                if (32'(rd_data) <= last_before_reset) begin
                    $display("ERROR stale word %0d after reset (last before %0d)", rd_data, last_before_reset);
                    errors++;
                end
                after_reset <= 1'b0;
            end else if (32'(rd_data) <= last_read) begin
                $display("ERROR word %0d out of order after %0d", rd_data, last_read);
                errors++;
            end else begin
                missing <= missing + (32'(rd_data) - last_read - 1);
            end
            last_read <= 32'(rd_data);
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic wait_sys(input int cycles);
        repeat (cycles) @(posedge sys_clk);
    endtask

    task automatic drain_and_check(input string name);
        reader_enable = 1'b1;
        wait_sys(40);
        if (missing != dropped + discarded) begin
            $display("ERROR %s: %0d words missing, %0d counted as dropped, %0d offered in reset", name, missing,
                     dropped, discarded);
            errors++;
        end else begin
            $display("%s: delivered %0d, dropped %0d, offered in reset %0d", name, delivered, dropped, discarded);
        end
    endtask

    int unsigned delivered_mark;

    initial begin
        // Power-up reset of both domains
        #100;
        ch_rst_n  = 1'b1;
        sys_rst_n = 1'b1;
        wait_sys(200);
        drain_and_check("steady");
        if (delivered < 40) begin
            $display("ERROR steady: only %0d words", delivered);
            errors++;
        end

        // Back-pressure long enough to overflow
        reader_enable = 1'b0;
        wait_sys(200);
        drain_and_check("overflow");
        if (dropped == 0) begin
            $display("ERROR overflow: no word dropped");
            errors++;
        end

        // Short ch reset in mid-traffic, reader stalled so words are queued.
        // Old words leave in order until the read side is reset, one sys_clk
        // edge after STATUS.ch_reset rises.
        reader_enable = 1'b0;
        wait_sys(30);
        @(negedge ch_clk);
        ch_rst_n = 1'b0;
        @(negedge ch_clk);
        ch_rst_n = 1'b1;
        reader_enable = 1'b1;
        wait (!xfer_sys_rst_n);
        last_before_reset = next_sequence - 1;
        after_reset = 1'b1;
        wait_sys(1);
        if (!rd_empty) begin
            $display("ERROR ch reset: FIFO not empty during the reset");
            errors++;
        end
        @(posedge xfer_sys_rst_n);
        delivered_mark = delivered;
        wait_sys(100);
        if (delivered - delivered_mark < 10) begin
            $display("ERROR ch reset: delivery did not resume");
            errors++;
        end
        missing = 0;
        dropped = 0;
        discarded = 0;
        drain_and_check("ch reset");

        // sys reset in mid-traffic, pop attempted from the first cycle after it
        reader_enable = 1'b0;
        wait_sys(30);
        @(negedge sys_clk);
        sys_rst_n = 1'b0;
        reader_enable = 1'b1;

        // Words popped before the internal reset asserts are still valid
        @(negedge xfer_sys_rst_n);
        last_before_reset = next_sequence - 1;
        after_reset = 1'b1;
        @(negedge sys_clk);
        sys_rst_n = 1'b1;
        @(posedge xfer_sys_rst_n);
        delivered_mark = delivered;
        wait_sys(100);
        if (delivered - delivered_mark < 10) begin
            $display("ERROR sys reset: delivery did not resume");
            errors++;
        end
        missing = 0;
        dropped = 0;
        discarded = 0;
        drain_and_check("sys reset");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
