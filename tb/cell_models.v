// ============================================================================
// cell_models.v    Clock-gate cell models for netlist simulation
// ============================================================================

// The kit's Liberty describes these integrated clock gates by a state table,
// which the netlist flattening can't read, so they are modelled here as a
// latch open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always @* if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always @* if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always @* if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
