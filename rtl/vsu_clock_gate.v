// ==============================================================================
// vsu_clock_gate.v: latch-based clock gate with scan enable
// ==============================================================================

module vsu_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    // Kit cell, so that synthesis, timing and simulation see one gate
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

endmodule
