// ============================================================================
// control_ecc_tb.sv    ECC pass-through stages
// ============================================================================

`timescale 1ns / 1ps

module control_ecc_tb;

    logic sys_clk = 1'b0;

    always #10.0 sys_clk = ~sys_clk;

    logic         in_valid = 1'b0;
    logic [15:0]  in_be    = 16'd0;
    logic [127:0] in_data  = 128'd0;
    logic         out_valid;
    logic [15:0]  out_be;
    logic [127:0] out_data;

    rdc_ecc_pass u_ecc_pass (
        .clk       (sys_clk),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_be     (in_be),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_be    (out_be),
        .out_data  (out_data)
    );

    // ------------------------------------------------------------------------
    // Reference, two cycles late, holding between beats
    // ------------------------------------------------------------------------

    logic         valid_pipe [2];
    logic [143:0] beat_pipe [2];
    logic [143:0] last_beat;
    logic         beat_seen = 1'b0;
    int           errors    = 0;
    int           beats     = 0;
    int           cycle     = 0;

    always @(posedge sys_clk) begin
        cycle <= cycle + 1;
        if (cycle >= 2) begin
            if (out_valid !== valid_pipe[1]) begin
                $display("ERROR cycle %0d: valid %b, expected %b", cycle, out_valid, valid_pipe[1]);
                errors++;
            end
            if (valid_pipe[1]) begin
                if ({out_be, out_data} !== beat_pipe[1]) begin
                    $display("ERROR cycle %0d: beat not repeated", cycle);
                    errors++;
                end
                beats++;
            end else if (beat_seen && ({out_be, out_data} !== last_beat)) begin
                $display("ERROR cycle %0d: data changed between beats", cycle);
                errors++;
            end
            if (valid_pipe[1]) begin
                last_beat <= beat_pipe[1];
                beat_seen <= 1'b1;
            end
        end
        valid_pipe[0] <= in_valid;
        valid_pipe[1] <= valid_pipe[0];
        beat_pipe[0]  <= {in_be, in_data};
        beat_pipe[1]  <= beat_pipe[0];
    end

    // New data in every cycle, valid or not, so idle-cycle data must be held back
    initial begin
        repeat (400) begin
            @(negedge sys_clk);
            in_valid = ($urandom % 3) != 0;
            in_be    = 16'($urandom);
            in_data  = {$urandom, $urandom, $urandom, $urandom};
        end
        @(negedge sys_clk);
        in_valid = 1'b0;
        repeat (4) @(posedge sys_clk);
        if (beats < 200) begin
            $display("ERROR only %0d beats checked", beats);
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
