// ============================================================================
// evs_sync.v   Flop-chain synchronizer with asynchronous reset
// ============================================================================

module evs_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH*STAGES-1:0] stage;

    // Each stage takes the previous flop output directly.
    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : gen_stage
            if (i == 0) begin : gen_first
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        stage[WIDTH-1:0] <= {WIDTH{1'b0}};
                    else
                        stage[WIDTH-1:0] <= d;
                end
            end else begin : gen_next
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        stage[WIDTH*i +: WIDTH] <= {WIDTH{1'b0}};
                    else
                        stage[WIDTH*i +: WIDTH] <= stage[WIDTH*(i-1) +: WIDTH];
                end
            end
        end
    endgenerate

    assign q = stage[WIDTH*(STAGES-1) +: WIDTH];

endmodule
