// ============================================================================
// evs_test_control.v   Staggered scan shift clocks and clock select
// ============================================================================

module evs_test_control (
    input  wire       test_clk,
    input  wire       test_rst_n,
    input  wire       test_mode,
    input  wire       test_shift,
    output reg  [3:0] shift_clk,
    output reg        shift_sel,
    output wire       sram_off
);

    // ------------------------------------------------------------------------
    // Shift request
    // ------------------------------------------------------------------------
    wire [1:0] pins_sync;
    wire       shift_request;

    evs_sync #(
        .WIDTH (2)
    ) u_sync_pins (
        .clk   (test_clk),
        .rst_n (test_rst_n),
        .d     ({test_mode, test_shift}),
        .q     (pins_sync)
    );

    assign shift_request = pins_sync[1] & pins_sync[0];

    // ------------------------------------------------------------------------
    // Clock select
    // ------------------------------------------------------------------------
    // shift_sel rises while every shift clock is low, and falls only in the
    // cycle after the last group clock has fallen, so the group clock muxes
    // switch between two low inputs.
    reg run;

    always @(posedge test_clk or negedge test_rst_n) begin
        if (!test_rst_n) begin
            shift_sel <= 1'b0;
            run       <= 1'b0;
        end else begin
            shift_sel <= shift_request | run | (|shift_clk);
            run       <= shift_request & shift_sel;
        end
    end

    assign sram_off = shift_sel;

    // ------------------------------------------------------------------------
    // Shift clocks
    // ------------------------------------------------------------------------
    // Group 0 is high for two test_clk cycles of every four, and each group
    // is the previous group delayed by one cycle. A pulse of group 0 that
    // has started always finishes, and its copies still pass through the
    // other groups after run falls, so every group gets the same number of
    // edges.
    always @(posedge test_clk or negedge test_rst_n) begin
        if (!test_rst_n)
            shift_clk <= 4'b0000;
        else
            shift_clk <= {shift_clk[2:0], ~shift_clk[1] & (shift_clk[0] | run)};
    end

endmodule
