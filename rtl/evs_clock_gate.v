// ============================================================================
// evs_clock_gate.v   Latch-based clock gate with test enable
// ============================================================================

module evs_clock_gate (
    input  wire clk,
    input  wire en,
    input  wire te,
    output wire gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (en),
        .SCE  (te),
        .GCLK (gclk)
    );

endmodule
