// ============================================================================
// evs_queue_manager.v   Per-core handle queues in two-port SRAMs
// ============================================================================

module evs_queue_manager #(
    parameter NUM_SLICES = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     sram_off,

    // enqueue requests, slice s at [s]
    input  wire [NUM_SLICES-1:0]    enq_valid,
    input  wire [4*NUM_SLICES-1:0]  enq_core,
    input  wire [9*NUM_SLICES-1:0]  enq_event,
    output wire [NUM_SLICES-1:0]    enq_grant,

    // dispatch ports, core c at [c]
    input  wire [15:0]              can_take,
    input  wire [15:0]              port_loaded,

    // dequeued handles, slice s and core c at [16*s+c]
    output wire [16*NUM_SLICES-1:0] dsp_req,
    output wire [143:0]             dsp_event,
    input  wire [16*NUM_SLICES-1:0] dsp_take,

    // configuration
    input  wire [255:0]             cfg_mask,
    input  wire [63:0]              cfg_weight,

    // queue state
    output wire [127:0]             depth,
    output reg  [15:0]              room_limit,
    output reg  [15:0]              room_any,
    output reg                      depth_fall
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------
    localparam NUM_CORES = 16;
    localparam NUM_SRAMS = 8;

    // ------------------------------------------------------------------------
    // Per-core state, gathered from the core blocks
    // ------------------------------------------------------------------------
    wire [NUM_CORES-1:0]    core_full;
    wire [NUM_CORES-1:0]    stored;
    wire [NUM_CORES-1:0]    outstanding;
    wire [7*NUM_CORES-1:0]  tail;
    wire [7*NUM_CORES-1:0]  head;

    // events of this cycle
    wire [NUM_CORES-1:0]    enqueue;
    wire [NUM_CORES-1:0]    dequeue;
    wire [NUM_CORES-1:0]    writing;
    wire [NUM_CORES-1:0]    handle_load;

    // SRAM registers seen by the core blocks
    wire [NUM_SRAMS-1:0]    wr_en;
    wire [NUM_SRAMS-1:0]    wr_high;
    wire [NUM_SRAMS-1:0]    fresh;
    wire [NUM_SRAMS-1:0]    fresh_high;
    wire [12*NUM_SRAMS-1:0] fresh_handle;

    // ------------------------------------------------------------------------
    // Enqueue grant
    // ------------------------------------------------------------------------
    reg  [NUM_SLICES-1:0]   first_slice;
    wire [8*NUM_SLICES-1:0] sram_grant;

    // priority rotation, every cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_slice <= {{(NUM_SLICES-1){1'b0}}, 1'b1};
        end else begin
            first_slice <= {first_slice[NUM_SLICES-2:0], first_slice[NUM_SLICES-1]};
        end
    end

    evs_queue_grant #(
        .NUM_SLICES (NUM_SLICES)
    ) u_grant (
        .first      (first_slice),
        .core_full  (core_full),
        .enq_valid  (enq_valid),
        .enq_core   (enq_core),
        .enq_grant  (enq_grant),
        .core_grant (enqueue),
        .sram_grant (sram_grant)
    );

    // granted handle of each SRAM
    reg [12*NUM_SRAMS-1:0] grant_handle;
    integer                s;
    integer                m;

    always @(*) begin
        for (m = 0; m < NUM_SRAMS; m = m + 1) begin
            grant_handle[12*m +: 12] = 12'd0;
            for (s = 0; s < NUM_SLICES; s = s + 1) begin
                if (sram_grant[NUM_SLICES*m + s]) begin
                    grant_handle[12*m +: 12] = grant_handle[12*m +: 12] | {s[2:0], enq_event[9*s +: 9]};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAMs, two cores each
    // ------------------------------------------------------------------------
    genvar k;
    generate
        for (k = 0; k < NUM_SRAMS; k = k + 1) begin : gen_sram
            wire        grant_low;
            wire        grant_high;
            wire        ready_low;
            wire        ready_high;
            wire [11:0] rd_handle;
            wire [3:0]  rd_unused;

            reg         wr_en_q;
            reg  [7:0]  wr_addr_q;
            reg  [11:0] wr_data_q;
            reg         rd_en_q;
            reg  [7:0]  rd_addr_q;
            reg         read_q;
            reg         read_high_q;
            reg  [11:0] data_q;
            reg         fresh_q;
            reg         fresh_high_q;

            // Write registers
            assign grant_low  = enqueue[2*k];
            assign grant_high = enqueue[2*k+1];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wr_en_q   <= 1'b0;
                    wr_addr_q <= 8'd0;
                    wr_data_q <= 12'd0;
                end else begin
                    wr_en_q <= grant_low | grant_high;
                    if (grant_low | grant_high) begin
                        wr_addr_q <= {grant_high, grant_high ? tail[7*(2*k+1) +: 7] : tail[7*(2*k) +: 7]};
                        wr_data_q <= grant_handle[12*k +: 12];
                    end
                end
            end

            assign wr_en[k]   = wr_en_q;
            assign wr_high[k] = wr_addr_q[7];

            // Dequeue, one core per cycle
            // A dequeued core stays outstanding until its port loads, so a
            // core passed over here always goes in the next cycle.
            assign ready_low  = can_take[2*k] & stored[2*k] & ~outstanding[2*k];
            assign ready_high = can_take[2*k+1] & stored[2*k+1] & ~outstanding[2*k+1];

            assign dequeue[2*k]   = ready_low;
            assign dequeue[2*k+1] = ready_high & ~ready_low;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rd_en_q   <= 1'b0;
                    rd_addr_q <= 8'd0;
                end else begin
                    rd_en_q <= ready_low | ready_high;
                    if (ready_low | ready_high) begin
                        rd_addr_q <= {~ready_low, ready_low ? head[7*(2*k) +: 7] : head[7*(2*k+1) +: 7]};
                    end
                end
            end

            evs_sram_2p256x16 u_sram (
                .clk      (clk),
                .sram_off (sram_off),
                .wr_en    (wr_en_q),
                .wr_addr  (wr_addr_q),
                .wr_data  ({4'd0, wr_data_q}),
                .rd_en    (rd_en_q),
                .rd_addr  (rd_addr_q),
                .rd_data  ({rd_unused, rd_handle})
            );

            // Read data pipeline
            // The macro's data output is captured on every edge, with no
            // enable, because the read leaves little time for logic.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_q       <= 1'b0;
                    read_high_q  <= 1'b0;
                    data_q       <= 12'd0;
                    fresh_q      <= 1'b0;
                    fresh_high_q <= 1'b0;
                end else begin
                    read_q       <= rd_en_q;
                    read_high_q  <= rd_addr_q[7];
                    data_q       <= rd_handle;
                    fresh_q      <= read_q;
                    fresh_high_q <= read_high_q;
                end
            end

            assign fresh[k]                 = fresh_q;
            assign fresh_high[k]            = fresh_high_q;
            assign fresh_handle[12*k +: 12] = data_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Queue state and dispatch requests, one block per core
    // ------------------------------------------------------------------------
    genvar c;
    genvar t;
    generate
        for (c = 0; c < NUM_CORES; c = c + 1) begin : gen_core
            localparam            HIGH = c % 2;

            wire [7:0]            depth_less;
            wire [7:0]            depth_more;
            wire [11:0]           handle;

            reg  [7:0]            depth_q;
            reg  [6:0]            tail_q;
            reg  [6:0]            head_q;
            reg                   outstanding_q;
            reg  [8:0]            event_q;
            reg  [NUM_SLICES-1:0] request_q;

            // The entries in the SRAM are the depth less a write still in the
            // write registers. An entry is therefore read two edges after its
            // write at the earliest.
            assign writing[c] = wr_en[c/2] & (wr_high[c/2] == HIGH[0]);
            assign stored[c]  = |depth_q[7:1] | (depth_q[0] & ~writing[c]);

            // The grant arrives late, so it only picks between the two
            // depths prepared from the dequeue.
            assign depth_less = dequeue[c] ? depth_q - 8'd1 : depth_q;
            assign depth_more = dequeue[c] ? depth_q : depth_q + 8'd1;

            // Counters and pointers
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    depth_q       <= 8'd0;
                    tail_q        <= 7'd0;
                    head_q        <= 7'd0;
                    outstanding_q <= 1'b0;
                end else begin
                    depth_q       <= enqueue[c] ? depth_more : depth_less;
                    tail_q        <= tail_q + {6'd0, enqueue[c]};
                    head_q        <= head_q + {6'd0, dequeue[c]};
                    outstanding_q <= dequeue[c] | (outstanding_q & ~port_loaded[c]);
                end
            end

            assign depth[8*c +: 8] = depth_q;
            assign core_full[c]    = depth_q[7];
            assign outstanding[c]  = outstanding_q;
            assign tail[7*c +: 7]  = tail_q;
            assign head[7*c +: 7]  = head_q;

            // Dispatch request
            assign handle_load[c] = fresh[c/2] & (fresh_high[c/2] == HIGH[0]);
            assign handle         = fresh_handle[12*(c/2) +: 12];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    event_q <= 9'd0;
                end else if (handle_load[c]) begin
                    event_q <= handle[8:0];
                end
            end

            assign dsp_event[9*c +: 9] = event_q;

            for (t = 0; t < NUM_SLICES; t = t + 1) begin : gen_request
                localparam SLICE = t;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        request_q[t] <= 1'b0;
                    end else if (handle_load[c]) begin
                        request_q[t] <= (handle[11:9] == SLICE[2:0]);
                    end else if (dsp_take[NUM_CORES*t + c]) begin
                        request_q[t] <= 1'b0;
                    end
                end

                assign dsp_req[NUM_CORES*t + c] = request_q[t];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Room per group and depth fall
    // ------------------------------------------------------------------------
    reg [15:0] room_limit_next;
    reg [15:0] room_any_next;
    reg        every_core;
    reg        allowed;
    reg        dequeued_q;
    integer    g;
    integer    n;

    // A depth is under the group limit weight*8+8 when its upper five bits
    // do not exceed the weight.
    always @(*) begin
        for (g = 0; g < 16; g = g + 1) begin
            every_core         = ~|cfg_mask[16*g +: 16];
            room_limit_next[g] = 1'b0;
            room_any_next[g]   = 1'b0;
            for (n = 0; n < NUM_CORES; n = n + 1) begin
                allowed            = every_core | cfg_mask[16*g + n];
                room_limit_next[g] = room_limit_next[g] | (allowed & (depth[8*n+3 +: 5] <= {1'b0, cfg_weight[4*g +: 4]}));
                room_any_next[g]   = room_any_next[g] | (allowed & ~depth[8*n+7]);
            end
        end
    end

    // The fall is flagged one cycle after the depth, together with the room
    // that it gives.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            room_limit <= 16'd0;
            room_any   <= 16'd0;
            dequeued_q <= 1'b0;
            depth_fall <= 1'b0;
        end else begin
            room_limit <= room_limit_next;
            room_any   <= room_any_next;
            dequeued_q <= |dequeue;
            depth_fall <= dequeued_q;
        end
    end

endmodule
