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
    localparam NUM_CORES   = 16;
    localparam FIRST_RESET = (SLICE_ID * 4) % NUM_CORES;

    genvar c;
    genvar g;
    genvar i;
    genvar j;
    genvar q;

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
    // Group selection
    // ------------------------------------------------------------------------
    // The zero-mask test of every group is formed from the configuration
    // alone, so that the late group only selects one of 16 finished bits.
    wire [15:0] group_every;
    wire [15:0] mask;
    wire [3:0]  weight;
    wire        every_core;

    generate
        for (g = 0; g < 16; g = g + 1) begin : gen_group
            assign group_every[g] = ~|cfg_mask[16*g +: 16];
        end
    endgenerate

    assign mask       = cfg_mask[16*group +: 16];
    assign weight     = cfg_weight[4*group +: 4];
    assign every_core = group_every[group];

    // ------------------------------------------------------------------------
    // Loads and eligibility
    // ------------------------------------------------------------------------
    wire [15:0]     eligible;
    wire [16*7-1:0] load_low;

    generate
        for (c = 0; c < NUM_CORES; c = c + 1) begin : gen_core
            wire [7:0] depth_now;
            wire [7:0] carry;
            wire [7:0] load;
            wire       under;

            // The increment is written bit by bit, so that the late
            // own_pending only gates the carries of the depth.
            assign depth_now = depth[8*c +: 8];
            assign carry[0]  = 1'b1;

            for (i = 1; i < 8; i = i + 1) begin : gen_carry
                assign carry[i] = carry[i-1] & depth_now[i-1];
            end

            assign load  = depth_now ^ ({8{own_pending[c]}} & carry);
            assign under = ~load[7] & (ignore_limit | (load[6:3] <= weight));

            assign eligible[c]        = (every_core | mask[c]) & under;
            assign load_low[7*c +: 7] = load[6:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Load order within each quad
    // ------------------------------------------------------------------------
    // A key is {ineligible, load[6:0], order}. An eligible load is below 128,
    // and order is the distance from the tie-break start, so the smallest
    // key is the least-loaded eligible core nearest the start. Keys are all
    // distinct, so the comparisons need no tie rule. Load and order of the
    // six pairs of each quad are compared and registered beside the
    // eligibility, so the late group only reaches the eligibility.
    wire [15:0] below_first;
    wire [23:0] lighter;

    assign below_first = (16'd1 << first_core) - 16'd1;

    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_quad_order
            for (i = 0; i < 4; i = i + 1) begin : gen_row
                for (j = i + 1; j < 4; j = j + 1) begin : gen_pair
                    // pairs numbered 01, 02, 03, 12, 13, 23 in each quad
                    localparam integer A    = 4*q + i;
                    localparam integer B    = 4*q + j;
                    localparam integer PAIR = 6*q + 3*i + j - (i + 1)*i/2 - 1;

                    wire [6:0] load_a;
                    wire [6:0] load_b;
                    wire       nearer;

                    assign load_a        = load_low[7*A +: 7];
                    assign load_b        = load_low[7*B +: 7];
                    assign nearer        = ~below_first[A] | below_first[B];
                    assign lighter[PAIR] = (load_a < load_b) | ((load_a == load_b) & nearer);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // First-stage registers
    // ------------------------------------------------------------------------
    // These load in every cycle, because only the cycle after a start reads
    // them. This keeps the late start off their inputs.
    reg             stage_q;
    reg [15:0]      eligible_q;
    reg [23:0]      lighter_q;
    reg [16*7-1:0]  load_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q    <= 1'b0;
            eligible_q <= 16'd0;
            lighter_q  <= 24'd0;
            load_q     <= {(16*7){1'b0}};
        end else begin
            stage_q    <= start;
            eligible_q <= eligible;
            lighter_q  <= lighter;
            load_q     <= load_low;
        end
    end

    // ------------------------------------------------------------------------
    // Second stage, tie-break start of the keys
    // ------------------------------------------------------------------------
    // The start has advanced by one since the start that the registered
    // keys belong to, so one is taken off it.
    wire [3:0]  keys_first;
    wire [15:0] keys_below;

    assign keys_first = first_core - 4'd1;
    assign keys_below = (16'd1 << keys_first) - 16'd1;

    // ------------------------------------------------------------------------
    // Second stage, least key of each quad
    // ------------------------------------------------------------------------
    wire [3:0]  quad_open;
    wire [27:0] quad_load;
    wire [3:0]  quad_below;
    wire [7:0]  quad_index;

    generate
        for (q = 0; q < 4; q = q + 1) begin : gen_quad
            wire [15:0] less;
            wire [3:0]  wins;

            for (i = 0; i < 4; i = i + 1) begin : gen_row
                assign less[5*i] = 1'b1;

                for (j = i + 1; j < 4; j = j + 1) begin : gen_pair
                    localparam integer A    = 4*q + i;
                    localparam integer B    = 4*q + j;
                    localparam integer PAIR = 6*q + 3*i + j - (i + 1)*i/2 - 1;

                    assign less[4*i+j] = eligible_q[A] ? (~eligible_q[B] | lighter_q[PAIR])
                                                       : (~eligible_q[B] & lighter_q[PAIR]);
                    assign less[4*j+i] = ~less[4*i+j];
                end

                assign wins[i] = &less[4*i +: 4];
            end

            assign quad_open[q]         = |eligible_q[4*q +: 4];
            assign quad_load[7*q +: 7]  = ({7{wins[0]}} & load_q[7*(4*q+0) +: 7]) |
                                          ({7{wins[1]}} & load_q[7*(4*q+1) +: 7]) |
                                          ({7{wins[2]}} & load_q[7*(4*q+2) +: 7]) |
                                          ({7{wins[3]}} & load_q[7*(4*q+3) +: 7]);
            assign quad_below[q]        = |(wins & keys_below[4*q +: 4]);
            assign quad_index[2*q +: 2] = {wins[2] | wins[3], wins[1] | wins[3]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Second stage, least of the four
    // ------------------------------------------------------------------------
    // The winner of a lower quad is the lower core, so the order of two
    // winners follows from the tie-break start as in the first stage.
    wire [15:0] quad_less;
    wire [3:0]  quad_wins;
    wire [1:0]  best_quad;
    wire [1:0]  best_within;
    wire        best_found;

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_quad_row
            assign quad_less[5*i] = 1'b1;

            for (j = i + 1; j < 4; j = j + 1) begin : gen_quad_pair
                wire [6:0] load_a;
                wire [6:0] load_b;
                wire       nearer;
                wire       lighter_ab;

                assign load_a     = quad_load[7*i +: 7];
                assign load_b     = quad_load[7*j +: 7];
                assign nearer     = ~quad_below[i] | quad_below[j];
                assign lighter_ab = (load_a < load_b) | ((load_a == load_b) & nearer);

                assign quad_less[4*i+j] = quad_open[i] ? (~quad_open[j] | lighter_ab)
                                                       : (~quad_open[j] & lighter_ab);
                assign quad_less[4*j+i] = ~quad_less[4*i+j];
            end

            assign quad_wins[i] = &quad_less[4*i +: 4];
        end
    endgenerate

    assign best_quad   = {quad_wins[2] | quad_wins[3], quad_wins[1] | quad_wins[3]};
    assign best_within = ({2{quad_wins[0]}} & quad_index[2*0 +: 2]) |
                         ({2{quad_wins[1]}} & quad_index[2*1 +: 2]) |
                         ({2{quad_wins[2]}} & quad_index[2*2 +: 2]) |
                         ({2{quad_wins[3]}} & quad_index[2*3 +: 2]);
    assign best_found  = |eligible_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done  <= 1'b0;
            found <= 1'b0;
            core  <= 4'd0;
        end else begin
            done <= stage_q;
            if (stage_q) begin
                found <= best_found;
                core  <= {best_quad, best_within};
            end
        end
    end

endmodule
