// ============================================================================
// evs_clock_mux.v   Clock select on one kit mux cell
// ============================================================================

module evs_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,
    output wire clk_out
);

    // One kit cell, so that synthesis cannot split the clock path.
    sg13g2_mux2_2 u_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (sel),
        .X  (clk_out)
    );

endmodule
