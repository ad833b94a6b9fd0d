// ============================================================================
// evs_slice.v   Scheduling slice: flows, event lists, core pick
// ============================================================================

// NUM_SLICES and scan_en are kept for the common slice instance. The slice
// needs neither, because the queue manager adds the slice number to a handle
// and the slice has no clock gates.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module evs_slice #(
    parameter SLICE_ID   = 0,
    parameter NUM_SLICES = 4
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          sram_off,
    input  wire          scan_en,
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

    // add FIFO heads
    input  wire          pkt_valid,
    input  wire [110:0]  pkt_data,
    output reg           pkt_pop,
    input  wire          noc_valid,
    input  wire [110:0]  noc_data,
    output reg           noc_pop,

    // releases, core c at bit c
    input  wire [15:0]   rel_req,
    input  wire [143:0]  rel_ctx,
    output reg  [15:0]   rel_take,

    // dequeued handles, core c at bit c
    input  wire [15:0]   dsp_req,
    input  wire [143:0]  dsp_event,
    output reg  [15:0]   dsp_take,

    // queue state and configuration
    input  wire [127:0]  depth,
    input  wire [15:0]   room_limit,
    input  wire [15:0]   room_any,
    input  wire          depth_fall,
    input  wire [255:0]  cfg_mask,
    input  wire [63:0]   cfg_weight,
    input  wire          cfg_landed,

    // enqueue
    output wire          enq_valid,
    output wire [3:0]    enq_core,
    output wire [8:0]    enq_event,
    input  wire          enq_grant,

    // return bus
    output reg           ret_valid,
    output reg  [3:0]    ret_core,
    output reg  [95:0]   ret_data,
    output reg  [8:0]    ret_ctx,
    output reg           ret_parallel,

    // status and counter events
    output reg           init_done,
    output reg           cnt_op,
    output reg           cnt_wait
);

    // ------------------------------------------------------------------------
    // Formats
    // ------------------------------------------------------------------------
    localparam PARITY = SLICE_ID % 2;

    localparam [1:0] OP_ADD      = 2'd0;
    localparam [1:0] OP_RELEASE  = 2'd1;
    localparam [1:0] OP_DISPATCH = 2'd2;
    localparam [1:0] OP_RETRY    = 2'd3;

    // add FIFO entry
    localparam ADD_TAG   = 64;
    localparam ADD_CTX   = 96;
    localparam ADD_GROUP = 105;
    localparam ADD_TYPE  = 109;

    // flow context word
    localparam CTX_HV    = 0;
    localparam CTX_HC    = 1;
    localparam CTX_CNT   = 5;
    localparam CTX_HEAD  = 15;
    localparam CTX_HGRP  = 24;
    localparam CTX_TAIL  = 28;
    localparam CTX_W     = 37;

    // event attribute word
    localparam EVB_TAG   = 0;
    localparam EVB_GROUP = 32;
    localparam EVB_TYPE  = 36;
    localparam EVB_CTX   = 38;
    localparam EVB_LINK  = 47;
    localparam EVB_LGRP  = 56;
    localparam EVB_W     = 60;

    localparam [63:0] EVB_ATTR_MASK = {4'd0, 13'd0, 47'h7fff_ffff_ffff};
    localparam [63:0] EVB_LINK_MASK = {4'd0, 13'h1fff, 47'd0};

    // ------------------------------------------------------------------------
    // Issue phase and initialization
    // ------------------------------------------------------------------------
    // slot is high in the cycle before an issue edge. Registers of a stage
    // that is loaded an even number of edges after issue load on slot, the
    // others on ~slot, so every stage register holds for two cycles.
    reg       phase;
    reg       init_busy;
    reg [9:0] init_count;
    wire      slot;

    assign slot = (phase == PARITY[0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= 1'b0;
            init_busy  <= 1'b1;
            init_count <= 10'd0;
            init_done  <= 1'b0;
        end else begin
            phase     <= ~phase;
            init_done <= ~init_busy;
            if (init_busy) begin
                init_count <= init_count + 10'd1;
                if (init_count == 10'd511) begin
                    init_busy <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Declarations shared across stages
    // ------------------------------------------------------------------------

    // issue stage (A), loaded at the issue edge
    reg         a_valid;
    reg  [1:0]  a_op;
    reg  [3:0]  a_core;
    reg  [8:0]  a_ctx;
    reg  [8:0]  a_event;
    reg  [3:0]  a_group;
    reg  [1:0]  a_type;
    reg         a_aged;
    reg         a_noc;
    reg  [31:0] a_tag;
    reg  [63:0] a_word;
    reg         a_add;
    reg         a_dispatch;
    reg         a_release;
    reg         a_retry;

    // context stage (B), loaded two edges after issue
    reg         b_valid;
    reg  [1:0]  b_op;
    reg  [3:0]  b_core;
    reg  [8:0]  b_ctx;
    reg  [8:0]  b_event;
    reg  [3:0]  b_group;
    reg         b_parallel;
    reg         b_aged;
    reg  [3:0]  b_sel_q;
    reg         b_release;
    reg         b_fwd_hv;
    reg  [9:0]  b_fwd_cnt;
    reg         b_fwd_empty;
    reg  [8:0]  b_fwd_tail;
    reg  [8:0]  b_fwd_head;
    reg  [3:0]  b_pick_group;
    reg         b_pick_from_q;

    // decision stage (D), loaded three edges after issue
    reg         d_valid;
    reg  [1:0]  d_op;
    reg  [3:0]  d_core;
    reg  [8:0]  d_ctx;
    reg  [8:0]  d_event;
    reg  [3:0]  d_group;
    reg         d_need;
    reg         d_take;
    reg         d_pop;
    reg         d_ctx_write;
    reg  [3:0]  d_mask;
    reg         d_hv;
    reg  [9:0]  d_cnt;
    reg  [8:0]  d_tail;
    reg  [8:0]  d_head;
    reg  [3:0]  d_hgrp;
    reg         d_link;
    reg  [8:0]  d_link_addr;
    reg         d_wait_nz;
    reg         d_wait_gt1;
    reg  [8:0]  d_wait_tail;

    // kill flag (E), loaded four edges after issue
    reg         e_kill;

    // enqueue result stage (F), loaded five edges after issue
    reg         f_valid;
    reg  [1:0]  f_op;
    reg  [3:0]  f_core;
    reg  [8:0]  f_ctx;
    reg  [8:0]  f_event;
    reg  [3:0]  f_group;
    reg         f_need;
    reg         f_take;
    reg         f_pop;
    reg         f_kill;
    reg         f_enq;
    reg         f_denied;
    reg  [3:0]  f_pick_core;
    reg         f_ctx_write;
    reg  [3:0]  f_mask;
    reg         f_hv;
    reg  [9:0]  f_cnt;
    reg  [8:0]  f_tail;
    reg  [8:0]  f_head;
    reg  [3:0]  f_hgrp;
    reg  [63:0] f_word;
    reg  [9:0]  f_waiting;

    // context write stage (W), loaded seven edges after issue
    reg  [8:0]  w_index;
    reg  [3:0]  w_mask;

    // SRAM input registers
    reg         ctx_men;
    reg         ctx_wen;
    reg         ctx_ren;
    reg  [8:0]  ctx_addr;
    reg  [CTX_W-1:0] ctx_din;
    reg  [5:0]  ctx_field;
    reg         eva_men;
    reg         eva_wen;
    reg         eva_ren;
    reg  [8:0]  eva_addr;
    reg  [63:0] eva_din;
    reg         evb_men;
    reg         evb_wen;
    reg         evb_ren;
    reg  [8:0]  evb_addr;
    reg  [EVB_W-1:0] evb_din;
    reg         evb_attr;
    reg         evb_linkw;

    // SRAM read registers, of which the spare word bits and the event group
    // are not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] ctx_dout;
    wire [63:0] evb_dout;
    reg  [EVB_W-1:0] evb_q;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [63:0] eva_dout;
    reg  [CTX_W-1:0] ctx_q;
    reg  [63:0] eva_q;

    // free lists
    reg  [8:0]  free_head_0;
    reg  [8:0]  free_head_1;
    reg  [9:0]  free_count_0;
    reg  [9:0]  free_count_1;
    reg  [9:0]  free_total;
    reg         pop_list;
    reg         push_list;
    reg         pkt_room;
    reg         noc_room;
    reg         refill_1_valid;
    reg         refill_1_list;
    reg         refill_2_valid;
    reg         refill_2_list;

    // waiting lists
    reg  [8:0]  wait_head  [0:15];
    reg  [8:0]  wait_tail  [0:15];
    reg  [9:0]  wait_count [0:15];
    reg  [15:0] wait_armed;
    reg  [15:0] wait_busy;
    reg  [15:0] wait_aged;
    reg  [3:0]  wait_age   [0:15];
    wire [15:0] wait_nz;
    wire [15:0] wait_gt1;

    // core picker
    wire        pick_start;
    wire [3:0]  pick_group;
    wire        pick_ignore;
    wire [15:0] own_pending;
    wire        pick_done;
    wire        pick_found;
    wire [3:0]  pick_core;

    // ------------------------------------------------------------------------
    // Round-robin helpers
    // ------------------------------------------------------------------------
    // lowest set bit, by a prefix OR of four levels
    function [15:0] lowest_one;
        input [15:0] request;
        reg   [15:0] seen;
        integer      i;
        integer      span;
        begin
            seen = request;
            for (span = 1; span < 16; span = span * 2) begin
                for (i = 15; i >= span; i = i - 1) begin
                    seen[i] = seen[i] | seen[i-span];
                end
            end
            lowest_one = request & ~{seen[14:0], 1'b0};
        end
    endfunction

    // Lowest request above the pointer, else the lowest request. Both are
    // found side by side.
    function [15:0] first_above;
        input [15:0] request;
        input [15:0] above;
        begin
            if (|(request & above)) begin
                first_above = lowest_one(request & above);
            end else begin
                first_above = lowest_one(request);
            end
        end
    endfunction

    // Word of the request that first_above picks, by a tree of 2:1 muxes,
    // which gives the select in five levels without the one-hot vector.
    function [13:0] first_word;
        input [15:0]  request;
        input [15:0]  above;
        input [223:0] words;
        reg   [31:0]  valid;
        reg   [447:0] data;
        integer       i;
        integer       span;
        begin
            valid = {request, request & above};
            data  = {words, words};
            for (span = 1; span < 32; span = span * 2) begin
                for (i = 0; i < 32; i = i + 2 * span) begin
                    if (!valid[i]) begin
                        data[14*i +: 14] = data[14*(i+span) +: 14];
                    end
                    valid[i] = valid[i] | valid[i+span];
                end
            end
            first_word = data[13:0];
        end
    endfunction

    // Class order after an op of class last: bit 4*i+j is set when class j
    // goes before class i.
    function [15:0] class_order;
        input [1:0] last;
        reg   [1:0] rank_i;
        reg   [1:0] rank_j;
        integer     i;
        integer     j;
        begin
            class_order = 16'd0;
            for (i = 0; i < 4; i = i + 1) begin
                for (j = 0; j < 4; j = j + 1) begin
                    rank_i = i[1:0] - last - 2'd1;
                    rank_j = j[1:0] - last - 2'd1;
                    if (rank_j < rank_i) begin
                        class_order[4*i+j] = 1'b1;
                    end
                end
            end
        end
    endfunction

    // pointer just above a one-hot pick
    function [15:0] above_one;
        input [15:0] onehot;
        reg   [15:0] seen;
        integer      i;
        integer      span;
        begin
            seen = onehot;
            for (span = 1; span < 16; span = span * 2) begin
                for (i = 15; i >= span; i = i - 1) begin
                    seen[i] = seen[i] | seen[i-span];
                end
            end
            above_one = {seen[14:0], 1'b0};
        end
    endfunction

    function [3:0] encode;
        input [15:0] onehot;
        integer i;
        begin
            encode = 4'd0;
            for (i = 0; i < 16; i = i + 1) begin
                if (onehot[i]) begin
                    encode = encode | i[3:0];
                end
            end
        end
    endfunction

    function [8:0] select9;
        input [15:0]  onehot;
        input [143:0] words;
        integer i;
        begin
            select9 = 9'd0;
            for (i = 0; i < 16; i = i + 1) begin
                select9 = select9 | ({9{onehot[i]}} & words[9*i +: 9]);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Issue preparation (cycle after the issue edge)
    // ------------------------------------------------------------------------
    // Retry and add eligibility, the retry choice and the class order are
    // registered at the edge before the slot cycle. Of what they read, only
    // the guard, arming and busy flags of the waiting lists can change at
    // that edge, and their next values are used. The room vectors are taken
    // one cycle early, which a retry can afford, and a retry that then finds
    // no room waits as before. A list only shrinks at a slot edge, so a retry
    // never goes to a list that is empty.
    localparam [1:0] CLASS_DISPATCH = 2'd0;
    localparam [1:0] CLASS_RELEASE  = 2'd1;
    localparam [1:0] CLASS_RETRY    = 2'd2;
    localparam [1:0] CLASS_ADD      = 2'd3;

    reg  [15:0] class_ahead;
    reg  [15:0] dsp_above;
    reg  [15:0] rel_above;
    reg  [15:0] retry_above;
    reg         add_noc_first;
    reg         issue_enable;
    reg         retry_any;
    reg  [8:0]  retry_head;
    reg  [3:0]  retry_index;
    reg         retry_aged;

    wire        sent;
    wire        retry_sent;
    wire        stage_b_pop;
    wire [15:0] group_above;
    wire [15:0] sent_group;
    wire [15:0] next_retry_above;
    wire [15:0] next_aged;
    wire [15:0] next_armed;
    wire [15:0] next_busy;
    wire [15:0] retry_ready;
    wire [223:0] retry_words;
    wire [13:0] retry_first;
    wire        count_nz_0;
    wire        count_nz_1;
    wire        pend_0;
    wire        pend_1;
    wire        next_avail_0;
    wire        next_avail_1;
    wire        next_lists_ok;

    assign sent        = ~slot & a_valid;
    assign retry_sent  = ~slot & a_retry;
    assign stage_b_pop = a_add;
    assign group_above = ({16{1'b1}} << a_group) << 1;
    assign sent_group  = a_retry ? (16'd1 << a_group) : 16'd0;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : gen_wait_next
            assign wait_nz[g]    = |wait_count[g];
            assign wait_gt1[g]   = |wait_count[g][9:1];
            assign next_aged[g]  = wait_aged[g] | (depth_fall & (wait_age[g] == 4'd15));
            assign retry_words[14*g +: 14] = {next_aged[g], g[3:0], wait_head[g]};
        end
    endgenerate

    // Retry eligibility as the slot cycle will see it. The registers load
    // only in the cycle after the issue, so the retry in stage A is the one
    // just sent.
    assign next_armed       = wait_armed | {16{depth_fall | cfg_landed}};
    assign next_busy        = wait_busy | sent_group;
    assign next_retry_above = a_retry ? group_above : retry_above;
    assign retry_ready      = wait_nz & next_armed & ~next_busy &
                              ((next_aged & room_any) | (~next_aged & room_limit));
    assign retry_first      = first_word(retry_ready, next_retry_above, retry_words);

    // The add of the op in stage A pops a free list at the next slot edge,
    // so the counts seen here are one pop too high in that case.
    assign count_nz_0    = (free_count_0 != 10'd0);
    assign count_nz_1    = (free_count_1 != 10'd0);
    assign pend_0        = refill_1_valid & ~refill_1_list;
    assign pend_1        = refill_1_valid &  refill_1_list;
    assign next_avail_0  = count_nz_0 & ~pend_0;
    assign next_avail_1  = count_nz_1 & ~pend_1;
    assign next_lists_ok = (count_nz_0 & count_nz_1) | (~stage_b_pop & (count_nz_0 | count_nz_1));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_enable <= 1'b0;
        end else begin
            issue_enable <= ~slot & ~init_busy;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retry_any   <= 1'b0;
            retry_head  <= 9'd0;
            retry_index <= 4'd0;
            retry_aged  <= 1'b0;
            pkt_room    <= 1'b0;
            noc_room    <= 1'b0;
            pop_list    <= 1'b0;
            push_list   <= 1'b0;
        end else if (!slot) begin
            retry_any   <= |retry_ready;
            retry_aged  <= retry_first[13];
            retry_index <= retry_first[12:9];
            retry_head  <= retry_first[8:0];
            pkt_room    <= next_lists_ok & (free_total > (stage_b_pop ? 10'd33 : 10'd32));
            noc_room    <= next_lists_ok;
            pop_list    <= (next_avail_0 & next_avail_1) ? (free_count_1 > free_count_0) : next_avail_1;
            push_list   <= (pend_0 | pend_1) ? pend_0 : (free_count_1 < free_count_0);
        end
    end

    // The pointers move at the edge before the slot cycle, from the A
    // registers and take pulses of the op just issued.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            class_ahead   <= class_order(CLASS_ADD);
            dsp_above     <= 16'd0;
            rel_above     <= 16'd0;
            retry_above   <= 16'd0;
            add_noc_first <= 1'b0;
        end else if (sent) begin
            case (a_op)
                OP_DISPATCH: begin
                    class_ahead <= class_order(CLASS_DISPATCH);
                    dsp_above   <= above_one(dsp_take);
                end
                OP_RELEASE: begin
                    class_ahead <= class_order(CLASS_RELEASE);
                    rel_above   <= above_one(rel_take);
                end
                OP_RETRY: begin
                    class_ahead <= class_order(CLASS_RETRY);
                    retry_above <= group_above;
                end
                default: begin
                    class_ahead   <= class_order(CLASS_ADD);
                    add_noc_first <= ~a_noc;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Issue arbitration (slot cycle)
    // ------------------------------------------------------------------------
    // Classes and the requesters within each class take turns. The choice
    // within a class runs beside the class choice. Each op register field is
    // shared by two classes at most, and its select is the order of those
    // two, so the full class choice drives only the op code and the takes.
    wire        pkt_ok;
    wire        noc_ok;
    wire        add_any;
    wire        rel_any;
    wire        dsp_any;
    wire [3:0]  class_req;
    wire [3:0]  class_take;
    wire        issue;
    wire        take_dsp;
    wire        take_rel;
    wire        take_retry;
    wire        take_add;
    wire        take_noc;
    wire        rel_over_add;
    wire        retry_over_add;
    wire [15:0] dsp_pick;
    wire [15:0] rel_pick;
    wire [223:0] rel_words;
    // only the context index of a release word is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] rel_first;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [110:0] add_data;
    wire [1:0]  add_type;
    wire [8:0]  rel_sel_ctx;

    assign pkt_ok    = pkt_valid & pkt_room;
    assign noc_ok    = noc_valid & noc_room;
    assign add_any   = pkt_ok | noc_ok;
    assign rel_any   = |rel_req;
    assign dsp_any   = |dsp_req;
    assign class_req = {add_any, retry_any, rel_any, dsp_any};

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : gen_class_take
            assign class_take[c] = issue_enable & class_req[c] & ~|(class_req & class_ahead[4*c +: 4]);
        end
    endgenerate

    assign issue      = |class_take;
    assign take_dsp   = class_take[CLASS_DISPATCH];
    assign take_rel   = class_take[CLASS_RELEASE];
    assign take_retry = class_take[CLASS_RETRY];
    assign take_add   = class_take[CLASS_ADD];
    assign take_noc   = noc_ok & (add_noc_first | ~pkt_ok);

    assign rel_over_add   = rel_any   & (~add_any | class_ahead[4*CLASS_ADD + CLASS_RELEASE]);
    assign retry_over_add = retry_any & (~add_any | class_ahead[4*CLASS_ADD + CLASS_RETRY]);

    generate
        for (c = 0; c < 16; c = c + 1) begin : gen_request_words
            assign rel_words[14*c +: 14] = {5'd0, rel_ctx[9*c +: 9]};
        end
    endgenerate

    assign dsp_pick      = first_above(dsp_req, dsp_above);
    assign rel_pick      = first_above(rel_req, rel_above);
    assign rel_first     = first_word(rel_req, rel_above, rel_words);
    assign rel_sel_ctx   = rel_first[8:0];
    assign add_data      = take_noc ? noc_data : pkt_data;
    assign add_type      = add_data[ADD_TYPE +: 2];

    // one-cycle take pulses and op count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_pop  <= 1'b0;
            noc_pop  <= 1'b0;
            rel_take <= 16'd0;
            dsp_take <= 16'd0;
            cnt_op   <= 1'b0;
        end else begin
            pkt_pop  <= take_add & ~take_noc;
            noc_pop  <= take_add & take_noc;
            rel_take <= take_rel ? rel_pick : 16'd0;
            dsp_take <= take_dsp ? dsp_pick : 16'd0;
            cnt_op   <= issue;
        end
    end

    // ------------------------------------------------------------------------
    // Stage A registers
    // ------------------------------------------------------------------------
    // Fields that the issued op does not use are loaded anyway, from the
    // other class of their select.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid    <= 1'b0;
            a_op       <= OP_ADD;
            a_ctx      <= 9'd0;
            a_group    <= 4'd0;
            a_type     <= 2'd0;
            a_aged     <= 1'b0;
            a_noc      <= 1'b0;
            a_tag      <= 32'd0;
            a_word     <= 64'd0;
            a_add      <= 1'b0;
            a_dispatch <= 1'b0;
            a_release  <= 1'b0;
            a_retry    <= 1'b0;
        end else if (slot) begin
            a_valid    <= issue;
            a_op       <= {take_dsp | take_retry, take_rel | take_retry};
            a_ctx      <= rel_over_add ? rel_sel_ctx : add_data[ADD_CTX +: 9];
            a_group    <= retry_over_add ? retry_index : add_data[ADD_GROUP +: 4];
            a_type     <= add_type;
            a_aged     <= retry_aged;
            a_noc      <= take_noc;
            a_tag      <= add_data[ADD_TAG +: 32];
            a_word     <= add_data[63:0];
            a_add      <= take_add;
            a_dispatch <= take_dsp;
            a_release  <= take_rel;
            a_retry    <= take_retry;
        end
    end

    // The core and event of a dispatch, release or retry are loaded one edge
    // later, from the take pulses and the request that its source still
    // shows in the take cycle, or from the retry head, which is also still
    // unchanged. That keeps the request select out of the slot cycle. Stage B
    // reads them in the next slot cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_core  <= 4'd0;
            a_event <= 9'd0;
        end else if (!slot) begin
            a_core  <= encode(dsp_take | rel_take);
            a_event <= select9(dsp_take, dsp_event) | ({9{a_retry}} & retry_head);
        end
    end

    // ------------------------------------------------------------------------
    // Forwarding matches (cycle t+1)
    // ------------------------------------------------------------------------
    // A context read at t+1 misses the writes of the three older ops, which
    // sit in the D, F and W registers during this cycle and the next. Their
    // selected fields are merged here, so stage C only chooses between them
    // and the SRAM read. Field order in the select vectors is
    // {head, tail, cnt, hv}.
    wire       match_d;
    wire       match_f;
    wire       match_w;
    wire [3:0] sel_d;
    wire [3:0] sel_f;
    wire [3:0] sel_w;
    wire [3:0] sel_q;
    wire       fwd_hv;
    wire [9:0] fwd_cnt;
    wire [8:0] fwd_tail;
    wire [8:0] fwd_head;
    wire [3:0] fwd_hgrp;

    assign match_d = d_valid & d_ctx_write & (d_ctx == a_ctx);
    assign match_f = f_valid & f_ctx_write & (f_ctx == a_ctx);
    assign match_w = (w_index == a_ctx);
    assign sel_d   = {4{match_d}} & d_mask;
    assign sel_f   = {4{match_f}} & f_mask & ~sel_d;
    assign sel_w   = {4{match_w}} & w_mask & ~sel_d & ~sel_f;
    assign sel_q   = ~(sel_d | sel_f | sel_w);

    assign fwd_hv   = (sel_d[0] & d_hv) |
                      (sel_f[0] & f_hv) |
                      (sel_w[0] & ctx_din[CTX_HV]);
    assign fwd_cnt  = ({10{sel_d[1]}} & d_cnt) |
                      ({10{sel_f[1]}} & f_cnt) |
                      ({10{sel_w[1]}} & ctx_din[CTX_CNT +: 10]);
    assign fwd_tail = ({9{sel_d[2]}} & d_tail) |
                      ({9{sel_f[2]}} & f_tail) |
                      ({9{sel_w[2]}} & ctx_din[CTX_TAIL +: 9]);
    assign fwd_head = ({9{sel_d[3]}} & d_head) |
                      ({9{sel_f[3]}} & f_head) |
                      ({9{sel_w[3]}} & ctx_din[CTX_HEAD +: 9]);
    assign fwd_hgrp = ({4{sel_d[3]}} & d_hgrp) |
                      ({4{sel_f[3]}} & f_hgrp) |
                      ({4{sel_w[3]}} & ctx_din[CTX_HGRP +: 4]);

    // ------------------------------------------------------------------------
    // Stage B: free lists (cycle t+1)
    // ------------------------------------------------------------------------
    // Two free lists alternate, because a pop learns the next head from its
    // own EVA read three edges later and back-to-back adds must not wait.
    // The list choice is registered in the cycle before.
    wire        is_alloc;
    wire        is_free;
    wire [8:0]  alloc_index;
    wire [8:0]  push_link;

    assign is_alloc    = a_add;
    assign is_free     = a_dispatch;
    assign alloc_index = pop_list ? free_head_1 : free_head_0;
    assign push_link   = push_list ? free_head_1 : free_head_0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_head_0    <= 9'd0;
            free_head_1    <= 9'd256;
            free_count_0   <= 10'd256;
            free_count_1   <= 10'd256;
            free_total     <= 10'd512;
            refill_1_valid <= 1'b0;
            refill_1_list  <= 1'b0;
            refill_2_valid <= 1'b0;
            refill_2_list  <= 1'b0;
        end else if (slot) begin
            refill_1_valid <= is_alloc;
            refill_1_list  <= pop_list;
            refill_2_valid <= refill_1_valid;
            refill_2_list  <= refill_1_list;
            if (is_alloc) begin
                free_total <= free_total - 10'd1;
                if (pop_list) begin
                    free_count_1 <= free_count_1 - 10'd1;
                end else begin
                    free_count_0 <= free_count_0 - 10'd1;
                end
            end
            if (is_free) begin
                free_total <= free_total + 10'd1;
                if (push_list) begin
                    free_head_1  <= a_event;
                    free_count_1 <= free_count_1 + 10'd1;
                end else begin
                    free_head_0  <= a_event;
                    free_count_0 <= free_count_0 + 10'd1;
                end
            end
        end else if (refill_2_valid) begin
            // next free entry, read by the pop four edges ago
            if (refill_2_list) begin
                free_head_1 <= eva_q[8:0];
            end else begin
                free_head_0 <= eva_q[8:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid        <= 1'b0;
            b_op           <= OP_ADD;
            b_core         <= 4'd0;
            b_ctx          <= 9'd0;
            b_event        <= 9'd0;
            b_group        <= 4'd0;
            b_parallel     <= 1'b0;
            b_aged         <= 1'b0;
            b_sel_q        <= 4'd0;
            b_release      <= 1'b0;
            b_fwd_hv       <= 1'b0;
            b_fwd_cnt      <= 10'd0;
            b_fwd_empty    <= 1'b0;
            b_fwd_tail     <= 9'd0;
            b_fwd_head     <= 9'd0;
            b_pick_group   <= 4'd0;
            b_pick_from_q  <= 1'b0;
        end else if (slot) begin
            b_valid        <= a_valid;
            b_op           <= a_op;
            b_core         <= a_core;
            b_ctx          <= a_ctx;
            b_event        <= is_alloc ? alloc_index : a_event;
            b_group        <= a_group;
            b_parallel     <= (a_type == 2'd1);
            b_aged         <= a_aged;
            b_sel_q        <= sel_q;
            b_release      <= a_release;
            b_fwd_hv       <= fwd_hv;
            b_fwd_cnt      <= fwd_cnt;
            b_fwd_empty    <= (fwd_cnt == 10'd0);
            b_fwd_tail     <= fwd_tail;
            b_fwd_head     <= fwd_head;
            b_pick_group   <= a_release ? fwd_hgrp : a_group;
            b_pick_from_q  <= a_release & sel_q[3];
        end
    end

    // ------------------------------------------------------------------------
    // Stage C: merged context and decision (cycle t+2)
    // ------------------------------------------------------------------------
    // Only a release reads head and head group, and the new head of an older
    // release is not known yet. No release of the same flow can be in flight,
    // because the flow's next release follows a whole dispatch of its event.
    wire        m_hv;
    wire [9:0]  m_cnt;
    wire [8:0]  m_tail;
    wire [8:0]  m_head;
    wire        q_empty;

    assign m_hv    = b_sel_q[0] ? ctx_q[CTX_HV]        : b_fwd_hv;
    assign m_cnt   = b_sel_q[1] ? ctx_q[CTX_CNT +: 10] : b_fwd_cnt;
    assign m_tail  = b_sel_q[2] ? ctx_q[CTX_TAIL +: 9] : b_fwd_tail;
    assign m_head  = b_sel_q[3] ? ctx_q[CTX_HEAD +: 9] : b_fwd_head;
    assign q_empty = (ctx_q[CTX_CNT +: 10] == 10'd0);

    wire c_add;
    wire c_atomic;
    wire c_release;
    wire c_retry;
    wire c_held;
    wire c_empty;
    wire c_append;
    wire c_take;
    wire c_pop;
    wire c_free;
    wire c_need;

    assign c_add     = b_valid & (b_op == OP_ADD);
    assign c_atomic  = c_add & ~b_parallel;
    assign c_release = b_valid & b_release;
    assign c_retry   = b_valid & (b_op == OP_RETRY);
    assign c_empty   = b_sel_q[1] ? q_empty : b_fwd_empty;
    assign c_held    = m_hv | ~c_empty;
    assign c_append  = c_atomic & c_held;
    assign c_take    = c_atomic & ~c_held;
    assign c_pop     = c_release & ~c_empty;
    assign c_free    = c_release & c_empty;
    assign c_need    = c_take | (c_add & b_parallel) | c_pop | c_retry;

    assign pick_start  = ~slot & c_need;
    assign pick_group  = b_pick_from_q ? ctx_q[CTX_HGRP +: 4] : b_pick_group;
    assign pick_ignore = c_retry & b_aged;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid     <= 1'b0;
            d_op        <= OP_ADD;
            d_core      <= 4'd0;
            d_ctx       <= 9'd0;
            d_event     <= 9'd0;
            d_group     <= 4'd0;
            d_need      <= 1'b0;
            d_take      <= 1'b0;
            d_pop       <= 1'b0;
            d_ctx_write <= 1'b0;
            d_mask      <= 4'd0;
            d_hv        <= 1'b0;
            d_cnt       <= 10'd0;
            d_tail      <= 9'd0;
            d_head      <= 9'd0;
            d_hgrp      <= 4'd0;
            d_link      <= 1'b0;
            d_link_addr <= 9'd0;
            d_wait_nz   <= 1'b0;
            d_wait_gt1  <= 1'b0;
            d_wait_tail <= 9'd0;
        end else if (!slot) begin
            d_valid     <= b_valid;
            d_op        <= b_op;
            d_core      <= b_core;
            d_ctx       <= b_ctx;
            d_event     <= c_pop ? m_head : b_event;
            d_group     <= pick_group;
            d_need      <= c_need;
            d_take      <= c_take;
            d_pop       <= c_pop;
            d_ctx_write <= c_atomic | c_release;
            d_mask      <= {c_pop | (c_append & c_empty), c_append, c_append | c_pop, c_take | c_free};
            d_hv        <= c_take;
            d_cnt       <= b_release ? m_cnt - 10'd1 : m_cnt + 10'd1;
            d_tail      <= b_event;
            d_head      <= b_event;
            d_hgrp      <= b_group;
            d_link      <= c_append & ~c_empty;
            d_link_addr <= m_tail;
            d_wait_nz   <= wait_nz[pick_group];
            d_wait_gt1  <= wait_gt1[pick_group];
            d_wait_tail <= wait_tail[pick_group];
        end
    end

    // ------------------------------------------------------------------------
    // Kill and waiting-list link (cycle t+3)
    // ------------------------------------------------------------------------
    // A handle whose group already has waiting handles joins that list, so a
    // group leaves in arrival order. The F op commits its own waiting-list
    // change at the next edge, so its effect is applied here first.
    wire       f_wait_now;
    wire       f_pop_now;
    wire       same_group;
    wire       wait_nonempty;
    wire       kill;
    wire [8:0] wait_link_addr;

    assign f_wait_now     = f_valid & f_need & ~f_enq & (f_op != OP_RETRY);
    assign f_pop_now      = f_valid & f_enq & (f_op == OP_RETRY);
    assign same_group     = (f_group == d_group);
    assign wait_nonempty  = same_group ? (f_wait_now | d_wait_gt1 | (d_wait_nz & ~f_pop_now)) : d_wait_nz;
    assign kill           = d_valid & d_need & (d_op != OP_RETRY) & wait_nonempty;
    assign wait_link_addr = (same_group & f_wait_now) ? f_event : d_wait_tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_kill <= 1'b0;
        end else if (slot) begin
            e_kill <= kill;
        end
    end

    // ------------------------------------------------------------------------
    // Enqueue request (cycle t+4)
    // ------------------------------------------------------------------------
    wire enq_request;

    assign enq_request = ~slot & pick_done & pick_found & d_valid & d_need & ~e_kill;
    assign enq_valid   = enq_request;
    assign enq_core    = pick_core;
    assign enq_event   = d_event;
    // A found pick of this slice counts as pending on its core whether or not
    // it is killed, which keeps the request logic off the picker's input.
    assign own_pending = (pick_done & pick_found) ? (16'd1 << pick_core) : 16'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid     <= 1'b0;
            f_op        <= OP_ADD;
            f_core      <= 4'd0;
            f_ctx       <= 9'd0;
            f_event     <= 9'd0;
            f_group     <= 4'd0;
            f_need      <= 1'b0;
            f_take      <= 1'b0;
            f_pop       <= 1'b0;
            f_kill      <= 1'b0;
            f_enq       <= 1'b0;
            f_denied    <= 1'b0;
            f_pick_core <= 4'd0;
            f_ctx_write <= 1'b0;
            f_mask      <= 4'd0;
            f_hv        <= 1'b0;
            f_cnt       <= 10'd0;
            f_tail      <= 9'd0;
            f_head      <= 9'd0;
            f_hgrp      <= 4'd0;
            f_word      <= 64'd0;
            f_waiting   <= 10'd0;
        end else if (!slot) begin
            f_valid     <= d_valid;
            f_op        <= d_op;
            f_core      <= d_core;
            f_ctx       <= d_ctx;
            f_event     <= d_event;
            f_group     <= d_group;
            f_need      <= d_need;
            f_take      <= d_take;
            f_pop       <= d_pop;
            f_kill      <= e_kill;
            f_enq       <= enq_request & enq_grant;
            f_denied    <= enq_request & ~enq_grant;
            f_pick_core <= pick_core;
            f_ctx_write <= d_ctx_write;
            f_mask      <= d_mask;
            f_hv        <= d_hv;
            f_cnt       <= d_cnt;
            f_tail      <= d_tail;
            f_head      <= d_head;
            f_hgrp      <= d_hgrp;
            f_waiting   <= wait_count[d_group];
            if (d_valid && d_op == OP_DISPATCH) begin
                f_word <= eva_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Waiting lists and retries (commit at t+6)
    // ------------------------------------------------------------------------
    // The count of the op's group is read in cycle t+4, after the older op's
    // commit, and no other commit comes before this one.
    wire commit_wait;
    wire commit_pop;
    wire retry_done;

    assign commit_wait = slot & f_wait_now;
    assign commit_pop  = slot & f_pop_now;
    assign retry_done  = slot & f_valid & (f_op == OP_RETRY);

    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 16; k = k + 1) begin
                wait_head[k]  <= 9'd0;
                wait_tail[k]  <= 9'd0;
                wait_count[k] <= 10'd0;
                wait_age[k]   <= 4'd0;
            end
            wait_armed <= 16'd0;
            wait_busy  <= 16'd0;
            wait_aged  <= 16'd0;
            cnt_wait   <= 1'b0;
        end else begin
            cnt_wait <= commit_wait;

            // append behind the tail, or start the list
            if (commit_wait) begin
                wait_tail[f_group]  <= f_event;
                wait_count[f_group] <= f_waiting + 10'd1;
                if (!f_kill) begin
                    wait_head[f_group] <= f_event;
                end
            end

            // a granted retry leaves the list
            if (commit_pop) begin
                wait_head[f_group]  <= evb_q[EVB_LINK +: 9];
                wait_count[f_group] <= f_waiting - 10'd1;
            end

            // A denied enqueue also arms its group, since the room that the
            // pick saw may stay free with no depth falling.
            for (k = 0; k < 16; k = k + 1) begin
                if (retry_sent && a_group == k[3:0]) begin
                    wait_busy[k]  <= 1'b1;
                    wait_armed[k] <= depth_fall | cfg_landed;
                end else if (retry_done && f_group == k[3:0]) begin
                    wait_busy[k]  <= 1'b0;
                    wait_armed[k] <= wait_armed[k] | depth_fall | cfg_landed | f_enq | f_denied;
                end else if (commit_wait && f_denied && f_group == k[3:0]) begin
                    wait_armed[k] <= 1'b1;
                end else begin
                    wait_armed[k] <= wait_armed[k] | depth_fall | cfg_landed;
                end

                // starvation guard: the group stays aged until a retry of it
                // is granted, so a lost enqueue race keeps its aging
                if (commit_pop && f_group == k[3:0]) begin
                    wait_aged[k] <= 1'b0;
                    wait_age[k]  <= 4'd0;
                end else if (!wait_nz[k]) begin
                    wait_aged[k] <= 1'b0;
                    wait_age[k]  <= 4'd0;
                end else if (depth_fall) begin
                    if (wait_age[k] == 4'd15) begin
                        wait_aged[k] <= 1'b1;
                    end else begin
                        wait_age[k] <= wait_age[k] + 4'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Return bus (t+6)
    // ------------------------------------------------------------------------
    // Idle values are zero, because two slices share a bus through an OR.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_valid    <= 1'b0;
            ret_core     <= 4'd0;
            ret_data     <= 96'd0;
            ret_ctx      <= 9'd0;
            ret_parallel <= 1'b0;
        end else if (slot && f_valid && f_op == OP_DISPATCH) begin
            ret_valid    <= 1'b1;
            ret_core     <= f_core;
            ret_data     <= {evb_q[EVB_TAG +: 32], f_word};
            ret_ctx      <= evb_q[EVB_CTX +: 9];
            ret_parallel <= (evb_q[EVB_TYPE +: 2] == 2'd1);
        end else begin
            ret_valid    <= 1'b0;
            ret_core     <= 4'd0;
            ret_data     <= 96'd0;
            ret_ctx      <= 9'd0;
            ret_parallel <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // CTX SRAM: read at t+1, write at t+8
    // ------------------------------------------------------------------------
    // The write follows the EVB read of a release's head, whose link becomes
    // the new head, so it takes the next free write edge after t+6.
    wire       w_hc;
    wire       w_retry;
    wire [3:0] w_field_mask;

    assign w_retry      = f_valid & (f_op == OP_RETRY);
    assign w_hc         = f_enq & (f_take | f_pop | (w_retry & (evb_q[EVB_TYPE +: 2] == 2'd0)));
    assign w_field_mask = (f_valid & f_ctx_write) ? f_mask : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_men   <= 1'b0;
            ctx_wen   <= 1'b0;
            ctx_ren   <= 1'b0;
            ctx_addr  <= 9'd0;
            ctx_din   <= {CTX_W{1'b0}};
            ctx_field <= 6'd0;
            w_index   <= 9'd0;
            w_mask    <= 4'd0;
        end else if (init_busy) begin
            ctx_men   <= 1'b1;
            ctx_wen   <= 1'b1;
            ctx_ren   <= 1'b0;
            ctx_addr  <= init_count[8:0];
            ctx_din   <= {CTX_W{1'b0}};
            ctx_field <= 6'b111111;
        end else if (slot) begin
            ctx_men  <= take_rel | (take_add & (add_type != 2'd1));
            ctx_wen  <= 1'b0;
            ctx_ren  <= 1'b1;
            ctx_addr <= rel_over_add ? rel_sel_ctx : add_data[ADD_CTX +: 9];
        end else begin
            ctx_men   <= w_hc | (|w_field_mask);
            ctx_wen   <= 1'b1;
            ctx_ren   <= 1'b0;
            ctx_addr  <= w_retry ? evb_q[EVB_CTX +: 9] : f_ctx;
            w_index   <= w_retry ? evb_q[EVB_CTX +: 9] : f_ctx;
            w_mask    <= w_field_mask;
            ctx_field <= {w_field_mask[2], w_field_mask[3], w_field_mask[3], w_field_mask[1], w_hc, w_field_mask[0]};
            ctx_din[CTX_HV]         <= f_hv;
            ctx_din[CTX_HC +: 4]    <= f_pick_core;
            ctx_din[CTX_CNT +: 10]  <= f_cnt;
            ctx_din[CTX_HEAD +: 9]  <= f_pop ? evb_q[EVB_LINK +: 9] : f_head;
            ctx_din[CTX_HGRP +: 4]  <= f_pop ? evb_q[EVB_LGRP +: 4] : f_hgrp;
            ctx_din[CTX_TAIL +: 9]  <= f_tail;
        end
    end

    // bit mask: one register per field, {tail, hgrp, head, cnt, hc, hv}
    wire [63:0] ctx_bm;

    assign ctx_bm = {27'd0,
                     {9{ctx_field[5]}},
                     {4{ctx_field[4]}},
                     {9{ctx_field[3]}},
                     {10{ctx_field[2]}},
                     {4{ctx_field[1]}},
                     ctx_field[0]};

    evs_sram_1p512x64 u_ctx (
        .clk      (clk),
        .sram_off (sram_off),
        .men      (ctx_men),
        .wen      (ctx_wen),
        .ren      (ctx_ren),
        .addr     (ctx_addr),
        .din      ({27'd0, ctx_din}),
        .bm       (ctx_bm),
        .dout     (ctx_dout)
    );

    // ------------------------------------------------------------------------
    // EVA SRAM: read at t+3, write at t+4
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eva_men  <= 1'b0;
            eva_wen  <= 1'b0;
            eva_ren  <= 1'b0;
            eva_addr <= 9'd0;
            eva_din  <= 64'd0;
        end else if (init_busy) begin
            // thread the free lists, entry i pointing to i+1
            eva_men  <= 1'b1;
            eva_wen  <= 1'b1;
            eva_ren  <= 1'b0;
            eva_addr <= init_count[8:0];
            eva_din  <= {55'd0, init_count[8:0] + 9'd1};
        end else if (slot) begin
            eva_men  <= is_alloc | is_free;
            eva_wen  <= 1'b0;
            eva_ren  <= 1'b1;
            eva_addr <= is_alloc ? alloc_index : a_event;
            eva_din  <= is_alloc ? a_word : {55'd0, push_link};
        end else begin
            eva_men <= b_valid & (b_op == OP_ADD || b_op == OP_DISPATCH);
            eva_wen <= 1'b1;
            eva_ren <= 1'b0;
        end
    end

    evs_sram_1p512x64 u_eva (
        .clk      (clk),
        .sram_off (sram_off),
        .men      (eva_men),
        .wen      (eva_wen),
        .ren      (eva_ren),
        .addr     (eva_addr),
        .din      (eva_din),
        .bm       ({64{1'b1}}),
        .dout     (eva_dout)
    );

    // ------------------------------------------------------------------------
    // EVB SRAM: access at t+4, link write at t+5
    // ------------------------------------------------------------------------
    // The attribute bits load with the issue data and hold through t+4. The
    // link bits in between serve the older op's link write, which masks the
    // attribute bits off.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evb_men   <= 1'b0;
            evb_wen   <= 1'b0;
            evb_ren   <= 1'b0;
            evb_addr  <= 9'd0;
            evb_din   <= {EVB_W{1'b0}};
            evb_attr  <= 1'b0;
            evb_linkw <= 1'b0;
        end else if (slot) begin
            evb_men   <= d_link | kill;
            evb_wen   <= 1'b1;
            evb_ren   <= 1'b0;
            evb_addr  <= d_link ? d_link_addr : wait_link_addr;
            evb_attr  <= 1'b0;
            evb_linkw <= 1'b1;
            evb_din[EVB_LINK +: 9] <= d_event;
            evb_din[EVB_LGRP +: 4] <= d_group;
            if (is_alloc) begin
                evb_din[EVB_TAG +: 32]  <= a_tag;
                evb_din[EVB_GROUP +: 4] <= a_group;
                evb_din[EVB_TYPE +: 2]  <= a_type;
                evb_din[EVB_CTX +: 9]   <= a_ctx;
            end
        end else begin
            evb_men   <= b_valid & ~c_free;
            evb_wen   <= c_add;
            evb_ren   <= ~c_add;
            evb_addr  <= c_pop ? m_head : b_event;
            evb_attr  <= 1'b1;
            evb_linkw <= 1'b0;
        end
    end

    evs_sram_1p512x64 u_evb (
        .clk      (clk),
        .sram_off (sram_off),
        .men      (evb_men),
        .wen      (evb_wen),
        .ren      (evb_ren),
        .addr     (evb_addr),
        .din      ({4'd0, evb_din}),
        .bm       (({64{evb_attr}} & EVB_ATTR_MASK) | ({64{evb_linkw}} & EVB_LINK_MASK)),
        .dout     (evb_dout)
    );

    // ------------------------------------------------------------------------
    // SRAM read registers
    // ------------------------------------------------------------------------
    // Read data is captured on every edge with no logic in front. The macro
    // holds its output until the next read, so each register keeps the last
    // read for two cycles.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_q <= {CTX_W{1'b0}};
            eva_q <= 64'd0;
            evb_q <= {EVB_W{1'b0}};
        end else begin
            ctx_q <= ctx_dout[CTX_W-1:0];
            eva_q <= eva_dout;
            evb_q <= evb_dout[EVB_W-1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Core picker
    // ------------------------------------------------------------------------
    evs_core_picker #(.SLICE_ID(SLICE_ID)) u_picker (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (pick_start),
        .group        (pick_group),
        .ignore_limit (pick_ignore),
        .depth        (depth),
        .cfg_mask     (cfg_mask),
        .cfg_weight   (cfg_weight),
        .own_pending  (own_pending),
        .done         (pick_done),
        .found        (pick_found),
        .core         (pick_core)
    );

endmodule
