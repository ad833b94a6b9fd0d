// ============================================================================
// evs_reset_sync.v   Reset synchronizer with scan bypass
// ============================================================================

module evs_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg [1:0] stage;

    // Asynchronous assert, release after two edges
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            stage <= 2'b00;
        else
            stage <= {stage[0], 1'b1};
    end

    // The reset pin drives the domain directly in test mode, so the
    // tester controls reset and the synchronizer flops can be scanned.
    assign rst_n = test_mode ? arst_n : stage[1];

endmodule
