// ============================================================================
// evs_core_picker.v   Two-cycle least-loaded core pick
// ============================================================================

module evs_core_picker #(
    parameter SLICE_ID = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [3:0]   group,
    input  wire         ignore_limit,
    input  wire [127:0] depth,
    input  wire [255:0] cfg_mask,
    input  wire [63:0]  cfg_weight,
    input  wire [15:0]  own_pending,
    output reg          done,
    output reg          found,
    output reg  [3:0]   core
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam NUM_CORES = 16;
    localparam KEY_W     = 12;
    localparam FIRST_RESET = (SLICE_ID * 4) % NUM_CORES;

    // ------------------------------------------------------------------------
    // Tie-break start
    // ------------------------------------------------------------------------
    reg [3:0] first_core;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_core <= FIRST_RESET[3:0];
        end else if (start) begin
            first_core <= first_core + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Keys
    // ------------------------------------------------------------------------
    // A key is {ineligible, load[6:0], order}. An eligible load is below 128,
    // and order is the distance from the tie-break start, so the smallest
    // key is the least-loaded eligible core nearest the start. Keys are all
    // distinct, so the comparisons need no tie rule.
    wire [15:0]         mask;
    wire [3:0]          weight;
    wire                every_core;
    wire [KEY_W*16-1:0] key;

    assign mask       = cfg_mask[16*group +: 16];
    assign weight     = cfg_weight[4*group +: 4];
    assign every_core = ~|mask;

    genvar c;
    generate
        for (c = 0; c < NUM_CORES; c = c + 1) begin : gen_key
            localparam [3:0] INDEX = c;

            wire [7:0] depth_now;
            wire [7:0] depth_next;
            wire       under_now;
            wire       under_next;
            wire [7:0] load;
            wire [3:0] order;
            wire       under;
            wire       eligible;

            // Both loads are formed ahead of own_pending, which arrives
            // late from the slice and only selects between them.
            assign depth_now  = depth[8*c +: 8];
            assign depth_next = depth_now + 8'd1;
            assign under_now  = ignore_limit ? ~depth_now[7] : (depth_now[7:3] <= {1'b0, weight});
            assign under_next = ignore_limit ? ~depth_next[7] : (depth_next[7:3] <= {1'b0, weight});
            assign load       = own_pending[c] ? depth_next : depth_now;
            assign under      = own_pending[c] ? under_next : under_now;
            assign order      = INDEX - first_core;
            assign eligible   = (every_core | mask[c]) & under;

            assign key[KEY_W*c +: KEY_W] = {~eligible, load[6:0], order};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // First stage, least key of each four cores
    // ------------------------------------------------------------------------
    wire [KEY_W*8-1:0] pair_key;
    wire [7:0]         pair_high;
    wire [KEY_W*4-1:0] quad_key;
    wire [7:0]         quad_index;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : gen_pair
            wire [KEY_W-1:0] low;
            wire [KEY_W-1:0] high;

            assign low                        = key[KEY_W*(2*i) +: KEY_W];
            assign high                       = key[KEY_W*(2*i+1) +: KEY_W];
            assign pair_high[i]               = high < low;
            assign pair_key[KEY_W*i +: KEY_W] = pair_high[i] ? high : low;
        end

        for (i = 0; i < 4; i = i + 1) begin : gen_quad
            wire [KEY_W-1:0] low;
            wire [KEY_W-1:0] high;
            wire             take_high;

            assign low                        = pair_key[KEY_W*(2*i) +: KEY_W];
            assign high                       = pair_key[KEY_W*(2*i+1) +: KEY_W];
            assign take_high                  = high < low;
            assign quad_key[KEY_W*i +: KEY_W] = take_high ? high : low;
            assign quad_index[2*i +: 2]       = {take_high, take_high ? pair_high[2*i+1] : pair_high[2*i]};
        end
    endgenerate

    reg               stage_q;
    reg [KEY_W*4-1:0] quad_key_q;
    reg [7:0]         quad_index_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q      <= 1'b0;
            quad_key_q   <= {(KEY_W*4){1'b0}};
            quad_index_q <= 8'd0;
        end else begin
            stage_q <= start;
            if (start) begin
                quad_key_q   <= quad_key;
                quad_index_q <= quad_index;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Second stage, least of the four
    // ------------------------------------------------------------------------
    wire [KEY_W-1:0] half_key_0;
    wire [KEY_W-1:0] half_key_1;
    wire [2:0]       half_index_0;
    wire [2:0]       half_index_1;
    wire             half_high_0;
    wire             half_high_1;
    wire             take_high;
    wire [KEY_W-1:0] best_key;
    wire [3:0]       best_index;

    assign half_high_0  = quad_key_q[KEY_W*1 +: KEY_W] < quad_key_q[KEY_W*0 +: KEY_W];
    assign half_high_1  = quad_key_q[KEY_W*3 +: KEY_W] < quad_key_q[KEY_W*2 +: KEY_W];
    assign half_key_0   = half_high_0 ? quad_key_q[KEY_W*1 +: KEY_W] : quad_key_q[KEY_W*0 +: KEY_W];
    assign half_key_1   = half_high_1 ? quad_key_q[KEY_W*3 +: KEY_W] : quad_key_q[KEY_W*2 +: KEY_W];
    assign half_index_0 = {half_high_0, half_high_0 ? quad_index_q[2*1 +: 2] : quad_index_q[2*0 +: 2]};
    assign half_index_1 = {half_high_1, half_high_1 ? quad_index_q[2*3 +: 2] : quad_index_q[2*2 +: 2]};

    assign take_high  = half_key_1 < half_key_0;
    assign best_key   = take_high ? half_key_1 : half_key_0;
    assign best_index = {take_high, take_high ? half_index_1 : half_index_0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done  <= 1'b0;
            found <= 1'b0;
            core  <= 4'd0;
        end else begin
            done <= stage_q;
            if (stage_q) begin
                found <= ~best_key[KEY_W-1];
                core  <= best_index;
            end
        end
    end

endmodule
