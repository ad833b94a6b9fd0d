// ============================================================================
// evs_sched_regs.v   Scheduler-side configuration and event counters
// ============================================================================

module evs_sched_regs #(
    parameter NUM_SLICES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  init_done,

    // configuration copy
    input  wire [255:0]          cfgf_mask,
    input  wire [63:0]           cfgf_weight,
    input  wire                  cfg_req,
    output reg                   cfg_ack,
    output reg  [255:0]          cfg_mask,
    output reg  [63:0]           cfg_weight,
    output reg                   cfg_landed,

    // counter read
    input  wire [5:0]            cnt_addr,
    input  wire                  cnt_req,
    output reg  [31:0]           cnt_data,
    output reg                   cnt_ack,
    output reg                   sched_active,

    // counter events
    input  wire                  cnt_add_pkt,
    input  wire                  cnt_add_noc,
    input  wire                  cnt_add_drop,
    input  wire [15:0]           cnt_disp,
    input  wire [15:0]           cnt_rel,
    input  wire [15:0]           cnt_rel_discard,
    input  wire [NUM_SLICES-1:0] cnt_slice_op,
    input  wire [NUM_SLICES-1:0] cnt_slice_wait
);

    // ------------------------------------------------------------------------
    // Domain status
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sched_active <= 1'b0;
        else
            sched_active <= init_done;
    end

    // ------------------------------------------------------------------------
    // Start of the handshakes
    // ------------------------------------------------------------------------
    // A reset of this domain clears cfg_ack and cnt_ack, and the fabric side
    // sees that only about three of its cycles later. A request that it
    // raised in between is taken from the synchronizers only after seven
    // cycles, by which time the snapshot and cnt_addr have settled.
    reg  [2:0] start_count;
    wire       started;

    assign started = &start_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            start_count <= 3'd0;
        else if (!started)
            start_count <= start_count + 3'd1;
    end

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------
    wire cfg_req_sync;
    wire cfg_capture;

    evs_sync u_sync_cfg_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_req),
        .q     (cfg_req_sync)
    );

    // The fabric side holds the snapshot stable until it sees cfg_ack follow
    // cfg_req, so the bus is sampled only while the two differ.
    assign cfg_capture = started & (cfg_req_sync ^ cfg_ack);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack    <= 1'b0;
            cfg_mask   <= 256'd0;
            cfg_weight <= {64{1'b1}};
            cfg_landed <= 1'b0;
        end else begin
            cfg_landed <= cfg_capture;
            if (cfg_capture) begin
                cfg_ack    <= cfg_req_sync;
                cfg_mask   <= cfgf_mask;
                cfg_weight <= cfgf_weight;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event registers
    // ------------------------------------------------------------------------
    // Events are registered and summed a cycle before they are added, to
    // keep the 16-bit sums out of the 32-bit adder paths.
    reg                  event_add_pkt;
    reg                  event_add_noc;
    reg                  event_add_drop;
    reg [15:0]           event_disp;
    reg [15:0]           event_rel;
    reg [15:0]           event_discard;
    reg [NUM_SLICES-1:0] event_op;
    reg [NUM_SLICES-1:0] event_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_add_pkt  <= 1'b0;
            event_add_noc  <= 1'b0;
            event_add_drop <= 1'b0;
            event_disp     <= 16'd0;
            event_rel      <= 16'd0;
            event_discard  <= 16'd0;
            event_op       <= {NUM_SLICES{1'b0}};
            event_wait     <= {NUM_SLICES{1'b0}};
        end else begin
            event_add_pkt  <= cnt_add_pkt;
            event_add_noc  <= cnt_add_noc;
            event_add_drop <= cnt_add_drop;
            event_disp     <= cnt_disp;
            event_rel      <= cnt_rel;
            event_discard  <= cnt_rel_discard;
            event_op       <= cnt_slice_op;
            event_wait     <= cnt_slice_wait;
        end
    end

    // ------------------------------------------------------------------------
    // Event sums
    // ------------------------------------------------------------------------
    function [4:0] count_ones16;
        input [15:0] bits;
        integer i;
        begin
            count_ones16 = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                count_ones16 = count_ones16 + {4'd0, bits[i]};
        end
    endfunction

    function [2:0] count_ones_slices;
        input [NUM_SLICES-1:0] bits;
        integer i;
        begin
            count_ones_slices = 3'd0;
            for (i = 0; i < NUM_SLICES; i = i + 1)
                count_ones_slices = count_ones_slices + {2'd0, bits[i]};
        end
    endfunction

    reg [4:0] sum_rel;
    reg [4:0] sum_discard;
    reg [2:0] sum_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_rel     <= 5'd0;
            sum_discard <= 5'd0;
            sum_wait    <= 3'd0;
        end else begin
            sum_rel     <= count_ones16(event_rel);
            sum_discard <= count_ones16(event_discard);
            sum_wait    <= count_ones_slices(event_wait);
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    reg [31:0]              count_add_pkt;
    reg [31:0]              count_add_noc;
    reg [31:0]              count_add_drop;
    reg [31:0]              count_rel;
    reg [31:0]              count_discard;
    reg [31:0]              count_wait;
    reg [32*NUM_SLICES-1:0] count_op;
    reg [32*16-1:0]         count_disp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_add_pkt  <= 32'd0;
            count_add_noc  <= 32'd0;
            count_add_drop <= 32'd0;
            count_rel      <= 32'd0;
            count_discard  <= 32'd0;
            count_wait     <= 32'd0;
        end else begin
            count_add_pkt  <= count_add_pkt + {31'd0, event_add_pkt};
            count_add_noc  <= count_add_noc + {31'd0, event_add_noc};
            count_add_drop <= count_add_drop + {31'd0, event_add_drop};
            count_rel      <= count_rel + {27'd0, sum_rel};
            count_discard  <= count_discard + {27'd0, sum_discard};
            count_wait     <= count_wait + {29'd0, sum_wait};
        end
    end

    genvar s;
    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : gen_slice_count
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count_op[32*s +: 32] <= 32'd0;
                else
                    count_op[32*s +: 32] <= count_op[32*s +: 32] + {31'd0, event_op[s]};
            end
        end
    endgenerate

    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : gen_core_count
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count_disp[32*c +: 32] <= 32'd0;
                else
                    count_disp[32*c +: 32] <= count_disp[32*c +: 32] + {31'd0, event_disp[c]};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Counter read
    // ------------------------------------------------------------------------
    // Word index within the counter page: 0 to 5 the totals, 8 + s the
    // slice operations, 16 + c the dispatches. Other words read 0.
    localparam WORD_SLICE = 8;
    localparam WORD_CORE  = 16;

    wire [32*64-1:0] counter_words;

    assign counter_words[32*0 +: 32]              = count_add_pkt;
    assign counter_words[32*1 +: 32]              = count_add_noc;
    assign counter_words[32*2 +: 32]              = count_add_drop;
    assign counter_words[32*3 +: 32]              = count_rel;
    assign counter_words[32*4 +: 32]              = count_discard;
    assign counter_words[32*5 +: 32]              = count_wait;
    assign counter_words[32*WORD_SLICE-1 : 32*6]  = {(32*(WORD_SLICE-6)){1'b0}};
    assign counter_words[32*WORD_SLICE +: 32*NUM_SLICES] = count_op;
    assign counter_words[32*WORD_CORE-1 : 32*(WORD_SLICE+NUM_SLICES)] = {(32*(WORD_CORE-WORD_SLICE-NUM_SLICES)){1'b0}};
    assign counter_words[32*WORD_CORE +: 32*16]   = count_disp;
    assign counter_words[32*64-1 : 32*(WORD_CORE+16)] = {(32*(64-WORD_CORE-16)){1'b0}};

    wire cnt_req_sync;
    wire cnt_answer;

    evs_sync u_sync_cnt_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cnt_req),
        .q     (cnt_req_sync)
    );

    // cnt_addr is held by the fabric side while the request is open.
    assign cnt_answer = started & (cnt_req_sync ^ cnt_ack);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_ack  <= 1'b0;
            cnt_data <= 32'd0;
        end else if (cnt_answer) begin
            cnt_ack  <= cnt_req_sync;
            cnt_data <= counter_words[32*cnt_addr +: 32];
        end
    end

endmodule
