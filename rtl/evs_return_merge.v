// ============================================================================
// evs_return_merge.v   Return bus merge of two slices
// ============================================================================

module evs_return_merge #(
    parameter SLICE_A = 0,
    parameter SLICE_B = 1
) (
    // slice A
    input  wire        a_valid,
    input  wire [3:0]  a_core,
    input  wire [95:0] a_data,
    input  wire [8:0]  a_ctx,
    input  wire        a_parallel,

    // slice B
    input  wire        b_valid,
    input  wire [3:0]  b_core,
    input  wire [95:0] b_data,
    input  wire [8:0]  b_ctx,
    input  wire        b_parallel,

    // shared bus
    output wire        ret_valid,
    output wire [3:0]  ret_core,
    output wire [95:0] ret_data,
    output wire [2:0]  ret_slice,
    output wire [8:0]  ret_ctx,
    output wire        ret_parallel
);

    localparam [2:0] INDEX_A = SLICE_A[2:0];
    localparam [2:0] INDEX_B = SLICE_B[2:0];

    // The two slices issue on opposite edges, so at most one valid is high.
    // Fields are selected by b_valid rather than ORed, because a slice may
    // keep its last event on the bus while its valid is low.
    assign ret_valid    = a_valid | b_valid;
    assign ret_core     = b_valid ? b_core     : a_core;
    assign ret_data     = b_valid ? b_data     : a_data;
    assign ret_slice    = b_valid ? INDEX_B    : INDEX_A;
    assign ret_ctx      = b_valid ? b_ctx      : a_ctx;
    assign ret_parallel = b_valid ? b_parallel : a_parallel;

endmodule
