// ============================================================================
// evs_dispatch_port.v   Dispatch port register, holder entry and release
// ============================================================================

module evs_dispatch_port #(
    parameter CORE    = 0,
    parameter NUM_RET = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // return buses
    input  wire [NUM_RET-1:0]    ret_valid,
    input  wire [4*NUM_RET-1:0]  ret_core,
    input  wire [96*NUM_RET-1:0] ret_data,
    input  wire [3*NUM_RET-1:0]  ret_slice,
    input  wire [9*NUM_RET-1:0]  ret_ctx,
    input  wire [NUM_RET-1:0]    ret_parallel,

    // core dispatch and release
    output reg                   disp_valid,
    input  wire                  disp_ready,
    output reg  [95:0]           disp_data,
    input  wire                  rel_valid,
    output reg                   rel_ready,

    // queue manager
    output reg                   can_take,
    output reg                   loaded,

    // release request to the slices
    output reg                   rel_pend,
    output reg  [2:0]            rel_slice,
    output reg  [8:0]            rel_ctx,
    input  wire                  rel_taken,

    // counter events
    output reg                   cnt_disp,
    output reg                   cnt_rel,
    output reg                   cnt_rel_discard
);

    localparam [3:0] CORE_INDEX = CORE[3:0];

    // ------------------------------------------------------------------------
    // Return bus select
    // ------------------------------------------------------------------------
    wire [NUM_RET-1:0] hit;
    wire               load;

    genvar r;
    generate
        for (r = 0; r < NUM_RET; r = r + 1) begin : gen_hit
            assign hit[r] = ret_valid[r] & (ret_core[4*r +: 4] == CORE_INDEX);
        end
    endgenerate

    assign load = |hit;

    // Only one event is ever on its way to a core, so at most one bus hits.
    reg [95:0] load_data;
    reg [2:0]  load_slice;
    reg [8:0]  load_ctx;
    reg        load_parallel;
    integer    i;

    always @(*) begin
        load_data     = ret_data[95:0];
        load_slice    = ret_slice[2:0];
        load_ctx      = ret_ctx[8:0];
        load_parallel = ret_parallel[0];
        for (i = 1; i < NUM_RET; i = i + 1) begin
            if (hit[i]) begin
                load_data     = ret_data[96*i +: 96];
                load_slice    = ret_slice[3*i +: 3];
                load_ctx      = ret_ctx[9*i +: 9];
                load_parallel = ret_parallel[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port register data and holder fields
    // ------------------------------------------------------------------------
    wire       load_clk;
    reg        hold_parallel;
    reg [2:0]  hold_slice;
    reg [8:0]  hold_ctx;

    evs_clock_gate u_load_gate (
        .clk  (clk),
        .en   (load),
        .te   (scan_en),
        .gclk (load_clk)
    );

    always @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            disp_data     <= 96'd0;
            hold_parallel <= 1'b0;
            hold_slice    <= 3'd0;
            hold_ctx      <= 9'd0;
        end else begin
            disp_data     <= load_data;
            hold_parallel <= load_parallel;
            hold_slice    <= load_slice;
            hold_ctx      <= load_ctx;
        end
    end

    // ------------------------------------------------------------------------
    // Dispatch handshake
    // ------------------------------------------------------------------------
    reg  hold_valid;
    wire taken;
    wire dispatched;

    // The core takes the event at the edge where the port register empties,
    // which makes a taken flag of the holder redundant.
    assign taken      = hold_valid & ~disp_valid;
    assign dispatched = disp_valid & disp_ready;

    // ------------------------------------------------------------------------
    // Release decode
    // ------------------------------------------------------------------------
    wire accepted;
    wire acting;
    wire acting_atomic;
    wire discarded;
    wire hold_valid_next;
    wire rel_pend_next;

    assign accepted        = rel_valid & rel_ready;
    assign acting          = accepted & taken;
    assign acting_atomic   = acting & ~hold_parallel;
    assign discarded       = accepted & ~taken;
    assign hold_valid_next = load | (hold_valid & ~acting);
    assign rel_pend_next   = acting_atomic | (rel_pend & ~rel_taken);

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------
    // The holder is valid whenever the port register is, so can_take is
    // taken from the holder alone and disp_ready does not reach it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disp_valid      <= 1'b0;
            hold_valid      <= 1'b0;
            can_take        <= 1'b0;
            loaded          <= 1'b0;
            rel_ready       <= 1'b0;
            rel_pend        <= 1'b0;
            cnt_disp        <= 1'b0;
            cnt_rel         <= 1'b0;
            cnt_rel_discard <= 1'b0;
        end else begin
            disp_valid      <= load | (disp_valid & ~disp_ready);
            hold_valid      <= hold_valid_next;
            can_take        <= ~hold_valid_next;
            loaded          <= load;
            rel_ready       <= ~rel_pend_next;
            rel_pend        <= rel_pend_next;
            cnt_disp        <= dispatched;
            cnt_rel         <= acting;
            cnt_rel_discard <= discarded;
        end
    end

    // ------------------------------------------------------------------------
    // Pending release
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_slice <= 3'd0;
            rel_ctx   <= 9'd0;
        end else if (acting_atomic) begin
            rel_slice <= hold_slice;
            rel_ctx   <= hold_ctx;
        end
    end

endmodule
