// ============================================================================
// rdc_clock_gate.sv    Integrated clock gate, kit cell wrapper
// ============================================================================

module rdc_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // The enable latch is inside the cell, so timing and scan see one gate
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
