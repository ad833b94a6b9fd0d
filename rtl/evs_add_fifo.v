// ============================================================================
// evs_add_fifo.v   Two-entry add FIFO with registered head
// ============================================================================

module evs_add_fifo #(
    parameter WIDTH = 110
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    // write side
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             full,

    // slice side
    output reg              head_valid,
    output reg  [WIDTH-1:0] head_data,
    input  wire             pop
);

    reg             tail_valid;
    reg [WIDTH-1:0] tail_data;

    assign full = tail_valid;

    // ------------------------------------------------------------------------
    // Entry loads
    // ------------------------------------------------------------------------
    wire advance;
    wire head_load;
    wire tail_load;

    assign advance   = pop & tail_valid;
    assign head_load = advance | (push & (~head_valid | pop));
    assign tail_load = push & head_valid & (~pop | tail_valid);

    // ------------------------------------------------------------------------
    // Valid flags
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (pop) begin
            head_valid <= tail_valid | push;
            tail_valid <= tail_valid & push;
        end else begin
            head_valid <= head_valid | push;
            tail_valid <= tail_valid | (push & head_valid);
        end
    end

    // ------------------------------------------------------------------------
    // Gated entry registers
    // ------------------------------------------------------------------------
    wire head_clk;
    wire tail_clk;

    evs_clock_gate u_head_gate (
        .clk  (clk),
        .en   (head_load),
        .te   (scan_en),
        .gclk (head_clk)
    );

    evs_clock_gate u_tail_gate (
        .clk  (clk),
        .en   (tail_load),
        .te   (scan_en),
        .gclk (tail_clk)
    );

    // Whenever the head loads while the tail is valid, it takes the tail, so
    // the select is tail_valid alone and the late pop stays off its fanout.
    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n)
            head_data <= {WIDTH{1'b0}};
        else
            head_data <= tail_valid ? tail_data : push_data;
    end

    always @(posedge tail_clk or negedge rst_n) begin
        if (!rst_n)
            tail_data <= {WIDTH{1'b0}};
        else
            tail_data <= push_data;
    end

endmodule
